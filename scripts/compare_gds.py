#!/usr/bin/env python3
"""Compare two GDS releases of a block by layer, cell definition and top instance.

Exit status 1 means a layer outside --expect-changed differs, and 2 that a file
or the top cell could not be read.
"""
import argparse
import collections
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
GROUPS = ("metal and via layers", "pin, label and blockage layers", "base layers")

# a window larger than this falls back to a tiled flat comparison of the whole layer
WINDOW_BOX_LIMIT = 50000
WINDOW_AREA_SHARE = 0.3
INSTANCE_LIMIT = 20000
TILE_UM = 20.0
THREADS = 2
DETAIL_LINES = 20


def fail(message):
    print("compare_gds: " + message, file=sys.stderr)
    sys.exit(2)


# layer names

def default_layer_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")


def layer_name(words):
    if words and words[-1].lower() in PURPOSES:
        base, purpose = "_".join(words[:-1]), words[-1].lower()
    else:
        base, purpose = "_".join(words), "drawing"
    return base if purpose == "drawing" else base + "." + purpose


def read_layer_map(path):
    names = {}
    if path.endswith(".lyp"):
        root = ElementTree.parse(path).getroot()
        for entry in root.iter("properties"):
            source = (entry.findtext("source") or "").split("@")[0]
            match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
            if not match:
                continue
            words = (entry.findtext("name") or "").split()
            # lyp names read "19 / 0 M1 drawing"
            if len(words) > 3 and words[1] == "/":
                words = words[3:]
            if words:
                names[(int(match.group(1)), int(match.group(2)))] = layer_name(words)
        return names

    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(":", " ").split()
            numbers = [word for word in words if re.fullmatch(r"\d+/\d+", word)]
            others = [word for word in words if word not in numbers]
            if len(numbers) == 1 and others:
                layer, datatype = numbers[0].split("/")
                names[(int(layer), int(datatype))] = others[0]
    return names


def layer_group(name):
    base, _, purpose = name.partition(".")
    if purpose:
        return GROUPS[1]
    if re.fullmatch(r"[MV][1-9][0-9]*", base):
        return GROUPS[0]
    return GROUPS[2]


# reading

class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            fail("%s: no such file" % path)
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            fail("%s: cannot read GDS (%s)" % (path, str(error).strip()))
        self.top = self.layout.cell(top_name)
        if self.top is None:
            fail("%s: no cell %s" % (path, top_name))
        self.index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.index[(info.layer, info.datatype)] = index
        self.cells = [self.layout.cell(index) for index in self.top.called_cells()]
        self.text_cache = {}

    def layer(self, key):
        return self.index.get(key)


def placement(instance):
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        return (trans, str(instance.a), str(instance.b), instance.na, instance.nb)
    return (trans,)


def element_transforms(instance):
    trans = instance.cplx_trans
    if not instance.is_regular_array():
        return [trans]
    elements = []
    for step_a in range(instance.na):
        for step_b in range(instance.nb):
            shift = instance.a * step_a + instance.b * step_b
            elements.append(db.ICplxTrans(db.Trans(shift)) * trans)
    return elements


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return ("text", text.string, str(text.trans), text.size)
    return ("polygon", str(shape.polygon))


# cell definitions

def cell_content(side, cell):
    layers = {}
    for key, index in side.index.items():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            layers[key] = sorted(shape_key(shape) for shape in shapes.each())
    children = collections.Counter((child.cell.name, placement(child)) for child in cell.each_inst())
    return layers, children


def compare_cells(old, new):
    old_cells = {cell.name: cell for cell in old.cells}
    new_cells = {cell.name: cell for cell in new.cells}
    changed = {}
    for name in sorted(set(old_cells) & set(new_cells)):
        old_layers, old_children = cell_content(old, old_cells[name])
        new_layers, new_children = cell_content(new, new_cells[name])
        layers = sorted(key for key in set(old_layers) | set(new_layers)
                        if old_layers.get(key) != new_layers.get(key))
        if layers or old_children != new_children:
            changed[name] = (layers, old_children != new_children)

    # a cell whose child changed is changed too
    unmatched = set(old_cells) ^ set(new_cells)
    grew = True
    while grew:
        grew = False
        for name in set(old_cells) & set(new_cells):
            if name in changed:
                continue
            children = {old.layout.cell(index).name for index in old_cells[name].each_child_cell()}
            if children & (set(changed) | unmatched):
                changed[name] = ([], True)
                grew = True

    only_old = sorted(set(old_cells) - set(new_cells))
    only_new = sorted(set(new_cells) - set(old_cells))
    return only_old, only_new, changed


