#!/usr/bin/env python3
"""Where two layouts' clk_core insertion and skew differ, from flow/review/clock_trace.tcl tables.

Each table line: sink pin, late arrival (ps), 1 if the walk reached the clock mux's output, and the
cells from the sink's driver back to the mux as name:cell:arrival. Every sink must reach the mux,
and both tables must hold sinks; otherwise the script fails.
"""
import argparse
import statistics
import sys
from collections import defaultdict

ROOT = "u_clock_mux/u_scan_mux"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    sinks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: expected 4 fields, found {len(fields)}")
        name, arrival, ended, cells = fields
        if ended != "1":
            fail(f"{path}:{number}: {name} does not reach the clock mux")
        path_cells = []
        for item in cells.split(" "):
            parts = item.rsplit(":", 2)
            if len(parts) != 3:
                fail(f"{path}:{number}: unparsed cell {item!r}")
            path_cells.append((parts[0], parts[1], float(parts[2])))
        path_cells.reverse()  # root first
        if path_cells[0][0] != ROOT:
            fail(f"{path}:{number}: path does not start at {ROOT}")
        sinks[name] = (float(arrival), path_cells)
    if not sinks:
        fail(f"{path}: no sinks")
    return sinks


def gate_of(path_cells):
    for name, cell, _ in path_cells:
        if cell.startswith("ICG"):
            return name
    return "(ungated)"


def unit(name):
    parts = name.replace("\\", "").split("/")[:-2]
    return "/".join(parts[:2]) if parts else "(top)"


def summary(label, sinks):
    arrivals = {name: value[0] for name, value in sinks.items()}
    late = max(arrivals, key=arrivals.get)
    early = min(arrivals, key=arrivals.get)
    root_out = statistics.mean(value[1][0][2] for value in sinks.values())
    print(f"{label}: {len(sinks)} sinks, mux output at {root_out:.1f} ps")
    print(f"  insertion max {arrivals[late]:.1f} ps ({late}), min {arrivals[early]:.1f} ps ({early}), "
          f"skew {arrivals[late] - arrivals[early]:.1f} ps")
    depths = defaultdict(list)
    for arrival, path_cells in sinks.values():
        depths[len(path_cells) - 1].append(arrival)
    print("  cells from the mux to the sink: " + ", ".join(
        f"{depth}: {len(values)} sinks {min(values):.1f} to {max(values):.1f} ps"
        for depth, values in sorted(depths.items())))
    for name in (late, early):
        arrival, path_cells = sinks[name]
        stages = []
        previous = None
        for cell_name, cell, at in path_cells:
            step = "" if previous is None else f" (+{at - previous:.1f})"
            stages.append(f"{cell_name} {cell} {at:.1f}{step}")
            previous = at
        print(f"  path to {name} ({arrival:.1f} ps, wire to the pin +{arrival - previous:.1f}):")
        for stage in stages:
            print(f"    {stage}")
    return arrivals


def groups(sinks, key):
    result = defaultdict(list)
    for name, (arrival, path_cells) in sinks.items():
        result[key(name, path_cells)].append(arrival)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    a_before = summary(f"before ({args.before})", before)
    a_after = summary(f"after ({args.after})", after)

    print("by clock gate on the path (sinks, late arrival min / mean / max, ps): before | after")
    g_before = groups(before, lambda n, p: gate_of(p))
    g_after = groups(after, lambda n, p: gate_of(p))
    for gate in sorted(set(g_before) | set(g_after)):
        cells = []
        for group in (g_before, g_after):
            values = group.get(gate)
            cells.append("-" if not values else
                         f"{len(values)} {min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}")
        print(f"  {gate}: {cells[0]} | {cells[1]}")

    print("by first cell below the mux (sinks, late arrival min / max, ps): before | after")
    b_before = groups(before, lambda n, p: p[1][0] if len(p) > 1 else "(mux)")
    b_after = groups(after, lambda n, p: p[1][0] if len(p) > 1 else "(mux)")
    for branch in sorted(set(b_before) | set(b_after)):
        cells = []
        for group in (b_before, b_after):
            values = group.get(branch)
            cells.append("-" if not values else f"{len(values)} {min(values):.1f} / {max(values):.1f}")
        print(f"  {branch}: {cells[0]} | {cells[1]}")

    common = sorted(set(a_before) & set(a_after))
    if not common:
        fail("no sink in both layouts")
    shifts = [a_after[name] - a_before[name] for name in common]
    quartiles = statistics.quantiles(shifts, n=4)
    print(f"sinks in both layouts: {len(common)}; later by min {min(shifts):.1f}, quartiles "
          f"{quartiles[0]:.1f} / {quartiles[1]:.1f} / {quartiles[2]:.1f}, max {max(shifts):.1f} ps")
    by_unit = defaultdict(list)
    for name, shift in zip(common, shifts):
        by_unit[unit(name)].append((shift, a_after[name]))
    print("by unit (sinks, mean shift, latest arrival after, ps):")
    for name, values in sorted(by_unit.items(), key=lambda item: -max(v[1] for v in item[1])):
        print(f"  {name}: {len(values)} {statistics.mean(v[0] for v in values):+.1f} "
              f"{max(v[1] for v in values):.1f}")


if __name__ == "__main__":
    main()
