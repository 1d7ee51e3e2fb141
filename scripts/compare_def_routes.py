#!/usr/bin/env python3
"""Net by net comparison of the routing of two DEF files of one block.

Prints the nets whose pins or wires differ, and for each layer and via the route elements that were
removed and added. With --allowed-nets and --allowed-layers it fails where another net or layer changed.
"""
import argparse
import collections
import re
import sys

VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5",
              "VIA67": "V6", "VIA78": "V7", "VIA89": "V8"}


def via_layer(name):
    for prefix, layer in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layer
    return name


def read_nets(path):
    """net name -> (pins, Counter of route elements); fails on a file without a NETS section"""
    nets = {}
    name = None
    statement = []
    found = False

    def finish():
        if name is None:
            return
        text = " ".join(statement)
        head, _, routing = text.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        elements = collections.Counter()
        if routing:
            for part in re.split(r"\bNEW\b", routing):
                elements.update(expand(part.strip().rstrip(";").strip()))
        nets[name] = (pins, elements)

    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = found = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                finish()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1].replace("\\", "")
                statement = [stripped]
            else:
                statement.append(stripped)
    if not found:
        sys.exit(f"compare_def_routes: no NETS section in {path}")
    return nets


def expand(part):
    """one route statement as elements: (kind, layer, geometry)"""
    tokens = part.split()
    if not tokens:
        return []
    layer = tokens[0]
    points = []
    elements = []
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            box = tuple(int(value) for value in tokens[index + 2:index + 6])
            elements.append(("patch", layer, (previous, box)))
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            points.append((x, y, values[2] if len(values) > 2 else None))
            index = close + 1
        elif token in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "VIRTUAL"):
            index += 1 if token in ("+", "TAPER") else 2
        elif re.match(r"^[A-Za-z]", token):
            elements.append(("via", via_layer(token), (previous, token)))
            index += 1
        else:
            index += 1
    for first, second in zip(points, points[1:]):
        elements.append(("wire", layer, (first, second)))
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allowed-nets", help="file with the nets that may change, one a line")
    parser.add_argument("--allowed-layers", help="comma-separated layers and vias that may change (M1,V1,M2)")
    parser.add_argument("--list", action="store_true", help="print every changed net")
    args = parser.parse_args()

    old = read_nets(args.old)
    new = read_nets(args.new)
    changed = []
    by_layer = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(old) | set(new)):
        old_pins, old_elements = old.get(name, ((), collections.Counter()))
        new_pins, new_elements = new.get(name, ((), collections.Counter()))
        removed = old_elements - new_elements
        added = new_elements - old_elements
        if old_pins == new_pins and not removed and not added:
            continue
        layers = collections.Counter()
        for element, count in removed.items():
            by_layer[element[1]][0] += count
            layers[element[1]] += count
        for element, count in added.items():
            by_layer[element[1]][1] += count
            layers[element[1]] += count
        status = "new" if name not in old else "removed" if name not in new else \
            "pins and wires" if old_pins != new_pins and (removed or added) else \
            "pins" if old_pins != new_pins else "wires"
        changed.append((name, status, sum(removed.values()), sum(added.values()), sorted(layers)))

    print(f"nets compared {len(set(old) | set(new))}, changed {len(changed)}")
    for name, status, removed, added, layers in changed if args.list or len(changed) <= 60 else changed[:60]:
        print(f"  {name}: {status}, {removed} elements removed, {added} added, on {' '.join(layers) or '-'}")
    print("layer  removed  added")
    for layer in sorted(by_layer, key=lambda item: (item[0], int(item[1:]) if item[1:].isdigit() else 0)):
        print(f"  {layer:5s} {by_layer[layer][0]:7d} {by_layer[layer][1]:6d}")

    failures = []
    if args.allowed_nets:
        allowed = {line.strip() for line in open(args.allowed_nets) if line.strip()}
        extra = [name for name, *_ in changed if name not in allowed]
        if extra:
            failures.append(f"{len(extra)} nets changed outside the list: {' '.join(extra[:10])}")
    if args.allowed_layers:
        allowed = set(args.allowed_layers.split(","))
        extra = sorted(layer for layer in by_layer if layer not in allowed)
        if extra:
            failures.append(f"layers changed outside the list: {' '.join(extra)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if args.allowed_nets or args.allowed_layers:
        print("PASS routing changes within the lists" if not failures else "FAIL routing changes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
