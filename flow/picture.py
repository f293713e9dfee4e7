"""Render a placed DEF with its LEFs to a PNG: cells, macros, pins and supply straps."""
import sys

import klayout.db as db
import klayout.lay as lay

definition, output = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = 1600
view.save_image(output, max(200, int(height * box.width() / box.height())), height)
