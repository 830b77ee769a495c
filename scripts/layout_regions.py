# ============================================================================
# layout_regions.py  Final layout picture by clock region
# ============================================================================

# openroad -python -exit scripts/layout_regions.py [database] [picture]
# gives runs/layout_regions.png from build/dpd/6_final.odb by default.

import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

database_file = sys.argv[1] if len(sys.argv) > 1 else "build/dpd/6_final.odb"
picture_file = sys.argv[2] if len(sys.argv) > 2 else "runs/layout_regions.png"

if not os.path.isfile(database_file):
    sys.exit(f"error: no database {database_file}")
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Clock regions
# ----------------------------------------------------------------------------

gates = {
    "ACT_A": "u_cg_act_a.u_icg",
    "ACT_B": "u_cg_act_b.u_icg",
    "COV":   "u_cg_cov.u_icg",
    "SOLVE": "u_cg_solve.u_icg",
    "CAP":   "u_cg_cap.u_icg",
    "CTRL":  "clk_ctrl_gate",
}
colours = {
    "ACT_A":   0xe02020,
    "ACT_B":   0xff9900,
    "COV":     0x1f5fe0,
    "SOLVE":   0x10a040,
    "CAP":     0x9933cc,
    "CTRL":    0x00b0b0,
    "clk_orx": 0xff33cc,
    "pclk":    0x8a6d00,
}
logic_colour = 0xd0d0d0
macro_colour = 0x505050
trunk_colour = 0x000000
buffer_pattern = re.compile(r"^(BUF|INV|CKINV|HB)")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# Fan-out of a clock net through buffers and inverters. The walk stops at
# instances for which stop() holds.
def clock_fanout(net, stop=lambda inst: False):
    nets, buffers, sinks = [], [], []
    queue = [net]
    while queue:
        net = queue.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if stop(inst):
                continue
            if buffer_pattern.match(inst.getMaster().getName()):
                buffers.append(inst)
                following = output_net(inst)
                if following is not None:
                    queue.append(following)
            else:
                sinks.append(inst)
    return nets, buffers, sinks


roots = {}
for region, gate_name in gates.items():
    gate = block.findInst(gate_name)
    if gate is None or output_net(gate) is None:
        sys.exit(f"error: no regional gate {gate_name}")
    roots[region] = output_net(gate)
for port in ("clk_orx", "pclk"):
    net = block.findNet(port)
    if net is None:
        sys.exit(f"error: no clock net {port}")
    roots[port] = net

region_of = {}
for region, net in roots.items():
    _, buffers, sinks = clock_fanout(net)
    for inst in buffers + sinks:
        region_of[inst.getName()] = region
    flops = sum(1 for inst in sinks if inst.getMaster().isSequential() and not inst.getMaster().isBlock())
    print(f"{region:8s} {flops:6d} flops {len(buffers):5d} buffers")

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------

core_net = block.findNet("clk_core")
if core_net is None:
    sys.exit("error: no clock net clk_core")
gate_names = set(gates.values())
trunk_nets, trunk_buffers, _ = clock_fanout(core_net, lambda inst: inst.getName() in gate_names)
print(f"trunk    {len(trunk_nets):6d} nets  {len(trunk_buffers):5d} buffers")


def wire_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                boxes.append(shape.shape.getBox())
    return boxes


