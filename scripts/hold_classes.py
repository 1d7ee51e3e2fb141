#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by the class of endpoint that they serve."""
import argparse
import csv
import glob
import gzip
import re
import sys
from collections import defaultdict

CLASSES = [
    ("sram", "SRAM inputs"),
    ("sample", "sample-bus capture registers"),
    ("mux_lo", "synchronizer first stages (clk_lo into clk_core in func_lo)"),
    ("scan", "scan shift paths (scan inputs)"),
    ("rest", "the rest"),
]


def read_lefs(paths):
    pins = {}
    areas = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, areas


INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")


def read_netlist(path):
    """instances: name -> (cell, {pin: net}); ports by direction"""
    instances = {}
    inputs = set()
    outputs = set()
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("input"):
            inputs.update(statement.split()[-1].split(","))
            continue
        if statement.startswith("output"):
            outputs.update(statement.split()[-1].split(","))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(statement):
            net = net.strip()
            if net.startswith("{"):
                for bit, part in enumerate(net.strip("{}").split(",")):
                    connections[f"{pin}[{bit}]"] = part.strip()
            else:
                connections[pin] = net
        instances[match.group(2)] = (match.group(1), connections)
    return instances, inputs, outputs


def base_net(net):
    return re.sub(r"\[\d+\]$", "", net.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", help="instances.tsv of a power run on the same layout")
    parser.add_argument("--block-power-mw", type=float,
                        help="the block's power on the same run, macros included; shares are of it")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        found = glob.glob(pattern)
        if not found:
            sys.exit(f"hold classes: FAIL, no LEF matches {pattern}")
        lefs += found
    lef_pins, areas = read_lefs(lefs)
    instances, inputs, outputs = read_netlist(args.netlist)
    if not instances:
        sys.exit("hold classes: FAIL, no instances read")

    driver = {}
    sinks = defaultdict(list)
    for name, (cell, connections) in instances.items():
        if cell not in lef_pins:
            sys.exit(f"hold classes: FAIL, cell {cell} of {name} has no LEF")
        for pin, net in connections.items():
            direction = lef_pins[cell].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                sys.exit(f"hold classes: FAIL, pin {pin} of {cell} not in its LEF")
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def is_hold(name):
        return name.startswith("hold")

    def is_buffer(name):
        return instances[name][0].startswith(("BUF", "HB", "INV"))

    # the driver ahead of a chain of buffers, and the endpoints behind it
    def chain_root(name):
        for _ in range(1000):
            net = instances[name][1]["A"]
            if base_net(net) in inputs:
                return "port", base_net(net)
            if net not in driver:
                return "undriven", net
            name = driver[net][0]
            if not is_buffer(name):
                return "instance", name
        return "deep", name

    def chain_ends(name):
        ends = []
        stack = [name]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            net = instances[current][1]["Y"]
            if base_net(net) in outputs:
                ends.append(("port", base_net(net), None))
            for sink, pin in sinks.get(net, []):
                if is_buffer(sink):
                    stack.append(sink)
                else:
                    ends.append(("instance", sink, pin))
        return ends

    # first stages of the synchronizers and reset synchronizers on clk_core
    synchronizer = re.compile(r"(_sync|_reset)/stage\[0\]")

    power = {}
    if args.power:
        with open(args.power) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
        if not power:
            sys.exit("hold classes: FAIL, no rows in the power table")
    total_power = sum(power.values())
    if args.block_power_mw:
        total_power = args.block_power_mw / 1000

    counts = defaultdict(int)
    area = defaultdict(float)
    watts = defaultdict(float)
    unmatched = 0
    for name, (cell, connections) in instances.items():
        if not is_hold(name):
            continue
        kind, root = chain_root(name)
        classes = set()
        for end_kind, end, pin in chain_ends(name):
            if end_kind != "instance":
                classes.add("rest")
            elif instances[end][0].startswith("fake"):
                classes.add("sram")
            elif pin == "SI":
                classes.add("scan")
            elif kind == "port" and root.startswith(("adc_data", "adc_valid")):
                classes.add("sample")
            elif synchronizer.search(end):
                classes.add("mux_lo")
            else:
                classes.add("rest")
        if not classes:
            unmatched += 1
            classes.add("rest")
        chosen = next(key for key, _ in CLASSES if key in classes)
        counts[chosen] += 1
        area[chosen] += areas.get(cell, 0.0)
        if args.power:
            if name not in power:
                sys.exit(f"hold classes: FAIL, {name} not in the power table")
            watts[chosen] += power[name]

    label = f" ({args.label})" if args.label else ""
    print(f"hold buffers by endpoint class{label}")
    print(f"{'class':<62} {'buffers':>8} {'area um2':>10} {'power mW':>9} {'share':>7}")
    for key, text in CLASSES:
        share = f"{100 * watts[key] / total_power:6.2f}%" if args.power else "      -"
        milliwatts = f"{1000 * watts[key]:9.2f}" if args.power else "        -"
        print(f"{text:<62} {counts[key]:>8} {area[key]:>10.1f} {milliwatts} {share}")
    all_watts = sum(watts.values())
    share = f"{100 * all_watts / total_power:6.2f}%" if args.power else "      -"
    milliwatts = f"{1000 * all_watts:9.2f}" if args.power else "        -"
    print(f"{'all':<62} {sum(counts.values()):>8} {sum(area.values()):>10.1f} {milliwatts} {share}")
    if args.power:
        print(f"block power {1000 * total_power:.2f} mW"
              f"{' (given)' if args.block_power_mw else ' (sum of the table, without macros)'}")
    cells = sum(1 for name, (cell, _) in instances.items()
                if not cell.startswith(("FILLER", "DECAP", "TAPCELL", "FILL")))
    print(f"cells without fill and taps {cells}")
    if unmatched:
        print(f"hold buffers with no endpoint found: {unmatched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
