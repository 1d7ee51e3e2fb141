#!/usr/bin/env python3
"""Summarize the table of flow/review/wd_hold_trace.tcl: hold buffers on the write-data paths of
release 1.5's averager macros by half (bits 127:0 and 255:128), by macro, and by the distance from the
launching flip-flop to the pin."""
import csv
import statistics
import sys


def main(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if len(rows) != 6 * 256:
        sys.exit(f"expected {6 * 256} pins, read {len(rows)}")

    def half(r):
        return "upper" if int(r["bit"]) >= 128 else "lower"

    def mean(rs, col):
        return statistics.mean(float(r[col]) for r in rs)

    print("half   macro pins holds a_pin dist_um src_y_um pin_y_um launch_ck_ps slack_ps")
    for h in ("lower", "upper"):
        for m in ("all", "a0", "a1", "a2", "b0", "b1", "b2"):
            rs = [r for r in rows if half(r) == h and m in ("all", r["macro"])]
            print(f"{h:6} {m:5} {len(rs):4} {sum(int(r['holds']) for r in rs):5} {mean(rs, 'holds'):5.2f} "
                  f"{mean(rs, 'dist'):7.1f} {mean(rs, 'sy'):8.1f} {mean(rs, 'py'):8.1f} "
                  f"{mean(rs, 'launch_ck'):12.1f} {mean(rs, 'slack'):8.1f}")
    print()
    print("distance_um  lower_pins holds_a_pin  upper_pins holds_a_pin")
    for b in range(0, 100, 10):
        cells = []
        for h in ("lower", "upper"):
            rs = [r for r in rows if half(r) == h and b <= float(r["dist"]) < b + 10]
            cells.append(f"{len(rs):10} {mean(rs, 'holds') if rs else 0:11.2f}")
        print(f"{b:3}-{b + 10:<3}     " + "  ".join(cells))


if __name__ == "__main__":
    main(sys.argv[1])
