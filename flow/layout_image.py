import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = globals().get("def")
image_file = globals().get("image")
lef_files = globals().get("lefs", "").split()
if not def_file or not image_file:
    sys.exit("usage: klayout -zz -r flow/layout_image.py -rd def=DEF -rd image=PNG -rd lefs='LEF ...'")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "BLOCKAGE (1001/0)"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")

view.zoom_fit()
view.save_image(image_file, 1600, 1600)
