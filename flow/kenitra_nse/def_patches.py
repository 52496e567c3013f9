# The router's patches of a block's signal nets (held_nets.py, near_shapes.py)
#
# The path iterator of the database gives a wire's segments and vias but not
# the router's patches (RECT in a DEF), so they are read from a DEF of the
# same block, written beside SCRATCH and removed again. Returns a dict from
# the net's name without escapes to its patches, each (LAYER, X1, Y1, X2, Y2)
# in database units.
import collections, os, re, sys
import odb

POINT = re.compile(r"(?:NEW|ROUTED) (\S+) [^(]*\( (-?\d+) (-?\d+) \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")

def read_patches(block, scratch):
    unit = block.getDataBase().getTech().getDbUnitsPerMicron()
    patches = collections.defaultdict(list)
    definition = scratch + ".nets.def"
    odb.write_def(block, definition)
    units_read = False
    in_nets = False
    with open(definition) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                # coarser DEF units would round the patches
                if int(line.split()[3]) != unit:
                    sys.exit("def_patches: DEF units are not the database's")
                units_read = True
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.startswith("    - "):
                    current = line.split()[1].replace("\\", "")
                elif "RECT" in line:
                    m = POINT.search(line)
                    if not m or not units_read:
                        sys.exit("def_patches: unread patch line: " + line.strip())
                    layer, x, y, x1, y1, x2, y2 = m.group(1), *map(int, m.groups()[1:])
                    patches[current].append((layer, x + x1, y + y1, x + x2, y + y2))
    os.remove(definition)
    return patches
