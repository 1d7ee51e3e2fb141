#!/usr/bin/env python3
"""Hold a placed DEF of gabbro_cle to its floorplan and scan targets.

Prints one line for each failure and exits 1 if there is any.
"""
import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x256.lef",
    "lef/fakeregfile_64x64.lef",
]
# facing pairs of averager SRAMs that the block plan gives for each macro
SRAM_PAIRS = {"fakeram_256x128": 6, "fakeram7_256x256": 3}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# pins by interface: the edge that each must lie on
INTERFACES = [
    ("bottom", re.compile(r"^(adc_data\[\d+\]|adc_valid|clk_hi|clk_lo)$")),
    ("notch", re.compile(r"^(preset_data\[\d+\]|preset_valid|preset_ready)$")),
    ("left", re.compile(r"^(train_start|train_busy|train_done|train_error|train_rate_hi|rst_n|ring_rst_n"
                        r"|scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|clk_scan)$")),
    ("top", re.compile(r"^(ring_in_data\[\d+\]|ring_in_valid|ring_out_data\[\d+\]|ring_out_valid|clk_ring)$")),
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)")
PASS_CLOCK = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes():
    sizes = {}
    for relative in LEFS:
        path = os.path.join(PLATFORM_DIR, relative)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"^\s*include\s+.*?([\w.]+\.mk)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.nets = {}
        self.blockages = []
        self.supply_shapes = []
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        self.parse(text)

    def parse(self, text):
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.units = int(units.group(1))
        die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
        self.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
            self.rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
        self.parse_section(text, "COMPONENTS", self.component)
        self.parse_section(text, "PINS", self.pin)
        self.parse_section(text, "NETS", self.net)
        self.parse_section(text, "BLOCKAGES", self.blockage)
        self.parse_special(text)

    def parse_special(self, text):
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not section:
            return
        pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\w+(?:\s+\w+)?)*)\s+"
                             r"\(\s*(\S+)\s+(\S+)[^)]*\)(?:\s+\(\s*(\S+)\s+(\S+)[^)]*\))?")
        for match in pattern.finditer(section.group(1)):
            layer, width = match.group(1), int(match.group(2))
            x1, y1 = int(match.group(4)), int(match.group(5))
            if match.group(6) is None:
                self.supply_shapes.append((layer, (x1, y1, x1, y1)))
                continue
            x2 = x1 if match.group(6) == "*" else int(match.group(6))
            y2 = y1 if match.group(7) == "*" else int(match.group(7))
            # special wires end at their points; only their width spreads across them
            half_x = width // 2 if x1 == x2 else 0
            half_y = width // 2 if y1 == y2 else 0
            self.supply_shapes.append((layer, (min(x1, x2) - half_x, min(y1, y2) - half_y,
                                               max(x1, x2) + half_x, max(y1, y2) + half_y)))

    def parse_section(self, text, name, handler):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not section:
            return
        for statement in re.split(r";\s*\n", section.group(1)):
            statement = statement.strip()
            if statement.startswith("-"):
                handler(statement[1:].split())

    def component(self, words):
        name, master = plain(words[0]), words[1]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        self.components[name] = (master, location)

    def pin(self, words):
        name = plain(words[0])
        layer = rect = place = None
        if "DIRECTION" in words:
            self.directions[name] = words[words.index("DIRECTION") + 1]
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 12] if re.match(r"^-?\d+$", value)]
                rect = numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if layer and rect and place:
            x, y, orient = place
            if orient not in ("N", "FN", "S", "FS"):
                rect = [rect[1], rect[0], rect[3], rect[2]]
            box = (x + min(rect[0], rect[2]), y + min(rect[1], rect[3]), x + max(rect[0], rect[2]), y + max(rect[1], rect[3]))
            self.pins[name] = (layer, box)
        else:
            self.pins[name] = (layer, None)

    def net(self, words):
        name = plain(words[0])
        connections = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:])):
            connections.append((plain(inst), pin))
        self.nets[name] = connections

    def blockage(self, words):
        numbers = [int(value) for value in words if re.match(r"^-?\d+$", value)]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        kind = "routing" if layer else ("placement" if words[0] == "PLACEMENT" else words[0])
        self.blockages.append((kind, layer, tuple(numbers[:4])))


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Checker:
    def __init__(self, layout, sizes, settings, options):
        self.layout = layout
        self.sizes = sizes
        self.settings = settings
        self.options = options
        self.failures = []
        self.notes = []
        units = layout.units
        xs = [x for x, _ in layout.die]
        ys = [y for _, y in layout.die]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        inner = [(x, y) for x, y in layout.die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
        if len(layout.die) != 6 or len(inner) != 1:
            self.fail("outline: the die is not an L with one notched corner: %s" % layout.die)
            inner = [(self.die[2], self.die[1])]
        self.notch_corner = inner[0]
        self.notch = (self.notch_corner[0], self.die[1], self.die[2], self.notch_corner[1])
        self.units = units
        self.um = lambda value: value / units

    def fail(self, message):
        self.failures.append(message)

    def box_of(self, name):
        master, location = self.layout.components[name]
        if not location or master not in self.sizes:
            return None
        x, y, orient, _ = location
        width, height = (round(value * self.units) for value in self.sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def check_outline(self):
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        ratio = width / height
        if abs(ratio - 1.5) > 0.01:
            self.fail("outline: width over height is %.3f, not 3:2" % ratio)
        notch_width = (self.die[2] - self.notch_corner[0]) / width
        notch_height = (self.notch_corner[1] - self.die[1]) / height
        if abs(notch_width - 0.4) > 0.005 or abs(notch_height - 0.45) > 0.005:
            self.fail("outline: notch is %.3f W by %.3f H, not 0.4 by 0.45" % (notch_width, notch_height))
        self.notes.append("die %.2f x %.2f um, notch from (%.2f, %.2f)" % (
            self.um(width), self.um(height), self.um(self.notch_corner[0]), self.um(self.notch_corner[1])))

    def check_notch(self):
        for row in self.layout.rows:
            if overlaps(row, self.notch):
                self.fail("notch: row at (%.3f, %.3f) reaches into it" % (self.um(row[0]), self.um(row[1])))
                break
        placement = [box for kind, _, box in self.layout.blockages if kind == "placement"]
        if not any(inside(self.notch, box) for box in placement):
            self.fail("notch: no placement blockage covers it")
        covered = {layer for kind, layer, box in self.layout.blockages if kind == "routing" and inside(self.notch, box)}
        missing = [layer for layer in ROUTING_LAYERS if layer not in covered]
        if missing:
            self.fail("notch: no routing obstruction on %s" % " ".join(missing))
        for name in self.layout.components:
            box = self.box_of(name)
            if box and overlaps(box, self.notch):
                self.fail("notch: cell %s lies in it" % name)
        entering = [layer for layer, box in self.layout.supply_shapes if overlaps(box, self.notch)]
        if entering:
            self.fail("notch: the power grid enters it on %s" % " ".join(sorted(set(entering))))
        if not self.layout.supply_shapes:
            self.fail("grid: the DEF holds no supply wiring")

    def core_area(self):
        rows = self.layout.rows
        low = min(row[0] for row in rows), min(row[1] for row in rows)
        high = max(row[2] for row in rows), max(row[3] for row in rows)
        margin_x, margin_y = low[0] - self.die[0], low[1] - self.die[1]
        core = (high[0] - low[0]) * (high[1] - low[1]) \
            - (high[0] - (self.notch[0] - margin_x)) * ((self.notch[3] + margin_y) - low[1])
        return core, low

    def check_utilization(self):
        core, _ = self.core_area()
        cells = macros = spares = 0.0
        for name, (master, location) in self.layout.components.items():
            if master not in self.sizes or PHYSICAL.match(master):
                continue
            width, height = self.sizes[master]
            if master.startswith("fake"):
                macros += width * height
            else:
                cells += width * height
                if name.startswith("spare_"):
                    spares += width * height
        core_um2 = core / self.units ** 2
        utilization = 100 * (cells + macros) / core_um2
        self.notes.append("core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" % (
            core_um2, cells, macros, utilization))
        if spares:
            self.notes.append("spare and tie cells %.1f um2, utilization without them %.1f%%" % (
                spares, 100 * (cells - spares + macros) / core_um2))
        target, tolerance = self.options.utilization, self.options.tolerance
        if abs(utilization - target) > tolerance:
            self.fail("utilization: %.1f%% over the L-shaped core, outside %.0f%% +- %.0f" % (utilization, target, tolerance))

    def pin_side(self, box):
        slack = round(0.5 * self.units)
        die, notch = self.die, self.notch_corner
        if box[1] - die[1] <= slack and box[2] <= notch[0]:
            return "bottom"
        if abs(box[1] - notch[1]) <= slack and box[0] >= notch[0]:
            return "notch"
        if abs(box[2] - notch[0]) <= slack and box[3] <= notch[1]:
            return "notch"
        if box[0] - die[0] <= slack:
            return "left"
        if die[3] - box[3] <= slack:
            return "top"
        if die[2] - box[2] <= slack:
            return "right"
        return "inside"

    def check_pins(self, row_left):
        max_layer = self.settings.get("MAX_ROUTING_LAYER", "")
        if max_layer != "M7":
            self.fail("routing: MAX_ROUTING_LAYER is '%s', not M7" % max_layer)
        allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index("M7") + 1]
        for name, (layer, box) in sorted(self.layout.pins.items()):
            if name in ("VDD", "VSS"):
                continue
            if box is None:
                self.fail("pins: %s is not placed" % name)
                continue
            if layer not in allowed:
                self.fail("pins: %s is on %s, above M7" % (name, layer))
            if not inside(box, self.die) or overlaps(box, self.notch):
                self.fail("pins: %s lies outside the die" % name)
            wanted = next((side for side, pattern in INTERFACES if pattern.match(name)), None)
            side = self.pin_side(box)
            if wanted is None:
                self.fail("pins: %s belongs to no interface" % name)
            elif side != wanted:
                self.fail("pins: %s is on the %s edge, not the %s" % (name, side, wanted))
            elif wanted == "top" and row_left is not None and box[2] > row_left:
                self.fail("pins: %s lies above the SRAM row, not the ring node" % name)

    def check_macros(self):
        _, low = self.core_area()
        site, row_height = 54, 270
        rams = {}
        masters = set()
        fft = []
        for name, (master, location) in self.layout.components.items():
            if not master.startswith("fake"):
                continue
            if not location or location[3] not in ("FIXED", "COVER"):
                self.fail("macros: %s is not fixed" % name)
                continue
            x, y, orient, _ = location
            if orient not in ("N", "FN"):
                self.fail("macros: %s is turned %s, only R0 (N) and MY (FN) are allowed" % (name, orient))
            if (x - low[0]) % site or (y - low[1]) % row_height:
                self.fail("macros: %s at (%.3f, %.3f) is off the placement grid" % (name, self.um(x), self.um(y)))
            match = re.search(r"avg_ram_([ab])(\d)/", name)
            if master in SRAM_PAIRS and match:
                rams[(match.group(1), int(match.group(2)))] = (name, self.box_of(name), orient)
                masters.add(master)
            elif master == "fakeregfile_64x64":
                fft.append((name, self.box_of(name)))
        boxes = [self.box_of(name) for name, (master, _) in self.layout.components.items() if master.startswith("fake")]
        for index, box in enumerate(boxes):
            if box and overlaps(box, self.notch):
                self.fail("macros: a macro lies in the notch")
            for other in boxes[index + 1:]:
                if box and other and overlaps(box, other):
                    self.fail("macros: two macros overlap")
        if len(masters) != 1:
            self.fail("macros: the averager SRAMs are of %d masters, not one" % len(masters))
            return None
        pairs = SRAM_PAIRS[masters.pop()]
        if len(rams) != 2 * pairs:
            self.fail("macros: %d averager SRAMs found by name, %d expected" % (len(rams), 2 * pairs))
            return None
        channel_target = float(self.settings.get("SRAM_CHANNEL", 12.0))
        tops = {box[3] for _, box, _ in rams.values()}
        if len(tops) != 1 or self.die[3] - max(tops) > 3.5 * self.units:
            self.fail("macros: the averager SRAMs do not stand in one row along the top edge")
        previous_right = None
        for slice_index in range(pairs):
            a_name, a_box, a_orient = rams[("a", slice_index)]
            b_name, b_box, b_orient = rams[("b", slice_index)]
            if a_orient != "FN" or b_orient != "N":
                self.fail("macros: pair %d is not set A mirrored (MY) beside set B (R0)" % slice_index)
            channel = self.um(b_box[0] - a_box[2])
            if abs(channel - channel_target) > 2.0:
                self.fail("macros: channel of pair %d is %.2f um, not about %g" % (slice_index, channel, channel_target))
            if previous_right is not None:
                gap = self.um(a_box[0] - previous_right)
                if not 1.5 <= gap <= 2.5:
                    self.fail("macros: backs of pairs %d and %d stand %.2f um apart, not 2" % (slice_index - 1, slice_index, gap))
            previous_right = b_box[2]
        row_left = rams[("a", 0)][1][0]
        span = self.um(previous_right - row_left)
        self.notes.append("SRAM row from x = %.2f um, %.2f um long" % (self.um(row_left), span))
        if len(fft) != 1:
            self.fail("macros: %d FFT memories found, 1 expected" % len(fft))
        else:
            name, box = fft[0]
            notch_x, notch_y = self.notch_corner
            if box[2] > notch_x or box[1] >= notch_y or notch_x - box[2] > 5 * self.units \
                    or notch_y - box[3] > 5 * self.units:
                self.fail("macros: %s is not in the left arm's upper right beside the notch's left face" % name)
        return row_left

    def drivers(self):
        driver = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if self.layout.directions.get(pin) == "INPUT":
                        driver[net] = ("port", pin)
                elif pin in OUTPUT_PINS:
                    driver[net] = ("cell", inst, pin)
        return driver

    def check_macros_as(self, path):
        other = Def(path)
        ours = {name: entry for name, entry in self.layout.components.items() if entry[0].startswith("fake")}
        theirs = {name: entry for name, entry in other.components.items() if entry[0].startswith("fake")}
        if not theirs:
            self.fail("macros: %s holds no macro" % path)
        for name in sorted(set(ours) | set(theirs)):
            if name not in ours or name not in theirs:
                self.fail("macros: %s is in only one of the layouts" % name)
                continue
            (master, location), (other_master, other_location) = ours[name], theirs[name]
            if master != other_master or location[:3] != other_location[:3]:
                self.fail("macros: %s stands at %s, and at %s in %s" % (name, location[:3], other_location[:3], path))
        self.notes.append("macros: %d placed as in %s" % (len(theirs), path))

    def check_chains(self, path):
        chains = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain":
                    chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "clock": words[4],
                                   "length": int(words[5]), "flops": []})
                elif chains:
                    chains[-1]["flops"].append(words[0])
        wanted = int(self.settings.get("SCAN_CHAINS", 16))
        if len(chains) != wanted:
            self.fail("scan: %d chains, %d expected" % (len(chains), wanted))
        if not chains:
            return

        pin_net = {}
        net_of = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    pin_net[pin] = net
                else:
                    net_of[(inst, pin)] = net
        driver = self.drivers()

        def source(net, through):
            for _ in range(32):
                entry = driver.get(net)
                if entry is None or entry[0] == "port":
                    return entry
                _, inst, pin = entry
                master = self.layout.components.get(inst, ("", None))[0]
                if not through.match(master):
                    return entry
                net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
            return None

        def domain(flop):
            entry = source(net_of.get((flop, "CLK")), PASS_CLOCK)
            if entry is None:
                return None
            return entry[1] if entry[0] == "port" else "%s/%s" % (entry[1], entry[2])

        total = sum(len(chain["flops"]) for chain in chains)
        by_clock = defaultdict(list)
        for chain in chains:
            flops = chain["flops"]
            name = "scan: chain %d" % chain["index"]
            if len(flops) != chain["length"]:
                self.fail("%s lists %d flops but says %d" % (name, len(flops), chain["length"]))
            missing = [flop for flop in flops if flop not in self.layout.components]
            if missing:
                self.fail("%s names %d flops that the layout lacks, such as %s" % (name, len(missing), missing[0]))
                continue
            masters = {self.layout.components[flop][0] for flop in flops}
            if any(not master.startswith("SDFH") for master in masters):
                self.fail("%s holds cells that are no scan flops: %s" % (name, sorted(masters)))
            roots = {domain(flop) for flop in flops}
            if len(roots) != 1:
                self.fail("%s mixes clock domains: %s" % (name, sorted(str(root) for root in roots)))
            by_clock[chain["clock"]].append(len(flops))

            # the chain as wired: SI from the scan input or the previous QN, the scan output from the last QN
            expected = ("port", chain["in"])
            for flop in flops:
                found = source(net_of.get((flop, "SI")), BUFFER)
                if found is None or found[:2] != expected:
                    self.fail("%s is broken before %s" % (name, flop))
                    break
                expected = ("cell", flop)
            out_net = pin_net.get(chain["out"])
            found = source(out_net, BUFFER) if out_net else None
            if found is None or found[:2] != ("cell", flops[-1]):
                self.fail("%s does not reach %s" % (name, chain["out"]))

            # no chain ends on a synchronizer's first stage
            last = flops[-1]
            entry = source(net_of.get((last, "D")), BUFFER)
            if entry and entry[0] == "cell" and SEQUENTIAL.match(self.layout.components[entry[1]][0]) \
                    and domain(entry[1]) != domain(last):
                self.fail("%s ends on %s, the first stage of a synchronizer" % (name, last))
            if entry and entry[0] == "port" and entry[1] in ("rst_n", "ring_rst_n", "train_rate_hi"):
                self.fail("%s ends on %s, the first stage of a synchronizer" % (name, last))

        fair = math.ceil(total / max(len(chains), 1))
        for clock, lengths in by_clock.items():
            if max(lengths) - min(lengths) > 1:
                self.fail("scan: chains of %s range from %d to %d flops" % (clock, min(lengths), max(lengths)))
            if max(lengths) > math.ceil(1.1 * fair):
                self.fail("scan: chains of %s hold up to %d flops, over 1.1 times the fair %d" % (clock, max(lengths), fair))
        self.notes.append("scan: %d flops in %d chains: %s" % (
            total, len(chains), ", ".join("%s %s" % (clock, sorted(set(lengths))) for clock, lengths in by_clock.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="scan chain file written at stitching")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--utilization", type=float, default=52.0, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    parser.add_argument("--macros-as", help="a DEF whose macros must stand where this layout's do")
    options = parser.parse_args()

    layout = Def(options.def_file)
    checker = Checker(layout, read_lef_sizes(), read_settings(options.config), options)
    checker.check_outline()
    checker.check_notch()
    checker.check_utilization()
    row_left = checker.check_macros()
    checker.check_pins(row_left)
    checker.check_chains(options.chains)
    if options.macros_as:
        checker.check_macros_as(options.macros_as)

    for note in checker.notes:
        print(note)
    for failure in checker.failures:
        print("FAIL " + failure)
    if checker.failures:
        print("%d floorplan checks failed" % len(checker.failures))
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
