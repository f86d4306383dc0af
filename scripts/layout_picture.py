#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [LEF ...]
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]

# technology and cell views from the installed kit, then the level's own blocks
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
lefs += [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
width = 1200
height = max(200, round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
