"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated on the same random values at their registers, macros and input
ports, whose names synthesis keeps, so that every net gets a signature of its function. An end
point (a register or macro input, or an output port) whose signature differs between the two is
changed. Its new cone is copied from the resynthesized netlist gate by gate, down to nets whose
function the routed netlist already has, which are reused. Gates of the routed netlist that then
drive nothing are removed.

    python3 scripts/eco_patch.py ROUTED.v SYNTH.v --lib-dir DIR --prefix eco_ --out edits.json
"""

import argparse
import glob
import gzip
import hashlib
import json
import random
import re
import sys

CHUNK = 8192
WIDTH = 8 * CHUNK
MASK = (1 << WIDTH) - 1
LEAF_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_out\[")


def read_liberty(lib_dir):
    """Cell -> (input pins, {output pin: function})."""
    cells = {}
    paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*")) + sorted(glob.glob(f"{lib_dir}/fake*.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells.setdefault(cell, (set(), {}))
                    pin = None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin:
                    direction = found.group(1)
                    if direction == "input":
                        cells[cell][0].add(pin)
                    else:
                        cells[cell][1].setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and pin in cells[cell][1]:
                    cells[cell][1][pin] = found.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    return compile(expression, text, "eval")


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [t.strip().lstrip("\\") for t in text[1:-1].split(",") if t.strip()]
    return [text.lstrip("\\")] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            connections[pin] = bits(net)
        instances[name.lstrip("\\")] = (cell, connections)
    assigns = [(a.strip().lstrip("\\"), b.strip().lstrip("\\"))
               for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)]
    return ports, instances, assigns


def pin_bit(pin, nets, index):
    return f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin


def leaf_value(key):
    """Random bits, in chunks with ones from 1/16 to 15/16 of the time, so that decodes of
    several register bits (a count at its last value, say) are reached too."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    draw = random.Random(seed).getrandbits
    value = 0
    for chunk, (kind, depth) in enumerate([("and", 0), ("and", 1), ("or", 1), ("and", 2),
                                           ("or", 2), ("and", 3), ("or", 3), ("and", 0)]):
        bits = draw(CHUNK)
        for _ in range(depth):
            bits = bits & draw(CHUNK) if kind == "and" else bits | draw(CHUNK)
        value |= bits << (chunk * CHUNK)
    return value


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            outputs = library.get(cell, (set(), {}))[1]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin_bit(pin, nets, index))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit(pin, nets, index)))
        for target, source in assigns:
            self.driver[target] = ("assign", source)
        self.value = {}

    def is_leaf(self, name):
        return bool(LEAF_CELLS.match(self.instances[name][0]))

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.value[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.value[current] = leaf_value("port/" + pin)
                stack.pop()
                continue
            if name == "assign":
                if pin in self.value:
                    self.value[current] = self.value[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            if self.is_leaf(name):
                self.value[current] = leaf_value(f"{name}/{pin}")
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs, outputs = self.library[cell]
            missing = [pins[p][0] for p in inputs if p in pins and pins[p][0] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.value[pins[p][0]] if p in pins else 0 for p in inputs}
            scope["MASK"] = MASK
            scope["ZERO"] = 0
            self.value[current] = eval(compile_function(outputs[pin]), {}, scope) & MASK
            stack.pop()
        return self.value[net]

    def end_points(self):
        ends = {}
        for port, direction in self.ports.items():
            if direction == "output" and not SCAN_PORTS.match(port):
                ends[("port", port)] = port
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf(name) or cell.startswith("ICG"):
                continue
            inputs = self.library.get(cell, (set(), {}))[0]
            for pin, nets in pins.items():
                if pin not in inputs or pin in SCAN_PINS or pin == "CLK" or pin.startswith("clk"):
                    continue
                for index, net in enumerate(nets):
                    ends[(name, pin_bit(pin, nets, index))] = net
        return ends


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("synth")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the edits as Tcl lists, for the layout's ECO stage")
    args = parser.parse_args(argv)

    library = read_liberty(args.lib_dir)
    routed = Netlist(args.routed, library)
    synth = Netlist(args.synth, library)

    routed_ends = routed.end_points()
    synth_ends = synth.end_points()
    missing = sorted(set(synth_ends) - set(routed_ends))
    if missing:
        print(f"{len(missing)} end points of the new netlist are not in the routed one, such as {missing[:5]}")
        return 1
    changed = sorted(key for key, net in synth_ends.items()
                     if synth.signature(net) != routed.signature(routed_ends[key]))

    # every function that the routed netlist already computes, by the driver nearest its source
    known = {}
    for net in list(routed.driver):
        source = routed.driver[net]
        if source[0] == "assign":
            continue
        known.setdefault(routed.signature(net), net)

    added = {}
    new_nets = []

    def resolve(net):
        """Routed net for a net of the new netlist, copying gates where none exists."""
        value = synth.signature(net)
        if value in known:
            return known[value]
        name, pin = synth.driver[net]
        if name in ("port", "assign") or synth.is_leaf(name):
            raise RuntimeError(f"no routed net for {net}, driven by {name}/{pin}")
        copy = args.prefix + name.strip("_")
        if copy not in added:
            cell, pins = synth.instances[name]
            inputs, outputs = library[cell]
            connections = {}
            for input_pin in sorted(inputs):
                if input_pin in pins:
                    connections[input_pin] = resolve(pins[input_pin][0])
            for output_pin in outputs:
                if output_pin in pins:
                    new_net = args.prefix + "net_" + pins[output_pin][0].strip("_")
                    connections[output_pin] = new_net
                    new_nets.append(new_net)
                    known.setdefault(synth.signature(pins[output_pin][0]), new_net)
            added[copy] = {"master": cell, "pins": connections, "from": name}
        return added[copy]["pins"][pin]

    sys.setrecursionlimit(20000)
    connect = []
    for key in changed:
        if key[0] == "port":
            print(f"output port {key[1]} changed: not handled")
            return 1
        target = resolve(synth_ends[key])
        connect.append({"inst": key[0], "pin": key[1], "net": target, "old": routed_ends[key]})

    # gates of the routed netlist that drive nothing once the end points take their new nets
    loads = {net: list(items) for net, items in routed.loads.items()}
    for item in connect:
        loads[item["old"]].remove((item["inst"], item["pin"]))
    for entry in added.values():
        for pin, net in entry["pins"].items():
            loads.setdefault(net, []).append(("new", pin))
    removed = []
    candidates = [item["old"] for item in connect]
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in routed.ports:
            continue
        source = routed.driver.get(net)
        if not source or source[0] in ("port", "assign") or routed.is_leaf(source[0]) or source[0] in removed:
            continue
        cell, pins = routed.instances[source[0]]
        outputs = library[cell][1]
        if any(loads.get(pins[p][0]) for p in outputs if p in pins):
            continue
        removed.append(source[0])
        for pin, nets in pins.items():
            if pin not in outputs:
                loads[nets[0]].remove((source[0], pin))
                candidates.append(nets[0])

    record = {
        "routed": args.routed,
        "synth": args.synth,
        "changed_end_points": [f"{i['inst']}/{i['pin']}" for i in connect],
        "connect": connect,
        "add": [dict(name=name, **entry) for name, entry in sorted(added.items())],
        "new_nets": sorted(set(new_nets)),
        "remove": sorted(removed),
        "removed_masters": {name: routed.instances[name][0] for name in removed},
    }
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)
    if args.tcl:
        def braces(items):
            return " ".join("{" + item + "}" for item in items)
        with open(args.tcl, "w") as handle:
            handle.write(f"# written by scripts/eco_patch.py from {args.routed} and {args.synth}\n")
            handle.write(f"set eco_remove [list {braces(record['remove'])}]\n")
            handle.write(f"set eco_nets [list {braces(record['new_nets'])}]\n")
            handle.write("set eco_add [list \\\n")
            for entry in record["add"]:
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(entry["pins"].items()))
                handle.write(f"  [list {{{entry['name']}}} {entry['master']} [list {pins}]] \\\n")
            handle.write("]\n")
            handle.write("set eco_connect [list \\\n")
            for item in connect:
                handle.write(f"  [list {{{item['inst']}}} {item['pin']} {{{item['net']}}} {{{item['old']}}}] \\\n")
            handle.write("]\n")
    print(f"end points {len(synth_ends)}, changed {len(changed)}; gates added {len(added)}, removed {len(removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
