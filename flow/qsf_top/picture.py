# ============================================================================
# picture.py  Top layout picture of a saved stage, by KLayout
# ============================================================================
# klayout -zz -r picture.py -rd def_file=X.def -rd slice_lef=S.lef -rd out=X.png
#         -rd width=W -rd height=H
# The picture is drawn from the placement alone: slices as grey blocks,
# standard cells as blue boxes and the fences as red outlines, since the
# slices' obstructions and the supply mesh would cover everything else.
# Fillers and taps are left out, so a routed stage shows its logic.

import glob
import os
import re

import pya

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# ----------------------------------------------------------------------------
# Sizes and places
# ----------------------------------------------------------------------------

sizes = {}
for path in sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [slice_lef]:
    with open(path) as text:
        for name, width_um, height_um in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                    text.read(), re.S | re.M):
            sizes[name] = (float(width_um), float(height_um))

with open(def_file) as text:
    content = text.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", content).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", content, re.S | re.M)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

drawn = pya.Layout()
drawn.dbu = 0.001
canvas = drawn.create_cell("top")
die_layer = drawn.layer(1, 0)
slice_layer = drawn.layer(2, 0)
cell_layer = drawn.layer(3, 0)
fence_layer = drawn.layer(4, 0)

canvas.shapes(die_layer).insert(pya.DBox(*die))
for master, x, y in re.findall(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    width_um, height_um = sizes[master]
    box = pya.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width_um, int(y) / dbu + height_um)
    canvas.shapes(slice_layer if master == "qsf_slice" else cell_layer).insert(box)
if regions:
    for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
        canvas.shapes(fence_layer).insert(pya.DBox(*[int(value) / dbu for value in box]))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(drawn)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

for layer_index, fill, frame, pattern in ((die_layer, 0xffffff, 0x000000, 1), (slice_layer, 0xc8c8c8, 0x606060, 0),
                                          (cell_layer, 0x1f4e9c, 0x1f4e9c, 0), (fence_layer, 0xffffff, 0xd02020, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
