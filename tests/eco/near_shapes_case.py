# Drawn case for flow/kenitra_nse/near_shapes.py (tests/eco/run.sh)
#
# openroad -python near_shapes_case.py TECH.lef OUT.odb NETS.txt
#   A block with wires on the asap7 technology: net a (the routed one) and
#   nets around it, some nearer than the rules and some not. The nets that
#   near_shapes.py must report are listed in run.sh.
import odb, sys
lef, out, listing = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_lef(db, lef)
tech = db.getTech()
chip = odb.dbChip_create(db, tech)
block = odb.dbBlock_create(chip, "near_case")
# DEF units as fine as the database's, so that a DEF of it keeps every patch
block.setDefUnits(tech.getDbUnitsPerMicron())
unit = tech.getDbUnitsPerMicron()
nm = lambda v: v * unit // 1000
block.setDieArea(odb.Rect(0, 0, nm(10000), nm(10000)))

def wire(name, layer, points, via=None, then=None):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    for x, y in points:
        encoder.addPoint(nm(x), nm(y))
    if via:
        encoder.addTechVia(tech.findVia(via))
        for x, y in then:
            encoder.addPoint(nm(x), nm(y))
    encoder.end()
    return net

# The routed net: M2 from x 1000 to 2000 nm at y 1000 (18 nm wide, ends
# extended by 9 nm: x 991 to 2009, y 991 to 1009)
wire("a", "M2", [(1000, 1000), (2000, 1000)])
# Corner to corner 17 nm from a's upper right corner: reported
wire("b", "M2", [(2030, 1030), (3000, 1030)])
# Corner to corner 31 nm from a's upper left corner: not reported
wire("c", "M2", [(0, 1040), (960, 1040)])
# Long edges facing a at 20 nm: not reported
wire("d", "M2", [(1000, 1038), (1400, 1038)])
# Overlaps a's right end: reported at 0 nm
wire("e", "M2", [(1990, 990), (2300, 990)])
# On M3 above a: another layer, not reported
wire("f", "M3", [(1500, 900), (1500, 1100)])
# The routed net h, M2 then a via to M3; net i on M3 36 nm from it
# diagonally: not reported
wire("h", "M2", [(5000, 5000), (5100, 5000)], "VIA23", [(5100, 5300)])
wire("i", "M3", [(5135, 4900), (5135, 4950)])
# The routed net j and net k on the next M2 track: line ends 3 nm apart
# along the track, 18 nm across it (corner to corner 18.2 nm): reported,
# and mended by a 5 nm patch on j's end
wire("j", "M2", [(6000, 6000), (7000, 6000)])
wire("k", "M2", [(7021, 6036), (8000, 6036)])
# The same corner between the routed net m and net n, but net o on m's track
# 15 nm past where m's patch would end, and net p on n's track 22 nm past
# where n's would end (the end-to-end rule wants 31 nm): reported, not mended
wire("m", "M2", [(6000, 7000), (7000, 7000)])
wire("n", "M2", [(7021, 7036), (8000, 7036)])
wire("o", "M2", [(7038, 7000), (7500, 7000)])
wire("p", "M2", [(6969, 7036), (6976, 7036)])
# A supply strap on M2 13 nm below a's lower edge: reported
vss = odb.dbNet_create(block, "VSS")
vss.setSpecial()
vss.setSigType("GROUND")
strap = odb.dbSWire_create(vss, "ROUTED")
odb.dbSBox_create(strap, tech.findLayer("M2"), nm(0), nm(960), nm(3000), nm(978), "STRIPE")
odb.write_db(db, out)
with open(listing, "w") as stream:
    stream.write("a\nh\nj\nm\n")
