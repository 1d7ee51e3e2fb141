#!/usr/bin/env python3
"""Faulty copies of a spare layout's check inputs, to see check_spares.py fail on each."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402

FILES = {"def": "gabbro_cle.def", "netlist": "6_final.v", "dont_touch": "spare_dont_touch.txt",
         "chains": "scan_chains.txt"}
VERDICT = re.compile(r"^(PASS|FAIL|N/A) (\d) ")
SITE_WIDTH = 0.054


def split_section(text, name, start=0):
    _, body, end = check_spares.section_bounds(text, name, start)
    return text.rindex("\n", 0, body) + 1, body, end


def statements(text, start, end):
    starts = [match.start() for match in check_spares.STATEMENT.finditer(text, start, end)]
    for index, offset in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else end
        yield text[offset:stop]


def statement_name(statement):
    return check_spares.plain(statement.split(None, 2)[1])


def rewrite_def(text, drop_cells=(), drop_refs=(), drop_nets=(), moves=None):
    moves = moves or {}
    drop_cells = set(drop_cells)
    drop_refs = set(drop_refs)
    pieces = []

    # components
    head, body, end = split_section(text, "COMPONENTS")
    kept = []
    for statement in statements(text, body, end):
        name = statement_name(statement)
        if name in drop_cells:
            continue
        if name in moves:
            x, y = moves[name]
            statement, found = re.subn(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)-?\d+\s+-?\d+", rf"\g<1>{x} {y}", statement)
            if not found:
                raise SystemExit(f"{name} has no placement to move")
        kept.append(statement)
    pieces += [text[:head], f"COMPONENTS {len(kept)} ;\n", "".join(kept)]
    position = end

    # nets
    head, body, end = split_section(text, "NETS", position)
    kept = []
    for statement in statements(text, body, end):
        name = statement_name(statement)
        if name in drop_nets:
            continue
        if (drop_cells or drop_refs) and "spare_" in statement:
            cut = check_spares.header_stop(statement, check_spares.STATEMENT.match(statement).end(), len(statement))
            header = statement[:cut]
            before = len(check_spares.PIN_REF.findall(header))

            def keep(match):
                ref = (check_spares.plain(match.group(1)), check_spares.plain(match.group(2)))
                return "" if ref[0] in drop_cells or ref in drop_refs else match.group(0)

            header = check_spares.PIN_REF.sub(keep, header)
            after = len(check_spares.PIN_REF.findall(header))
            if before and not after:
                continue
            if after != before:
                header = re.sub(r"[ \t]+\n", "\n", re.sub(r"\) {2,}\(", ") (", header))
            statement = header + statement[cut:]
        kept.append(statement)
    pieces += [text[position:head], f"NETS {len(kept)} ;\n", "".join(kept), text[end:]]
    return "".join(pieces)


def rewrite_netlist(text, drop_cells=(), drop_wires=(), open_pins=()):
    drop_cells = set(drop_cells)
    for name in drop_cells:
        text, found = re.subn(rf"^[ \t]*\S+[ \t]+\\?{re.escape(name)}[ \t]*\(.*?\)[ \t]*;[ \t]*\n", "", text,
                              count=1, flags=re.M | re.S)
        if not found:
            raise SystemExit(f"instance {name} not found in the netlist")
    for net in drop_wires:
        text = re.sub(rf"^[ \t]*wire[ \t]+\\?{re.escape(net)}[ \t]*;[ \t]*\n", "", text, flags=re.M)
    for inst, pin in open_pins:
        statement = re.search(rf"^[ \t]*\S+[ \t]+\\?{re.escape(inst)}[ \t]*\(.*?\)[ \t]*;", text, re.M | re.S)
        if not statement:
            raise SystemExit(f"instance {inst} not found in the netlist")
        changed, found = re.subn(rf"\.{re.escape(pin)}\s*\([^()]*\)", f".{pin}()", statement.group(0))
        if not found:
            raise SystemExit(f"pin {pin} of {inst} not found in the netlist")
        text = text[:statement.start()] + changed + text[statement.end():]
    return text


def snapped(value, origin, step):
    return origin + int(round((value - origin) / step)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--dont-touch", dest="dont_touch")
    parser.add_argument("--lef-dir", default=check_spares.LEF_DIR)
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="run check_spares.py on the good inputs and every copy")
    args = parser.parse_args()

    plan = check_spares.read_plan(args.plan)
    layout = check_spares.read_def(args.def_path)
    lef = check_spares.read_lef([os.path.join(args.lef_dir, name) for name in check_spares.LEF_FILES])
    text = layout["text"]
    netlist = open(args.netlist).read() if args.netlist else None
    report = open(args.dont_touch).read() if args.dont_touch else None
    chains = open(args.chains).read()
    sources = {"def": args.def_path, "netlist": args.netlist, "dont_touch": args.dont_touch, "chains": args.chains}
    scale = layout["scale"]
    clusters = [cluster for cluster in plan["clusters"]
                if f"spare_{cluster}_tielo" in layout["masters"] and f"spare_{cluster}_lo" in layout["net_refs"]]
    if len(clusters) < 2:
        raise SystemExit("the layout holds fewer than two complete clusters of the plan")
    kind = max(plan["kinds"], key=lambda name: plan["kinds"][name][1])
    row_x, row_y = min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"])
    site = round(SITE_WIDTH * scale)
    height = round(check_spares.ROW_HEIGHT * scale)
    faults = []

    # one cluster removed
    cluster = clusters[0]
    cells = [name for name, owner in plan["spares"].items() if owner[0] == cluster and name in layout["masters"]]
    cells += [f"spare_{cluster}_tie{polarity}" for polarity in ("lo", "hi")]
    nets = [f"spare_{cluster}_{polarity}" for polarity in ("lo", "hi")]
    files = {"def": rewrite_def(text, drop_cells=cells, drop_nets=nets)}
    if netlist is not None:
        files["netlist"] = rewrite_netlist(netlist, drop_cells=cells, drop_wires=nets)
    if report is not None:
        files["dont_touch"] = "".join(line for line in report.splitlines(True)
                                      if len(line.split()) < 2 or line.split()[1] not in set(cells) | set(nets))
    faults.append(("missing_cluster", f"cluster {cluster} removed ({len(cells)} cells, nets {' '.join(nets)})",
                   [1], files))

    # one spare input left floating
    net = f"spare_{clusters[1]}_lo"
    inst, pin = next(ref for ref in layout["net_refs"][net]
                     if not ref[0].endswith("_tielo") and ref[1] not in ("SI", "SE"))
    files = {"def": rewrite_def(text, drop_refs=[(inst, pin)])}
    if netlist is not None:
        files["netlist"] = rewrite_netlist(netlist, open_pins=[(inst, pin)])
    faults.append(("floating_input", f"{inst} {pin} taken off {net}", [3], files))

    # one spare moved into the keepout
    label, x0, y0, x1, y1 = plan["keepouts"][0]
    name = f"spare_{clusters[2 % len(clusters)]}_{kind}_0"
    where = (snapped((x0 + x1) / 2 * scale, row_x, site), snapped((y0 + y1) / 2 * scale, row_y, height))
    faults.append(("in_keepout", f"{name} moved to ({where[0] / scale:g}, {where[1] / scale:g}) inside keepout {label}",
                   [6], {"def": rewrite_def(text, moves={name: where})}))

    # one spare moved next to the clock trunk
    _, trunk, _ = check_spares.trace_trunk(layout, lef)
    segments = [segment for net, _ in trunk for segment in check_spares.routed_segments(layout, net)]
    if segments:
        x0, y0, x1, y1 = max(segments, key=lambda segment: segment[2] - segment[0] + segment[3] - segment[1])
        name = f"spare_{clusters[3 % len(clusters)]}_{kind}_0"
        width = round(lef[layout["masters"][name]]["size"][0] * scale)
        if x0 == x1:
            where = (snapped(x0 - scale - width, row_x, site), snapped((y0 + y1) / 2, row_y, height))
        else:
            where = (snapped((x0 + x1) / 2, row_x, site), snapped(y0 - scale - height, row_y, height))
        faults.append(("near_trunk", f"{name} moved to ({where[0] / scale:g}, {where[1] / scale:g}), "
                       f"about 1 um from the trunk", [6], {"def": rewrite_def(text, moves={name: where})}))

    # one spare moved into the notch
    die = layout["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    outside = [(x, y) for x in range(min(xs), max(xs), scale) for y in range(min(ys), max(ys), scale)
               if not check_spares.inside_polygon(x + 0.5, y + 0.5, die)]
    if not outside:
        raise SystemExit("the die outline is a rectangle, no notch to move a spare into")
    where = (snapped(sum(x for x, _ in outside) / len(outside), row_x, site),
             snapped(sum(y for _, y in outside) / len(outside), row_y, height))
    name = f"spare_{clusters[-1]}_{kind}_0"
    faults.append(("in_notch", f"{name} moved to ({where[0] / scale:g}, {where[1] / scale:g}) outside the die outline",
                   [6], {"def": rewrite_def(text, moves={name: where})}))

    # dont_touch lost
    if report is not None:
        lines = report.splitlines(True)
        spare = next(index for index, line in enumerate(lines) if line.startswith("inst spare_"))
        tie_net = next(index for index, line in enumerate(lines) if line.startswith("net spare_"))
        changed = list(lines)
        changed[spare] = re.sub(r"dont_touch 1", "dont_touch 0", lines[spare])
        del changed[tie_net]
        faults.append(("dont_touch", f"{lines[spare].split()[1]} dont_touch 0, net {lines[tie_net].split()[1]} left out",
                       [4], {"dont_touch": "".join(changed)}))

    # a spare flop stitched into a chain
    flop = next(name for name, owner in plan["spares"].items() if name in layout["masters"]
                and {"SI", "SE"} <= set(lef.get(layout["masters"][name], {}).get("pins", {})))
    lines = chains.splitlines(True)
    header = next(index for index, line in enumerate(lines) if line.startswith("chain "))
    words = lines[header].split()
    words[5] = str(int(words[5]) + 1)
    place = layout["placements"][flop]
    changed = lines[:header] + [" ".join(words) + "\n", f"  {flop} {place[0] / scale:g} {place[1] / scale:g}\n"]
    changed += lines[header + 1:]
    faults.append(("scan_chain", f"{flop} added to chain {words[1]}", [5], {"chains": "".join(changed)}))

    # copies, unchanged inputs linked
    os.makedirs(args.out, exist_ok=True)
    for fault, description, _, files in faults:
        folder = os.path.join(args.out, fault)
        os.makedirs(folder, exist_ok=True)
        for key, file_name in FILES.items():
            path = os.path.join(folder, file_name)
            if os.path.lexists(path):
                os.remove(path)
            if key in files:
                with open(path, "w") as handle:
                    handle.write(files[key])
            elif sources[key]:
                os.symlink(os.path.abspath(sources[key]), path)
        print(f"{fault}: {description}, written to {folder}")
    if not args.check:
        return 0

    # checks
    def run(inputs):
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py"),
                   "--def", inputs["def"], "--plan", args.plan, "--chains", inputs["chains"], "--lef-dir", args.lef_dir]
        if inputs.get("netlist"):
            command += ["--netlist", inputs["netlist"]]
        if inputs.get("dont_touch"):
            command += ["--dont-touch", inputs["dont_touch"]]
        if args.placed:
            command.append("--placed")
        result = subprocess.run(command, capture_output=True, text=True)
        verdicts = {}
        problems = {}
        item = None
        for line in (result.stdout + result.stderr).splitlines():
            match = VERDICT.match(line)
            if re.match(r"^\d\. ", line):
                item = int(line[0])
                problems[item] = []
            elif line.startswith("  - ") and item is not None:
                problems[item].append(line[4:])
            elif match:
                count = re.search(r"\((\d+) problems?\)", line)
                verdicts[int(match.group(2))] = (match.group(1), int(count.group(1)) if count else 0)
        return result.returncode, verdicts, problems

    status = 0
    code, control, control_problems = run(sources)
    failing = [number for number, (verdict, _) in sorted(control.items()) if verdict == "FAIL"]
    print(f"\ngood inputs: exit {code}, items failing {' '.join(map(str, failing)) or 'none'}")
    for fault, description, expected, _ in faults:
        folder = os.path.join(args.out, fault)
        inputs = {key: os.path.join(folder, name) for key, name in FILES.items()
                  if os.path.lexists(os.path.join(folder, name))}
        code, verdicts, problems = run(inputs)
        failed = [number for number, (verdict, _) in sorted(verdicts.items()) if verdict == "FAIL"]

        # an item that fails on the good inputs too must report more problems here
        seen = code != 0
        for number in expected:
            verdict, count = verdicts.get(number, ("missing", 0))
            seen = seen and verdict == "FAIL" and count > control.get(number, ("", 0))[1]
        status |= not seen
        print(f"\n{fault}: {description}")
        print(f"  exit {code}, items failing {' '.join(map(str, failed)) or 'none'}, "
              f"expected {' '.join(map(str, expected))} -> {'seen' if seen else 'NOT SEEN'}")
        for number in failed:
            verdict, count = verdicts[number]
            before = control.get(number, ("", 0))[1]
            print(f"  FAIL {number}: {count} problem{'s' * (count != 1)}" + (f", {before} on the good inputs" if before else ""))
            for line in [line for line in problems.get(number, []) if line not in control_problems.get(number, [])][:3]:
                print(f"    {line}")
    print(f"\n{'PASS' if status == 0 else 'FAIL'} fault copies: the check "
          + ("failed on every one as expected" if status == 0 else "missed at least one"))
    return status

if __name__ == "__main__":
    sys.exit(main())
