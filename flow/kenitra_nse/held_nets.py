# Held nets for a detailed route of a few nets on a routed top (eco_close.tcl)
#
# openroad -python held_nets.py hold IN.odb OUT.odb [NET ...]
#   Every routed signal net except the named ones gets a copy of its routed
#   shapes (segments, vias and the router's patches) as special wires, loses
#   its guides and is marked special, so that the detailed router takes it as
#   fixed metal and routes only the named nets and the nets without wires. The
#   named nets lose their wires. Each held net keeps its own wire. The
#   nets left to route (the named ones and those without wires) are listed
#   in OUT.odb.routing, one a line.
# openroad -python held_nets.py release IN.odb OUT.odb HELD.odb GUIDES.odb
#   The router leaves the special nets without wires: each held net takes its
#   wire back from HELD.odb (the database that hold wrote), loses the copies
#   and is regular again, with the guides that it has in GUIDES.odb (the
#   database before the first hold), so that a later route may free it. It
#   fails if a held net has no wire there or if the router changed the
#   block's via table, which the wires refer to.
#
# The path iterator of the database gives segments and vias but not the
# router's patches (RECT in a DEF), so hold reads those from a DEF of the same
# database. Net names compare without the escapes of a DEF or a router report.
import odb, os, sys, time
mode, src, dst = sys.argv[1:4]
if mode not in ("hold", "release"):
    sys.exit(f"held_nets: no mode {mode}")
names = {name.replace("\\", "") for name in sys.argv[4:]} if mode == "hold" else set()
start = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, src)
block = db.getChip().getBlock()
signal = {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"}
held = shapes = 0
def wire_shapes(wire):
    itr = odb.dbWirePathItr(); itr.begin(wire); path = odb.dbWirePath()
    while itr.getNextPath(path):
        ps = odb.dbWirePathShape()
        while itr.getNextShape(ps):
            yield ps.shape
if mode == "hold":
    # Router patches (RECT in a DEF) are not among the path shapes
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from def_patches import read_patches
    patches = read_patches(block, dst)
    tech = db.getTech()
    found = set()
    for net in block.getNets():
        name = net.getName()
        if net.getSigType() not in signal:
            continue
        if net.isSpecial() or len(net.getSWires()) > 0:
            sys.exit(f"held_nets: {name} is special already")
        wire = net.getWire()
        if name.replace("\\", "") in names:
            found.add(name.replace("\\", ""))
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for s in wire_shapes(wire):
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                bb = via.getBBox()
                odb.dbSBox_create(swire, via, s.xMin() - bb.xMin(), s.yMin() - bb.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), "NONE")
            shapes += 1
        for layer, xa, ya, xb, yb in patches.pop(name.replace("\\", ""), []):
            odb.dbSBox_create(swire, tech.findLayer(layer), xa, ya, xb, yb, "NONE")
            shapes += 1
        net.clearGuides()
        net.setSpecial()
        held += 1
    # The nets that the route is to route: the named ones and those with no
    # wire, one a line beside OUT.odb
    with open(dst + ".routing", "w") as stream:
        for net in block.getNets():
            if net.getSigType() in signal and not net.isSpecial():
                stream.write(net.getName() + "\n")
    left = set(patches) - names
    if left:
        sys.exit("held_nets: patches of nets not found: " + " ".join(sorted(left)[:5]))
    missing = names - found
    if missing:
        sys.exit("held_nets: no nets " + " ".join(sorted(missing)))
else:
    origin = odb.dbDatabase.create()
    odb.read_db(origin, sys.argv[4])
    origin_block = origin.getChip().getBlock()
    guides_db = odb.dbDatabase.create()
    odb.read_db(guides_db, sys.argv[5])
    guides_block = guides_db.getChip().getBlock()
    tech = db.getTech()
    guides = 0
    vias = origin_block.getVias()
    routed_vias = block.getVias()
    if len(routed_vias) < len(vias) or any(a.getName() != b.getName() for a, b in zip(vias, routed_vias)):
        sys.exit("held_nets: the router changed the block's via table")
    for net in block.getNets():
        if net.getSigType() not in signal or not net.isSpecial():
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        held_wire = origin_block.findNet(net.getName()).getWire()
        if held_wire is None:
            sys.exit(f"held_nets: held net {net.getName()} has no wire in {sys.argv[4]}")
        odb.dbWire_create(net).append(held_wire)
        shapes += held_wire.count()
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if len(net.getGuides()) == 0:
            for guide in guides_block.findNet(net.getName()).getGuides():
                via_layer = guide.getViaLayer()
                odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()),
                                   tech.findLayer(via_layer.getName()) if via_layer else None,
                                   guide.getBox(), guide.isCongested())
                guides += 1
        held += 1
odb.write_db(db, dst)
print(f"held_nets {mode}: {held} nets, {shapes} shapes" + (f", {guides} guides" if mode == "release" else "")
      + f", {time.time() - start:.0f} s")
