"""Differences between two releases' timing views of the block, arc by arc.

    python3 scripts/compare_views.py --old DIR --new DIR [--report-ps 0.5] VIEW...

Each VIEW (such as func_hi.SS) names gabbro_cle.VIEW.lib in both folders. Every table of every
timing arc (by pin, related pin, timing type and table) and every pin capacitance is compared. The
largest difference of each view is printed, and each arc that moved by more than --report-ps. The
run fails if a file is missing or unreadable, or if the two views do not hold the same arcs.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_view(path):
    """{(pin, related, type, table): [values]} and {pin: capacitance}, with area and leakage."""
    arcs = {}
    capacitance = {}
    figures = {}
    pin = related = kind = condition = None
    table = None
    reading = False
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        line = line.strip()
        found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            related = kind = None
            continue
        if re.match(r"timing\s*\(", line):
            related = kind = condition = None
            continue
        found = re.match(r'sdf_cond\s*:\s*"([^"]*)"', line)
        if found:
            condition = found.group(1)
            continue
        found = re.match(r'related_pin\s*:\s*"?([^";]+)"?', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r'timing_type\s*:\s*"?([^";]+)"?', line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r'(cell_leakage_power|area)\s*:\s*([-\d.eE+]+)', line)
        if found and pin is None:
            figures[found.group(1)] = float(found.group(2))
            continue
        found = re.match(r'capacitance\s*:\s*([-\d.eE+]+)', line)
        if found and pin:
            capacitance[pin] = float(found.group(1))
            continue
        found = re.match(r"(\w+)\s*\(", line)
        if found and found.group(1) in TABLES:
            table = found.group(1)
            continue
        if (line.startswith("values") or reading) and table and pin:
            body = line[len("values"):] if line.startswith("values") else line
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", body)]
            key = (pin, related, kind if condition is None else f"{kind} ({condition})", table)
            arcs.setdefault(key, []).extend(numbers)
            reading = not line.endswith(");")
            continue
        if line.startswith("}") and table:
            table = None
    if not arcs:
        raise ValueError(f"{path}: no timing tables")
    return arcs, capacitance, figures


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--report-ps", type=float, default=0.5)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args(argv)

    status = 0
    for view in args.views:
        try:
            old_arcs, old_caps, old_figures = read_view(f"{args.old}/gabbro_cle.{view}.lib")
            new_arcs, new_caps, new_figures = read_view(f"{args.new}/gabbro_cle.{view}.lib")
        except (OSError, ValueError) as error:
            print(f"FAIL {view}: {error}")
            status = 1
            continue
        if set(old_arcs) != set(new_arcs):
            lost = sorted(set(old_arcs) - set(new_arcs), key=str)
            added = sorted(set(new_arcs) - set(old_arcs), key=str)
            print(f"FAIL {view}: arcs differ, {len(lost)} only in the old view, {len(added)} only in the new, "
                  f"such as {(lost + added)[:3]}")
            status = 1
            continue
        worst = 0.0
        moved = []
        for key in sorted(old_arcs, key=str):
            old_values = old_arcs[key]
            new_values = new_arcs[key]
            if len(old_values) != len(new_values):
                print(f"FAIL {view}: table sizes differ at {key}")
                status = 1
                continue
            difference = max(abs(a - b) for a, b in zip(old_values, new_values))
            worst = max(worst, difference)
            if difference > args.report_ps:
                moved.append((difference, key))
        cap_worst = max((abs(old_caps[p] - new_caps.get(p, 0.0)) for p in old_caps), default=0.0)
        figures = " ".join(f"{name} {old_figures.get(name)} -> {new_figures.get(name)}" for name in sorted(old_figures))
        print(f"view {view}: {len(old_arcs)} tables, largest difference {worst:.3f} ps, "
              f"{len(moved)} over {args.report_ps} ps; pin capacitance differs by {cap_worst:.4f} fF at most; {figures}")
        for difference, key in sorted(moved, key=str, reverse=True)[:10]:
            print(f"  {difference:.3f} ps  pin {key[0]} from {key[1]} {key[2]} {key[3]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
