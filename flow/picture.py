# Layout picture of a DEF, drawn by KLayout: cell and macro outlines, and the
# wires of the layers that PICTURE_LAYERS lists (for a routed design).
# Run with KLayout's Python: python3 flow/picture.py DEF PNG [LEF ...]
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# Outlines and the chosen routing layers
wire_layers = [name for name in os.environ.get("PICTURE_LAYERS", "").split(",") if name]
wire_colors = [0xd04040, 0x40a040, 0x4060e0, 0xe0a020, 0x9040c0, 0x20a0a0]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name.split(" ")[0]
    layer_name = name.split(".")[0].split("/")[0]
    if "OUTLINE" in (properties.source_name, properties.name):
        properties.visible = True
        properties.fill_color = 0x2060c0
        properties.frame_color = 0x102040
        properties.dither_pattern = 1
    elif layer_name in wire_layers and "." not in name.replace(layer_name, "", 1)[:1]:
        properties.visible = True
        color = wire_colors[wire_layers.index(layer_name) % len(wire_colors)]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 800)
