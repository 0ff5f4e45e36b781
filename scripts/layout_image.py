import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lefs = sys.argv[1:]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

technology = db.Technology()
technology.load(os.path.join(kit, "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(name) for name in lefs]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.dbu = 0.001

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(kit, "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# About 800 pixels along the longer side.
box = view.active_cellview().cell.dbbox()
scale = 800.0 / max(box.width(), box.height())
view.zoom_box(box)
view.save_image(image, int(box.width() * scale), int(box.height() * scale))
