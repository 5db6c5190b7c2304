# ------------------------------------------------------------------------------
# layout_image.py
# Renders a DEF with its LEFs to a PNG
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
routed = arguments[0] == "--routed"
if routed:
    arguments = arguments[1:]
def_file, png_file, lef_files = arguments[0], arguments[1], arguments[2:]

# ---------------------------------------------------------------- read
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_regions = True
options.lefdef_config.produce_obstructions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# ---------------------------------------------------------------- layers
# Outlines, blockages, regions, pins and the upper straps of a placed
# design. A routed one shows its wires instead of cell outlines, which the
# filler cells would turn into one solid area
shown = ("OUTLINE", "BLOCKAGE", "REGION", "PIN", "M5", "M6", "M7")
if routed:
    shown = ("BLOCKAGE", "PIN", "M2", "M3", "M4", "M5", "M6", "M7")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = any(key in str(properties.source).upper() for key in shown)
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png_file, 1600, 1100)
print(f"IMAGE {Path(png_file).name} written")
