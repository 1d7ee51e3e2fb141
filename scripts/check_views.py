#!/usr/bin/env python3
"""Compare the hand-off views of gabbro_cle with the routed layout and its flat timing."""

import argparse
import re
import sys
from pathlib import Path

NOTCH_LAYERS = [f"M{level}" for level in range(1, 8)]


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}")


# geometry

def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]) > 1e-9) and (min(a[3], b[3]) - max(a[1], b[1]) > 1e-9)


def union_area(rects, clip=None):
    """Area of the union of rects, each first cut to clip when given."""
    if clip is not None:
        rects = [(max(r[0], clip[0]), max(r[1], clip[1]), min(r[2], clip[2]), min(r[3], clip[3])) for r in rects]
    rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def polygon_rects(points):
    """Rectangles of a rectilinear polygon, by vertical slabs."""
    edges = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ay == by and ax != bx:
            edges.append((min(ax, bx), max(ax, bx), ay))
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        ys = sorted(y for x0, x1, y in edges if x0 < middle < x1)
        rects += [(left, ys[i], right, ys[i + 1]) for i in range(0, len(ys) - 1, 2)]
    return rects


def boundary_side(rect, points):
    """The die edge that a pin shape touches, named by its direction and coordinate."""
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= rect[1] and rect[3] <= max(ay, by) and (abs(rect[0] - ax) < 1e-6 or abs(rect[2] - ax) < 1e-6):
            return f"x={ax:g}"
        if ay == by and min(ax, bx) <= rect[0] and rect[2] <= max(ax, bx) and (abs(rect[1] - ay) < 1e-6 or abs(rect[3] - ay) < 1e-6):
            return f"y={ay:g}"
    return "inside"


