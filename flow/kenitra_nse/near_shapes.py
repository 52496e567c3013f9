# Metal of other nets too near the nets that an ECO round routed (eco_close.tcl)
#
# openroad -python near_shapes.py IN.odb NETS.txt REPORT
#   NETS.txt names the nets that the round routed (one a line, escapes as in a
#   DEF or not). For each of their wire shapes (segments, vias' metal and the
#   router's patches) on M1 to M7, every shape of another net on the same
#   layer (signal wires, supply wires and vias) nearer than the layer's rule
#   is written to REPORT as
#     near LAYER NET OTHER DISTANCE_NM X_UM Y_UM KIND
#   KIND is "facing" (the shapes overlap in x or y), nearer than the layer's
#   LEF spacing, or "corner", two corners of the metal nearer than 20 nm on M2
#   and M3 (M2.S.6 and M3.S.6 of the flow's deck) or than the LEF spacing on
#   the other layers. A corner where a rectangle of the same net takes over
#   is no corner of the metal. A shape that overlaps another net's is written
#   with distance 0.
#   The last line is "near_shapes N", the count of lines above it.
#
# The held-net route (held_nets.py) reported no violation for corner spacing
# between its new wires and held metal that the flow's deck then marked
# (runs/top_held_eco.rst), so the stage measures it itself and frees both
# nets in its next round. On the partition's routed database, with 60 nets
# routed again among held ones, the flow deck's M2 and M3 rules gave 8
# markers (M2.S.6 6, M3.S.6 2) and this check the same 8 corners; on the
# routed database itself, with the same nets, it gave none, and the deck none.
# Facing edges under 20 nm where both are short (the rest of M2.S.6) are not
# judged: taken one rectangle at a time, via landings and patches look short
# where the merged metal is long, and on that routed database they gave 85
# such pairs where the deck gave no marker.
import odb, sys, math, collections, os

src, listing, report = sys.argv[1:4]
out = sys.argv[4] if len(sys.argv) > 4 else None
with open(listing) as stream:
    names = {line.strip().replace("\\", "") for line in stream if line.strip()}
db = odb.dbDatabase.create()
odb.read_db(db, src)
block = db.getChip().getBlock()
tech = db.getTech()
unit = tech.getDbUnitsPerMicron()
layers = {}
directions = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getName() in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        layers[layer.getName()] = layer.getSpacing()
        directions[layer.getName()] = layer.getDirection()
