#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py
# Two one-gate layouts for the strict antenna check
# ============================================================================

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


# One gate of 0.13 x 1.0 um whose poly is contacted beside the active and
# joined to a Metal1 plate of the given side
def write_case(path, plate_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.0)
    box(GATPOLY, 0.35, -0.7, 0.65, -0.3)
    box(CONT, 0.42, -0.58, 0.58, -0.42)
    box(METAL1, 0.35, -0.65, 0.65, -0.35)
    box(METAL1, 0.35, -0.65 - plate_um, 0.35 + plate_um, -0.65)
    layout.write(path)


if __name__ == "__main__":
    write_case(sys.argv[1], 10.0)
    write_case(sys.argv[2], 3.0)
