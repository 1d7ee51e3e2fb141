#!/usr/bin/env python3
"""Register-to-register steps between two groups of units: shared clock leaf, distance and hold buffers."""
import argparse
import glob
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_rest import Design, clean  # noqa: E402


def read_placements(path):
    places = {}
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        pin, arrival = line.rstrip("\n").split("\t")
        arrivals[pin.replace("\\", "").rsplit("/", 1)[0]] = float(arrival)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", required=True, metavar="LABEL=NETLIST,DEF,ARRIVALS")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--launch", required=True, help="regular expression for launching registers")
    parser.add_argument("--capture", required=True, help="regular expression for capturing registers")
    args = parser.parse_args()
    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    launch_pattern = re.compile(args.launch)
    capture_pattern = re.compile(args.capture)

    print(f"{'release':<12} {'group':<28} {'steps':>6} {'buffered':>9} {'buffers':>8} "
          f"{'same leaf':>10} {'buffered':>9} {'other leaf':>11} {'buffered':>9} {'distance um':>12} {'skew ps':>8}")
    for item in args.release:
        label, paths = item.split("=", 1)
        netlist, def_path, arrival_path = paths.split(",")
        design = Design(netlist, lefs)
        places = read_placements(def_path)
        arrivals = read_arrivals(arrival_path)
        groups = defaultdict(list)
        for name in design.instances:
            if not (design.is_sequential(name) and launch_pattern.search(clean(name))):
                continue
            connections = design.instances[name][1]
            for pin in ("QN", "Q"):
                net = connections.get(pin)
                if net is None:
                    continue
                stack = [(net, 0)]
                seen = set()
                while stack:
                    current, holds = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for sink, sink_pin in design.sinks.get(current, []):
                        if design.is_buffer(sink):
                            stack.append((design.instances[sink][1]["Y"], holds + sink.startswith("hold")))
                        elif sink_pin == "D" and capture_pattern.search(clean(sink)):
                            groups[re.sub(r"/[^/]*$", "", clean(sink))].append((name, sink, holds))
        for group, steps in sorted(groups.items()):
            same = [step for step in steps if design.clock_of(step[0])[0] == design.clock_of(step[1])[0]]
            other = [step for step in steps if step not in same]
            distances = []
            skews = []
            for launch, capture, _ in steps:
                first, second = places.get(clean(launch)), places.get(clean(capture))
                if first and second:
                    distances.append(abs(first[0] - second[0]) + abs(first[1] - second[1]))
                if clean(launch) in arrivals and clean(capture) in arrivals:
                    skews.append(arrivals[clean(capture)] - arrivals[clean(launch)])
            print(f"{label:<12} {group:<28} {len(steps):>6} {sum(1 for s in steps if s[2]):>9} "
                  f"{sum(s[2] for s in steps):>8} {len(same):>10} {sum(1 for s in same if s[2]):>9} "
                  f"{len(other):>11} {sum(1 for s in other if s[2]):>9} "
                  f"{statistics.mean(distances) if distances else 0:>12.1f} "
                  f"{statistics.mean(skews) if skews else 0:>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
