# ============================================================================
# eco.tcl  Slice ECO: timing and limit repair after routing
# ============================================================================

source flow/lib/stage.tcl
source flow/stages/eco_procs.tcl
source flow/$design/eco.tcl

# The functional mode is named before its constraints are read, since naming
# the first mode later drops the constraints of the session's default one.
stage_read_views {SS FF}
read_db $stage_dir/$eco_input.odb
set ::clock_tree_built 1
set_mode func
stage_settings
eco_add_modes kit_liberty

set eco_legalize {detailed_placement}
source flow/stages/eco_repair.tcl

stage_save 10_eco
