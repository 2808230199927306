# ============================================================================
# gds.py  Final DEF merged with the cell layouts into GDS
# ============================================================================
# klayout -zz -r gds.py -rd def_file=X.def -rd out=X.gds -rd tech=T.lyt
#         -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds" -rd empty=PATTERN
# Cells take their layout from the cell GDS files alone. A cell that has none
# stays empty, and only names matching the pattern may do so: the platform
# ships no layout of its SRAM.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

cell_layouts = []
for path in layouts.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------

allowed = re.compile(empty)
used = set(top.called_cells())
missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
refused = [name for name in missing if not allowed.fullmatch(name)]
print(f"cells without layout: {', '.join(missing) or 'none'}")
if refused:
    print(f"refused: {', '.join(refused)} have no layout", file=sys.stderr)
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out, save_options)
print(f"wrote {out}: top cell {top.name}, {len(used)} cells")