# DEF

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*);", text, re.M)
    if not units or not die:
        raise Unparsed(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    numbers = [int(value) / scale for value in re.findall(r"-?\d+", die.group(1))]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unparsed(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unparsed(f"{path}: pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        pin = {"direction": None, "use": None, "shapes": []}
        ports, shapes, at = [], None, 2
        while at < len(tokens):
            word = tokens[at]
            if word != "+":
                raise Unparsed(f"{path}: pin {name}: '{word}'")
            key = tokens[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = tokens[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                shapes = []
                ports.append(shapes)
                at += 2
            elif key == "LAYER":
                if shapes is None:
                    shapes = []
                    ports.append(shapes)
                values = tokens[at + 2:at + 11]
                if values[1] != "(" or values[4] != ")" or values[5] != "(" or values[8] != ")":
                    raise Unparsed(f"{path}: pin {name}: shape {' '.join(values)}")
                shapes.append([values[0]] + [int(values[i]) for i in (2, 3, 6, 7)])
                at += 11
            elif key in ("FIXED", "PLACED"):
                x, y, orient = int(tokens[at + 3]), int(tokens[at + 4]), tokens[at + 6]
                if orient != "N":
                    raise Unparsed(f"{path}: pin {name}: orientation {orient}")
                for layer, x0, y0, x1, y1 in shapes:
                    pin["shapes"].append((layer, ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)))
                at += 7
            else:
                raise Unparsed(f"{path}: pin {name}: '+ {key}'")
        pins[name] = pin

    layers = set()
    for block in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;\n(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
    return {"points": points, "pins": pins, "layers": layers}


# LEF

def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    pin, layer, place = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "ORIGIN", "MACRO"):
            continue
        if key == "SIZE" and len(words) == 5 and words[2] == "BY":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) == 2:
            pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            place = "pin"
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key in ("PORT", "SHAPE"):
            continue
        elif key == "OBS":
            pin, place = None, "obs"
        elif key == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif key == "RECT" and len(words) == 6 and layer is not None:
            rect = tuple(float(value) for value in words[1:5])
            if place == "pin":
                pin["shapes"].append((layer, rect))
            elif place == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
            else:
                raise Unparsed(f"{path}:{number}: RECT outside a pin or obstruction")
        elif key == "END":
            if len(words) == 1 and place == "obs":
                place = None
        else:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    if lef["size"] is None:
        raise Unparsed(f"{path}: no SIZE")
    return lef


def check_lef(report, lef_path, def_path, tolerance):
    lef = read_lef(lef_path)
    layout = read_def(def_path)
    points = layout["points"]
    width = max(x for x, _ in points) - min(x for x, _ in points)
    height = max(y for _, y in points) - min(y for _, y in points)
    size_ok = abs(lef["size"][0] - width) <= tolerance and abs(lef["size"][1] - height) <= tolerance
    report.item(size_ok, f"lef size {lef['size'][0]:g} x {lef['size'][1]:g} um, DEF die {width:g} x {height:g} um")

    outline = polygon_rects(points)
    box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    outside = [rect for rect in polygon_rects([(box[0], box[1]), (box[0], box[3]), (box[2], box[3]), (box[2], box[1])])]
    notch = []
    for rect in outside:
        xs = sorted({rect[0], rect[2]} | {r[0] for r in outline} | {r[2] for r in outline})
        for left, right in zip(xs, xs[1:]):
            if left < rect[0] or right > rect[2]:
                continue
            middle = (left + right) / 2
            spans = sorted((r[1], r[3]) for r in outline if r[0] < middle < r[2])
            low = rect[1]
            for y0, y1 in spans:
                if y0 > low:
                    notch.append((left, low, right, y0))
                low = max(low, y1)
            if low < rect[3]:
                notch.append((left, low, right, rect[3]))
    notch_text = ", ".join(f"{r[0]:g} {r[1]:g} {r[2]:g} {r[3]:g}" for r in notch) or "none"
    report.item(bool(notch), f"lef die outline from the DEF: {len(points)} corners, notch {notch_text}")

    # pins
    def_pins, lef_pins = layout["pins"], lef["pins"]
    report.item(set(def_pins) == set(lef_pins),
                f"lef pins {len(lef_pins)}, DEF pins {len(def_pins)}"
                + "".join(f", missing {name}" for name in sorted(set(def_pins) - set(lef_pins)))
                + "".join(f", extra {name}" for name in sorted(set(lef_pins) - set(def_pins))))
    for name in sorted(def_pins):
        if name not in lef_pins:
            continue
        want, have = def_pins[name], lef_pins[name]
        problems = []
        if (want["direction"] or "").upper() != (have["direction"] or "").upper():
            problems.append(f"direction {have['direction']} against {want['direction']}")
        if want["use"] and (want["use"] or "").upper() != (have["use"] or "SIGNAL").upper():
            problems.append(f"use {have['use']} against {want['use']}")
        unmatched = list(have["shapes"])
        for layer, rect in want["shapes"]:
            match = next((shape for shape in unmatched if shape[0] == layer
                          and all(abs(a - b) <= tolerance for a, b in zip(shape[1], rect))), None)
            if match is None:
                problems.append(f"no {layer} shape at {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}")
            else:
                unmatched.remove(match)
        for layer, rect in unmatched:
            problems.append(f"extra {layer} shape at {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}")
        for layer, rect in have["shapes"]:
            if any(overlap(rect, hole) for hole in notch):
                problems.append(f"{layer} shape in the notch")
        first_layer, first = want["shapes"][0] if want["shapes"] else ("none", (0, 0, 0, 0))
        where = f"{first_layer} {boundary_side(first, points)}" if len(want["shapes"]) == 1 else f"{first_layer}, {len(want['shapes'])} shapes"
        report.item(not problems, f"lef pin {name} {have['direction']} {where}" + ("" if not problems else ": " + "; ".join(problems)))

    # obstructions
    used = {layer for layer in layout["layers"] if re.fullmatch(r"M\d+", layer)}
    obstructed = set(lef["obs"])
    report.item(obstructed == set(NOTCH_LAYERS) and used <= obstructed,
                f"lef obstruction layers {' '.join(sorted(obstructed))}; routed DEF uses {' '.join(sorted(used))}")
    outline_area = sum(area(rect) for rect in outline)
    for layer in sorted(obstructed):
        rects = lef["obs"][layer]
        in_notch = sum(union_area(rects, clip) for clip in notch)
        inside = sum(union_area(rects, clip) for clip in outline)
        holes = [rect for pin in lef_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        on_pins = [rect for rect in holes if any(overlap(rect, obstruction) for obstruction in rects)]
        free = outline_area - inside
        hole_area = union_area([(r[0] - 0.1, r[1] - 0.1, r[2] + 0.1, r[3] + 0.1) for r in holes], None) if holes else 0.0
        ok = in_notch <= 1e-6 and not on_pins and free <= hole_area + 1e-6
        report.item(ok, f"lef obstruction {layer}: {inside:.3f} of {outline_area:.3f} um2 of the L covered, "
                        f"{in_notch:.3f} um2 in the notch, {len(on_pins)} pins covered, {free:.3f} um2 free near {len(holes)} pins")


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    at = 0
    while True:
        match = TOKEN.match(text, at)
        if not match or match.end() == at:
            if text[at:].strip():
                raise Unparsed(f"{path}: text at offset {at}: {text[at:at + 40]!r}")
            return
        at = match.end()
        comment, string, mark, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("string", string[1:-1].replace("\\\n", ""))
        elif mark:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


def read_liberty(path):
    text = Path(path).read_text()
    tokens = list(liberty_tokens(text, path))
    position = 0

    def parse_group_body():
        nonlocal position
        group = {"attrs": {}, "groups": []}
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "mark" and value == "}":
                position += 1
                return group
            if kind not in ("word", "string"):
                raise Unparsed(f"{path}: unexpected '{value}'")
            name = value
            position += 1
            mark = tokens[position][1]
            if mark == ":":
                position += 1
                words = []
                while tokens[position][1] != ";":
                    words.append(tokens[position][1])
                    position += 1
                position += 1
                group["attrs"][name] = " ".join(words)
            elif mark == "(":
                position += 1
                args = []
                while tokens[position][1] != ")":
                    if tokens[position][1] != ",":
                        args.append(tokens[position][1])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position][1] == "{":
                    position += 1
                    child = parse_group_body()
                    child["type"], child["args"] = name, args
                    group["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position][1] == ";":
                        position += 1
                    group["attrs"][name] = args
            else:
                raise Unparsed(f"{path}: after '{name}' comes '{mark}'")
        raise Unparsed(f"{path}: unclosed group")

    if tokens[0][1] != "library":
        raise Unparsed(f"{path}: no library group")
    position = 1
    while tokens[position][1] != "{":
        position += 1
    position += 1
    library = parse_group_body()
    library["name"] = None
    return library


def table_value(table, templates, first, second):
    """The table at the given index values, linear between points and straight on past the ends."""
    values = [[float(x) for x in row.split(",")] for row in table["attrs"]["values"]]
    template = templates.get(table["args"][0]) if table["args"] else None
    if table["args"] and table["args"][0] == "scalar" or len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    index_1 = [float(x) for x in template["index_1"].split(",")]
    index_2 = [float(x) for x in template["index_2"].split(",")] if "index_2" in template else None

    def between(index, point):
        for at in range(len(index) - 1):
            if point <= index[at + 1] or at == len(index) - 2:
                low, high = index[at], index[at + 1]
                return at, (point - low) / (high - low)
        return 0, 0.0

    if len(values) == 1 and index_2 is None:
        row = values[0]
        at, share = between(index_1, first)
        return row[at] + share * (row[at + 1] - row[at])
    if index_2 is None:
        raise Unparsed("two-dimensional values with a one-dimensional template")
    at_1, share_1 = between(index_1, first)
    at_2, share_2 = between(index_2, second)

    def row_value(row):
        return row[at_2] + share_2 * (row[at_2 + 1] - row[at_2])

    return row_value(values[at_1]) + share_1 * (row_value(values[at_1 + 1]) - row_value(values[at_1]))


def liberty_arcs(path):
    library = read_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"][0]] = {key: value[0] if isinstance(value, list) else value
                                           for key, value in group["attrs"].items()}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins += [child for child in group["groups"] if child["type"] == "pin"]
    arcs, capacitance = {}, {}
    for pin in pins:
        name = pin["args"][0]
        capacitance[name] = float(pin["attrs"].get("capacitance", "0"))
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type")
            clock = timing["attrs"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                delay = "max" if kind == "setup_rising" else "min"
            elif kind == "rising_edge":
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                delay = "min" if "sdf_cond" in timing["attrs"] else "max"
            else:
                continue
            for edge, table_name in tables.items():
                table = next((group for group in timing["groups"] if group["type"] == table_name), None)
                if table is not None:
                    arcs[(name, clock, kind, delay, edge)] = (table, templates)
    return arcs, capacitance, cell["attrs"]


# flat timing

ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([v^])\s+)?(.*)$")


def read_flat(path):
    """Worst paths of each port query, as lists of (delay, time, edge, description) rows with their headers."""
    queries = []
    current, path_rows, heading = None, None, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if line.startswith("query "):
            words = line.split()
            if len(words) != 5:
                raise Unparsed(f"{path}:{number}: {line}")
            current = {"direction": words[1], "port": words[2], "edge": words[3], "delay": words[4], "paths": []}
            queries.append(current)
            path_rows = None
            continue
        if current is None:
            raise Unparsed(f"{path}:{number}: text before the first query")
        if not stripped or set(stripped) == {"-"} or stripped == "No paths found." or stripped.startswith("Delay"):
            continue
        if line.startswith("Startpoint:"):
            heading = {"start": stripped.split(None, 1)[1]}
            path_rows = []
            current["paths"].append({"heading": heading, "rows": path_rows})
            continue
        if line.startswith(("Endpoint:", "Path Group:", "Path Type:")):
            key, value = stripped.split(":", 1)
            heading[key] = value.strip()
            continue
        if stripped.startswith("(") and stripped.endswith(")") and path_rows is not None and not path_rows:
            heading.setdefault("notes", []).append(stripped)
            continue
        match = ROW.match(line)
        if match is None or path_rows is None:
            raise Unparsed(f"{path}:{number}: {line}")
        delay, time, edge, text = match.groups()
        path_rows.append((float(delay) if delay else None, float(time), edge, text))
    return queries


def path_figures(path):
    """Setup or hold requirement, or clock-to-output delay, of one reported path, and its clock port."""
    rows = path["rows"]
    texts = [row[3] for row in rows]
    arrival = next(row[1] for row in rows if row[3] == "data arrival time")
    required = next((row[1] for row in rows if row[3] == "data required time"), None)
    clock_rows = [at for at, text in enumerate(texts) if re.match(r"clock \S+ \((rise|fall) edge\)", text)]
    macro = any(re.search(r"\((fakeram|fakeregfile)\S*\)", text) for text in texts)
    check = next((text for text in texts if text.startswith(("library setup time", "library hold time",
                                                              "output external delay"))), None)
    if check is None or len(clock_rows) < 1:
        return None
    uncertainty = next((row[0] for row in rows if row[3] == "clock uncertainty"), 0.0)

    def port_after(at):
        for text in texts[at + 1:]:
            found = re.match(r"(\S+) \(in\)$", text)
            if found:
                return found.group(1)
        return None

    if check.startswith("output external delay"):
        launch = rows[clock_rows[0]][1]
        return {"kind": "output", "value": arrival - launch, "clock": port_after(clock_rows[0]), "macro": macro}
    start = next(row[1] for row in rows if row[3] == "input external delay")
    capture = clock_rows[-1]
    edge_time = rows[capture][1]
    clock_side = required - edge_time - uncertainty
    data_side = arrival - start
    if check.startswith("library setup time"):
        value = data_side - clock_side
        kind = "setup_rising"
    else:
        value = clock_side - data_side
        kind = "hold_rising"
    return {"kind": kind, "value": value, "clock": port_after(capture), "macro": macro}


def sdc_derates(path):
    """The design-wide early and late derates of the SDC, which the top applies to the model's delay arcs."""
    text = Path(path).read_text()
    early = re.search(r"^set_timing_derate -early (\S+)\s*$", text, re.M)
    late = re.search(r"^set_timing_derate -late (\S+)\s*$", text, re.M)
    if not early or not late:
        raise Unparsed(f"{path}: no design-wide set_timing_derate -early and -late")
    return {"min": float(early.group(1)), "max": float(late.group(1))}


def check_timing(report, liberty_path, flat_path, load, derates, tolerance_ps, tolerance_share):
    arcs, capacitance, cell_leakage = liberty_arcs(liberty_path)
    label = Path(liberty_path).name
    flat, unclocked = {}, {}
    skipped = 0
    for query in read_flat(flat_path):
        for path in query["paths"]:
            figures = path_figures(path)
            if figures is None:
                skipped += 1
                unclocked.setdefault(query["port"], set()).add(path["heading"].get("Path Group", "unnamed"))
                continue
            if figures["clock"] is None:
                raise Unparsed(f"{flat_path}: path from {query['port']} has no clock port")
            kind = figures["kind"]
            if kind == "output":
                kind = "rising_edge"
            key = (query["port"], figures["clock"], kind, query["delay"], query["edge"])
            worse = max if (kind != "rising_edge" or query["delay"] == "max") else min
            if key in flat:
                flat[key] = (worse(flat[key][0], figures["value"]), flat[key][1] or figures["macro"])
            else:
                flat[key] = (figures["value"], figures["macro"])

    for key in sorted(set(arcs) | set(flat)):
        port, clock, kind, delay, edge = key
        name = f"{label} {port} {kind} {clock} {edge} ({delay})"
        if key not in arcs:
            report.item(False, f"{name}: flat {flat[key][0]:.2f} ps, not in the model")
            continue
        if key not in flat and port in unclocked:
            report.item(False, f"{name}: model has a clocked arc, flat has only {', '.join(sorted(unclocked[port]))} paths from this port")
            continue
        table, templates = arcs[key]
        output_load = capacitance.get(port, 0.0) + load if kind == "rising_edge" else 0.0
        model = table_value(table, templates, 0.0, output_load)
        if kind == "rising_edge":
            model *= derates[delay]
        if key not in flat:
            report.item(False, f"{name}: model {model:.2f} ps, no flat path")
            continue
        value, macro = flat[key]
        limit = max(tolerance_ps, tolerance_share * abs(value))
        note = " (estimate: through an SRAM macro)" if macro else ""
        report.item(abs(model - value) <= limit,
                    f"{name}: model {model:.2f} ps, flat {value:.2f} ps, difference {model - value:+.2f} within {limit:.2f}{note}")
    leakage = cell_leakage.get("cell_leakage_power", "none")
    print(f"note {label}: leakage {leakage} pW and the internal energy rest on the typical-only SRAM views, "
          f"so they are estimates and are not compared here")
    print(f"note {label}: {skipped} flat paths without a clocked setup, hold or output check (path delays, recovery, removal) are not model arcs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--view", nargs=2, action="append", default=[], metavar=("LIBERTY", "FLAT"),
                        help="a Liberty view and the flat timing report of its mode and corner")
    parser.add_argument("--pin-tolerance", type=float, default=0.005, help="um")
    parser.add_argument("--sdc", required=True, help="the constraints, for their derates")
    parser.add_argument("--load", type=float, default=4.0, help="output load of the SDC, fF")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-share", type=float, default=0.01)
    args = parser.parse_args()

    report = Report()
    try:
        for path in [args.lef, args.def_file, args.sdc] + [name for view in args.view for name in view]:
            if not Path(path).is_file():
                raise Unparsed(f"{path}: missing")
        check_lef(report, args.lef, args.def_file, args.pin_tolerance)
        derates = sdc_derates(args.sdc)
        for liberty_path, flat_path in args.view:
            check_timing(report, liberty_path, flat_path, args.load, derates, args.tolerance_ps, args.tolerance_share)
    except (Unparsed, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        report.item(False, f"cannot read: {error}")
    print(f"views-check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
