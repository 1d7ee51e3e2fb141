#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a DEF."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(def_path):
    counts = {"R": 0, "L": 0, "SL": 0}
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = CELL.match(line)
            if not match:
                continue
            master = match.group(2)
            flavour = FLAVOUR.search(master)
            if not flavour or PHYSICAL.match(master):
                continue
            counts[flavour.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()

    counts = count(args.def_path)
    total = sum(counts.values())
    if total == 0:
        print("FAIL no standard cells found in", args.def_path)
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} (taps, fill and decap left out)")
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"{verdict} SLVT {share:.1f}% of {total} instances, limit {args.max_percent:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
