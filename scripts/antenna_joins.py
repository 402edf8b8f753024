# ============================================================================
# antenna_joins.py
# Where diffusion joins each partition input pin of the top
# ============================================================================
#
# For each input pin of a partition (or macro) on the top, the lowest layer
# through which a diode or a driver's output on the top joins the pin, and
# the top's metal area of each layer that reaches the pin through that
# layer and those below it. Wires are read from the routed database, and
# shapes that touch on a layer, or through a via, are joined. Run in
# OpenROAD's Python: openroad -python -no_init scripts/antenna_joins.py
# DATABASE [INSTANCE/PIN ...]

import sys

import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def level(layer):
    return LAYERS.index(layer.getName()) if layer.getName() in LAYERS else len(LAYERS)


def touch(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


# Each shape as (lowest layer, highest layer, box, layer of its metal or None)
def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((level(via.getBottomLayer()), level(via.getTopLayer()), box, None))
            else:
                layer = level(shape.getTechLayer())
                shapes.append((layer, layer, box, layer))
    return shapes


def pin_shapes(iterm):
    box = iterm.getBBox()
    layers = {level(geometry.getTechLayer()) for mpin in iterm.getMTerm().getMPins()
              for geometry in mpin.getGeometry() if geometry.getTechLayer() is not None}
    return [(layer, layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None) for layer in sorted(layers)]


# Groups of the shapes that reach no layer above the limit
def groups(shapes, limit):
    used = [index for index, shape in enumerate(shapes) if shape[1] <= limit]
    parent = {index: index for index in used}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for position, first in enumerate(used):
        for second in used[position + 1:]:
            one, other = shapes[first], shapes[second]
            if max(one[0], other[0]) <= min(one[1], other[1]) and touch(one[2], other[2]):
                parent[root(first)] = root(second)
    return {index: root(index) for index in used}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: antenna_joins.py DATABASE [INSTANCE/PIN ...]")
    # The technology must outlive the design that reads into it
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    wanted = set(sys.argv[2:])
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if (net is None or not iterm.isInputSignal() or net.getSigType() in ("POWER", "GROUND", "CLOCK")
                    or iterm.getMTerm().getName().startswith("clk_") or (wanted and name not in wanted)):
                continue
            wires = wire_shapes(net)
            shapes = wires + pin_shapes(iterm)
            pin = set(range(len(wires), len(shapes)))

            # Lowest layer through which a diode or a cell's output joins
            joined = None
            for other in net.getITerms():
                master = other.getInst().getMaster()
                if not (master.getName() == "sg13g2_antennanp" or (other.isOutputSignal() and not master.isBlock())):
                    continue
                extra = pin_shapes(other)
                source = set(range(len(shapes), len(shapes) + len(extra)))
                for limit in range(len(LAYERS)):
                    roots = groups(shapes + extra, limit)
                    if {roots[index] for index in pin if index in roots} & {roots[index] for index in source if index in roots}:
                        joined = limit if joined is None else min(joined, limit)
                        break

            # The top's metal of each layer that reaches the pin through it and below
            areas = []
            for limit in range(len(LAYERS)):
                roots = groups(shapes, limit)
                reached = {roots[index] for index in pin if index in roots}
                areas.append(sum((box[2] - box[0]) * (box[3] - box[1]) for index, (low, high, box, metal) in enumerate(wires)
                                 if metal == limit and roots.get(index) in reached) / micron / micron)
            rows.append((name, net.getName(), joined, areas))

    late = 0
    for name, net, joined, areas in rows:
        if joined is None or joined > 1:
            late += 1
        if wanted or joined is None or joined > 1:
            through = LAYERS[joined] if joined is not None else "nothing"
            print(f"{name:44s} {net:26s} joined through {through:9s} um2 by layer "
                  + " ".join(f"{area:7.2f}" for area in areas))
    print(f"antenna_joins: {len(rows)} pins, {late} joined above Metal2 or not at all")
    if wanted and len(rows) != len(wanted):
        sys.exit(f"antenna_joins: {len(wanted) - len(rows)} of the named pins not found")


if __name__ == "__main__":
    main()
