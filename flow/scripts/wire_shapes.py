# ============================================================================
# wire_shapes.py  Routed wire rectangles of the final database, as OpenDB
#                 decodes them (run by openroad -python)
# ============================================================================
#
# KLayout reads a DEF wire whose last segment is shorter than the default
# extension, and whose last point has an extension of 0, as ending at that
# point, while OpenDB (the router and the sign-off command) extends the
# segment before it by half a width. On run route2 this left 36 slivers of
# 6 nm missing from the streamed GDS and 9 nets open at their pins. This
# script writes every wire rectangle of every routed signal and clock net,
# so that the GDS stage can add them to the streamed layout.
#
# Usage: openroad -python -no_init wire_shapes.py ODB OUT

import sys

import odb

odb_file, out_file = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), odb_file)
if db is None:
    sys.exit(f"wire_shapes: cannot read {odb_file}")
block = db.getChip().getBlock()

count = 0
with open(out_file, "w") as out:
    out.write(f"dbu_per_micron {block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    continue
                out.write(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                          f"{shape.xMax()} {shape.yMax()}\n")
                count += 1
print(f"wire_shapes: {count} wire rectangles written to {out_file}")
if count == 0:
    sys.exit("wire_shapes: no routed wire found")
