#!/usr/bin/env python3
# ============================================================================
# check_outline.py
# Shapes of a level's GDS outside its outline
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def die_area(def_path):
    with open(def_path) as channel:
        head = channel.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    if not units or not area:
        raise SystemExit(f"check_outline: no UNITS or DIEAREA line in {def_path}")
    scale = int(units[1])
    return [int(value) / scale for value in area.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", help="top cell, if the GDS has more than one")
    parser.add_argument("--report", type=int, default=5, help="shapes listed per layer")
    args = parser.parse_args()

    left, bottom, right, top = die_area(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        cell = layout.cell(args.top)
        if cell is None:
            raise SystemExit(f"check_outline: no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"check_outline: {len(tops)} top cells in {args.gds}; name one with --top")
        cell = tops[0]

    outline = db.Box(round(left / layout.dbu), round(bottom / layout.dbu),
                     round(right / layout.dbu), round(top / layout.dbu))
    extent = cell.bbox()
    print(f"{cell.name}: outline {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um, "
          f"drawn {extent.left * layout.dbu:.3f} {extent.bottom * layout.dbu:.3f} "
          f"{extent.right * layout.dbu:.3f} {extent.top * layout.dbu:.3f} um")

    # Margins between the outline and the drawn extent, each searched apart
    far = extent + outline
    margins = [db.Box(far.left, far.bottom, outline.left, far.top),
               db.Box(outline.right, far.bottom, far.right, far.top),
               db.Box(outline.left, far.bottom, outline.right, outline.bottom),
               db.Box(outline.left, outline.top, outline.right, far.top)]
    margins = [margin for margin in margins if margin.width() > 0 and margin.height() > 0]

    failed = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = []
        for margin in margins:
            shapes = cell.begin_shapes_rec_overlapping(index, margin)
            while not shapes.at_end():
                shape = shapes.shape()
                box = shape.bbox().transformed(shapes.trans())
                if not outline.contains(box.p1) or not outline.contains(box.p2):
                    found.append((box, shapes.cell().name))
                shapes.next()
        if not found:
            continue
        unique = {(box.left, box.bottom, box.right, box.top): name for box, name in found}
        reach = max(max(outline.left - box[0], box[2] - outline.right, outline.bottom - box[1], box[3] - outline.top)
                    for box in unique)
        failed += 1
        print(f"FAIL {info.layer}/{info.datatype}: {len(unique)} shapes outside, up to {reach * layout.dbu:.3f} um")
        for box, name in list(unique.items())[:args.report]:
            print(f"     {name:<40s} {box[0] * layout.dbu:10.3f} {box[1] * layout.dbu:10.3f} "
                  f"{box[2] * layout.dbu:10.3f} {box[3] * layout.dbu:10.3f}")

    if failed:
        print(f"check_outline: {failed} layers draw outside the outline of {cell.name}")
        return 1
    print(f"check_outline: every shape of {cell.name} lies inside its outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
