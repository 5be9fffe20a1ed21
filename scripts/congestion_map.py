#!/usr/bin/env python3
"""Draws a global-route congestion report over the die, the macros and the keep-out as a PNG."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the macros to draw")
    arguments = parser.parse_args()

    # Die and macros from the DEF
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    die_layer = layout.layer(1, 0)
    box_layers = [layout.layer(10 + level, 0) for level in range(3)]
    top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # Macros and placement blockages (the keep-out)
    sizes = {}
    for lef in arguments.lef:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(width), float(height))
    macro_layer = layout.layer(2, 0)
    blockage_layer = layout.layer(3, 0)
    placed = re.compile(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    for master, x, y, orient in placed.findall(text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            top.shapes(macro_layer).insert(db.DBox(x0, y0, x0 + width, y0 + height))
    blockages = text[text.find("BLOCKAGES"):text.find("END BLOCKAGES")] if "END BLOCKAGES" in text else ""
    for corners in re.findall(r"PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages, re.S):
        x0, y0, x1, y1 = (int(value) / units for value in corners)
        top.shapes(blockage_layer).insert(db.DBox(x0, y0, x1, y1))

    # Congested edges, in three bands of overflow
    boxes = 0
    pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(open(arguments.report).read()):
        overflow = int(match.group(1))
        band = 0 if overflow <= 2 else 1 if overflow <= 5 else 2
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        top.shapes(box_layers[band]).insert(db.DBox(x0, y0, x1, y1).enlarged(0.6, 0.6))
        boxes += 1

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "congestion"
    outlines = [(die_layer, 0x000000), (macro_layer, 0x6a8caf), (blockage_layer, 0x7b2d8e)]
    for layer, colour in outlines + list(zip(box_layers, [0xf2c14e, 0xf07f2c, 0xd62828])):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer in (die_layer, macro_layer) else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.out, 900, int(900 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"congestion map: {boxes} congested edges drawn to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
