# renders a placed or routed level from its DEF to a small PNG
# usage: python3 scripts/layout_picture.py DEF PNG LEF...
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 450)
