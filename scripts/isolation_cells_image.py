# ==========================================================================
# isolation_cells_image.py
# Picture of release 1.1's final layout with the isolation ECO's cells marked
# ==========================================================================
#
# Draws the released cells in grey, the macros, and the cells that the
# isolation ECO added (instance names isolation_*) in colour by kind:
# gates after a release pin hold cell, input buffers with their gates, and
# the valid enable trees (root, trunk, branch and leaf buffers). Added cells
# are drawn at least 1.2 um wide, so that a single cell shows at 600 pixels.
# Fails if the DEF holds no added cell or a kind has none.
#
#   $PYTHON_EXE scripts/isolation_cells_image.py \
#       build/slothbear_ldb_isolation/6_final.def runs/isolation_cells.png
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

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
config.macro_resolution_mode = 1

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.bbox()

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
layers = {}


def layer(label, color, frame=None, fill=True):
    layers[label] = (picture.layer(len(layers) + 1, 0), color, frame or color, fill)
    return canvas.shapes(layers[label][0])


cells = layer("released cells", 0xdcdcdc)
macros = layer("macros", 0x34568f, frame=0x14284b)
kinds = {
    "gate after hold cell": layer("gate after hold cell", 0xd62728),
    "input buffer and gate": layer("input buffer and gate", 0xff9900),
    "enable tree": layer("enable tree", 0x1f77b4),
}
outline = layer("outline", 0x404040, fill=False)
outline.insert(die)
legend = layer("legend", 0x202020)

# An input buffer's gate is the AND2x4 of the same bit
buffered = set()
instances = []
for instance in top.each_inst():
    name = instance.property("name") or ""
    master = source.cell(instance.cell_index).name
    instances.append((name, master, instance.bbox()))
    match = re.match(r"isolation_(.+)_input$", name)
    if match:
        buffered.add(match.group(1))

counts = {kind: 0 for kind in kinds}
minimum = int(1.2 / source.dbu)
for name, master, box in instances:
    if master.startswith("fakeregfile"):
        macros.insert(box)
        continue
    if "_ASAP7_" not in master or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if not name.startswith("isolation_"):
        cells.insert(box)
        continue
    if re.search(r"_valid_(root|trunk_\d+|branch\d+_\d+|leaf_\d+)$", name):
        kind = "enable tree"
    elif name.endswith("_input"):
        kind = "input buffer and gate"
    elif name.endswith("_gate"):
        bit = name[len("isolation_"):-len("_gate")]
        kind = "input buffer and gate" if bit in buffered else "gate after hold cell"
    else:
        sys.exit(f"isolation_cells_image: added cell of no known kind: {name}")
    counts[kind] += 1
    grow_x = max(0, (minimum - box.width()) // 2)
    grow_y = max(0, (minimum - box.height()) // 2)
    kinds[kind].insert(box.enlarged(grow_x, grow_y))

for kind, count in counts.items():
    print(f"isolation_cells_image: {kind}: {count} cells")
    if count == 0:
        sys.exit(f"isolation_cells_image: no cell of kind '{kind}' in {def_file}")

# Legend below the die
font = db.TextGenerator.default_generator()
swatch = int(2.7 / source.dbu)
x = die.left
y = die.bottom - int(7.5 / source.dbu)
for label in ("macros", "gate after hold cell", "input buffer and gate", "enable tree"):
    canvas.shapes(layers[label][0]).insert(db.Box(x, y, x + swatch, y + swatch))
    x += swatch + swatch // 3
    short = {"gate after hold cell": "gate", "input buffer and gate": "buffer+gate", "enable tree": "tree"}
    text = font.text(f"{short[label]} {counts[label]}" if label in counts else label, source.dbu, 4.0).moved(x, y)
    legend.insert(text)
    x = text.bbox().right + swatch

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, color, frame, fill in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = db.DBox(canvas.dbbox()).enlarged(1.0)
view.save_image_with_options(image_file, 600, 600, 0, 2, 0, extent, False)
