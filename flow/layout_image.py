# ==========================================================================
# layout_image.py
# Small PNG of a placed DEF for reports
# ==========================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Cell sizes from the LEF abstracts, in microns
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_64x64.lef"):
    text = open(os.path.join(lef_dir, name)).read()
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[macro] = (float(width), float(height))

definition = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("layout")
layers = {"cell": (picture.layer(1, 0), 0xc0c0c0, True),
          "tap": (picture.layer(2, 0), 0x70a070, True),
          "macro": (picture.layer(3, 0), 0x3060b0, True),
          "pin": (picture.layer(4, 0), 0xd02020, True),
          "outline": (picture.layer(5, 0), 0x000000, False)}
canvas.shapes(layers["outline"][0]).insert(db.Box(*die))

# Components with their placed boxes; a flipped orientation swaps nothing here
components = definition[definition.index("COMPONENTS"):definition.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("fakeregfile") else "tap" if master.startswith("TAP") else "cell"
    box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    canvas.shapes(layers[kind][0]).insert(box)

# Signal pins, drawn larger than life
pins = definition[definition.index("PINS"):definition.index("END PINS")]
for x, y in re.findall(r"\+ USE SIGNAL.*?\+ PLACED \( (-?\d+) (-?\d+) \)", pins, re.S):
    canvas.shapes(layers["pin"][0]).insert(db.Box(int(x) - 400, int(y) - 400, int(x) + 400, int(y) + 400))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, color, fill in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, 800)
