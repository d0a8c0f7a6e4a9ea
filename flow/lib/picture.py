"""Layout picture of a level: reads LEF and DEF and writes a small PNG.

Usage: python picture.py OUT.png WIDTH DEF LEF...
"""
import sys

import klayout.db as db
import klayout.lay as lay

out, width, def_file, lefs = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# cell outlines and macros, and the grid's M5 and M6 straps
layout = view.cellview(0).layout()
keep = {"M5", "M6"}
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.source
    layer.visible = any(name.startswith(k) for k in keep) or "OUTLINE" in name.upper() or name.startswith("PR")
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(out, width, max(height, 1))
