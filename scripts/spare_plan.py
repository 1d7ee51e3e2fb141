#!/usr/bin/env python3
"""Spare-cell clusters of gabbro_cle: a greedy cover of the standard-cell rows of a floorplan."""
import argparse
import re
import sys

import numpy

BOUND = 30.0
RADIUS = 25.0
TRUNK_MARGIN = 4.0
# anchor to keepout: half a cluster after legalization (cells stood within 3 um of their cluster centre)
CLEARANCE = 5.5
FOOTPRINT = (3.0, 1.08)
GRID = 1.0

# kind, master, count in every cluster
MIX = [
    ("inv", "INVx3_ASAP7_75t_L", 2),
    ("buf", "BUFx3_ASAP7_75t_L", 1),
    ("nand2", "NAND2x2_ASAP7_75t_L", 2),
    ("nor2", "NOR2x2_ASAP7_75t_L", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2", "XOR2x2_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 1),
    ("mux2", "AO22x2_ASAP7_75t_L", 1),
    ("sdff", "SDFHx1_ASAP7_75t_L", 2),
    ("dffr", "DFFASRHQNx1_ASAP7_75t_L", 1),
    ("dffn", "DFFLQNx1_ASAP7_75t_L", 1),
]
TIES = [("lo", "TIELOx1_ASAP7_75t_R"), ("hi", "TIEHIx1_ASAP7_75t_R")]
HIGH_PINS = ["SETN", "RESETN"]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, (y + 270 * units // 1000) / units))
    if not rows:
        raise SystemExit(f"{path}: no rows read")
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    return text, units, rows, die


def trunk_boxes(text, units):
    """Wires of the clk_core trunk, the chain of one-sink nets from the test mux, each widened by the margin."""
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0), re.M))
    components = {name.replace("\\", ""): master for name, master in components.items()}
    nets = {}
    for block in re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?:\n\s*\+|$)", block, re.S)
        if not head:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        nets[head.group(1).replace("\\", "")] = (pins, block)
    output = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if pin == "Y":
                output[inst] = name
    net = output.get("u_clock_mux/u_scan_mux")
    boxes, chain = [], []
    while net:
        pins, block = nets[net]
        sinks = [(inst, pin) for inst, pin in pins if inst != "PIN" and output.get(inst) != net]
        if len(sinks) != 1 or not components.get(sinks[0][0], "").startswith("BUF"):
            break
        chain.append(net)
        routing = block.split("ROUTED", 1)[1] if "ROUTED" in block else ""
        for element in re.split(r"\bNEW\b", routing):
            points, x, y = [], None, None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element.split("RECT")[0]):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((x, y))
            if points:
                boxes.append((min(p[0] for p in points) - TRUNK_MARGIN, max(0.0, min(p[1] for p in points) - TRUNK_MARGIN),
                              max(p[0] for p in points) + TRUNK_MARGIN, max(p[1] for p in points) + TRUNK_MARGIN))
        net = output.get(sinks[0][0])
    if not boxes:
        raise SystemExit("no routed trunk wires found from u_clock_mux/u_scan_mux")
    return chain, boxes


def hull(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def corridor(boxes, die):
    """The trunk's leg up the arm, and the band where its first branch point stands.

    The tree builder puts the branch point at another place in each layout, between 70 and 100 um
    up the arm in the released ones, so the keepout covers the whole band between them and the
    legs of all of them."""
    notch_y = min(y for x, y in die if y > 0)
    legs = [box for box in boxes if box[3] - box[1] > 20.0 and box[1] <= notch_y / 2]
    band = [box for box in boxes if box[1] > notch_y / 2]
    return [hull(group) for group in (legs, band) if group]


def merge(boxes):
    """Boxes less those that another one contains."""
    kept = []
    for box in sorted(set(boxes), key=lambda box: -(box[2] - box[0]) * (box[3] - box[1])):
        if not any(other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3] for other in kept):
            kept.append(box)
    return sorted(kept)


def raster(rows, width, height):
    area = numpy.zeros((int(height / GRID) + 1, int(width / GRID) + 1), dtype=bool)
    for x0, y0, x1, y1 in rows:
        yc = (y0 + y1) / 2
        row = int(yc / GRID)
        area[row, int(numpy.ceil(x0 / GRID)):int(x1 / GRID) + 1] = True
    return area


def diamond(radius):
    size = int(radius / GRID)
    offsets = numpy.arange(-size, size + 1)
    return (numpy.abs(offsets)[:, None] + numpy.abs(offsets)[None, :]) * GRID <= radius


def convolve(mask, kernel):
    shape = (mask.shape[0] + kernel.shape[0], mask.shape[1] + kernel.shape[1])
    result = numpy.fft.irfft2(numpy.fft.rfft2(mask, shape) * numpy.fft.rfft2(kernel, shape), shape)
    top, left = kernel.shape[0] // 2, kernel.shape[1] // 2
    return numpy.rint(result[top:top + mask.shape[0], left:left + mask.shape[1]]).astype(int)


def covered_by(anchor, xs, ys):
    return numpy.abs(xs - anchor[0]) + numpy.abs(ys - anchor[1]) <= RADIUS


