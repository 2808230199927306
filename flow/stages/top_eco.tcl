# ============================================================================
# top_eco.tcl  Top ECO: timing and limit repair after routing
# ============================================================================

source flow/qsf_top/procs.tcl
source flow/stages/eco_procs.tcl
source flow/$design/eco.tcl

# The functional mode is named before its constraints are read, since naming
# the first mode later drops the constraints of the session's default one.
top_read_views {SS FF}
read_db $stage_dir/$eco_input.odb
set ::clock_tree_built 1
set_mode func
stage_settings
top_tool_settings
top_budget_slice_outputs {SS FF}

# Shift scenes time the slices by their own view of the corner.
proc top_eco_views {corner} {
    global slice_views
    concat [kit_liberty $corner] $slice_views/qsf_slice_[string tolower $corner].lib
}
eco_add_modes top_eco_views

# New cells join the fence in which the repair put them before they are
# legalized.
set eco_legalize {top_join_regions; detailed_placement}
source flow/stages/eco_repair.tcl

top_report_cells 10_eco
stage_save 10_eco
