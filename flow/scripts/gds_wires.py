# ============================================================================
# gds_wires.py  Adds the database's wire rectangles to the streamed GDS
#               (run by the Python that has the klayout module)
# ============================================================================
#
# Usage: python gds_wires.py IN.gds WIRES.txt LYT OUT.gds
# WIRES.txt is written by wire_shapes.py. Layer numbers are read from the
# LEF/DEF layer map of the KLayout technology file that streamed IN.gds.
# The rectangles overlap the streamed paths, which they only complete.

import re
import sys

import klayout.db as db

in_gds, wires_file, lyt_file, out_gds = sys.argv[1:5]

layer_map = {}
with open(lyt_file) as lyt:
    for name, layer, datatype in re.findall(r"'(M\d+) : (\d+)/(\d+)'", lyt.read()):
        layer_map[name] = (int(layer), int(datatype))
if not layer_map:
    sys.exit(f"gds_wires: no metal layers in the layer map of {lyt_file}")

layout = db.Layout()
layout.read(in_gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_wires: {in_gds} has {len(tops)} top cells")
top = tops[0]

with open(wires_file) as wires:
    header = wires.readline().split()
    if len(header) != 2 or header[0] != "dbu_per_micron":
        sys.exit(f"gds_wires: {wires_file} has no dbu_per_micron line")
    scale = 1.0 / (float(header[1]) * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"gds_wires: database units do not map onto GDS units ({scale})")
    scale = int(round(scale))
    indexes = {}
    count = 0
    for number, line in enumerate(wires, start=2):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layer_map:
            sys.exit(f"gds_wires: {wires_file} line {number} not understood: {line.strip()}")
        name = fields[0]
        if name not in indexes:
            indexes[name] = layout.layer(*layer_map[name])
        x1, y1, x2, y2 = (int(value) * scale for value in fields[1:])
        top.shapes(indexes[name]).insert(db.Box(x1, y1, x2, y2))
        count += 1

layout.write(out_gds)
print(f"gds_wires: {count} wire rectangles added to {top.name}, written to {out_gds}")
