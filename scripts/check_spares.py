#!/usr/bin/env python3
"""Spare cells of a placed or routed gabbro_cle layout against the spare plan."""
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
LEF_FILES = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
SITE = "asap7sc7p5t"
ROW_HEIGHT = 0.27
SAMPLE_STEP = 1.0
SHARE_LIMITS = (1.0, 3.0)
TRUNK_CLEARANCE = 4.0
TRUNK_ROOT = ("u_clock_mux/u_scan_mux", "Y")
LISTED = 12

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^[ \t]*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
STATEMENT = re.compile(r"^[ \t]*-\s+(\S+)", re.M)
PIN_REF = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^[ \t]*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", re.M)
ROUTE_TOKEN = re.compile(r"[()]|[^\s()]+")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def um(value, scale):
    return f"{value / scale:.3f}"


def listed(problems):
    lines = [f"  - {problem}" for problem in problems[:LISTED]]
    if len(problems) > LISTED:
        lines.append(f"  - and {len(problems) - LISTED} more")
    return lines


# inputs

def read_plan(path):
    plan = {"bound": None, "radius": None, "keepouts": [], "kinds": {}, "ties": {},
            "high_pins": set(), "clusters": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            try:
                if key in ("bound", "radius") and len(words) == 2:
                    plan[key] = float(words[1])
                elif key == "keepout" and len(words) == 6:
                    x0, y0, x1, y1 = map(float, words[2:])
                    plan["keepouts"].append((words[1], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == "kind" and len(words) == 4 and words[1] not in plan["kinds"] and int(words[3]) > 0:
                    plan["kinds"][words[1]] = (words[2], int(words[3]))
                elif key == "tie" and len(words) == 3 and words[1] in ("lo", "hi") and words[1] not in plan["ties"]:
                    plan["ties"][words[1]] = words[2]
                elif key == "high_pins" and len(words) >= 2:
                    plan["high_pins"].update(words[1:])
                elif key == "cluster" and len(words) == 4 and words[1] not in plan["clusters"]:
                    plan["clusters"][words[1]] = (float(words[2]), float(words[3]))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number} not understood: {line.strip()}")
    missing = [key for key in ("bound",) if plan[key] is None]
    missing += [f"tie {polarity}" for polarity in ("lo", "hi") if polarity not in plan["ties"]]
    missing += [key for key in ("kinds", "clusters", "keepouts") if not plan[key]]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")

    # expected layout names
    spares = {}
    ties = {}
    for cluster in plan["clusters"]:
        for kind, (master, count) in plan["kinds"].items():
            for index in range(count):
                spares[f"spare_{cluster}_{kind}_{index}"] = (cluster, kind, master)
        for polarity in ("lo", "hi"):
            ties[f"spare_{cluster}_tie{polarity}"] = (cluster, polarity, plan["ties"][polarity])
    if len(spares) + len(ties) != len(set(spares) | set(ties)):
        raise InputError(f"{path} gives cluster and kind names whose cell names collide")
    plan["spares"] = spares
    plan["tie_cells"] = ties
    plan["tie_nets"] = {f"spare_{cluster}_{polarity}": (cluster, polarity)
                        for cluster in plan["clusters"] for polarity in ("lo", "hi")}
    return plan


def read_lef(paths):
    cells = {}
    for path in paths:
        found = 0
        macro = name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    name = words[1]
                    macro = cells[name] = {"size": None, "pins": {}}
                    pin = None
                    found += 1
                elif macro is None:
                    continue
                elif key == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif key == "DIRECTION" and pin is not None and len(words) >= 2:
                    macro["pins"][pin] = words[1]
                elif key == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = name = pin = None
        if not found:
            raise InputError(f"{path} holds no MACRO")
    return cells


def section_bounds(text, name, start=0):
    head = re.compile(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", re.M).search(text, start)
    if not head:
        raise InputError(f"no {name} section")
    tail = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end())
    if not tail:
        raise InputError(f"{name} section has no END")
    return int(head.group(1)), head.end(), tail.start()


def header_stop(text, position, stop):
    start = position
    while True:
        marks = [mark for mark in (text.find("+", position, stop), text.find(";", position, stop)) if mark >= 0]
        cut = min(marks) if marks else stop
        if cut == stop or text.count("(", start, cut) == text.count(")", start, cut):
            return cut
        position = cut + 1


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"path": path}

    units = re.search(r"^[ \t]*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError("no UNITS DISTANCE MICRONS statement")
    layout["scale"] = int(units.group(1))

    die = re.search(r"^[ \t]*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise InputError("no DIEAREA statement")
    corners = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(corners) < 3:
        raise InputError("DIEAREA has fewer than two points")
    layout["die"] = corners

    count, start, end = section_bounds(text, "COMPONENTS")
    rows = []
    skipped = 0
    for match in ROW.finditer(text, 0, start):
        if match.group(2) != SITE:
            skipped += 1
            continue
        x, y = int(match.group(3)), int(match.group(4))
        across, up = int(match.group(6) or 1), int(match.group(7) or 1)
        step_x, step_y = int(match.group(8) or 0), int(match.group(9) or 0)
        if up > 1 and across > 1:
            raise InputError(f"ROW {match.group(1)} is two-dimensional")
        if up > 1:
            for index in range(up):
                rows.append((x, y + index * step_y, x + step_x if step_x else x, index))
            continue
        rows.append((x, y, x + across * step_x, 0))
    if not rows:
        raise InputError(f"no ROW statements of site {SITE}")
    layout["rows"] = rows
    layout["rows_skipped"] = skipped

    # components
    masters = {}
    placements = {}
    for match in COMPONENT.finditer(text, start, end):
        name = plain(match.group(1))
        masters[name] = match.group(2)
        if name.startswith("spare_"):
            place = PLACEMENT.search(match.group(3))
            placements[name] = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
    if len(masters) != count:
        raise InputError(f"COMPONENTS header gives {count}, {len(masters)} components parsed")
    layout["masters"] = masters
    layout["placements"] = placements

    # nets
    count, start, end = section_bounds(text, "NETS", end)
    starts = [(match.start(), match.end(), plain(match.group(1))) for match in STATEMENT.finditer(text, start, end)]
    net_refs = {}
    spans = {}
    pin_net = {}
    doubled = []
    for index, (offset, after, name) in enumerate(starts):
        stop = starts[index + 1][0] if index + 1 < len(starts) else end
        if text.rfind(";", offset, stop) < 0:
            raise InputError(f"net {name} has no closing semicolon")
        cut = header_stop(text, after, stop)
        refs = [(plain(inst), plain(pin)) for inst, pin in PIN_REF.findall(text, after, cut)]
        net_refs[name] = refs
        spans[name] = (cut, stop)
        for ref in refs:
            if ref[0] == "PIN":
                continue
            if ref in pin_net:
                doubled.append(ref)
            pin_net[ref] = name
    if len(net_refs) != count:
        raise InputError(f"NETS header gives {count}, {len(net_refs)} nets parsed")
    layout["net_refs"] = net_refs
    layout["pin_net"] = pin_net
    layout["doubled"] = doubled
    layout["text"] = text
    layout["spans"] = spans
    return layout


def routed_segments(layout, net):
    offset, stop = layout["spans"][net]
    tokens = ROUTE_TOKEN.findall(layout["text"], offset, stop)
    segments = []
    wiring = False
    previous = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
            wiring = keyword in ROUTING_KEYWORDS or keyword == "SHIELD"
            position += 3 if keyword == "SHIELD" else 2
            previous = None
            continue
        if token == "NEW" and wiring:
            previous = None
            position += 2
            continue
        if token == "(" and wiring:
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            before = tokens[position - 1] if position else ""
            position = close + 1
            if before == "RECT":
                continue
            if len(values) < 2:
                raise InputError(f"net {net} has a routing point with {len(values)} values")
            if "*" in values[:2] and previous is None:
                raise InputError(f"net {net} starts a wire with '*'")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and before != "VIRTUAL" and (x, y) != previous:
                segments.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            previous = (x, y)
            continue
        position += 1
    return segments


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = {"instances": {}, "net_refs": defaultdict(list), "ports": set(), "assigned": set()}
    buses = {}
    modules = 0
    position = 0
    total = len(tokens)

    def expression(position):
        nets = []
        depth = 0
        while True:
            token = tokens[position]
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                if depth == 0:
                    return nets, position
                depth -= 1
            elif token == "," and depth == 0:
                return nets, position
            elif token[0] == "\\" or token[0].isalpha() or token[0] == "_":
                name = plain(token)
                if tokens[position + 1] == "[":
                    close = tokens.index("]", position)
                    select = tokens[position + 2:close]
                    position = close
                    if len(select) == 3 and select[1] == ":":
                        high, low = int(select[0]), int(select[2])
                        step = 1 if high >= low else -1
                        nets.extend(f"{name}[{bit}]" for bit in range(high, low - step, -step))
                    elif len(select) == 1:
                        nets.append(f"{name}[{select[0]}]")
                    else:
                        raise InputError(f"bit select {' '.join(select)} not understood")
                elif name in buses:
                    high, low = buses[name]
                    step = 1 if high >= low else -1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low - step, -step))
                else:
                    nets.append(name)
            elif token[0].isdigit() or token[0] == "'":
                nets.append("const " + token)
            position += 1

    try:
        while position < total:
            token = tokens[position]
            if token == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                stop = tokens.index(";", position)
                words = tokens[position + 1:stop]
                span = None
                if words and words[0] == "[":
                    close = words.index("]")
                    span = (int(words[1]), int(words[3]))
                    words = words[close + 1:]
                for word in words:
                    if word == ",":
                        continue
                    name = plain(word)
                    if span:
                        buses[name] = span
                    if token in ("input", "output", "inout"):
                        if span:
                            step = 1 if span[0] >= span[1] else -1
                            netlist["ports"].update(f"{name}[{bit}]" for bit in range(span[0], span[1] - step, -step))
                        else:
                            netlist["ports"].add(name)
                position = stop + 1
            elif token == "assign":
                stop = tokens.index(";", position)
                equals = tokens.index("=", position)
                for side in (tokens[position + 1:equals], tokens[equals + 1:stop]):
                    for word in side:
                        if word[0] == "\\" or word[0].isalpha() or word[0] == "_":
                            netlist["assigned"].add(plain(word))
                position = stop + 1
            else:
                master = token
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        position += 1
                    position += 1
                name = plain(tokens[position])
                position += 1
                if tokens[position] != "(":
                    raise InputError(f"instance {name} of {master} not understood")
                position += 1
                pins = {}
                order = 0
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] == ".":
                        pin = plain(tokens[position + 1])
                        if tokens[position + 2] != "(":
                            raise InputError(f"pin {pin} of instance {name} not understood")
                        nets, position = expression(position + 3)
                        if tokens[position] != ")":
                            raise InputError(f"pin {pin} of instance {name} not understood")
                        position += 1
                    else:
                        pin = f"#{order}"
                        nets, position = expression(position)
                    order += 1
                    pins[pin] = nets
                position += 1
                if tokens[position] != ";":
                    raise InputError(f"instance {name} of {master} has no closing semicolon")
                position += 1
                if name in netlist["instances"]:
                    raise InputError(f"instance {name} appears twice")
                netlist["instances"][name] = (master, pins)
                for pin, nets in pins.items():
                    for bit, net in enumerate(nets):
                        if not net.startswith("const "):
                            netlist["net_refs"][net].append((name, pin if len(nets) == 1 else f"{pin}#{bit}"))
    except IndexError:
        raise InputError("netlist ends inside a statement")
    if modules != 1:
        raise InputError(f"{modules} modules found, a flat netlist has one")
    return netlist


