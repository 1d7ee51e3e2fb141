#!/usr/bin/env python3
"""Compare two timers' hold at each port's first register (tables of flow/review/port_crpr.tcl).

For each port: both slacks, their difference, the clock reconvergence pessimism that each timer removed,
and the part of the difference that the pessimism does not explain. Exits 1 on a table that does not
parse, or where the two tables do not hold the same ports, endpoints and startpoints.
"""
import csv
import sys

COLUMNS = ["timer", "port", "endpoint", "startpoint", "slack_ps", "crpr_ps", "hold_ps"]


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        sys.exit(f"compare_port_crpr: {path}: header is not {' '.join(COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            sys.exit(f"compare_port_crpr: {path}:{number}: {len(row)} fields, {len(COLUMNS)} expected")
        entry = dict(zip(COLUMNS, row))
        try:
            for key in ("slack_ps", "crpr_ps", "hold_ps"):
                entry[key] = float(entry[key])
        except ValueError:
            sys.exit(f"compare_port_crpr: {path}:{number}: a figure does not parse: {row}")
        if entry["port"] in table:
            sys.exit(f"compare_port_crpr: {path}:{number}: port {entry['port']} twice")
        table[entry["port"]] = entry
    if not table:
        sys.exit(f"compare_port_crpr: {path}: no ports")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_port_crpr.py FIRST.tsv SECOND.tsv")
    first, second = read(sys.argv[1]), read(sys.argv[2])
    if sorted(first) != sorted(second):
        sys.exit("compare_port_crpr: the tables hold different ports")
    name_a = next(iter(first.values()))["timer"]
    name_b = next(iter(second.values()))["timer"]
    print(f"hold in ps, {name_a} against {name_b}: slack each, difference, pessimism removed each, "
          "difference less the pessimism's")
    worst = 0.0
    for port in sorted(first, key=lambda name: (len(name), name)):
        a, b = first[port], second[port]
        for key in ("endpoint", "startpoint"):
            if a[key] != b[key]:
                sys.exit(f"compare_port_crpr: {port}: {key} {a[key]} against {b[key]}")
        difference = a["slack_ps"] - b["slack_ps"]
        rest = difference - (b["crpr_ps"] - a["crpr_ps"])
        worst = max(worst, abs(rest))
        print(f"{port:12s} {a['slack_ps']:8.2f} {b['slack_ps']:8.2f} {difference:+7.2f}"
              f" {a['crpr_ps']:7.2f} {b['crpr_ps']:7.2f} {rest:+6.2f}  {a['endpoint']}")
    print(f"{len(first)} ports; the largest difference that the pessimism does not explain is {worst:.2f} ps")


if __name__ == "__main__":
    main()
