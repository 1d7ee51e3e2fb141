#!/usr/bin/env python3
"""Clock arrival by unit and skew of the rest's endpoints, from the hold_skew.tcl tables."""
import re
import statistics
import sys
from collections import defaultdict


def unit(name):
    name = name.replace("\\", "")
    parts = name.split("/")[:-2]
    return "/".join(parts[:2]) if parts else "(top)"


def read_clocks(path):
    units = defaultdict(list)
    for line in open(path):
        pin, arrival = line.rstrip("\n").split("\t")
        units[unit(pin)].append(float(arrival))
    return units


def read_ends(path):
    rows = []
    for line in open(path):
        end, start, launch, capture, slack = line.rstrip("\n").split("\t")
        rows.append((unit(end), unit(start), float(launch), float(capture), float(slack)))
    return rows


labels = sys.argv[1::3]
ends = {label: read_ends(path) for label, path in zip(labels, sys.argv[2::3])}
clocks = {label: read_clocks(path) for label, path in zip(labels, sys.argv[3::3])}

# clock arrival by unit
print("clk_core arrival at register clock pins, fast corner (ps): mean, min, max")
names = sorted(set().union(*[set(units) for units in clocks.values()]))
for name in names:
    if not re.search(r"u_avg_(band|slice)|u_fft$|u_select|u_capture", name):
        continue
    cells = []
    for label in labels:
        values = clocks[label].get(name, [])
        cells.append(f"{statistics.mean(values):7.1f} {min(values):6.1f} {max(values):6.1f}" if values else " " * 21)
    print(f"  {name:<26}" + "  |".join(cells))

# skew between launch and capture at the endpoints of the rest
print("\nendpoints of the rest by launch unit -> capture unit: count, mean capture - launch (ps), mean hold slack (ps)")
pairs = defaultdict(lambda: defaultdict(list))
for label in labels:
    for capture_unit, launch_unit, launch, capture, slack in ends[label]:
        pairs[(launch_unit, capture_unit)][label].append((capture - launch, slack))
keys = sorted(pairs, key=lambda key: -max(len(pairs[key][label]) for label in labels))
for key in keys:
    cells = []
    for label in labels:
        values = pairs[key][label]
        if values:
            cells.append(f"{len(values):4d} {statistics.mean(v[0] for v in values):6.1f} "
                         f"{statistics.mean(v[1] for v in values):5.1f}")
        else:
            cells.append(" " * 16)
    print(f"  {key[0] + ' -> ' + key[1]:<48}" + "  |".join(cells))
