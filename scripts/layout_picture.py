#!/usr/bin/env python3
"""Draws the placement written by scripts/dump_placement.tcl into a PNG, one colour per unit."""
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x3070D0, 0xD04040, 0x40A040, 0xE0A020, 0x9050C0, 0x20B0B0, 0xC06090, 0x808020, 0x6090E0, 0xE07030]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    rows = list(csv.reader(open(args.csv_file)))
    if not rows or rows[0][0] != "die":
        raise SystemExit(f"{args.csv_file} has no die line")

    # SHAPES BY UNIT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    groups = {}
    for group, *corners in rows:
        if group not in groups:
            groups[group] = layout.layer(len(groups) + 1, 0, group)
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(groups[group]).insert(db.DBox(x0, y0, x1, y1))

    # LAYER STYLE
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placement"
    for number, (group, layer) in enumerate(groups.items()):
        style = lay.LayerPropertiesNode()
        style.source = f"{number + 1}/0@{index + 1}"
        style.name = group
        if group == "die":
            style.frame_color = 0xFFFFFF
            style.dither_pattern = 1
        elif group == "macro":
            style.frame_color = 0xFFFFFF
            style.fill_color = 0x505050
            style.dither_pattern = 0
        elif group == "logic":
            style.frame_color = 0x606060
            style.fill_color = 0x606060
            style.dither_pattern = 0
        else:
            colour = COLOURS[number % len(COLOURS)]
            style.frame_color = colour
            style.fill_color = colour
            style.dither_pattern = 0
        view.insert_layer(view.end_layers(), style)

    # IMAGE
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    die = [float(value) for value in rows[0][1:]]
    box = db.DBox(*die)
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    for group in groups:
        print(f"{group}: {sum(1 for row in rows if row[0] == group)}")


if __name__ == "__main__":
    main()
