# Metal of other nets too near the nets that an ECO round routed (eco_close.tcl)
#
# openroad -python near_shapes.py IN.odb NETS.txt REPORT
#   NETS.txt names the nets that the round routed (one a line, escapes as in a
#   DEF or not). For each of their wire shapes (segments, vias' metal and the
#   router's patches) on M1 to M7, every shape of another net on the same
#   layer (signal wires, supply wires and vias) nearer than the layer's rule
#   is written to REPORT as
#     near LAYER NET OTHER DISTANCE_NM X_UM Y_UM KIND
#   KIND is "facing" (the shapes overlap in x or y) or "corner". The rules:
#   M2 and M3 want 20 nm corner to corner and 20 nm between short edges
#   (M2.S.6 and M3.S.6 of the flow's deck count any two polygons closer than
#   20 nm that do not face each other along an edge of 36 nm or more), and
#   18 nm between long edges; other layers want their LEF spacing in every
#   direction. A shape that overlaps another net's is written with distance 0.
#   The last line is "near_shapes N", the count of lines above it.
#
# The held-net route (held_nets.py) reported no violation for corner spacing
# between its new wires and held metal that the flow's deck then marked
# (runs/top_held_eco.rst), so the stage measures it itself and frees both
# nets in its next round. This check errs towards marking: it takes shapes
# one rectangle at a time, so a pair that faces along a long edge of merged
# metal may be marked as short-edged.
import odb, sys, math, collections, os

src, listing, report = sys.argv[1:4]
with open(listing) as stream:
    names = {line.strip().replace("\\", "") for line in stream if line.strip()}
db = odb.dbDatabase.create()
odb.read_db(db, src)
block = db.getChip().getBlock()
tech = db.getTech()
unit = tech.getDbUnitsPerMicron()
layers = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getName() in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        layers[layer.getName()] = layer.getSpacing()
short_edge = {"M2": 20 * unit // 1000, "M3": 20 * unit // 1000}
long_edge = 36 * unit // 1000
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
for net in block.getNets():
    name = net.getName().replace("\\", "")
    if name in names:
        routed.add(name)
        for shape in wire_shapes(net):
            layer, x1, y1, x2, y2 = shape
            for gx in range((x1 - reach) // cell, (x2 + reach) // cell + 1):
                for gy in range((y1 - reach) // cell, (y2 + reach) // cell + 1):
                    grid[(layer, gx, gy)].append((name, shape))
missing = names - routed
if missing:
    sys.exit("near_shapes: no nets " + " ".join(sorted(missing)[:5]))
cells = {(gx, gy) for _, gx, gy in grid}

found = {}
def compare(other, shape):
    layer, x1, y1, x2, y2 = shape
    seen = set()
    for gx in range(x1 // cell, x2 // cell + 1):
        for gy in range(y1 // cell, y2 // cell + 1):
            for name, (_, a1, b1, a2, b2) in grid.get((layer, gx, gy), ()):
                if name == other or (name, a1, b1, a2, b2) in seen:
                    continue
                seen.add((name, a1, b1, a2, b2))
                dx = max(x1 - a2, a1 - x2)
                dy = max(y1 - b2, b1 - y2)
                if dx < 0 and dy < 0:
                    distance, kind = 0, "facing"
                elif dx < 0 or dy < 0:
                    distance, kind = (dy, "facing") if dx < 0 else (dx, "facing")
                    # the facing edges' lengths: the shorter sides that face
                    if dx < 0:
                        edges = min(x2 - x1, a2 - a1)
                    else:
                        edges = min(y2 - y1, b2 - b1)
                    limit = layers[layer]
                    if layer in short_edge and edges < long_edge:
                        limit = short_edge[layer]
                    if distance >= limit:
                        continue
                else:
                    distance, kind = math.hypot(dx, dy), "corner"
                    if distance >= short_edge.get(layer, layers[layer]):
                        continue
                key = (layer, name, other)
                if key not in found or distance < found[key][0]:
                    found[key] = (distance, (max(x1, a1) + min(x2, a2)) / 2, (max(y1, b1) + min(y2, b2)) / 2, kind)

for net in block.getNets():
    name = net.getName().replace("\\", "")
    if name in names:
        continue
    wire = net.getWire()
    kind = net.getSigType()
    if kind in signal and (wire is not None or name in patches):
        for shape in wire_shapes(net):
            layer, x1, y1, x2, y2 = shape
            if any((gx, gy) in cells for gx in range(x1 // cell, x2 // cell + 1)
                   for gy in range(y1 // cell, y2 // cell + 1)):
                compare(name, shape)
    elif kind in ("POWER", "GROUND"):
        for shape in swire_shapes(net):
            layer, x1, y1, x2, y2 = shape
            if any((gx, gy) in cells for gx in range(x1 // cell, x2 // cell + 1)
                   for gy in range(y1 // cell, y2 // cell + 1)):
                compare(name, shape)

with open(report, "w") as stream:
    for (layer, name, other), (distance, x, y, kind) in sorted(found.items()):
        stream.write(f"near {layer} {name} {other} {distance * 1000 / unit:.0f} "
                     f"{x / unit:.3f} {y / unit:.3f} {kind}\n")
    stream.write(f"near_shapes {len(found)}\n")
print(f"near_shapes: {len(routed)} nets, {len(found)} pairs too near")
