#!/usr/bin/env python3
"""Picture of a placed DEF: standard cells, macros, the spare clusters and the trunk keepout."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"


def sizes(lef_dir):
    size = {}
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"):
        text = open(f"{lef_dir}/{name}").read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            size[macro] = (float(width), float(height))
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-dir", default=LEF_DIR)
    options = parser.parse_args()

    size = sizes(options.lef_dir)
    text = open(options.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["cells", "macros", "spares", "keepout", "die"], 1)}

    die = [db.Point(int(x) * 1000 // units, int(y) * 1000 // units)
           for x, y in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    top.shapes(layers["die"]).insert(db.Path(die + die[:1], 600))

    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    spares = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in size:
            continue
        width, height = size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) * 1000 // units, int(y) * 1000 // units
        box = db.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
        if name.startswith("spare_"):
            spares += 1
            top.shapes(layers["spares"]).insert(box.enlarged(300, 300))
        elif "_ASAP7_75t_" in master:
            top.shapes(layers["cells"]).insert(box)
        else:
            top.shapes(layers["macros"]).insert(box)
    if not spares:
        raise SystemExit(f"{options.def_path}: no spare cells")

    for line in open(options.plan):
        fields = line.split()
        if fields[:2] == ["keepout", "trunk"]:
            x0, y0, x1, y1 = (int(float(value) * 1000) for value in fields[2:6])
            corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
            top.shapes(layers["keepout"]).insert(db.Path(corners, 250))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    styles = {"cells": "#c8c8c8", "macros": "#8fb3d9", "keepout": "#e0a000", "spares": "#d02020", "die": "#000000"}
    for name in ["cells", "macros", "keepout", "spares", "die"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = properties.frame_color = int(styles[name][1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(options.out, 1240, 840)
    print(f"{options.out}: {spares} spare cells")


if __name__ == "__main__":
    main()
