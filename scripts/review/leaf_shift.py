"""Clock arrival of each leaf's sinks before and after a metal-only ECO (flow/review/leaf_sinks.tcl output)."""
import argparse
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"leaf-shift: FAIL, unparsed line {number} of {path}: {line!r}")
            rows[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    if not rows:
        sys.exit(f"leaf-shift: FAIL, no sinks in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    leaves = sorted({leaf for leaf, _ in after})
    print("leaf\told sinks\tnew sinks (arrival/slew ps)\told sinks' arrival change ps\tworst slew change ps\tdriver arrival before/after ps")
    for leaf in leaves:
        old = [key for key in after if key[0] == leaf and key in before and not key[1].startswith("driver ")]
        new = [key for key in after if key[0] == leaf and key not in before]
        driver = [key for key in after if key[0] == leaf and key[1].startswith("driver ")]
        gone = [key for key in before if key[0] == leaf and key not in after]
        if not old or len(driver) != 1 or gone:
            sys.exit(f"leaf-shift: FAIL, {leaf}: {len(old)} old sinks, {len(driver)} drivers, {len(gone)} sinks lost")
        shift = [after[key][0] - before[key][0] for key in old]
        slew = [after[key][1] - before[key][1] for key in old]
        listed = ", ".join(f"{key[1]} {after[key][0]:.1f}/{after[key][1]:.1f}" for key in sorted(new))
        print(f"{leaf}\t{len(old)}\t{listed}\t{min(shift):+.2f} to {max(shift):+.2f}\t{max(slew):+.2f}\t"
              f"{before[driver[0]][0]:.2f}/{after[driver[0]][0]:.2f}")


if __name__ == "__main__":
    main()
