#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py
# The top's GDS holds the partitions' layout and fill
# ============================================================================

import argparse
import sys

import klayout.db as db

PARTITIONS = 4

# Metal1 to TopMetal1 fill (datatype 22), and TopMetal2, which belongs to
# the chip
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22
TOP_METAL2 = 134


def cell_shapes(layout, cell):
    """Shapes of the cell and of every cell below it: {name: ({layer: [shape]}, placements)}."""
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = layout.cell(index)
        shapes = {}
        for layer, info in layers:
            if below.shapes(layer).size():
                shapes[(info.layer, info.datatype)] = sorted(shape.to_s() for shape in below.shapes(layer).each())
        found[below.name] = (shapes, below.child_instances())
    return found


def fill_shapes(layout, cell):
    """Fill shapes of the DEF's fill cell placed in the cell, by layer."""
    name = f"{cell.name}_DEF_FILL"
    if not layout.has_cell(name) or not any(child.cell.name == name for child in cell.each_inst()):
        return {layer: 0 for layer in FILL_LAYERS}
    fill = layout.cell(name)
    found = {}
    for layer, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        found[layer] = 0 if index is None else fill.shapes(index).size()
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the top's GDS against the partition's.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    arguments = parser.parse_args()

    faults = []
    layouts = {}
    for role, path, name in (("top", arguments.top, "vbf_top"), ("partition", arguments.partition, "vbf_partition")):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"handoff_gds: FAIL: {path}: {error}", file=sys.stderr)
            return 1
        if not layout.has_cell(name):
            print(f"handoff_gds: FAIL: {path}: no cell {name}", file=sys.stderr)
            return 1
        layouts[role] = (layout, layout.cell(name))

    top_layout, top = layouts["top"]
    part_layout, part = layouts["partition"]
    if [cell.name for cell in top_layout.top_cells()] != ["vbf_top"]:
        faults.append(f"top cells {[cell.name for cell in top_layout.top_cells()]}, vbf_top alone expected")

    # Four placements of a partition cell that equals the partition's own GDS
    merged = top_layout.cell("vbf_partition")
    placed = [instance for instance in top.each_inst() if instance.cell.name == "vbf_partition"]
    if len(placed) != PARTITIONS:
        faults.append(f"{len(placed)} vbf_partition placements in vbf_top, {PARTITIONS} expected")
    # Cells that the SRAMs' GDS share by name are read twice into the top, so
    # their shapes stand twice there. They are compared as sets and counted.
    merged_shapes = cell_shapes(top_layout, merged)
    part_shapes = cell_shapes(part_layout, part)
    shapes = sum(len(listed) for layers, _ in part_shapes.values() for listed in layers.values())
    if shapes == 0:
        faults.append("the partition's GDS is empty")
    differing = []
    doubled = 0
    for name in sorted(set(merged_shapes) | set(part_shapes)):
        if name not in merged_shapes or name not in part_shapes:
            differing.append(name)
            continue
        (merged_layers, merged_placed), (part_layers, part_placed) = merged_shapes[name], part_shapes[name]
        if merged_placed != part_placed or set(merged_layers) != set(part_layers) or \
                any(set(merged_layers[layer]) != set(part_layers[layer]) for layer in part_layers):
            differing.append(name)
        elif merged_layers != part_layers:
            doubled += 1
    if differing:
        faults.append(f"{len(differing)} cells under vbf_partition differ between the top's GDS and the "
                      f"partition's, first {differing[0]}")

    # Fill in the top's own cell and in the partition
    for role, layout, cell in (("vbf_top", top_layout, top), ("vbf_partition", top_layout, merged)):
        fill = fill_shapes(layout, cell)
        empty = [name for name, number in fill.items() if number == 0]
        if empty:
            faults.append(f"{role} has no fill on {', '.join(empty)}")
        print(f"handoff_gds: {role} fill shapes: " + ", ".join(f"{name} {number:,}" for name, number in fill.items()))

    metal2 = [cell.name for cell in top_layout.each_cell()
              if any(cell.shapes(layer).size() for layer in top_layout.layer_indexes()
                     if top_layout.get_info(layer).layer == TOP_METAL2)]
    if metal2:
        faults.append(f"{len(metal2)} cells with TopMetal2 shapes, which the chip owns, first {metal2[0]}")

    for fault in faults:
        print(f"handoff_gds: FAIL: {fault}", file=sys.stderr)
    if faults:
        return 1
    print(f"handoff_gds: vbf_top holds {len(placed)} vbf_partition placements, whose {len(part_shapes)} cells "
          f"hold the {shapes:,} shapes of the partition's GDS ({doubled} cells shared with the SRAMs' GDS "
          f"hold theirs twice or more), and nothing on TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
