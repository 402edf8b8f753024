# ============================================================================
# patch.py
# Minimum-area patches on the routed database
# ============================================================================
#
# The detailed router leaves stacked vias whose middle layer is only the two
# via pads (0.21 x 0.29 um on Metal2, against the 0.144 um2 minimum area) and
# reports no violation for them; sign-off's decks found tens of thousands. This
# stage finds every piece of a net's metal on Metal2 to Metal5 that is smaller
# than the layer's minimum area, and lengthens it along the layer's direction
# with a patch, as the router's own patches are written (a point and a RECT).
# A patch is placed only where it keeps the layer's spacing to every other
# shape; pieces with no such place are counted and left.
#
# Run by run_stage.sh in 'openroad -python'. Reads PNR_DIR/eco.odb, or
# PNR_DIR/PATCH_SOURCE.odb where that is set, and writes PNR_DIR/patch.odb
# and PNR_DIR/reports/patch.txt.

import os
import sys
from collections import defaultdict

import odb

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
GRID = 5          # manufacturing grid, dbu
BUCKET = 5000     # spatial hash, dbu


def spacing_for(width, run):
    """Layer spacing against a neighbour of this width and parallel run (um table of the kit's LEF)."""
    if width >= 10000 and run > 10000:
        return 600
    if width >= 390 and run > 1000:
        return 240
    return 210


