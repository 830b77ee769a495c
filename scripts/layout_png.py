# ============================================================================
# layout_png.py  Placement picture coloured by clock region
# ============================================================================
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# Cell sizes from the LEF views
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    text = open(lef, errors="replace").read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Region of an instance by its hierarchical name
regions = (
    ("macro", None, 0x707070),
    ("ACT_A", r"^u_act_a[./]", 0xd04040),
    ("ACT_B", r"^u_act_b[./]", 0xe08030),
    ("COV", r"^u_(cov|basis_live|basis_regen)[./]", 0x3070d0),
    ("SOLVE", r"^u_solver[./]", 0x30a060),
    ("CAP", r"^u_(capture|orx_capture)[./]", 0x9050c0),
    ("other", r"", 0xb0b0b0),
)

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(regions)}
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
for record in components.split(";"):
    match = pattern.search(record)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    name = name.replace("\\", "")
    if master.startswith("fake"):
        region = "macro"
    else:
        region = next(label for label, rule, _ in regions[1:] if re.search(rule, name))
    top.shapes(layers[region]).insert(db.DBox(x0, y0, x0 + width, y0 + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for name, _, colour in regions:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{regions.index((name, _, colour)) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"100/0@{index + 1}"
properties.frame_color = 0x000000
properties.fill_color = 0xffffff
properties.dither_pattern = 1
properties.transparent = True
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print(f"wrote {png_file}")
