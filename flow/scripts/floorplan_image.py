# ============================================================================
# floorplan_image.py : floorplan picture of the routed top
# ============================================================================

import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--partition-lefs", nargs="+", required=True)
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--height", type=int, default=660)
arguments = parser.parse_args()


def read_definition(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_pins = True
    config.produce_labels = True
    config.produce_instance_names = True
    config.instance_property_name = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

top = read_definition(arguments.definition, arguments.lefs)
partition = read_definition(arguments.partition, arguments.partition_lefs)
top_cell = top.top_cell()
partition_cell = partition.top_cell()
die = top_cell.bbox().to_dtype(top.dbu)

way_boxes = [instance.dbbox() for instance in partition_cell.each_inst()
             if instance.cell.name.startswith("fakeram")]
if not way_boxes:
    raise SystemExit(f"floorplan_image: no way macro in {arguments.partition}")

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

drawing = db.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("floorplan")

# Layers in drawing order, each with its fill and frame colour
STYLES = [
    ("core",         0xf4f4f0, 0x505050),
    ("partition",    0xdce8f5, 0x1f4e8c),
    ("way",          0x7fa6d6, 0x1f4e8c),
    ("logic",        0x8f96a0, 0x7d848d),
    ("buffer",       0xd4a017, 0xc08c00),
    ("register",     0xc03a2b, 0xc03a2b),
    ("clock",        0x2e9a48, 0x2e9a48),
    ("result",       0xe8833a, 0x8a4510),
    ("request",      0x6a3d9a, 0x6a3d9a),
    ("response",     0xc2185b, 0xc2185b),
    ("insert",       0x00838f, 0x00838f),
    ("ring",         0x8d6e00, 0x8d6e00),
    ("scan",         0x5d4037, 0x5d4037),
    ("control",      0x000000, 0x000000),
    ("text",         0x202020, 0x202020),
    ("white_text",   0xffffff, 0xffffff),
]
layers = {name: drawing.layer(number, 0) for number, (name, *_) in enumerate(STYLES)}


def draw(layer, box):
    canvas.shapes(layers[layer]).insert(box)


def label(text, x, y, size, align="left", vertical=False, layer="text"):
    horizontal = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                  "right": db.HAlign.HAlignRight}[align]
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    shape = db.DText(text, db.DTrans(rotation, db.DVector(x, y)), size, 2)
    shape.halign = horizontal
    shape.valign = db.VAlign.VAlignCenter if vertical else db.VAlign.VAlignBottom
    canvas.shapes(layers[layer]).insert(shape)


# ----------------------------------------------------------------------------
# Die, partitions and macros
# ----------------------------------------------------------------------------

TEXT = 7.0
draw("core", die)

results = []
for instance in top_cell.each_inst():
    master = instance.cell.name
    if master == partition_cell.name:
        box = instance.dbbox()
        draw("partition", box)
        ways = db.DBox()
        for way in way_boxes:
            placed = instance.dcplx_trans * way
            draw("way", placed)
            ways += placed
        if ways.center().y > box.center().y:
            middle = (box.bottom + ways.bottom) / 2
        else:
            middle = (ways.top + box.top) / 2
        label(instance.property(1), box.center().x, middle - TEXT * 0.8, TEXT * 2.3, align="centre")
    elif master.startswith("fakeram"):
        results.append(instance.dbbox())
if not results or not any(instance.cell.name == partition_cell.name for instance in top_cell.each_inst()):
    raise SystemExit(f"floorplan_image: no partition or no result macro in {arguments.definition}")

# ----------------------------------------------------------------------------
# Standard cells of the spine
# ----------------------------------------------------------------------------

# Fillers, taps and decaps are left out, so the gaps between the placed
# cells show.
counts = {"logic": 0, "buffer": 0, "register": 0, "clock": 0}
for instance in top_cell.each_inst():
    master = instance.cell.name
    if "_ASAP7_" not in master or re.match(r"(FILLER|TAPCELL|DECAP)", master):
        continue
    name = instance.property(1) or ""
    if re.match(r"(ICG|CKINV)", master) or re.match(r"(clkbuf|delaybuf)", name):
        kind = "clock"
    elif re.match(r"(SDF|DFF|DHL|DLL)", master):
        kind = "register"
    elif re.match(r"(BUF|INV|HB)", master):
        kind = "buffer"
    else:
        kind = "logic"
    counts[kind] += 1
    draw(kind, instance.dbbox())

