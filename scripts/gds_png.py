# ============================================================================
# gds_png.py  Picture of the routed GDS
# ============================================================================
import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
layer_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)

# Metal only, M2 to M7 of the signal routing and M8, M9 of the grid
shown = {20, 30, 40, 50, 60, 70, 80, 90}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1100)
print(f"wrote {png_file}")
