# ============================================================================
# metal_fill.py
# Metal fill of a level's GDS, Metal1 to TopMetal1
# ============================================================================
#
# Run by the final stage as
#   klayout -b -r metal_fill.py -rd gds=FILE -rd die="X0 Y0 X1 Y1" -rd blockages=FILE
# The GDS is filled in place.

import pya

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# Free area is cut into pieces on a grid of cells, each piece at most one cell
# and at least the minimum width, and pieces keep the given distances to
# fill, to other metal (blockages included) and to the die edge, in um.
# TopMetal2 belongs to the chip and is not filled.
RULES = [
    # layer       gds   cell         fill  metal  edge  width
    ("Metal1",      8,  (5.0, 5.0),  0.6,  0.6,   1.0,  1.0),
    ("Metal2",     10,  (5.0, 5.0),  0.6,  0.6,   1.0,  1.0),
    ("Metal3",     30,  (5.0, 5.0),  0.6,  0.6,   1.0,  1.0),
    ("Metal4",     50,  (5.0, 5.0),  1.2,  1.0,   1.0,  1.0),
    ("Metal5",     67,  (5.0, 5.0),  2.0,  1.0,   1.0,  1.0),
    ("TopMetal1", 126,  (10.0, 5.0), 3.0,  4.9,   4.9,  5.0),
]
DRAWING = 0
PIN = 2
FILL = 22

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def area(region):
    return region.area() * dbu * dbu


die_box = pya.DBox(*[float(value) for value in die.split()]).to_itype(dbu)
blocked = {}
with open(blockages) as channel:
    for line in channel:
        if line.strip():
            name, *box = line.split()
            blocked.setdefault(name, pya.Region()).insert(pya.DBox(*[float(value) for value in box]).to_itype(dbu))

# The fill goes into the cell that the DEF streamer names for fill.
fill_name = f"{top.name}_DEF_FILL"
if layout.has_cell(fill_name):
    fill_cell = layout.cell(fill_name)
else:
    fill_cell = layout.create_cell(fill_name)
    top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

for name, number, (cell_width, cell_height), to_fill, to_metal, to_edge, width in RULES:
    drawing = layout.layer(number, DRAWING)
    fill_layer = layout.layer(number, FILL)
    fill_cell.shapes(fill_layer).clear()

    # Free area, with metal read only where fill may go
    open_area = pya.Region(die_box) - blocked.get(name, pya.Region())
    metal = pya.Region()
    for datatype in (DRAWING, PIN):
        metal.insert(pya.RecursiveShapeIterator(layout, top, layout.layer(number, datatype), open_area, False))
    fill_below = pya.Region(pya.RecursiveShapeIterator(layout, top, fill_layer, open_area, False))
    free = pya.Region(die_box).sized(-units(to_edge))
    free -= blocked.get(name, pya.Region()).sized(units(to_metal))
    free -= metal.sized(units(to_metal))
    free -= fill_below.sized(units(to_fill))

    # Pieces cut on the cell grid, narrow parts dropped
    cuts = pya.Region()
    x = die_box.left + units(cell_width)
    while x < die_box.right:
        cuts.insert(pya.Box(x, die_box.bottom, x + units(to_fill), die_box.top))
        x += units(cell_width + to_fill)
    y = die_box.bottom + units(cell_height)
    while y < die_box.top:
        cuts.insert(pya.Box(die_box.left, y, die_box.right, y + units(to_fill)))
        y += units(cell_height + to_fill)
    half = units(width) // 2 - 1
    pieces = free - cuts
    pieces = pieces.sized(-half).sized(half) & pieces

    # Square sizing leaves necks that are narrow only across a corner, and
    # the kit's deck measures in every direction, so those pieces go. So do
    # pieces left too close where a neck was cut.
    pieces -= pieces.interacting(pieces.width_check(units(width)).edges())
    pieces -= pieces.interacting(pieces.space_check(units(to_fill)).edges())
    fill_cell.shapes(fill_layer).insert(pieces)

    print(f"PNR: {name} fill {pieces.count()} pieces, {100 * area(pieces) / area(pya.Region(die_box)):.2f}% of the die",
          flush=True)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(gds, options)