def centre(inst):
    box = inst.getBBox()
    return kdb.DPoint((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# Layers from bottom to top
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpd")
marks = [f"{region} gate" for region in colours]
order = ["logic"] + list(colours) + ["macros", "outline", "trunk"] + marks + ["gates", "labels", "macro_labels"]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(order)}


def dbox(box):
    return kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def label(layer, text, x, y, height, upwards=False, centred=False):
    text = kdb.DText(text, kdb.DTrans(1 if upwards else 0, False, x, y))
    text.size = height
    if centred:
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(text)


def gate_mark(point, region):
    corners = kdb.DBox(point, point).enlarged(1.9, 1.9)
    ring = [corners.p1, kdb.DPoint(corners.left, corners.top), corners.p2, kdb.DPoint(corners.right, corners.bottom), corners.p1]
    top.shapes(layers["gates"]).insert(kdb.DPath(ring, 0.7))
    top.shapes(layers[f"{region} gate"]).insert(corners)


die = dbox(block.getDieArea())
core = dbox(block.getCoreArea())
for box in (die, core):
    top.shapes(layers["outline"]).insert(kdb.DPath([box.p1, kdb.DPoint(box.left, box.top), box.p2,
                                                    kdb.DPoint(box.right, box.bottom), box.p1], 0.25))

counts = {"logic": 0, "skipped": 0, "unclocked": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    box = dbox(inst.getBBox())
    if master.isBlock():
        top.shapes(layers["macros"]).insert(box)
        name = inst.getName().split(".")[0]
        height = min(3.2, 0.75 * box.height() / (0.65 * len(name)))
        label("macro_labels", name, box.center().x, box.center().y, height, upwards=True, centred=True)
    elif master.getType() != "CORE" or master.getName().startswith(("TAPCELL", "DECAP", "FILLER")):
        counts["skipped"] += 1
    elif inst.getName() in region_of and (master.isSequential() or buffer_pattern.match(master.getName())):
        top.shapes(layers[region_of[inst.getName()]]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)
        counts["logic"] += 1
        counts["unclocked"] += master.isSequential() and inst.getName() not in gate_names
print(f"logic {counts['logic']}  not drawn {counts['skipped']}  flops outside the regions {counts['unclocked']}")

# Routed trunk segments widened to stay visible, else straight lines from
# driver to loads
trunk_width = 0.9
routed = 0
for net in trunk_nets:
    boxes = wire_boxes(net)
    if boxes:
        routed += 1
    for box in boxes:
        box = dbox(box)
        middle = box.center()
        if box.width() >= box.height():
            points = [kdb.DPoint(box.left, middle.y), kdb.DPoint(box.right, middle.y)]
        else:
            points = [kdb.DPoint(middle.x, box.bottom), kdb.DPoint(middle.x, box.top)]
        top.shapes(layers["trunk"]).insert(kdb.DPath(points, trunk_width, trunk_width / 2, trunk_width / 2))
    if boxes:
        continue
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    start = centre(driver) if driver else dbox(net.getBTerms()[0].getBBox()).center()
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            top.shapes(layers["trunk"]).insert(kdb.DPath([start, centre(iterm.getInst())], trunk_width))
print(f"trunk nets routed {routed} of {len(trunk_nets)}")

# Trunk buffers in black, regional gates in their region colour
for inst in trunk_buffers:
    top.shapes(layers["trunk"]).insert(kdb.DBox(centre(inst), centre(inst)).enlarged(1.0, 1.0))
for region, gate_name in gates.items():
    point = centre(block.findInst(gate_name))
    gate_mark(point, region)
port = dbox(core_net.getBTerms()[0].getBBox()).center()
top.shapes(layers["trunk"]).insert(kdb.DPath([kdb.DPoint(port.x, die.top), kdb.DPoint(port.x, die.top + 3.0)], trunk_width))
label("labels", "clk_core", port.x + 1.5, die.top + 1.2, 3.0)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

entries = [(name, name) for name in colours]
entries[list(colours).index("CTRL")] = ("CTRL", "CTRL (ungated)")
entries += [("logic", "other logic"), ("macros", "macro"), ("trunk", "clk_core trunk"), ("gates", "regional gate")]
columns = 6
step_x = die.width() / columns
legend_bottom = die.bottom
for index, (layer, text) in enumerate(entries):
    x = die.left + (index % columns) * step_x
    y = die.bottom - 7.5 - (index // columns) * 6.5
    legend_bottom = min(legend_bottom, y)
    if layer == "trunk":
        top.shapes(layers["trunk"]).insert(kdb.DPath([kdb.DPoint(x, y + 1.75), kdb.DPoint(x + 5.0, y + 1.75)], trunk_width))
    elif layer == "gates":
        gate_mark(kdb.DPoint(x + 2.5, y + 1.75), "COV")
    else:
        top.shapes(layers[layer]).insert(kdb.DBox(x, y, x + 5.0, y + 3.5))
    label("labels", text, x + 6.5, y + 0.25, 3.0)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.clear_layers()
styles = {
    "logic":        logic_colour,
    "macros":       macro_colour,
    "outline":      0x000000,
    "trunk":        trunk_colour,
    "gates":        trunk_colour,
    "labels":       0x000000,
    "macro_labels": 0xffffff,
}
for name in order:
    colour = styles.get(name, colours.get(name.split()[0]))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order.index(name) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    # A frame width of zero drops the origin dot klayout puts on every text.
    properties.width = 0 if name.endswith("labels") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(kdb.DBox(die.left - 1.0, legend_bottom - 2.0, die.right + 1.0, die.top + 5.0))
view.save_image(picture_file, 1200, 820)
print(f"wrote {picture_file}")