def read_dont_touch(path):
    report = {"inst": {}, "net": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "inst" and len(words) == 5 and words[3] == "dont_touch" and words[4] in ("0", "1"):
                report["inst"][plain(words[1])] = (words[2], words[4] == "1")
            elif words[0] == "net" and len(words) == 4 and words[2] == "dont_touch" and words[3] in ("0", "1"):
                report["net"][plain(words[1])] = words[3] == "1"
            else:
                raise InputError(f"{path} line {number} not understood: {line.strip()}")
    if not report["inst"] and not report["net"]:
        raise InputError(f"{path} holds no entries")
    return report


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "chain" and len(words) == 6:
                    chains.append({"id": words[1], "length": int(words[5]), "flops": []})
                elif len(words) == 3 and chains:
                    float(words[1]), float(words[2])
                    chains[-1]["flops"].append(plain(words[0]))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number} not understood: {line.strip()}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise InputError(f"chain {chain['id']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


# geometry

def box_of(layout, lef, name):
    place = layout["placements"].get(name)
    master = layout["masters"].get(name)
    if place is None or master not in lef or lef[master]["size"] is None:
        return None
    x, y, orient = place
    scale = layout["scale"]
    width, height = (round(value * scale) for value in lef[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside_polygon(x, y, corners):
    inside = False
    for index, (x0, y0) in enumerate(corners):
        x1, y1 = corners[index - 1]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def box_in_polygon(box, corners):
    x0, y0, x1, y1 = box
    for index, (ax, ay) in enumerate(corners):
        bx, by = corners[index - 1]
        if ax == bx and x0 < ax < x1 and min(ay, by) < y1 and max(ay, by) > y0:
            return False
        if ay == by and y0 < ay < y1 and min(ax, bx) < x1 and max(ax, bx) > x0:
            return False
        if ax != bx and ay != by:
            raise InputError("DIEAREA has a diagonal edge")
    return inside_polygon((x0 + x1) / 2, (y0 + y1) / 2, corners)


# items

class Report:
    def __init__(self):
        self.results = []

    def item(self, number, title, figures, problems, absent=None):
        print(f"\n{number}. {title}")
        for line in figures:
            print(f"  {line}")
        if absent and not problems:
            verdict = "N/A"
            print(f"  {absent}")
        else:
            verdict = "FAIL" if problems else "PASS"
        for line in listed(problems):
            print(line)
        print(f"{verdict} {number} {title}" + (f" ({len(problems)} problem{'s' * (len(problems) != 1)})" if problems else ""))
        self.results.append((number, title, verdict))


def check_count(plan, layout, lef, report):
    masters = layout["masters"]
    problems = []
    by_kind = defaultdict(int)
    for name, (cluster, kind, master) in plan["spares"].items():
        found = masters.get(name)
        if found is None:
            problems.append(f"{name} missing from cluster {cluster}")
            continue
        by_kind[kind] += 1
        if found != master:
            problems.append(f"{name} is {found}, the plan gives {master}")
    ties = defaultdict(int)
    for name, (cluster, polarity, master) in plan["tie_cells"].items():
        found = masters.get(name)
        if found is None:
            problems.append(f"{name} missing from cluster {cluster}")
            continue
        ties[polarity] += 1
        if found != master:
            problems.append(f"{name} is {found}, the plan gives {master}")
    unplanned = sorted(name for name in masters if name.startswith("spare_")
                       and name not in plan["spares"] and name not in plan["tie_cells"])
    problems.extend(f"{name} ({masters[name]}) is spare-named but not in the plan" for name in unplanned)
    for name in plan["spares"].keys() | plan["tie_cells"].keys():
        if name in masters and masters[name] not in lef:
            problems.append(f"{name}: master {masters[name]} not in the LEF files")

    logic = macros = physical = 0
    for name, master in masters.items():
        if name.startswith("spare_"):
            continue
        if not STANDARD.search(master):
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            logic += 1
    spares = sum(by_kind.values())
    tie_cells = sum(ties.values())
    without_ties = 100.0 * spares / (logic + spares) if logic + spares else 0.0
    with_ties = 100.0 * (spares + tie_cells) / (logic + spares + tie_cells) if logic + spares else 0.0
    low, high = SHARE_LIMITS
    for label, share in (("without", without_ties), ("with", with_ties)):
        if not low <= share <= high:
            problems.append(f"share {share:.3f}% {label} tie cells outside {low:g}% to {high:g}%")
    if spares == 0:
        problems.append("no spare cells read")

    figures = [f"clusters in the plan {len(plan['clusters'])}, spares planned {len(plan['spares'])}, "
               f"tie cells planned {len(plan['tie_cells'])}",
               f"spares found {spares}: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in plan["kinds"]),
               f"tie cells found {tie_cells}: tielo {ties['lo']}, tiehi {ties['hi']}",
               f"spare-named cells outside the plan {len(unplanned)}",
               f"logic instances {logic} (macros {macros} and physical cells {physical} left out)",
               f"logic with spares {logic + spares}, with spares and tie cells {logic + spares + tie_cells}",
               f"share {without_ties:.3f}% without tie cells, {with_ties:.3f}% with tie cells "
               f"(limits {low:g}% to {high:g}%)"]
    report.item(1, "count and share", figures, problems)


def sample_points(layout):
    scale = layout["scale"]
    step = SAMPLE_STEP * scale
    centre = ROW_HEIGHT * scale / 2
    xs = []
    ys = []
    for x0, y0, x1, _ in layout["rows"]:
        points = np.arange(x0, x1, step, dtype=float)
        if points.size == 0 or points[-1] < x1:
            points = np.append(points, float(x1))
        xs.append(points)
        ys.append(np.full(points.size, y0 + centre))
    return np.concatenate(xs), np.concatenate(ys)


def nearest(xs, ys, boxes):
    boxes = np.asarray(boxes, dtype=float)
    best = np.empty(xs.size)
    chunk = 4096
    for first in range(0, xs.size, chunk):
        px = xs[first:first + chunk, None]
        py = ys[first:first + chunk, None]
        across = np.maximum(np.maximum(boxes[None, :, 0] - px, px - boxes[None, :, 2]), 0.0)
        up = np.maximum(np.maximum(boxes[None, :, 1] - py, py - boxes[None, :, 3]), 0.0)
        best[first:first + chunk] = (across + up).min(axis=1)
    return best


def check_distance(plan, layout, lef, report):
    scale = layout["scale"]
    problems = []
    xs, ys = sample_points(layout)
    boxes = defaultdict(list)
    for name, (_, kind, _) in plan["spares"].items():
        if name not in layout["masters"]:
            continue
        box = box_of(layout, lef, name)
        if box is None:
            problems.append(f"{name} has no placement or no LEF size")
            continue
        boxes[kind].append(box)
    length = sum(x1 - x0 for x0, _, x1, _ in layout["rows"]) / scale
    figures = [f"rows {len(layout['rows'])} of site {SITE} ({layout['rows_skipped']} of other sites left out), "
               f"row length {length:.1f} um, sample points {xs.size} at {SAMPLE_STEP:g} um",
               f"bound {plan['bound']:g} um Manhattan from every sample point to a spare of each kind"]
    bound = plan["bound"] * scale
    worst_all = (-1.0, None, None)
    for kind in plan["kinds"]:
        if not boxes[kind]:
            problems.append(f"no placed spare of kind {kind}")
            figures.append(f"{kind:>8}: no placed spare")
            continue
        distances = nearest(xs, ys, boxes[kind])
        index = int(distances.argmax())
        worst = distances[index]
        over = int((distances > bound).sum())
        figures.append(f"{kind:>8}: worst {worst / scale:.3f} um at ({um(xs[index], scale)}, {um(ys[index], scale)}), "
                       f"{over} points beyond the bound, spares {len(boxes[kind])}")
        if over:
            problems.append(f"kind {kind}: {over} points beyond {plan['bound']:g} um, worst {worst / scale:.3f} um "
                            f"at ({um(xs[index], scale)}, {um(ys[index], scale)})")
        if worst > worst_all[0]:
            worst_all = (worst, kind, index)
    if worst_all[1] is not None:
        worst, kind, index = worst_all
        figures.append(f"worst over all kinds {worst / scale:.3f} um ({kind}) at "
                       f"({um(xs[index], scale)}, {um(ys[index], scale)})")
    report.item(2, "distance to the nearest spare", figures, problems)


def check_used(plan, layout, lef, used, report):
    problems = [f"{name} is listed as used but is not a spare of the plan" for name in sorted(used)
                if name not in plan["spares"]]
    by_kind = defaultdict(list)
    for name in sorted(used):
        if name in plan["spares"]:
            by_kind[plan["spares"][name][1]].append(name)
    figures = [f"spares used {len(used)}: " + ", ".join(f"{kind} {len(names)}" for kind, names in by_kind.items()),
               "spares left: " + ", ".join(f"{kind} {sum(1 for name, entry in plan['spares'].items() if entry[1] == kind and name not in used)}"
                                           for kind in plan["kinds"])]
    scale = layout["scale"]
    xs, ys = sample_points(layout)
    bound = plan["bound"] * scale
    for kind in by_kind:
        boxes = [box_of(layout, lef, name) for name, entry in plan["spares"].items()
                 if entry[1] == kind and name not in used and name in layout["masters"]]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            figures.append(f"{kind:>8}: no spare left")
            continue
        distances = nearest(xs, ys, boxes)
        index = int(distances.argmax())
        over = int((distances > bound).sum())
        figures.append(f"{kind:>8}: worst {distances[index] / scale:.3f} um to a spare left, at "
                       f"({um(xs[index], scale)}, {um(ys[index], scale)}), {over} points beyond the bound "
                       f"of {plan['bound']:g} um")
    figures.append("note: the bound is the plan's for a layout with every spare free; where a used spare leaves "
                   "points beyond it, the next change there takes a spare from further away")
    report.item(7, "used spares", figures, problems)


def pin_directions(lef, master):
    pins = lef.get(master, {}).get("pins", {})
    return ([pin for pin, direction in pins.items() if direction == "INPUT"],
            [pin for pin, direction in pins.items() if direction == "OUTPUT"])


def tie_problems(plan, lef, masters, connection, refs_of, outside_refs, used=frozenset()):
    problems = []
    high = plan["high_pins"]
    expected = defaultdict(set)
    scan = {}
    for name, (cluster, _, _) in plan["spares"].items():
        master = masters.get(name)
        if master is None:
            continue
        if master not in lef:
            problems.append(f"{name}: master {master} not in the LEF files")
            continue
        inputs, outputs = pin_directions(lef, master)
        lo, hi = f"spare_{cluster}_lo", f"spare_{cluster}_hi"
        if name in used:
            # a used spare: every input on some net, any of them on a tie net of its own cluster
            for pin in inputs:
                found = connection(name, pin)
                if found is None:
                    problems.append(f"used {name} {pin} floating")
                elif found in (lo, hi):
                    expected[found].add((name, pin))
                elif found in plan["tie_nets"]:
                    problems.append(f"used {name} {pin} on {found}, a tie net of another cluster")
            if not any(connection(name, pin) for pin in outputs):
                problems.append(f"used {name} drives nothing")
            continue
        for pin in inputs:
            want = hi if pin in high else lo
            expected[want].add((name, pin))
            found = connection(name, pin)
            if found is None:
                problems.append(f"{name} {pin} floating (want {want})")
            elif found != want:
                problems.append(f"{name} {pin} on {found} (want {want})")
        for pin in outputs:
            found = connection(name, pin)
            if found is None:
                continue
            others = [ref for ref in refs_of(found) if ref != (name, pin)] + outside_refs(found)
            if others:
                problems.append(f"{name} {pin} drives {found}, which also reaches "
                                + ", ".join(" ".join(ref) for ref in others[:3]))
        if "SI" in inputs and "SE" in inputs:
            scan[name] = all(connection(name, pin) == lo for pin in ("SI", "SE"))

    for net, (cluster, polarity) in plan["tie_nets"].items():
        cell = f"spare_{cluster}_tie{polarity}"
        master = masters.get(cell)
        if master is None:
            if expected[net]:
                problems.append(f"{net} has no tie cell {cell}")
            continue
        _, outputs = pin_directions(lef, master)
        if len(outputs) != 1:
            problems.append(f"{cell}: {master} has {len(outputs)} output pins in the LEF")
            continue
        driver = (cell, outputs[0])
        found = connection(*driver)
        refs = refs_of(net)
        if found != net:
            if found is not None or refs or expected[net]:
                problems.append(f"{cell} {outputs[0]} on {found or 'no net'} (want {net})")
            continue
        foreign = [ref for ref in refs if ref != driver and ref not in expected[net]] + outside_refs(net)
        if foreign:
            problems.append(f"{net} also reaches " + ", ".join(" ".join(ref) for ref in foreign[:4])
                            + (f" and {len(foreign) - 4} more" if len(foreign) > 4 else ""))
    return problems, scan


def check_ties(plan, layout, netlist, lef, report, state, used=frozenset()):
    figures = []
    problems = []
    net_refs = layout["net_refs"]
    pin_net = layout["pin_net"]
    spare_cells = plan["spares"].keys() | plan["tie_cells"].keys()
    for inst, pin in layout["doubled"]:
        if inst in spare_cells:
            problems.append(f"DEF: {inst} {pin} on two nets")
    found, scan = tie_problems(plan, lef, layout["masters"],
                               lambda inst, pin: pin_net.get((inst, pin)),
                               lambda net: [ref for ref in net_refs.get(net, []) if ref[0] != "PIN"],
                               lambda net: [ref for ref in net_refs.get(net, []) if ref[0] == "PIN"], used)
    tie_nets = [net for net in plan["tie_nets"] if net in net_refs]
    figures.append(f"DEF: tie nets {len(tie_nets)}, pins on them {sum(len(net_refs[net]) for net in tie_nets)}, "
                   f"problems {len(found)}")
    problems.extend(f"DEF: {line}" for line in found)
    if not any(name in layout["masters"] for name in plan["spares"]):
        problems.append("DEF: no spare cells read")
    state["scan_def"] = scan

    if netlist is None:
        figures.append("netlist: not given (placed run), its connections not checked")
        state["scan_netlist"] = None
    else:
        instances = netlist["instances"]
        refs = netlist["net_refs"]

        def connection(inst, pin):
            nets = instances.get(inst, (None, {}))[1].get(pin)
            if not nets:
                return None
            return nets[0] if len(nets) == 1 else " ".join(nets)

        def outside(net):
            extra = []
            if net in netlist["ports"]:
                extra.append(("port", net))
            if net in netlist["assigned"]:
                extra.append(("assign", net))
            return extra

        masters = {name: master for name, (master, _) in instances.items()
                   if name in spare_cells or name.startswith("spare_")}
        found, scan = tie_problems(plan, lef, masters, connection, lambda net: refs.get(net, []), outside, used)
        for name, master in masters.items():
            if name not in spare_cells:
                found.append(f"{name} ({master}) is spare-named but not in the plan")
            elif layout["masters"].get(name) not in (None, master):
                found.append(f"{name} is {master}, the DEF has {layout['masters'][name]}")
        found.extend(f"{name} missing from the netlist" for name in sorted(spare_cells)
                     if name in layout["masters"] and name not in instances)
        tie_nets = [net for net in plan["tie_nets"] if net in refs]
        figures.append(f"netlist: spare and tie instances {len(masters)}, tie nets {len(tie_nets)}, "
                       f"pins on them {sum(len(refs[net]) for net in tie_nets)}, problems {len(found)}")
        problems.extend(f"netlist: {line}" for line in found)
        state["scan_netlist"] = scan
    figures.append(f"high pins {' '.join(sorted(plan['high_pins'])) or 'none'} on spare_<cluster>_hi, "
                   f"every other input on spare_<cluster>_lo" + (f", but on the {len(used)} used spares" if used else ""))
    report.item(3, "tie-offs", figures, problems)


def check_dont_touch(plan, layout, dont_touch, report):
    if dont_touch is None:
        report.item(4, "dont_touch", [], [], "N/A: no dont_touch report given (placed run)")
        return
    masters = layout["masters"]
    problems = []
    cells = [name for name in list(plan["spares"]) + list(plan["tie_cells"]) if name in masters]
    nets = [net for net in plan["tie_nets"] if net in layout["net_refs"]]
    for name in cells:
        entry = dont_touch["inst"].get(name)
        if entry is None:
            problems.append(f"{name} not in the report")
        elif not entry[1]:
            problems.append(f"{name} dont_touch 0")
        elif entry[0] != masters[name]:
            problems.append(f"{name} reported as {entry[0]}, the DEF has {masters[name]}")
    for net in nets:
        if net not in dont_touch["net"]:
            problems.append(f"net {net} not in the report")
        elif not dont_touch["net"][net]:
            problems.append(f"net {net} dont_touch 0")
    absent_cells = [name for name in dont_touch["inst"] if name not in masters]
    absent_nets = [net for net in dont_touch["net"] if net not in layout["net_refs"]]
    problems.extend(f"report names {name}, which the DEF does not hold" for name in absent_cells)
    problems.extend(f"report names net {net}, which the DEF does not hold" for net in absent_nets)
    figures = [f"report lines: instances {len(dont_touch['inst'])}, nets {len(dont_touch['net'])}",
               f"required: spare and tie cells {len(cells)}, tie nets {len(nets)}"]
    report.item(4, "dont_touch", figures, problems)


def check_scan(plan, chains, lef, state, report, used=frozenset()):
    spare_cells = plan["spares"].keys() | plan["tie_cells"].keys()
    problems = []
    flops = 0
    for chain in chains:
        for flop in chain["flops"]:
            flops += 1
            if flop in spare_cells or flop.startswith("spare_"):
                problems.append(f"chain {chain['id']} holds {flop}")
    figures = [f"chains {len(chains)}, flops {flops}"]
    scan_kinds = [kind for kind, (master, _) in plan["kinds"].items()
                  if {"SI", "SE"} <= set(lef.get(master, {}).get("pins", {}))]
    figures.append(f"scan flop kinds in the plan: {' '.join(scan_kinds) or 'none'}")
    if scan_kinds and not state.get("scan_def"):
        problems.append("no spare scan flop read from the DEF")
    for view in ("def", "netlist"):
        scan = state.get(f"scan_{view}")
        label = "DEF" if view == "def" else "netlist"
        if scan is None:
            figures.append(f"{label}: not given, SI and SE not checked there")
            continue
        scan = {name: tied for name, tied in scan.items() if name not in used}
        low = sum(scan.values())
        figures.append(f"{label}: unused spare scan flops {len(scan)}, SI and SE tied low on {low}")
        problems.extend(f"{label}: {name} SI or SE not on its tie-low net" for name, tied in scan.items() if not tied)
    report.item(5, "scan", figures, problems)


def trace_trunk(layout, lef):
    pin_net = layout["pin_net"]
    driver = TRUNK_ROOT
    net = pin_net.get(driver)
    if net is None:
        raise InputError(f"no net on {' '.join(TRUNK_ROOT)}")
    start = net
    trunk = []
    while net not in (name for name, _ in trunk):
        sinks = [ref for ref in layout["net_refs"][net] if ref != driver]
        if len(sinks) != 1:
            return start, trunk, f"{net} has {len(sinks)} sinks"
        inst, pin = sinks[0]
        master = layout["masters"].get(inst, "")
        if inst == "PIN" or not master.startswith("BUF"):
            return start, trunk, f"{net} ends on {inst} {pin} ({master or 'port'})"
        _, outputs = pin_directions(lef, master)
        if len(outputs) != 1:
            raise InputError(f"buffer {master} has {len(outputs)} output pins in the LEF")
        trunk.append((net, inst))
        driver = (inst, outputs[0])
        net = pin_net.get(driver)
        if net is None:
            return start, trunk, f"{inst} {outputs[0]} unconnected"
    return start, trunk, f"loop back to {net}"


def check_placement(plan, layout, lef, placed, report):
    scale = layout["scale"]
    problems = []
    figures = []
    boxes = {}
    for name in list(plan["spares"]) + list(plan["tie_cells"]):
        if name in layout["masters"]:
            box = box_of(layout, lef, name)
            if box is None:
                problems.append(f"{name} has no placement or no LEF size")
            else:
                boxes[name] = box

    # keepouts
    keepouts = [(label, tuple(round(value * scale) for value in corners)) for label, *corners in plan["keepouts"]]
    overlaps = defaultdict(list)
    for name, box in boxes.items():
        for label, keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                overlaps[name].append(f"{label} ({', '.join(um(value, scale) for value in keepout)})")
    extent = (min(box[0] for _, box in keepouts), min(box[1] for _, box in keepouts),
              max(box[2] for _, box in keepouts), max(box[3] for _, box in keepouts))
    figures.append(f"keepouts {len(keepouts)} ({' '.join(sorted({label for label, _ in keepouts}))}) within "
                   f"({', '.join(um(value, scale) for value in extent)}) um: spares overlapping {len(overlaps)}")
    for name, hits in overlaps.items():
        problems.append(f"{name} ({', '.join(um(value, scale) for value in boxes[name])}) overlaps keepout {hits[0]}"
                        + (f" and {len(hits) - 1} more" if len(hits) > 1 else ""))

    # die outline
    die = layout["die"]
    outside = [name for name, box in boxes.items() if not box_in_polygon(box, die)]
    figures.append(f"die outline {' '.join(f'({um(x, scale)}, {um(y, scale)})' for x, y in die)}: "
                   f"spares outside {len(outside)}")
    problems.extend(f"{name} at ({um(boxes[name][0], scale)}, {um(boxes[name][1], scale)}) outside the die outline"
                    for name in outside)

    # clock trunk
    absent = None
    start, trunk, reason = trace_trunk(layout, lef)
    segments = []
    for net, buffer in trunk:
        wires = routed_segments(layout, net)
        segments.extend(wires)
        length = sum(x1 - x0 + y1 - y0 for x0, y0, x1, y1 in wires) / scale
        if wires:
            extent = (min(wire[0] for wire in wires), min(wire[1] for wire in wires),
                      max(wire[2] for wire in wires), max(wire[3] for wire in wires))
            where = f"extent ({', '.join(um(value, scale) for value in extent)})"
        else:
            where = "no routed wires"
        figures.append(f"trunk net {net} to {buffer}: segments {len(wires)}, {length:.1f} um, {where}")
    figures.append(f"trunk from {' '.join(TRUNK_ROOT)} stops because {reason}")
    if not segments:
        routed = bool(routed_segments(layout, start)) if not trunk else False
        if placed and not routed:
            absent = ("N/A for the trunk: placed run, "
                      + ("its nets carry no routed wires" if trunk else f"no buffered trunk yet and {start} is not routed"))
            figures.append(absent)
        elif not trunk:
            problems.append(f"no clock trunk found from {' '.join(TRUNK_ROOT)}: {reason}")
        else:
            problems.append("trunk nets carry no routed wires")
    else:
        extent = (min(wire[0] for wire in segments), min(wire[1] for wire in segments),
                  max(wire[2] for wire in segments), max(wire[3] for wire in segments))
        figures.append(f"trunk extent ({', '.join(um(value, scale) for value in extent)}) um, "
                       f"segments {len(segments)}")
        wires = np.asarray(segments, dtype=float)
        closest = (None, float("inf"))
        limit = TRUNK_CLEARANCE * scale
        for name, box in boxes.items():
            across = np.maximum(np.maximum(wires[:, 0] - box[2], box[0] - wires[:, 2]), 0.0)
            up = np.maximum(np.maximum(wires[:, 1] - box[3], box[1] - wires[:, 3]), 0.0)
            gap = float((across + up).min())
            if gap < closest[1]:
                closest = (name, gap)
            if gap < limit:
                problems.append(f"{name} {gap / scale:.3f} um from the trunk (at least {TRUNK_CLEARANCE:g} um)")
        if closest[0]:
            figures.append(f"nearest spare to the trunk {closest[0]} at {closest[1] / scale:.3f} um "
                           f"(at least {TRUNK_CLEARANCE:g} um)")
    if not boxes:
        problems.append("no placed spare or tie cell read")
    if absent:
        figures.append("keepout and die outline checked, trunk clearance not")
    report.item(6, "placement", figures, problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--dont-touch", dest="dont_touch")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--used", help="file of the spares that an ECO used, one a line")
    args = parser.parse_args()

    missing = [option for option, value in (("--netlist", args.netlist), ("--dont-touch", args.dont_touch))
               if value is None]
    if missing and not args.placed:
        print(f"FAIL input: {' and '.join(missing)} needed for a routed layout (--placed for a placed one)")
        return 2

    # inputs
    print(f"spare check of a {'placed' if args.placed else 'routed'} layout, inputs read:")
    readers = [("plan", args.plan, read_plan), ("DEF", args.def_path, read_def), ("chains", args.chains, read_chains),
               ("LEF", [os.path.join(args.lef_dir, name) for name in LEF_FILES], read_lef)]
    if args.netlist:
        readers.append(("netlist", args.netlist, read_netlist))
    if args.dont_touch:
        readers.append(("dont_touch", args.dont_touch, read_dont_touch))
    inputs = {}
    failed = False
    for label, path, reader in readers:
        shown = ", ".join(path) if isinstance(path, list) else path
        try:
            inputs[label] = reader(path)
        except (OSError, InputError, ValueError, IndexError, UnicodeDecodeError) as error:
            print(f"  FAIL {label} {shown}: {error}")
            failed = True
            continue
        print(f"  {label:10} {shown}")
    if failed:
        print("\nFAIL spare check: inputs unreadable")
        return 2

    plan = inputs["plan"]
    layout = inputs["DEF"]
    lef = inputs["LEF"]
    print(f"  plan: bound {plan['bound']:g} um, radius "
          + (f"{plan['radius']:g} um" if plan["radius"] is not None else "not given")
          + f", kinds {len(plan['kinds'])}, clusters {len(plan['clusters'])}, keepouts {len(plan['keepouts'])}")
    print(f"  DEF: components {len(layout['masters'])}, nets {len(layout['net_refs'])}, rows {len(layout['rows'])}")
    if "netlist" in inputs:
        print(f"  netlist: instances {len(inputs['netlist']['instances'])}")

    used = frozenset()
    if args.used:
        try:
            used = frozenset(line.split()[0] for line in open(args.used)
                             if line.strip() and not line.startswith("#"))
        except OSError as error:
            print(f"\nFAIL spare check: {error}")
            return 2
        print(f"  used      {args.used}: {len(used)} spares")

    report = Report()
    state = {}
    try:
        check_count(plan, layout, lef, report)
        check_distance(plan, layout, lef, report)
        check_ties(plan, layout, inputs.get("netlist"), lef, report, state, used)
        check_dont_touch(plan, layout, inputs.get("dont_touch"), report)
        check_scan(plan, inputs["chains"], lef, state, report, used)
        check_placement(plan, layout, lef, args.placed, report)
        if args.used:
            check_used(plan, layout, lef, used, report)
    except (InputError, ValueError, IndexError, KeyError) as error:
        print(f"\nFAIL spare check stopped: {error}")
        return 2

    print("\nsummary")
    for number, title, verdict in report.results:
        print(f"  {verdict:4} {number} {title}")
    failures = [result for result in report.results if result[2] == "FAIL"]
    print(f"{'FAIL' if failures else 'PASS'} spare check: {len(failures)} of {len(report.results)} items fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
