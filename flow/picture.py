# Layout picture: cell and macro outlines of a DEF, drawn by KLayout.
# Run with KLayout's Python: python3 flow/picture.py DEF PNG [LEF ...]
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

# Outlines only
shown = {"OUTLINE"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown or properties.name in shown
    if properties.visible:
        properties.fill_color = 0x2060c0
        properties.frame_color = 0x102040
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 800)
