#!/usr/bin/env python3
"""Trace the top's off-grid DRC markers to the kit's own SRAM layout.

Sign-off's drc at the top reads the partition's GDS flat, and with it the
kit's RM_IHPSG13_1P_256x32_c2_bm_bist that the partition holds. That SRAM's
own GDS has metal1_pin shapes off the 5 nm grid (in its bit-line driver
cell), which the partition's drc, where the SRAM is a black box, never
reads. This check takes every marker of one rule from a KLayout report and
passes only if each marker lies on a corner of an off-grid shape of that
layer inside a placed copy of the named kit cell. Any other marker, a missing
file, a rule with no category in the report or a cell with no placed copy
fails.

    $PYTHON_EXE scripts/drc_kit_markers.py --lyrdb back.lyrdb --gds top.gds \
        --rule metal1_pin_Offgrid --cell RM_IHPSG13_1P_256x32_c2_bm_bist --layer 8/2
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

try:
    import klayout.db as kdb
except ImportError:
    print("FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)


def markers(path, rule):
    """Points of each marker of the rule, in micrometres."""
    tree = ET.parse(path)
    root = tree.getroot()
    names = [c.findtext("name") for c in root.iter("category")]
    if rule not in names:
        raise ValueError(f"the report has no category {rule}")
    found = []
    for item in root.iter("item"):
        if item.findtext("category", "").strip("'") != rule:
            continue
        for value in item.iter("value"):
            text = value.text or ""
            points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)]
            if not points:
                raise ValueError(f"unparsed marker value: {text}")
            found.append(points)
    return found


def kit_corners(gds, cell_name, layer, grid_nm):
    """Top-level corners (in dbu) of the off-grid shapes of the layer inside every copy of the cell."""
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    grid_dbu = max(1, round(grid_nm * 0.001 / layout.dbu))
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"{gds} holds no cell {cell_name}")
    number, datatype = (int(v) for v in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        raise ValueError(f"{gds} has no layer {layer}")
    # Off-grid corners in the cell's own coordinates
    local = set()
    for it in cell.begin_shapes_rec(index):
        polygon = it.shape().polygon
        if polygon is None:
            continue
        polygon = polygon.transformed(it.trans())
        for point in polygon.each_point_hull():
            if point.x % grid_dbu or point.y % grid_dbu:
                local.add((point.x, point.y))
    # Every placed copy of the cell, with its transformation to the top
    copies = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        copies.append(iterator.trans() * iterator.inst_trans())
        iterator.next()
    if not copies:
        raise ValueError(f"{cell_name} is not placed in {top.name}")
    corners = set()
    for trans in copies:
        for x, y in local:
            point = trans * kdb.Point(x, y)
            corners.add((point.x, point.y))
    return layout.dbu, len(copies), len(local), corners


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 8/2")
    parser.add_argument("--grid-nm", type=int, default=5)
    parser.add_argument("--extra-marker", action="append", default=[],
                        help="x,y in um: a marker added to the report's, for the fault test")
    args = parser.parse_args()
    try:
        found = markers(args.lyrdb, args.rule)
        found += [[tuple(float(v) for v in text.split(","))] for text in args.extra_marker]
        dbu, copies, local, corners = kit_corners(args.gds, args.cell, args.layer, args.grid_nm)
    except (OSError, ValueError, ET.ParseError) as error:
        print(f"FAIL: {error}")
        return 1
    unexplained = []
    for points in found:
        for x, y in points:
            px, py = round(x / dbu), round(y / dbu)
            if not any((px + dx, py + dy) in corners for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                unexplained.append((x, y))
                break
    print(f"{len(found)} {args.rule} markers; {copies} copies of {args.cell}, "
          f"{local} off-grid corners of layer {args.layer} in the cell")
    if unexplained:
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in unexplained[:5])
        print(f"FAIL: {len(unexplained)} markers lie on no off-grid corner of {args.cell}: {shown}")
        return 1
    print(f"PASS: every {args.rule} marker lies on an off-grid corner of the kit's {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