# instances of the top

def instance_counts(side):
    return collections.Counter((instance.cell.name, placement(instance)) for instance in side.top.each_inst())


def collect_instances(side, wanted_keys, wanted_cells):
    found = []
    for instance in side.top.each_inst():
        name = instance.cell.name
        if name in wanted_cells or (name, placement(instance)) in wanted_keys:
            found.append(instance)
    return found


def instance_label(instance):
    name = instance.property(1) if instance.has_prop_id() else None
    return str(name) if name is not None else ""


def position(instance, dbu):
    displacement = instance.trans.disp
    return (displacement.x * dbu, displacement.y * dbu)


def describe_instances(removed, added, dbu):
    lines = []
    removed_by_name = {instance_label(instance): instance for instance in removed if instance_label(instance)}
    added_by_name = {instance_label(instance): instance for instance in added if instance_label(instance)}
    paired = set(removed_by_name) & set(added_by_name)
    for label in sorted(paired):
        before, after = removed_by_name[label], added_by_name[label]
        (x0, y0), (x1, y1) = position(before, dbu), position(after, dbu)
        if before.cell.name != after.cell.name:
            lines.append("swapped  %s %s -> %s at (%.3f, %.3f)"
                         % (label, before.cell.name, after.cell.name, x1, y1))
        if before.trans != after.trans:
            lines.append("moved    %s %s (%.3f, %.3f) -> (%.3f, %.3f), by (%+.3f, %+.3f) um, %s -> %s"
                         % (label, after.cell.name, x0, y0, x1, y1, x1 - x0, y1 - y0,
                            str(before.trans).split()[0], str(after.trans).split()[0]))

    # unnamed instances (vias, fillers without names) by cell and place
    rest_old = [instance for instance in removed if instance_label(instance) not in paired]
    rest_new = [instance for instance in added if instance_label(instance) not in paired]
    old_at = {}
    for instance in rest_old:
        old_at.setdefault(str(instance.trans), []).append(instance)
    for instance in rest_new:
        x1, y1 = position(instance, dbu)
        others = [match for match in old_at.get(str(instance.trans), []) if match.cell.name != instance.cell.name]
        if others:
            match = others[0]
            lines.append("swapped  %s -> %s at (%.3f, %.3f)" % (match.cell.name, instance.cell.name, x1, y1))
            rest_old.remove(match)
            old_at[str(instance.trans)].remove(match)
            continue
        lines.append("added    %s %s at (%.3f, %.3f) %s"
                     % (instance.cell.name, instance_label(instance), x1, y1, str(instance.trans).split()[0]))
    for instance in rest_old:
        x0, y0 = position(instance, dbu)
        lines.append("removed  %s %s at (%.3f, %.3f) %s"
                     % (instance.cell.name, instance_label(instance), x0, y0, str(instance.trans).split()[0]))
    return lines


# labels

def cell_texts(side, cell, index):
    key = (cell.cell_index(), index)
    if key not in side.text_cache:
        texts = []
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            texts.append(iterator.shape().text.transformed(iterator.trans()))
            iterator.next()
        side.text_cache[key] = texts
    return side.text_cache[key]


def label_counts(side, index, instances):
    counts = collections.Counter()
    if index is None:
        return counts
    if instances is None:
        for text in cell_texts(side, side.top, index):
            counts[(text.string, text.x, text.y)] += 1
        return counts
    for shape in side.top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        counts[(text.string, text.x, text.y)] += 1
    for instance in instances:
        texts = cell_texts(side, instance.cell, index)
        if not texts:
            continue
        for trans in element_transforms(instance):
            for text in texts:
                moved = text.transformed(trans)
                counts[(moved.string, moved.x, moved.y)] += 1
    return counts


# flattened shapes

def top_shape_window(old, new, key):
    regions = []
    for side in (old, new):
        index = side.layer(key)
        region = db.Region(side.top.shapes(index)) if index is not None else db.Region()
        region.merged_semantics = False
        regions.append(region)
    window = regions[0].not_in(regions[1]).extents() + regions[1].not_in(regions[0]).extents()
    return window


def instance_window(side, key, instances):
    index = side.layer(key)
    boxes = db.Region()
    if index is None:
        return boxes
    for instance in instances:
        box = instance.bbox(index)
        if not box.empty():
            boxes.insert(box)
    return boxes


def layer_iterator(side, key, window):
    index = side.layer(key)
    if index is None:
        return db.Region()
    if window is None:
        return side.top.begin_shapes_rec(index)
    return db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, window, False))