short_edge = {"M2": 20 * unit // 1000, "M3": 20 * unit // 1000}
reach = max(max(layers.values()), max(short_edge.values()))

# Router patches (RECT in a DEF) are not among the path shapes
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_patches import read_patches
patches = read_patches(block, report)

def via_boxes(via, ox, oy):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            yield (layer.getName(), ox + box.xMin(), oy + box.yMin(), ox + box.xMax(), oy + box.yMax())

def wire_shapes(net):
    wire = net.getWire()
    if wire is not None:
        itr = odb.dbWirePathItr(); itr.begin(wire); path = odb.dbWirePath()
        while itr.getNextPath(path):
            ps = odb.dbWirePathShape()
            while itr.getNextShape(ps):
                s = ps.shape
                if s.isVia():
                    via = s.getTechVia() or s.getVia()
                    bb = via.getBBox()
                    yield from via_boxes(via, s.xMin() - bb.xMin(), s.yMin() - bb.yMin())
                elif s.getTechLayer().getName() in layers:
                    yield (s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())
    for shape in patches.get(net.getName().replace("\\", ""), []):
        if shape[0] in layers:
            yield shape

def swire_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                bb = via.getBBox()
                # The box of a via sbox is the via's box at its place
                yield from via_boxes(via, sbox.xMin() - bb.xMin(), sbox.yMin() - bb.yMin())
            else:
                layer = sbox.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    yield (layer.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())

signal = {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"}
cell = 2 * unit
grid = collections.defaultdict(list)
routed = set()
routed_shapes = {}
nets = {}
# Every shape near the routed nets, by layer and grid cell, for the mends
everything = collections.defaultdict(list)
def index(name, shape):
    layer, x1, y1, x2, y2 = shape
    for gx in range(x1 // cell, x2 // cell + 1):
        for gy in range(y1 // cell, y2 // cell + 1):
            everything[(layer, gx, gy)].append((name, shape))
for net in block.getNets():
    name = net.getName().replace("\\", "")
    if name in names:
        routed.add(name)
        routed_shapes[name] = list(wire_shapes(net))
        nets[name] = net
        for shape in routed_shapes[name]:
            index(name, shape)
            layer, x1, y1, x2, y2 = shape
            for gx in range((x1 - reach) // cell, (x2 + reach) // cell + 1):
                for gy in range((y1 - reach) // cell, (y2 + reach) // cell + 1):
                    grid[(layer, gx, gy)].append((name, shape))
missing = names - routed
if missing:
    sys.exit("near_shapes: no nets " + " ".join(sorted(missing)[:5]))
cells = {(gx, gy) for _, gx, gy in grid}

def covered(point, shape, shapes):
    """Whether the corner POINT of SHAPE lies on another of SHAPES (the same
    net's), so that the metal goes on there and it is no corner"""
    px, py = point
    for other in shapes:
        if other != shape and other[0] == shape[0] and other[1] <= px <= other[3] and other[2] <= py <= other[4]:
            return True
    return False

def neighbours(table, name, layer, box, margin):
    """Each shape of TABLE on LAYER in the grid cells within MARGIN of BOX
    that is not net NAME's, once: (OTHER, A1, B1, A2, B2, DX, DY), where DX
    and DY are the gaps (negative where the two overlap)"""
    x1, y1, x2, y2 = box
    seen = set()
    for gx in range((x1 - margin) // cell, (x2 + margin) // cell + 1):
        for gy in range((y1 - margin) // cell, (y2 + margin) // cell + 1):
            for other, (_, a1, b1, a2, b2) in table.get((layer, gx, gy), ()):
                if other == name or (other, a1, b1, a2, b2) in seen:
                    continue
                seen.add((other, a1, b1, a2, b2))
                yield other, a1, b1, a2, b2, max(x1 - a2, a1 - x2), max(y1 - b2, b1 - y2)

def facing_corners(box, other):
    """The corners of BOX and of OTHER that face each other diagonally"""
    x1, y1, x2, y2 = box
    a1, b1, a2, b2 = other
    return ((x2 if a1 >= x2 else x1, y2 if b1 >= y2 else y1),
            (a1 if a1 >= x2 else a2, b1 if b1 >= y2 else b2))

found = {}
def compare(other, shape, other_shapes):
    layer, x1, y1, x2, y2 = shape
    for name, a1, b1, a2, b2, dx, dy in neighbours(grid, other, layer, shape[1:], 0):
        if dx < 0 and dy < 0:
            distance, kind = 0, "facing"
        elif dx < 0 or dy < 0:
            distance, kind = (dy, "facing") if dx < 0 else (dx, "facing")
            if distance >= layers[layer]:
                continue
        else:
            distance, kind = math.hypot(dx, dy), "corner"
            if distance >= short_edge.get(layer, layers[layer]):
                continue
            # the two corners that face each other must be corners
            # of the metal, not points where a rectangle of the same
            # net takes over
            mine, theirs = facing_corners(shape[1:], (a1, b1, a2, b2))
            if covered(mine, shape, other_shapes) or \
               covered(theirs, (layer, a1, b1, a2, b2), routed_shapes[name]):
                continue
        key = (layer, name, other)
        if key not in found or distance < found[key][0]:
            found[key] = (distance, (max(x1, a1) + min(x2, a2)) / 2, (max(y1, b1) + min(y2, b2)) / 2, kind,
                          (layer, a1, b1, a2, b2), shape)

for net in block.getNets():
    name = net.getName().replace("\\", "")
    if name in names:
        continue
    wire = net.getWire()
    kind = net.getSigType()
    if kind in signal and (wire is not None or name in patches):
        shapes = list(wire_shapes(net))
    elif kind in ("POWER", "GROUND"):
        shapes = list(swire_shapes(net))
    else:
        continue
    near = [shape for shape in shapes
            if any((gx, gy) in cells for gx in range(shape[1] // cell, shape[3] // cell + 1)
                   for gy in range(shape[2] // cell, shape[4] // cell + 1))]
    for shape in near:
        compare(name, shape, near)
        index(name, shape)
    if near and kind in signal:
        nets[name] = net

# Mends (with OUT.odb): a corner pair of line ends on neighbouring tracks
# (the gap across the tracks at least the layer's spacing) is mended by
# extending one of the two ends along its track (the layer's direction)
# until the two face each other over MEND_OVERLAP, which the deck then judges as facing edges (18 nm
# on M2 and M3). The extension must keep the layer's spacing across the
# tracks and 20 nm at corners from every other net's shape near it, and 31 nm
# (the end-to-end rule) along its track; the routed net's end is tried first,
# then the other's, supply metal never. The extension is a patch of the net's
# wire, as the router's own.
MEND_OVERLAP = 2 * unit // 1000
END_TO_END = 31 * unit // 1000
mended = {}

def shapes_near(name, layer, box):
    """The shapes of net NAME on LAYER in the grid cells around BOX"""
    x1, y1, x2, y2 = box
    found_shapes = []
    for gx in range((x1 - reach) // cell, (x2 + reach) // cell + 1):
        for gy in range((y1 - reach) // cell, (y2 + reach) // cell + 1):
            for other, shape in everything.get((layer, gx, gy), ()):
                if other == name and shape not in found_shapes:
                    found_shapes.append(shape)
    return found_shapes

def fits(name, layer, shape, extension):
    """Whether EXTENSION of SHAPE (net NAME) keeps the rules to other nets"""
    x1, y1, x2, y2 = extension
    patch = (layer, x1, y1, x2, y2)
    own = shapes_near(name, layer, extension) + [shape, patch]
    horizontal = directions[layer] == "HORIZONTAL"
    for other, a1, b1, a2, b2, dx, dy in neighbours(everything, name, layer, extension,
                                                    END_TO_END + unit // 1000):
        along, across = (dx, dy) if horizontal else (dy, dx)
        if dx < 0 and dy < 0:
            return False
        if along < 0 and across < layers[layer]:
            return False
        if across < 0 and along < END_TO_END:
            return False
        if dx >= 0 and dy >= 0 and math.hypot(dx, dy) < short_edge.get(layer, layers[layer]):
            mine, theirs = facing_corners(extension, (a1, b1, a2, b2))
            if covered(mine, patch, own) or \
               covered(theirs, (layer, a1, b1, a2, b2), shapes_near(other, layer, extension)):
                continue
            return False
    return True

def extension_for(shape, partner):
    """The patch that takes SHAPE's end to MEND_OVERLAP past PARTNER's facing
    end along the layer's direction, or None"""
    layer, x1, y1, x2, y2 = shape
    _, a1, b1, a2, b2 = partner
    dx = max(x1 - a2, a1 - x2)
    dy = max(y1 - b2, b1 - y2)
    if directions[layer] == "HORIZONTAL" and dy >= layers[layer]:
        if a1 >= x2:
            return (x2, y1, a1 + MEND_OVERLAP, y2)
        return (a2 - MEND_OVERLAP, y1, x1, y2)
    if directions[layer] == "VERTICAL" and dx >= layers[layer]:
        if b1 >= y2:
            return (x1, y2, x2, b1 + MEND_OVERLAP)
        return (x1, b2 - MEND_OVERLAP, x2, y1)
    return None

def add_patch(net, layer, extension):
    x1, y1, x2, y2 = extension
    cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    encoder.addPoint(cx, cy)
    encoder.addRect(x1 - cx, y1 - cy, x2 - cx, y2 - cy)
    encoder.end()

if out is not None:
    for key, (distance, x, y, kind, routed_shape, other_shape) in sorted(found.items()):
        layer, name, other = key
        if kind != "corner":
            continue
        for who, shape, partner in ((name, routed_shape, other_shape), (other, other_shape, routed_shape)):
            if who not in nets or nets[who].getWire() is None:
                continue
            extension = extension_for(shape, partner)
            if extension is None or not fits(who, layer, shape, extension):
                continue
            add_patch(nets[who], layer, extension)
            index(who, (layer, *extension))
            length = min(extension[2] - extension[0], extension[3] - extension[1])
            mended[key] = (who, length)
            break
    odb.write_db(db, out)

with open(report, "w") as stream:
    for (layer, name, other), (distance, x, y, kind, _, _) in sorted(found.items()):
        if (layer, name, other) in mended:
            who, length = mended[(layer, name, other)]
            stream.write(f"mended {layer} {name} {other} {distance * 1000 / unit:.0f} "
                         f"{x / unit:.3f} {y / unit:.3f} {who} {length * 1000 / unit:.0f}\n")
        else:
            stream.write(f"near {layer} {name} {other} {distance * 1000 / unit:.0f} "
                         f"{x / unit:.3f} {y / unit:.3f} {kind}\n")
    stream.write(f"near_shapes {len(found) - len(mended)} mended {len(mended)}\n")
print(f"near_shapes: {len(routed)} nets, {len(found)} pairs too near, {len(mended)} mended")
