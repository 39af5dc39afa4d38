# ==========================================================================
# layout_final_image.py
# Final layout PNG with macros, cells, pins and straps
# ==========================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Final DEF without signal wires
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]
config.read_lef_with_def = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = True
config.instance_property_name = "name"

# Every LEF macro names a FOREIGN cell, and the reader leaves the masters
# empty, waiting for that GDS, unless it is told to use the LEF.
config.macro_resolution_mode = 1

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.bbox()
source_layers = {source.get_info(index).name: index for index in source.layer_indexes()}

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
layers = {}


def layer(label, color, frame=None, fill=True, width=1):
    layers[label] = (picture.layer(len(layers) + 1, 0), color, frame or color, fill, width)
    return canvas.shapes(layers[label][0])


# Drawing order, last on top
cells = layer("cells", 0xd0d0d0)
readout = layer("read-out", 0xf0cc78)
straps = {
    "M5": layer("M5", 0x1f5fd0),
    "M6": layer("M6", 0x3aa89a),
    "M7": layer("M7", 0xa0522d, width=2),
}
macros = layer("macros", 0x34568f, frame=0x14284b)
outline = layer("outline", 0x404040, fill=False)
outline.insert(die)
pin_shapes = {
    "W": layer("W", 0xe02020),
    "N": layer("N", 0xf29b00),
    "E": layer("E", 0x2ca02c),
    "S": layer("S", 0x9b4fc0),
}
legend = layer("legend", 0x202020)

# Placed cells, fill and taps left out
for instance in top.each_inst():
    master = source.cell(instance.cell_index).name
    if master.startswith("fakeregfile"):
        macros.insert(instance.bbox())
    elif "_ASAP7_" not in master or master.startswith(("FILLER", "TAPCELL")):
        continue
    elif instance.property("name").startswith("u_readout"):
        readout.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())

# Straps as centre lines
# At their drawn width the strap pairs hid a quarter of the cell area.
for name, shapes in straps.items():
    for shape in top.shapes(source_layers[name]).each():
        box = shape.bbox()
        center = box.center()
        if box.width() < box.height():
            shapes.insert(db.Edge(center.x, box.bottom, center.x, box.top))
        else:
            shapes.insert(db.Edge(box.left, center.y, box.right, center.y))

# Pin marks by die edge
# The supply pins on M7 lie inside the die edge and are skipped.
depth = int(1.8 / source.dbu)
half_width = int(0.4 / source.dbu)
for name in ("M4", "M5", "M6", "M7"):
    for shape in top.shapes(source_layers[name + ".PIN"]).each():
        box = shape.bbox()
        x, y = box.center().x, box.center().y
        if box.left <= die.left:
            edge, mark = "W", db.Box(die.left, y, die.left, y).enlarged(depth, half_width)
        elif box.right >= die.right:
            edge, mark = "E", db.Box(die.right, y, die.right, y).enlarged(depth, half_width)
        elif box.top >= die.top:
            edge, mark = "N", db.Box(x, die.top, x, die.top).enlarged(half_width, depth)
        elif box.bottom <= die.bottom:
            edge, mark = "S", db.Box(x, die.bottom, x, die.bottom).enlarged(half_width, depth)
        else:
            continue
        pin_shapes[edge].insert(mark)

# Legend below the die
font = db.TextGenerator.default_generator()
swatch = int(2.7 / source.dbu)
x = die.left
y = die.bottom - int(7.5 / source.dbu)
for label in ("macros", "cells", "read-out", "M5", "M6", "M7", "pins", "W", "N", "E", "S"):
    if label in layers:
        canvas.shapes(layers[label][0]).insert(db.Box(x, y, x + swatch, y + swatch))
        x += swatch + swatch // 3
    text = font.text(label, source.dbu, 4.0).moved(x, y)
    legend.insert(text)
    x = text.bbox().right + swatch

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, color, frame, fill, width in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = db.DBox(canvas.dbbox()).enlarged(1.0)
view.save_image_with_options(image_file, 600, 600, 0, 2, 0, extent, False)
