# ==========================================================================
# layout_route_image.py
# Small PNG of the routed GDS for reports
# ==========================================================================
import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]

# Top-level wiring by layer, macros as outlines
LAYERS = [(20, 0, 0x9db8d9), (30, 0, 0x7fbf7f), (40, 0, 0xe0b060), (50, 0, 0xc080c0),
          (60, 0, 0x60b0b0), (70, 0, 0xd06060), (100, 0, 0x303030)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.clear_layers()
for layer, datatype, color in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if layer == 100 else 0
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, 800, 800)
