# ============================================================================
# synth_hier.tcl  Synthesis of one level with every module kept
# ============================================================================
# The flow's own script with the hierarchy kept, for cell counts by unit. Its
# netlist is never laid out.

set_keep_hierarchy -all
source tools/synth.tcl

report_cell_usage > $out/cells_by_module.txt