def lattice(area, legal, offset_x, offset_y):
    """Centred square lattice of pitch 2 R, each point moved to the nearest legal anchor within R / 2."""
    pitch = 2 * RADIUS
    height, width = area.shape
    points = []
    for y in numpy.arange(offset_y - pitch, height * GRID + pitch, pitch):
        for x in numpy.arange(offset_x - pitch, width * GRID + pitch, pitch):
            points += [(x, y), (x + RADIUS, y + RADIUS)]
    anchors = []
    reach = int(RADIUS / 2 / GRID)
    for x, y in points:
        column, row = int(round(x / GRID)), int(round(y / GRID))
        top, left = max(0, row - reach), max(0, column - reach)
        window = legal[top:row + reach + 1, left:column + reach + 1]
        found = numpy.argwhere(window)
        if not len(found):
            continue
        distance = numpy.abs(found[:, 0] + top - row) + numpy.abs(found[:, 1] + left - column)
        nearest = found[numpy.argmin(distance)]
        anchors.append(((nearest[1] + left) * GRID, (nearest[0] + top) * GRID))
    return anchors


def cover(area, legal, xs, ys, anchors):
    """The lattice's anchors, greedy additions for what they leave, then each redundant one dropped."""
    kernel = diamond(RADIUS).astype(float)
    uncovered = area.copy()
    for anchor in anchors:
        uncovered &= ~covered_by(anchor, xs, ys)
    anchors = list(anchors)
    while uncovered.any():
        gain = numpy.where(legal, convolve(uncovered.astype(float), kernel), -1)
        row, column = numpy.unravel_index(numpy.argmax(gain), gain.shape)
        if gain[row, column] <= 0:
            raise SystemExit(f"{int(uncovered.sum())} points of the rows cannot be covered")
        anchors.append((column * GRID, row * GRID))
        uncovered &= ~covered_by(anchors[-1], xs, ys)
    count = numpy.zeros(area.shape, dtype=int)
    masks = [covered_by(anchor, xs, ys) & area for anchor in anchors]
    for mask in masks:
        count += mask
    keep = [True] * len(anchors)
    for index in sorted(range(len(anchors)), key=lambda index: masks[index].sum()):
        if (count[masks[index]] > 1).all():
            keep[index] = False
            count -= masks[index]
    return [anchor for anchor, kept in zip(anchors, keep) if kept]


def plan(rows, trunk):
    width = max(row[2] for row in rows) + 1
    height = max(row[3] for row in rows) + 1
    area = raster(rows, width, height)

    # anchors whose whole footprint stands on rows and clear of the trunk corridor
    box = numpy.ones((int(FOOTPRINT[1] / GRID) * 2 + 1, int(FOOTPRINT[0] / GRID) * 2 + 1))
    legal = convolve((~area).astype(float), box) == 0
    ys, xs = numpy.mgrid[0:area.shape[0], 0:area.shape[1]] * GRID
    near = numpy.zeros(area.shape, dtype=bool)
    for x0, y0, x1, y1 in trunk:
        near |= (xs >= x0 - CLEARANCE) & (xs <= x1 + CLEARANCE) & (ys >= y0 - CLEARANCE) & (ys <= y1 + CLEARANCE)
    legal &= ~near & area

    best = None
    for offset_y in numpy.arange(0.0, 2 * RADIUS, 5.0):
        for offset_x in numpy.arange(0.0, 2 * RADIUS, 5.0):
            anchors = cover(area, legal, xs, ys, lattice(area, legal, offset_x, offset_y))
            if best is None or len(anchors) < len(best):
                best = anchors
    anchors = best
    anchors.sort(key=lambda anchor: (round(anchor[1]), anchor[0]))
    return anchors, int(area.sum())


def write(path, source, chain, trunk, anchors, points):
    lines = [
        f"# generated by scripts/spare_plan.py from the rows of {source} and the clock trunks of the released layouts; not edited by hand",
        f"# {len(anchors)} clusters cover {points} points of the rows on a {GRID:g} um grid within the radius",
        f"# trunk nets: {' '.join(chain)}",
        f"bound {BOUND:.1f}",
        f"radius {RADIUS:.1f}",
    ]
    lines += ["keepout trunk " + " ".join(f"{value:.2f}" for value in box) for box in trunk]
    lines += [f"kind {kind} {master} {count}" for kind, master, count in MIX]
    lines += [f"tie {name} {master}" for name, master in TIES]
    lines.append("high_pins " + " ".join(HIGH_PINS))
    lines += [f"cluster c{index:02d} {x:.3f} {y:.3f}" for index, (x, y) in enumerate(anchors)]
    text = "\n".join(lines) + "\n"
    if path == "-":
        sys.stdout.write(text)
    else:
        open(path, "w").write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a routed DEF with the floorplan's rows")
    parser.add_argument("--trunk-def", action="append", default=[], help="a routed DEF whose clock trunk the spares keep clear of")
    parser.add_argument("--unrouted", action="store_true",
                        help="--def is a floorplan without wires, so only the --trunk-def layouts give the trunk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    options = parser.parse_args()

    text, units, rows, die = read_def(options.def_path)
    chain, trunk = [], []
    for path in [options.def_path] + options.trunk_def:
        if path == options.def_path and options.unrouted:
            continue
        trunk_text = text if path == options.def_path else open(path).read()
        nets, boxes = trunk_boxes(trunk_text, units)
        chain += [net for net in nets if net not in chain]
        trunk += boxes
    trunk = merge(trunk + corridor(trunk, die))
    anchors, points = plan(rows, trunk)
    if options.check:
        expected = open(options.out).read()
        made = write("/dev/null", options.def_path, chain, trunk, anchors, points)
        if made.splitlines()[1:] != expected.splitlines()[1:]:
            print(f"spare-plan-check: FAIL, {options.out} differs from the plan made from {options.def_path}")
            return 1
        print(f"spare-plan-check: PASS, {options.out} is the plan made from {options.def_path} ({len(anchors)} clusters)")
        return 0
    write(options.out, options.def_path, chain, trunk, anchors, points)
    print(f"{len(anchors)} clusters, {len(trunk)} trunk keepout boxes, {points} row points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
