#!/usr/bin/env python3
"""Worst port slack by bus, direction and check in two releases' flat timing of the hand-off views.

Reads flat.rpt of each view folder (the query blocks that the views' sessions write) and prints one
line per bus and check with the worst slack of each release and their difference, in ps.
"""
import argparse
import re
import sys


def read_slacks(path):
    worst = {}
    query = None
    with open(path) as report:
        for line in report:
            found = re.match(r"query (input|output) (\S+) (rise|fall) (max|min)", line)
            if found:
                direction, port, _, check = found.groups()
                query = (re.sub(r"\[\d+\]$", "", port), direction, "setup" if check == "max" else "hold")
                continue
            found = re.match(r"\s*(-?[\d.]+)\s+slack", line)
            if found and query:
                slack = float(found.group(1))
                worst[query] = min(slack, worst.get(query, slack))
                query = None
    if not worst:
        raise SystemExit("%s: no slack read" % path)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views work folder of the reference release")
    parser.add_argument("--new", required=True, help="views work folder to compare with it")
    parser.add_argument("views", nargs="+", help="MODE.CORNER folders, such as func_hi.SS")
    options = parser.parse_args()

    for view in options.views:
        old = read_slacks("%s/%s/flat.rpt" % (options.old, view))
        new = read_slacks("%s/%s/flat.rpt" % (options.new, view))
        print("view %s: worst slack by bus, old / new / difference (ps)" % view)
        for key in sorted(set(old) | set(new)):
            old_slack, new_slack = old.get(key), new.get(key)
            if old_slack is None or new_slack is None:
                print("  %-16s %-6s %-5s only in %s" % (*key, "the old" if new_slack is None else "the new"))
                continue
            print("  %-16s %-6s %-5s %9.1f %9.1f %8.1f" % (*key, old_slack, new_slack, new_slack - old_slack))
    return 0


if __name__ == "__main__":
    sys.exit(main())
