#!/usr/bin/env python3
"""Break the hold buffers of the class "the rest" down by endpoint, unit and clock relation."""
import argparse
import glob
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from hold_classes import base_net, read_lefs, read_netlist  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fake")
SYNCHRONIZER = re.compile(r"(_sync|_reset)/stage\[0\]")


def clean(name):
    return name.lstrip("\\").strip()


def unit_of(name, depth):
    parts = clean(name).split("/")[:-1]
    return "/".join(parts[:depth]) if parts else "(top)"


def register_of(name):
    name = clean(name)
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


class Design:
    def __init__(self, netlist, lefs):
        self.lef_pins, self.areas = read_lefs(lefs)
        self.instances, self.inputs, self.outputs = read_netlist(netlist)
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = self.lef_pins[cell].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.launch_cache = {}

    def cell(self, name):
        return self.instances[name][0]

    def is_buffer(self, name):
        return self.cell(name).startswith(("BUF", "HB", "INV"))

    def is_sequential(self, name):
        return self.cell(name).startswith(SEQUENTIAL)

    def input_nets(self, name):
        cell, connections = self.instances[name]
        return [net for pin, net in connections.items()
                if self.lef_pins[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "INPUT"]

    # the same walk as hold_classes.py
    def chain_root(self, name):
        for _ in range(1000):
            net = self.instances[name][1]["A"]
            if base_net(net) in self.inputs:
                return "port", base_net(net)
            if net not in self.driver:
                return "undriven", net
            name = self.driver[net][0]
            if not self.is_buffer(name):
                return "instance", name
        return "deep", name

    def chain_ends(self, name):
        ends = []
        stack = [name]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            net = self.instances[current][1]["Y"]
            if base_net(net) in self.outputs:
                ends.append(("port", base_net(net), None))
            for sink, pin in self.sinks.get(net, []):
                if self.is_buffer(sink):
                    stack.append(sink)
                else:
                    ends.append(("instance", sink, pin))
        return ends

    def classify(self, name):
        kind, root = self.chain_root(name)
        classes = set()
        ends = self.chain_ends(name)
        for end_kind, end, pin in ends:
            if end_kind != "instance":
                classes.add("rest")
            elif self.cell(end).startswith("fake"):
                classes.add("sram")
            elif pin == "SI":
                classes.add("scan")
            elif kind == "port" and root.startswith(("adc_data", "adc_valid")):
                classes.add("sample")
            elif SYNCHRONIZER.search(end):
                classes.add("mux_lo")
            else:
                classes.add("rest")
        for key in ("sram", "sample", "mux_lo", "scan"):
            if key in classes:
                return key, kind, root, ends
        return "rest", kind, root, ends

    # clock pin back through the tree: leaf driver, root and levels
    def clock_of(self, name):
        connections = self.instances[name][1]
        net = connections.get("CLK") or connections.get("clk")
        if net is None:
            return None, "(no clock pin)", 0
        leaf = self.driver.get(net, (base_net(net), None))[0]
        levels = 0
        while True:
            if base_net(net) in self.inputs:
                return leaf, base_net(net), levels
            if net not in self.driver:
                return leaf, "(undriven)", levels
            current = self.driver[net][0]
            cell = self.cell(current)
            if cell.startswith(("BUF", "INV", "HB")):
                net = self.instances[current][1]["A"]
            elif cell.startswith("ICG"):
                net = self.instances[current][1]["CLK"]
            else:
                return leaf, clean(current), levels
            levels += 1

    # registers and ports in the fan-in cone of a net, with a bound on the walk
    def launch_points(self, name, limit=4000):
        if name in self.launch_cache:
            return self.launch_cache[name]
        found = set()
        stack = [name]
        visited = set()
        while stack and len(visited) < limit:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for net in self.input_nets(current):
                if base_net(net) in self.inputs:
                    found.add(("port", base_net(net)))
                    continue
                if net not in self.driver:
                    continue
                source = self.driver[net][0]
                if self.is_sequential(source):
                    found.add(("instance", source))
                else:
                    stack.append(source)
        result = (found, len(visited) >= limit)
        self.launch_cache[name] = result
        return result


def relation(design, kind, root, end):
    end_clock = design.clock_of(end)[1]
    if kind == "port":
        launches = {("port", root)}
        truncated = False
    elif kind == "instance" and design.is_sequential(root):
        launches = {("instance", root)}
        truncated = False
    elif kind == "instance":
        launches, truncated = design.launch_points(root)
    else:
        return "(" + kind + ")", end_clock
    clocks = set()
    for launch_kind, launch in launches:
        if launch_kind == "port":
            clocks.add("port " + re.sub(r"\[\d+\]$", "", launch))
        else:
            clocks.add(design.clock_of(launch)[1])
    text = ", ".join(sorted(clocks)) + (" ..." if truncated else "")
    return text or "(none)", end_clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy in a unit")
    parser.add_argument("--rows", help="write one row per buffer of the rest, tab separated, to this file")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    labels = []
    by_unit = defaultdict(Counter)
    by_register = defaultdict(Counter)
    by_relation = defaultdict(Counter)
    by_launch = defaultdict(Counter)
    totals = defaultdict(Counter)
    rows = []
    for item in args.netlist:
        label, path = item.split("=", 1)
        labels.append(label)
        design = Design(path, lefs)
        for name in design.instances:
            if not name.startswith("hold"):
                continue
            key, kind, root, ends = design.classify(name)
            totals[label][key] += 1
            if key != "rest":
                continue
            rest_ends = [(end_kind, end, pin) for end_kind, end, pin in ends
                         if end_kind == "port" or not (design.cell(end).startswith("fake") or pin == "SI")]
            first = sorted(rest_ends, key=lambda end: (end[0], clean(end[1])))[0]
            if first[0] == "port":
                unit, register, launch_clock, end_clock = "(output port)", first[1], "", ""
            else:
                unit = unit_of(first[1], args.depth)
                register = register_of(first[1]) + "/" + first[2]
                launch_clock, end_clock = relation(design, kind, root, first[1])
            launch = root if kind != "instance" else (
                unit_of(root, args.depth) if design.is_sequential(root) else "(logic)")
            by_unit[unit][label] += 1
            by_register[register][label] += 1
            by_relation[f"{launch_clock} -> {end_clock}"][label] += 1
            by_launch[clean(launch) if kind == "port" else launch][label] += 1
            leaf, clock_root, levels = design.clock_of(first[1]) if first[0] == "instance" else (None, "", 0)
            rows.append([label, name, design.cell(name), kind, clean(root), clean(first[1]), str(first[2]),
                         str(len(rest_ends)), unit, launch_clock, end_clock, clean(leaf or ""), str(levels)])

    print("hold buffers by class")
    for key in ("sram", "sample", "mux_lo", "scan", "rest"):
        print(f"  {key:<8}" + "".join(f"{totals[label][key]:>10}" for label in labels))

    def table(title, counts, limit):
        print(f"\n{title}")
        print(f"  {'':<58}" + "".join(f"{label:>12}" for label in labels) + f"{'change':>10}")
        keys = sorted(counts, key=lambda key: -abs(counts[key][labels[-1]] - counts[key][labels[0]]))
        for key in keys[:limit]:
            values = [counts[key][label] for label in labels]
            print(f"  {key[:58]:<58}" + "".join(f"{value:>12}" for value in values)
                  + f"{values[-1] - values[0]:>+10}")
        if len(keys) > limit:
            rest = [sum(counts[key][label] for key in keys[limit:]) for label in labels]
            print(f"  {'(others, ' + str(len(keys) - limit) + ')':<58}" + "".join(f"{value:>12}" for value in rest))

    table("the rest by endpoint unit", by_unit, args.top)
    table("the rest by launch clock -> capture clock", by_relation, args.top)
    table("the rest by launch (port, unit of launching register, or logic)", by_launch, args.top)
    table("the rest by endpoint register and pin", by_register, args.top)

    if args.rows:
        with open(args.rows, "w") as out:
            out.write("\t".join(["release", "buffer", "cell", "root_kind", "root", "endpoint", "pin", "ends",
                                 "unit", "launch_clock", "capture_clock", "leaf", "levels"]) + "\n")
            for row in rows:
                out.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