class Index:
    """Rectangles of one layer in a spatial hash."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, rect, owner):
        x0, y0, x1, y1 = rect
        for i in range(x0 // BUCKET, x1 // BUCKET + 1):
            for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.cells[(i, j)].append((rect, owner))

    def remove(self, rect, owner):
        x0, y0, x1, y1 = rect
        for i in range(x0 // BUCKET, x1 // BUCKET + 1):
            for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                items = self.cells.get((i, j), [])
                if (rect, owner) in items:
                    items.remove((rect, owner))

    def near(self, rect, reach):
        x0, y0, x1, y1 = rect
        seen = set()
        for i in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for j in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                for item in self.cells.get((i, j), ()):
                    key = id(item)
                    if key not in seen:
                        seen.add(key)
                        yield item


def union_area(rects):
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({r[1] for r in rects} | {r[3] for r in rects})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = xs[i], ys[j]
            if any(r[0] <= cx < r[2] and r[1] <= cy < r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def shifts(grow):
    """How far a patch of this growth reaches below or left of its piece:
    centred first, then every grid step outwards to either end."""
    centre = (grow // 2) // GRID * GRID
    steps = sorted(range(0, grow + 1, GRID), key=lambda value: (abs(value - centre), value))
    return steps


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def run_length(a, b, vertical):
    if vertical:
        return min(a[3], b[3]) - max(a[1], b[1])
    return min(a[2], b[2]) - max(a[0], b[0])


def placed_rect(transform, box):
    """A master's box in the block's coordinates."""
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.getX(), point.getY()))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def patch_offsets(wire):
    """Offsets of each RECT patch in a wire, in order, from its raw encoding.

    The Python binding cannot return a patch's offsets from the decoder
    (getRect takes them by reference). In the encoding, a RECT opcode (14)
    holds the first offset and three operands follow it with the rest.
    """
    offsets = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1f == 14:
            offsets.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return offsets


def decode(net, layer_names):
    """Rectangles of a net's routed wire, per layer, with the via points."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    patches = iter(patch_offsets(wire))
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    layer = None
    width = 0
    point = None
    point_ext = 0
    path_start = True
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = dec.getLayer()
            width = layer.getWidth()
            path_start = True
            point = None
        elif op == odb.dbWireDecoder.RULE:
            rule = dec.getRule()
            if rule is not None and layer is not None:
                width = rule.getWidth()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = dec.getPoint()
                ext = width // 2
            else:
                x, y, ext = dec.getPoint_ext()
            if point is not None and not path_start and layer is not None:
                # each end takes its own point's extension
                px, py = point
                half = width // 2
                if px == x:
                    low, high = (point_ext, ext) if py < y else (ext, point_ext)
                    rect = (x - half, min(py, y) - low, x + half, max(py, y) + high)
                else:
                    low, high = (point_ext, ext) if px < x else (ext, point_ext)
                    rect = (min(px, x) - low, y - half, max(px, x) + high, y + half)
                if layer.getName() in layer_names:
                    shapes.append((layer.getName(), rect))
            point = (x, y)
            point_ext = ext
            path_start = False
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = dec.getVia() if op == odb.dbWireDecoder.VIA else dec.getTechVia()
            x, y = point
            other = None
            for box in via.getBoxes():
                name = box.getTechLayer().getName()
                if box.getTechLayer().getType() != "ROUTING":
                    continue
                if name in layer_names:
                    shapes.append((name, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
                if layer is None or name != layer.getName():
                    other = box.getTechLayer()
            if other is not None:
                layer = other
                width = layer.getWidth()
            point_ext = width // 2
        elif op == odb.dbWireDecoder.RECT:
            # a patch of the router's own, at the last point on the current layer
            offsets = next(patches, None)
            if offsets is None or point is None or layer is None:
                raise SystemExit("patch: net %s holds a RECT patch that this stage cannot place"
                                 % net.getName())
            x, y = point
            dx1, dy1, dx2, dy2 = offsets
            if layer.getName() in layer_names:
                shapes.append((layer.getName(), (x + min(dx1, dx2), y + min(dy1, dy2),
                                                 x + max(dx1, dx2), y + max(dy1, dy2))))
    return shapes


def main():
    pnr_dir = os.environ["PNR_DIR"]
    source = os.path.join(pnr_dir, os.environ.get("PATCH_SOURCE", "eco") + ".odb")
    target = os.path.join(pnr_dir, "patch.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()

    layers = {name: tech.findLayer(name) for name in LAYERS}
    min_area = {name: layers[name].getArea() for name in LAYERS}   # um2
    dbu = tech.getDbUnitsPerMicron()
    min_area = {name: int(round(value * dbu * dbu)) for name, value in min_area.items()}
    vertical = {name: layers[name].getDirection() == "VERTICAL" for name in LAYERS}

    index = {name: Index() for name in LAYERS}
    nets = {}

    # Other owners: supply wires and vias, pins and obstructions of blocks, ports
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    # the via's outline stands for its pads on both metals
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via is None:
                        continue
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        if layer.getName() in index:
                            index[layer.getName()].add((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()),
                                                       ("S", net.getName()))
                else:
                    name = sbox.getTechLayer().getName()
                    if name in index:
                        index[name].add((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), ("S", net.getName()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        for obs in master.getObstructions():
            layer = obs.getTechLayer()
            if layer is None or layer.getName() not in index:
                continue
            index[layer.getName()].add(placed_rect(transform, obs), ("O", inst.getName()))
        for iterm in inst.getITerms():
            owner = ("N", iterm.getNet().getName()) if iterm.getNet() else ("P", inst.getName())
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in index:
                        continue
                    index[layer.getName()].add(placed_rect(transform, box), owner)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        owner = ("N", net.getName()) if net else ("P", bterm.getName())
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in index:
                    continue
                index[layer.getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)

    # Every signal net's wires
    for net in block.getNets():
        if net.isSpecial():
            continue
        shapes = decode(net, index)
        if not shapes:
            continue
        nets[net.getName()] = (net, shapes)
        for name, rect in shapes:
            index[name].add(rect, ("N", net.getName()))

    # Small pieces: a net's rectangles on one layer, joined where they touch,
    # together with the net's own pin shapes on that layer
    small = []
    for net_name, (net, shapes) in nets.items():
        by_layer = defaultdict(list)
        for name, rect in shapes:
            by_layer[name].append(rect)
        for name, rects in by_layer.items():
            # pins of the same net on this layer join the pieces they touch
            extra = []
            for rect in rects:
                for other, owner in index[name].near(rect, 0):
                    if owner == ("N", net_name) and other not in rects and touches(rect, other):
                        extra.append(other)
            pool = rects + [r for r in dict.fromkeys(extra)]
            parent = list(range(len(pool)))

            def find(i):
                while parent[i] != i:
                    parent[i] = parent[parent[i]]
                    i = parent[i]
                return i

            for i in range(len(pool)):
                for j in range(i + 1, len(pool)):
                    if touches(pool[i], pool[j]):
                        parent[find(i)] = find(j)
            groups = defaultdict(list)
            for i, rect in enumerate(pool):
                groups[find(i)].append(rect)
            for group in groups.values():
                # a piece that reaches past its own pieces through pins elsewhere is large enough
                if len(group) > 12:
                    continue
                if union_area(group) < min_area[name]:
                    small.append((net_name, name, group))

    # Patches
    die = block.getDieArea()

    def patch_options(name, group):
        x0 = min(r[0] for r in group)
        y0 = min(r[1] for r in group)
        x1 = max(r[2] for r in group)
        y1 = max(r[3] for r in group)
        # Patches that hold the piece: first along the layer's direction at
        # the piece's width, centred and then shifted a grid step at a time;
        # then squarer ones, 0.38 um across (below the wide-metal width),
        # for pieces whose track is blocked both ways.
        options = []
        width = (x1 - x0) if vertical[name] else (y1 - y0)
        for across in (width, max(width, 380)):
            along = -(-min_area[name] // across)
            along = -(-along // GRID) * GRID
            span = (y1 - y0) if vertical[name] else (x1 - x0)
            grow = max(0, along - span)
            widen = across - width
            for back in shifts(grow):
                for side in shifts(widen):
                    if vertical[name]:
                        options.append((x0 - side, y0 - back, x1 + widen - side, y1 + grow - back))
                    else:
                        options.append((x0 - back, y0 - side, x1 + grow - back, y1 + widen - side))
        # Last, one of the piece's own rectangles that ends at the piece's
        # edge is lengthened past it, where a patch as wide as the whole
        # piece would fill a corner next to a neighbour.
        missing = min_area[name] - union_area(group)
        for rect in group:
            across = (rect[2] - rect[0]) if vertical[name] else (rect[3] - rect[1])
            need = -(-(-(-missing // across)) // GRID) * GRID
            if vertical[name]:
                if rect[1] == y0:
                    options.append((rect[0], y0 - need, rect[2], rect[3]))
                if rect[3] == y1:
                    options.append((rect[0], rect[1], rect[2], y1 + need))
            else:
                if rect[0] == x0:
                    options.append((x0 - need, rect[1], rect[2], rect[3]))
                if rect[2] == x1:
                    options.append((rect[0], rect[1], x1 + need, rect[3]))
        return options

    def first_clear(net_name, name, group):
        for rect in patch_options(name, group):
            if rect[0] < die.xMin() or rect[1] < die.yMin() or rect[2] > die.xMax() or rect[3] > die.yMax():
                continue
            clear = True
            for other, owner in index[name].near(rect, 600):
                if other in group:
                    continue
                if owner == ("N", net_name) and any(touches(other, g) for g in group):
                    continue
                width = min(other[2] - other[0], other[3] - other[1])
                run = run_length(rect, other, vertical[name])
                # a neighbour that the piece itself already stands this close
                # to (a via pad's corner, a supply via) is left as routed
                nearest = min(gap(g, other) for g in group)
                if gap(rect, other) < spacing_for(width, run) and gap(rect, other) < nearest:
                    clear = False
                    break
            if clear:
                return rect
        return None

    patches = []
    unpatched = []
    found = defaultdict(int)
    for net_name, name, group in small:
        found[name] += 1
        chosen = first_clear(net_name, name, group)
        if chosen is None:
            unpatched.append((net_name, name, group))
            continue
        index[name].add(chosen, ("N", net_name))
        patches.append([net_name, name, chosen, group])

    # A piece left without a place may be boxed in by a neighbour's patch.
    # Those patches are taken out, the piece is placed first and the
    # neighbours again after it, or all is put back as it was.
    left = defaultdict(int)
    still = []
    for net_name, name, group in unpatched:
        box = (min(r[0] for r in group), min(r[1] for r in group),
               max(r[2] for r in group), max(r[3] for r in group))
        near = [p for p in patches if p[1] == name and p[0] != net_name and gap(p[2], box) < 1000]
        for p in near:
            index[name].remove(p[2], ("N", p[0]))
        chosen = first_clear(net_name, name, group)
        moved = []
        if chosen is not None:
            index[name].add(chosen, ("N", net_name))
            for p in near:
                again = first_clear(p[0], name, p[3])
                if again is None:
                    break
                index[name].add(again, ("N", p[0]))
                moved.append(again)
        if chosen is not None and len(moved) == len(near):
            for p, again in zip(near, moved):
                p[2] = again
            patches.append([net_name, name, chosen, group])
            continue
        if chosen is not None:
            index[name].remove(chosen, ("N", net_name))
        for p, again in zip(near, moved):
            index[name].remove(again, ("N", p[0]))
        for p in near:
            index[name].add(p[2], ("N", p[0]))
        left[name] += 1
        still.append((name, net_name) + box)
    unpatched = still
    placed = defaultdict(list)
    for net_name, name, rect, group in patches:
        placed[net_name].append((name, rect, group[0]))

    def covered(name, rect, owner):
        """The net's own metal already holds the whole rectangle."""
        return any(o == owner and other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2]
                   and other[3] >= rect[3] for other, o in index[name].near(rect, 0))

    def spaced(name, rect, owner):
        """The rectangle keeps the layer's spacing to every other owner's shape."""
        for other, o in index[name].near(rect, 600):
            if o == owner:
                continue
            width = min(other[2] - other[0], other[3] - other[1])
            if gap(rect, other) < spacing_for(width, run_length(rect, other, vertical[name])):
                return False
        return True

    # Notches: two pieces of one net that face each other closer than the
    # layer's spacing, which the router leaves between a via pad and a jog
    # of the same wire, are joined by a fill across the gap.
    notches = defaultdict(int)
    filled = defaultdict(int)
    seen = set()
    for net_name, (net, shapes) in nets.items():
        owner = ("N", net_name)
        for name, a in shapes:
            for b, other_owner in index[name].near(a, 210):
                if other_owner != owner or b == a:
                    continue
                over_x = min(a[2], b[2]) - max(a[0], b[0])
                over_y = min(a[3], b[3]) - max(a[1], b[1])
                if over_x > 0 and -210 < over_y < 0:
                    fill = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                elif over_y > 0 and -210 < over_x < 0:
                    fill = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                else:
                    continue
                if (net_name, name, fill) in seen:
                    continue
                seen.add((net_name, name, fill))
                # a gap already bridged by the net's own metal is no notch
                if covered(name, fill, owner):
                    continue
                notches[name] += 1
                if spaced(name, fill, owner):
                    filled[name] += 1
                    index[name].add(fill, owner)
                    placed[net_name].append((name, fill, a))

    # Corners: where a wire turns with no extension on either segment, the
    # outer corner of the joint square stays open, and the kit's width rule
    # (M2.a) reads the step across it. The joint square is filled.
    corners = defaultdict(int)
    open_corners = []
    for net_name, (net, shapes) in nets.items():
        owner = ("N", net_name)
        for name, a in shapes:
            if a[3] - a[1] <= a[2] - a[0]:
                continue
            for b, other_owner in index[name].near(a, 0):
                if other_owner != owner or b[2] - b[0] <= b[3] - b[1]:
                    continue
                if not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]):
                    continue
                joint = (a[0], b[1], a[2], b[3])
                if a[2] - a[0] != b[3] - b[1]:
                    continue
                if covered(name, joint, owner) or union_area([a, b, joint]) == union_area([a, b]):
                    continue
                if spaced(name, joint, owner):
                    corners[name] += 1
                    index[name].add(joint, owner)
                    placed[net_name].append((name, joint, a))
                else:
                    open_corners.append((name, net_name) + joint)

    for net_name, patches in placed.items():
        net = nets[net_name][0]
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for name, rect, anchor in patches:
            cx = ((anchor[0] + anchor[2]) // 2)
            cy = ((anchor[1] + anchor[3]) // 2)
            encoder.newPath(layers[name], "ROUTED")
            encoder.addPoint(cx, cy)
            encoder.addRect(rect[0] - cx, rect[1] - cy, rect[2] - cx, rect[3] - cy)
        encoder.end()

    report_path = os.path.join(pnr_dir, "reports", "patch.txt")
    with open(report_path, "w") as report:
        report.write("Minimum-area pieces of routed nets, from %s\n" % os.path.basename(source))
        report.write("%-8s %10s %10s %10s\n" % ("layer", "found", "patched", "left"))
        for name in LAYERS:
            report.write("%-8s %10d %10d %10d\n" % (name, found[name], found[name] - left[name], left[name]))
        for name, net_name, x0, y0, x1, y1 in unpatched:
            report.write("left on %s: %s at %.3f %.3f to %.3f %.3f um\n"
                         % (name, net_name, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
        report.write("Open corners at wire turns\n")
        report.write("%-8s %10s %10s\n" % ("layer", "filled", "left"))
        for name in LAYERS:
            report.write("%-8s %10d %10d\n" % (name, corners[name],
                                              sum(1 for c in open_corners if c[0] == name)))
        for name, net_name, x0, y0, x1, y1 in open_corners:
            report.write("left on %s: %s at %.3f %.3f to %.3f %.3f um\n"
                         % (name, net_name, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
        report.write("Notches between pieces of one net\n")
        report.write("%-8s %10s %10s %10s\n" % ("layer", "found", "filled", "left"))
        for name in LAYERS:
            report.write("%-8s %10d %10d %10d\n" % (name, notches[name], filled[name], notches[name] - filled[name]))
    with open(report_path) as report:
        sys.stdout.write(report.read())
    odb.write_db(db, target)
    print("PNR: wrote %s" % target)


main()