for index, box in enumerate(sorted(results, key=lambda box: box.left)):
    draw("result", box)
    label(f"result macro {index}", box.center().x, box.center().y, TEXT * 1.3, align="centre",
          vertical=True, layer="white_text")

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# One row of ticks per group outside its edge, since the lookup request and
# response pins interleave along the north edge.
GROUPS = [
    ("request",  r"lkp_req_",              "lookup request"),
    ("response", r"lkp_rsp_",              "lookup response"),
    ("insert",   r"ins_",                  "insert"),
    ("ring",     r"ring_",                 "register ring"),
    ("scan",     r"scan_",                 "scan"),
    ("control",  r"(clk|rst_n|age_tick)$", "clock, reset, age tick"),
]

pins = {}
for layer_index in top.layer_indexes():
    if top.get_info(layer_index).name.endswith(".LABEL"):
        for shape in top_cell.shapes(layer_index).each():
            if shape.is_text():
                pins[shape.dtext.string] = shape.dtext.trans.disp

ungrouped = [name for name in pins if not any(re.match(pattern, name) for _, pattern, _ in GROUPS)]
if ungrouped:
    raise SystemExit(f"floorplan_image: pins in no group: {' '.join(sorted(ungrouped)[:8])}")

ROW_PITCH = 8.5
TICK_HEIGHT = 5.5
TICK_WIDTH = 1.0
rows = {"north": 0, "south": 0}
for layer, pattern, text in GROUPS:
    members = [point for name, point in pins.items() if re.match(pattern, name)]
    if not members:
        raise SystemExit(f"floorplan_image: no pin matches the group {text}")
    side = "north" if sum(point.y for point in members) / len(members) > die.center().y else "south"
    offset = 2.5 + rows[side] * ROW_PITCH
    rows[side] += 1
    bottom = die.top + offset if side == "north" else die.bottom - offset - TICK_HEIGHT
    for point in members:
        draw(layer, db.DBox(point.x - TICK_WIDTH / 2, bottom, point.x + TICK_WIDTH / 2, bottom + TICK_HEIGHT))
    left = min(point.x for point in members) - TICK_WIDTH / 2
    label(text + " ", left, bottom, TEXT, align="right", layer=layer)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

LEGEND = [
    ("partition", "partition exm_bank"),
    ("way",       "way macro"),
    ("result",    "result macro"),
    ("register",  f"register, {counts['register']:,}"),
    ("clock",     f"clock tree, {counts['clock']:,}"),
    ("buffer",    f"buffer, {counts['buffer']:,}"),
    ("logic",     f"logic, {counts['logic']:,}"),
]

# Each label sits on its swatch's layer with its origin on the swatch's
# edge, because the renderer marks every text origin with a dot.
LEGEND_WIDTH = 130.0
legend_x = die.right + 8.0
legend_y = die.top - TEXT * 2.0
label(top_cell.name, legend_x + LEGEND_WIDTH / 2, legend_y, TEXT * 2.0, align="centre")
legend_y -= TEXT * 1.8
label(f"die {die.width():.2f} x {die.height():.2f} um", legend_x + LEGEND_WIDTH / 2, legend_y, TEXT,
      align="centre")
legend_y -= TEXT * 3.0
for layer, text in LEGEND:
    swatch = db.DBox(legend_x, legend_y, legend_x + TEXT * 1.3, legend_y + TEXT * 1.3)
    draw(layer, swatch)
    label("  " + text, swatch.right, swatch.bottom, TEXT, layer=layer)
    legend_y -= TEXT * 2.2

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-point-mode", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
for number, (name, fill, frame) in enumerate(STYLES):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 2 if name.endswith("text") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

span_x = die.width() + LEGEND_WIDTH + 12.0
span_y = span_x * arguments.height / arguments.width
window = db.DBox(die.left - 2.0, die.center().y - span_y / 2 - 10.0,
                 die.left - 2.0 + span_x, die.center().y + span_y / 2 - 10.0)
view.save_image_with_options(arguments.picture, arguments.width, arguments.height, 0, 3, 0, window, False)

# The PNG says which script made it and from what.
with open(arguments.picture, "rb") as stream:
    image = stream.read()
note = b"Comment\0Generated by flow/scripts/floorplan_image.py from " + arguments.definition.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(arguments.picture, "wb") as stream:
    stream.write(image[:33] + chunk + image[33:])

print(f"floorplan_image: {arguments.picture}, {sum(counts.values()):,} cells of the spine drawn, "
      f"{len(pins)} pins, {len(results)} result macros, {len(way_boxes)} way macros per partition")
