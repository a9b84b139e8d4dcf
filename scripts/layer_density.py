#!/usr/bin/env python3
# ============================================================================
# layer_density.py - metal density of the block by layer
# ============================================================================
"""Prints the drawn density of each routing and supply layer over the
block's outline, from its merged GDS, for the chip's fill plan."""

import argparse
import re
import sys

import klayout.db as db

# Drawing layers of the kit's layer map
LAYERS = [
    ("Activ", 1, 0),
    ("GatPoly", 5, 0),
    ("Metal1", 8, 0),
    ("Metal2", 10, 0),
    ("Metal3", 30, 0),
    ("Metal4", 50, 0),
    ("Metal5", 67, 0),
    ("TopMetal1", 126, 0),
    ("TopMetal2", 134, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the outline's DIEAREA")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"layer_density: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if units is None or die is None:
        sys.exit(f"layer_density: no UNITS or DIEAREA in {args.def_file}")
    scale = 1.0 / int(units.group(1)) / dbu
    points = [db.Point(round(int(x) * scale), round(int(y) * scale))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        outline = db.Region(db.Box(points[0], points[1]))
    else:
        outline = db.Region(db.Polygon(points))
    outline_area = outline.area() * dbu * dbu
    if outline_area <= 0:
        sys.exit("layer_density: the outline is empty")

    print(f"outline {outline_area:,.0f} um2, bounding box "
          f"{outline.bbox().width() * dbu:.2f} x {outline.bbox().height() * dbu:.2f} um")
    print(f"{'layer':<10} {'drawn um2':>14} {'density':>8}")
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"{name:<10} {0:>14,.0f} {0.0:>7.1f}%")
            continue
        region = (db.Region(top.begin_shapes_rec(index)) & outline).merged()
        area = region.area() * dbu * dbu
        print(f"{name:<10} {area:>14,.0f} {100.0 * area / outline_area:>7.1f}%")


if __name__ == "__main__":
    main()
