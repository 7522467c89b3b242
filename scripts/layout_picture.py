# -----------------------------------------------------------------------------
# layout_picture.py: small PNG of a placed or routed level
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE.def -rd lefs=A,B -rd out=FILE.png
import os

import pya

width = int(globals().get("width", "640"))
# KLayout reads LEF paths from the DEF's folder, so make them absolute
lefs = [os.path.abspath(path) for path in lefs.split(",") if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

bbox = view.active_cellview().cell.dbbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.save_image(out, width, height)
print(f"layout_picture: {out} {width}x{height}")
