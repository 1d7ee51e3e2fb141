#!/usr/bin/env python3
"""Worst port slack of each hand-off view's flat timing against the sign-off's own, bus by bus."""

import argparse
import json
import re
import sys
from pathlib import Path

VIEWS = ["func_hi.SS", "func_hi.FF", "func_lo.SS", "func_lo.FF", "scan_shift.SS", "scan_shift.FF"]
CHECKS = {"max": "setup", "min": "hold"}


class Unparsed(Exception):
    pass


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


# flat timing of a view, in ps

QUERY = re.compile(r"^query (input|output) (\S+) (rise|fall) (max|min)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
PIN = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+[v^]\s+(\S+) \(")


def settle(path, number, query, paths, found_none):
    if query is not None and paths == 0 and not found_none:
        raise Unparsed(f"{path}:{number}: query '{' '.join(query)}' has neither a slack nor 'No paths found.'")


def read_flat(path):
    worst, bits, queried, edges, references = {}, {}, {}, [], {}
    query, paths, path_type, clocks, found_none = None, 0, None, [], False
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        # a port budget against the mean clock arrival counts from its reference register, listed just above
        if line.endswith("input external delay") and clocks and PIN.match(lines[number - 2]):
            references.setdefault(clocks[0][2], set()).add(PIN.match(lines[number - 2]).group(1))
        match = QUERY.match(line)
        if match:
            settle(path, number, query, paths, found_none)
            query = match.groups()
            direction, port, _, delay = query
            queried.setdefault((bus(port), direction), set()).add(port)
            paths, path_type, clocks, found_none = 0, None, [], False
            continue
        if query is None:
            if line.strip():
                raise Unparsed(f"{path}:{number}: text before the first query")
            continue
        direction, port, _, delay = query
        if line.strip() == "No paths found.":
            found_none = True
        elif line.startswith("Path Type:"):
            path_type = line.split()[-1]
            if path_type != delay:
                raise Unparsed(f"{path}:{number}: a {path_type} path under a {delay} query")
            clocks = []
        elif EDGE.match(line):
            clocks.append(EDGE.match(line).groups())
        elif SLACK.match(line):
            if path_type is None:
                raise Unparsed(f"{path}:{number}: a slack outside a path")
            match = SLACK.match(line)
            key = (bus(port), direction, CHECKS[delay])
            slack = float(match.group(1))
            worst[key] = min(slack, worst.get(key, slack))
            bits.setdefault(key, set()).add(port)
            if delay == "max" and len(clocks) == 2:
                edges.append((clocks[0], clocks[1]))
            paths += 1
            path_type = None
        elif re.search(r"\bslack\b", line):
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    settle(path, len(lines), query, paths, found_none)
    if not queried:
        raise Unparsed(f"{path}: no query")
    return worst, bits, queried, edges, references


# sign-off timing facts, in ns

def read_facts(path):
    ports, rows, worst, periods, references, ended = {}, [], {}, {}, {}, False
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                    raise Unparsed(f"{path}:{number}: port record {line.strip()[:80]}")
                ports[fields[1]] = fields[2]
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in CHECKS:
                    raise Unparsed(f"{path}:{number}: slack record {line.strip()[:80]}")
                rows.append((CHECKS[fields[1]], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
            elif kind == "worst":
                worst[CHECKS[fields[1]]] = float(fields[2]) * 1000
            elif kind == "clock":
                periods[fields[1]] = float(fields[2])
            elif kind == "reference":
                references[fields[1]] = (fields[2], float(fields[3]) * 1000)
            elif kind == "end":
                ended = True
    if not ended:
        raise Unparsed(f"{path}: no end record, so the sign-off session stopped early")
    if not ports or not rows:
        raise Unparsed(f"{path}: no port or slack records")

    found, bits, roles = {}, {}, {}
    least = {}
    for check, role, slack, end, start in rows:
        least[check] = min(slack, least.get(check, slack))
        for pin, direction in ((end, "output"), (start, "input")):
            if ports.get(pin) != direction:
                continue
            key = (bus(pin), direction, check)
            found[key] = min(slack, found.get(key, slack))
            bits.setdefault(key, set()).add(pin)
            roles.setdefault(key, set()).add(role)
    return {"ports": ports, "worst": found, "bits": bits, "roles": roles, "rows": rows,
            "least": least, "recorded": worst, "periods": periods, "references": references}


def first_ns(text):
    match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b", text)
    if not match:
        raise Unparsed(f"sign-off item text '{text[:60]}' does not start with a time in ns")
    return float(match.group(1)) * 1000


class Report:
    def __init__(self):
        self.compared = 0
        self.failed = 0
        self.skipped = 0

    def fail(self, text):
        self.failed += 1
        print(f"FAIL {text}")


# the views and the sign-off must time one layout

def check_layout(report, source_path, signoff):
    inputs = set(signoff.get("inputs", {}).values())
    files = []
    for line in Path(source_path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Unparsed(f"{source_path}: '{line}'")
        if words[1].endswith((".def", ".gds")):
            files.append(words)
    if not files:
        raise Unparsed(f"{source_path}: no DEF or GDS")
    for digest, name in files:
        if digest in inputs:
            print(f"PASS layout {name}: the sign-off read the same file (sha256 {digest[:12]})")
        else:
            report.fail(f"layout {name}: sha256 {digest[:12]} is not among the sign-off's inputs")


# units and completeness of one sign-off view

def check_units(report, view, facts, signoff, edges):
    mode, corner = view.split(".")
    figures = signoff["figures"]
    for check in ("setup", "hold"):
        name = f"{check}_slack_{mode}_{corner}_ns"
        if name not in figures:
            raise Unparsed(f"report.json has no figure {name}")
        if check not in facts["recorded"]:
            raise Unparsed(f"sta.tsv of {view} has no worst {check} record")
        recorded, figure, least = facts["recorded"][check], figures[name] * 1000, facts["least"][check]
        if abs(recorded - figure) > 0.0015 or abs(recorded - least) > 0.0015:
            report.fail(f"{view} sign-off worst {check}: sta.tsv {recorded:.3f} ps, report.json {name} {figure:.3f} ps, "
                        f"least endpoint slack {least:.3f} ps")

    items = {item["name"]: item for item in signoff["checks"]["slack"]["items"]}
    for check in ("setup", "hold"):
        outputs = [slack for row_check, _, slack, end, _ in facts["rows"]
                   if row_check == check and facts["ports"].get(end) == "output"]
        name = f"output_{check}/{mode}/{corner}"
        if not outputs:
            continue
        if name not in items:
            raise Unparsed(f"report.json has no slack item {name}")
        figure = first_ns(items[name]["text"])
        if abs(min(outputs) - figure) > max(0.01, 1e-4 * abs(figure)):
            report.fail(f"{view} sign-off {name}: report.json {figure:.2f} ps, sta.tsv {min(outputs):.2f} ps")

    ratios = [float(capture[1]) / facts["periods"][launch[2]] for launch, capture in edges
              if launch[2] == capture[2] and launch[2] in facts["periods"] and float(launch[1]) == 0.0
              and launch[3] == capture[3] == "rise" and float(capture[1]) > 0]
    if not ratios:
        raise Unparsed(f"{view}: no single-clock path in the flat timing to check its units by")
    if abs(min(ratios) - 1000) > 0.1:
        report.fail(f"{view} units: a cycle of the flat timing is {min(ratios):.4g} times the sign-off's period in ns, not 1000")


# one view

def compare_view(report, view, views_dir, flat_name, signoff_dir, signoff, tolerance):
    mode, corner = view.split(".")
    flat_path = Path(views_dir) / view / flat_name
    facts_path = Path(signoff_dir) / "timing" / mode / corner / "sta.tsv"
    for path in (flat_path, facts_path):
        if not path.is_file():
            raise Unparsed(f"{path}: missing")
    flat, flat_bits, queried, edges, references = read_flat(flat_path)
    facts = read_facts(facts_path)
    check_units(report, view, facts, signoff, edges)

    print(f"view {view}: worst slack in ps, view / sign-off / view less sign-off, and bits with a path (view, sign-off, bus)")
    width = {}
    for port, direction in facts["ports"].items():
        width.setdefault((bus(port), direction), set()).add(port)
    not_compared = []
    for key in sorted(set(flat) | set(facts["worst"])):
        name, direction, check = key
        size = len(width.get((name, direction), queried.get((name, direction), ())))
        view_slack, signoff_slack = flat.get(key), facts["worst"].get(key)
        label = f"{name:<16} {direction:<6} {check:<5}"
        if view_slack is None:
            roles = ", ".join(sorted(facts["roles"][key]))
            not_compared.append(f"{label} sign-off {signoff_slack:.1f} ({roles}), the view has no path")
            continue
        bits = f"{len(flat_bits[key])} {len(facts['bits'].get(key, ()))} of {size}"
        if signoff_slack is None:
            not_compared.append(f"{label} view {view_slack:.1f}, the sign-off reports no path")
            if view_slack < 0:
                report.fail(f"{view} {label} {view_slack:9.1f} {'-':>9} {'':>8}  {bits}: the view's slack is negative")
            continue
        difference = view_slack - signoff_slack
        reasons = []
        if difference > tolerance:
            reasons.append(f"the view is {difference:.1f} ps more optimistic (tolerance {tolerance:g} ps)")
        if view_slack < 0:
            reasons.append("the view's slack is negative")
        line = f"{view} {label} {view_slack:9.1f} {signoff_slack:9.1f} {difference:+8.1f}  {bits}"
        report.compared += 1
        if reasons:
            report.fail(f"{line}: {'; '.join(reasons)}")
        else:
            print(f"PASS {line}")

    unreported = sorted({port for key, ports in queried.items() for port in ports}
                        - {port for ports in flat_bits.values() for port in ports}
                        - {port for ports in facts["bits"].values() for port in ports})
    for text in not_compared:
        print(f"not compared {view} {text}")
    report.skipped += len(not_compared)
    if unreported:
        print(f"not compared {view} no path in either: {', '.join(unreported)}")

    for clock in sorted(set(references) | set(facts["references"])):
        pin, arrival = facts["references"].get(clock, ("none", None))
        own = ", ".join(sorted(references.get(clock, ["none"])))
        same = "the same register" if references.get(clock) == {pin} else "different registers"
        where = f"{pin} at {arrival:.1f} ps" if arrival is not None else pin
        print(f"note {view} reference register of the {clock} port budgets: view {own}, sign-off {where} ({same})")
    for item in signoff["checks"].get("clocks", {}).get("items", []):
        if item["name"].startswith(f"port_skew/{mode}/{corner}/"):
            print(f"note {view} sign-off {item['name']} ({item['status']}): {item['text']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views work folder, holding MODE.CORNER/flat.rpt")
    parser.add_argument("--report", default="flat.rpt", help="flat timing report in each view folder")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--source", help="hashes of the views' layout files (default: source.txt beside the views folder)")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps by which a view may be more optimistic")
    parser.add_argument("view", nargs="*", default=VIEWS, help="MODE.CORNER")
    args = parser.parse_args()

    report = Report()
    signoff = None
    try:
        signoff = json.loads((Path(args.signoff) / "report.json").read_text())
        print(f"sign-off {signoff['name']} ({signoff['verdict']}), views {args.views}")
        check_layout(report, args.source or Path(args.views).parent / "source.txt", signoff)
    except (Unparsed, OSError, ValueError, KeyError, TypeError) as error:
        report.fail(f"cannot read: {error}")

    if signoff is not None:
        for view in args.view:
            try:
                if not re.fullmatch(r"[a-z_]+\.[A-Z]+", view):
                    raise Unparsed(f"view '{view}' is not MODE.CORNER")
                compare_view(report, view, args.views, args.report, args.signoff, signoff, args.tolerance)
            except (Unparsed, OSError, ValueError, KeyError, TypeError, IndexError) as error:
                report.fail(f"{view}: cannot read: {error}")

    if report.compared == 0:
        report.fail("nothing was compared")
    print(f"{report.compared} compared, {report.failed} failed, {report.skipped} not compared; "
          "a difference is the view's slack less the sign-off's, in ps")
    print("note: the sign-off keeps one path an endpoint, its worst, so an input's sign-off figure covers only "
          "the registers whose worst path starts at that input and can be above the input's own worst slack")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
