# ============================================================================
# picture.py  Layout picture of a saved stage, drawn by KLayout
# ============================================================================
# klayout -zz -r picture.py -rd def_file=X.def -rd out=X.png -rd width=W -rd height=H
# The supply straps are left out, since they would cover the cells.

import glob
import os

import pya

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = ([os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + [os.path.join(lef_dir, "fakeram_256x64.lef")])
lefdef.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.save_image(out, int(width), int(height))
