"""Power of each instance class (flow/review/idle_classes.tcl) in the power runs' instances.rpt.

Usage: idle_breakdown.py --classes classes.tsv --power-dir build/power-X [--runs r1,r2] [--out table.tsv]

Prints one row a class and one column a run, in mW, and the rest: the run's total from figures.tsv less
the sum of the instances, which is the switching power of the nets that the input ports drive. The
macros' own views are a class of their own, so the block's own figure is the total less 'macro', and
the last row is the leakage within it.
Fails on an instance of the report that the classes do not name, on an unparsed line and on a missing run.
"""
import argparse
import csv
import os
import re
import sys

LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")


def read_classes(path):
    classes = {}
    with open(path) as f:
        for row in csv.DictReader(f, delimiter="\t"):
            classes[row["instance"]] = row["class"]
    if not classes:
        sys.exit(f"idle_breakdown: no classes in {path}")
    return classes


def read_instances(path, classes):
    sums = {}
    leakage = 0.0
    with open(path) as f:
        lines = f.read().splitlines()
    body = False
    for line in lines:
        if line.startswith("-----"):
            body = True
            continue
        if not body or not line.strip():
            continue
        m = LINE.match(line)
        if not m:
            sys.exit(f"idle_breakdown: unparsed line in {path}: {line}")
        total, name = float(m.group(4)), m.group(5).replace("\\", "")
        if name not in classes:
            sys.exit(f"idle_breakdown: {name} of {path} has no class")
        cls = classes[name]
        sums[cls] = sums.get(cls, 0.0) + 1000.0 * total
        if cls != "macro":
            leakage += 1000.0 * float(m.group(3))
    if not body:
        sys.exit(f"idle_breakdown: no table in {path}")
    return sums, leakage


def read_total(path):
    with open(path) as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    if len(rows) != 1:
        sys.exit(f"idle_breakdown: {path} holds {len(rows)} runs")
    return float(rows[0]["total_mw"])


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--classes", required=True)
    ap.add_argument("--power-dir", required=True)
    ap.add_argument("--runs", default="func_hi_idle,func_hi_idle_held,func_lo_idle,func_lo_idle_held")
    ap.add_argument("--out")
    args = ap.parse_args()
    classes = read_classes(args.classes)
    runs = args.runs.split(",")
    table = {}
    totals = {}
    leakage = {}
    for run in runs:
        rpt = os.path.join(args.power_dir, run, "instances.rpt")
        fig = os.path.join(args.power_dir, run, "figures.tsv")
        for p in (rpt, fig):
            if not os.path.isfile(p):
                sys.exit(f"idle_breakdown: missing {p}")
        table[run], leakage[run] = read_instances(rpt, classes)
        totals[run] = read_total(fig)
        table[run]["input port nets"] = totals[run] - sum(table[run].values())
    names = sorted({c for run in runs for c in table[run]},
                   key=lambda c: -table[runs[0]].get(c, 0.0))
    rows = [["class"] + runs]
    for c in names:
        rows.append([c] + [f"{table[run].get(c, 0.0):.3f}" for run in runs])
    rows.append(["total"] + [f"{totals[run]:.3f}" for run in runs])
    rows.append(["total without macros"] + [f"{totals[run] - table[run].get('macro', 0.0):.3f}" for run in runs])
    rows.append(["of which leakage"] + [f"{leakage[run]:.3f}" for run in runs])
    text = "\n".join("\t".join(r) for r in rows) + "\n"
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    width = max(len(r[0]) for r in rows)
    for r in rows:
        print(r[0].ljust(width) + "".join(v.rjust(20) for v in r[1:]))


if __name__ == "__main__":
    main()