def difference(old, new, key, window):
    processor = db.TilingProcessor()
    processor.dbu = old.layout.dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", layer_iterator(old, key, window))
    processor.input("b", layer_iterator(new, key, window))
    old_only, new_only = db.Region(), db.Region()
    processor.output("old_only", old_only)
    processor.output("new_only", new_only)
    processor.queue("_output(old_only, a - b); _output(new_only, b - a)")
    processor.execute("layer %d/%d" % key)

    # pieces were clipped at the tile borders
    old_only.merge()
    new_only.merge()
    return old_only, new_only


def has_shapes(side, key, cell_names):
    index = side.layer(key)
    if index is None:
        return False
    return any(not side.layout.cell(name).bbox(index).empty()
               for name in cell_names if side.layout.cell(name) is not None)


# report

def expected(name, key, patterns):
    number = "%d/%d" % key
    return any(fnmatch.fnmatchcase(name.lower(), pattern.lower()) or pattern == number
               for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS to compare with it")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--layer-map", help="layer names, a KLayout .lyp or lines of NAME L/D "
                        "(default: the kit's asap7.lyp under $FLOW_HOME)")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--expect-changed", help="comma-separated layer names (M1, V1, M2.pin, M*) "
                        "or numbers (19/0) allowed to differ")
    options = parser.parse_args()
    started = time.time()

    layer_map = options.layer_map or default_layer_map()
    try:
        kit_names = read_layer_map(layer_map)
    except (OSError, ElementTree.ParseError) as error:
        if options.layer_map:
            fail("%s: cannot read layer map (%s)" % (layer_map, error))
        print("compare_gds: no kit layer names (%s), layers are named by number" % error, file=sys.stderr)
        kit_names = {}
    kit_order = {key: position for position, key in enumerate(kit_names)}

    old = Side(options.old, options.top)
    new = Side(options.new, options.top)
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (old.layout.dbu, new.layout.dbu))
    dbu = old.layout.dbu
    report = []
    say = report.append
    read_time = time.time() - started

    # cells
    only_old, only_new, changed = compare_cells(old, new)
    say("old  %s" % old.path)
    say("new  %s" % new.path)
    say("top  %s, %d and %d cells below it" % (options.top, len(old.cells), len(new.cells)))
    say("")
    say("cells: %d only in old, %d only in new, %d changed"
        % (len(only_old), len(only_new), len(changed)))
    for name in only_old:
        say("  only in old  %s" % name)
    for name in only_new:
        say("  only in new  %s" % name)
    for name in sorted(changed):
        layers, children = changed[name]
        parts = [kit_names.get(key, "%d/%d" % key) for key in layers]
        if children:
            parts.append("child cells")
        say("  changed      %s (%s)" % (name, ", ".join(parts)))

    # instances
    old_counts = instance_counts(old)
    new_counts = instance_counts(new)
    removed_keys = set(old_counts - new_counts)
    added_keys = set(new_counts - old_counts)
    removed = collect_instances(old, removed_keys, set())
    added = collect_instances(new, added_keys, set())
    say("")
    say("instances in the top: %d old, %d new, %d removed, %d added"
        % (sum(old_counts.values()), sum(new_counts.values()),
           sum((old_counts - new_counts).values()), sum((new_counts - old_counts).values())))
    by_cell = collections.Counter()
    for instance in removed:
        by_cell[(instance.cell.name, "removed")] += 1
    for instance in added:
        by_cell[(instance.cell.name, "added")] += 1
    names = sorted({name for name, _ in by_cell},
                   key=lambda name: (-by_cell[(name, "removed")] - by_cell[(name, "added")], name))
    for name in names[:2 * DETAIL_LINES]:
        say("  %-40s %7d removed %7d added" % (name, by_cell[(name, "removed")], by_cell[(name, "added")]))
    if len(names) > 2 * DETAIL_LINES:
        say("  ... %d more cells" % (len(names) - 2 * DETAIL_LINES))
    if len(removed) + len(added) <= 20000:
        lines = describe_instances(removed, added, dbu)
        for line in lines[:DETAIL_LINES]:
            say("  " + line)
        if len(lines) > DETAIL_LINES:
            say("  ... %d more" % (len(lines) - DETAIL_LINES))

    # every instance of a changed cell counts as a changed source of shapes
    changed_cells = set(changed) | set(only_old) | set(only_new)
    if changed_cells:
        removed = collect_instances(old, removed_keys, changed_cells)
        added = collect_instances(new, added_keys, changed_cells)
    changed_sources = set(changed_cells)
    changed_sources |= {instance.cell.name for instance in removed + added}

    # layers
    keys = set(old.index) | set(new.index)
    keys = sorted(keys, key=lambda key: (kit_order.get(key, len(kit_order)), key))
    top_box = old.top.bbox() + new.top.bbox()
    top_area = max(top_box.area(), 1)
    rows = []
    patterns = [word.strip() for word in (options.expect_changed or "").split(",") if word.strip()]
    for key in keys:
        layer_started = time.time()
        name = kit_names.get(key, "%d/%d" % key)

        # Only the area around changed sources is compared flat. An instance of an unchanged cell
        # placed alike in both files, and a top shape present in both, give the same shapes on either
        # side. The iterators take a shape in both files or in neither, so the result is exact.
        # A full tiled pass is kept for re-placed layouts, where the window would cover the die.
        window = top_shape_window(old, new, key)
        if len(removed) + len(added) > INSTANCE_LIMIT:
            if has_shapes(old, key, changed_sources) or has_shapes(new, key, changed_sources):
                window = None
        else:
            window += instance_window(old, key, removed) + instance_window(new, key, added)
        if window is not None:
            window.merge()
            if window.count() > WINDOW_BOX_LIMIT or window.area() > WINDOW_AREA_SHARE * top_area:
                window = None

        if window is not None and window.is_empty():
            old_only = new_only = db.Region()
            method = "identical sources"
        else:
            old_only, new_only = difference(old, new, key, window)
            method = "whole layer" if window is None else "window %d boxes" % window.count()

        if len(removed) + len(added) > INSTANCE_LIMIT:
            old_labels = label_counts(old, old.layer(key), None)
            new_labels = label_counts(new, new.layer(key), None)
        else:
            old_labels = label_counts(old, old.layer(key), removed)
            new_labels = label_counts(new, new.layer(key), added)
        labels_old_only = old_labels - new_labels
        labels_new_only = new_labels - old_labels

        area = (old_only.area() + new_only.area()) * dbu * dbu
        rows.append({
            "key": key, "name": name, "group": layer_group(name) if key in kit_names else GROUPS[2],
            "old_only": old_only.count(), "new_only": new_only.count(), "area": area,
            "labels_old": labels_old_only, "labels_new": labels_new_only,
            "method": method, "seconds": time.time() - layer_started,
        })

    say("")
    for group in GROUPS:
        say(group)
        say("  %-8s %-14s %9s %9s %14s %9s  %s"
            % ("layer", "name", "old only", "new only", "xor um2", "labels", "state"))
        for row in rows:
            if row["group"] != group:
                continue
            label_changes = sum(row["labels_old"].values()) + sum(row["labels_new"].values())
            shapes_differ = row["old_only"] or row["new_only"]
            state = "differs" if shapes_differ else "unchanged"
            if label_changes:
                state += ", labels differ"
            say("  %-8s %-14s %9d %9d %14.4f %9d  %s"
                % ("%d/%d" % row["key"], row["name"], row["old_only"], row["new_only"],
                   row["area"], label_changes, state))
        say("")

    label_rows = [row for row in rows if row["labels_old"] or row["labels_new"]]
    if label_rows:
        say("labels")
        for row in label_rows:
            changes = [("old only", text) for text in sorted(row["labels_old"].elements())]
            changes += [("new only", text) for text in sorted(row["labels_new"].elements())]
            for side, (string, x, y) in changes[:DETAIL_LINES]:
                say("  %-14s %s  %s at (%.3f, %.3f)" % (row["name"], side, string, x * dbu, y * dbu))
            if len(changes) > DETAIL_LINES:
                say("  %-14s ... %d more" % (row["name"], len(changes) - DETAIL_LINES))
        say("")

    slow = sorted(rows, key=lambda row: -row["seconds"])[:3]
    say("run time %.1f s (reading %.1f s; slowest layers %s)"
        % (time.time() - started, read_time,
           ", ".join("%s %.1f s %s" % (row["name"], row["seconds"], row["method"]) for row in slow)))

    status = 0
    differing = [row for row in rows if row["old_only"] or row["new_only"] or row["labels_old"] or row["labels_new"]]
    if options.expect_changed is not None:
        outside = [row["name"] for row in differing if not expected(row["name"], row["key"], patterns)]
        if outside:
            say("layers changed outside the expected list: " + ", ".join(outside))
            status = 1
        else:
            say("no layer changed outside the expected list")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
