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
top_budget_slices {SS FF}

# Shift scenes time the slices by their own view of the corner.
proc top_eco_views {corner} {
    global slice_views
    concat [kit_liberty $corner] $slice_views/qsf_slice_[string tolower $corner].lib
}
eco_add_modes top_eco_views

# After each extraction and each reading of the functional constraints,
# every mode's constraints are read again, so that the port delays count
# from the register nearest the mean on the extracted wires, as at sign-off,
# and then move to the flat reference; slews are held to the top's own bar.
# The shared repair rounds call these two commands, which the top extends
# here.
proc top_eco_constraints {} {
    global eco_scenes eco_slew_bar design_modes
    set modes {}
    foreach item $eco_scenes {
        lassign $item scene mode corner
        dict lappend modes $mode $scene $corner
    }
    dict for {mode scene_corners} $modes {
        set_mode $mode
        read_sdc -mode $mode [dict get $design_modes $mode]
        top_flat_reference $scene_corners $mode
        set_max_transition $eco_slew_bar [current_design]
    }
    set_mode func
}
rename eco_extract eco_extract_wires
proc eco_extract {file} {
    eco_extract_wires $file
    top_eco_constraints
}
# Setup repair takes the options that the build's ECO settings give, which
# keep a round's change small enough for detailed routing.
set eco_setup_options {}
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
    source $::env(FLOW_ECO_HOOK)
}
rename repair_timing repair_timing_any
proc repair_timing {args} {
    global eco_setup_options
    if {"-setup" in $args} {
        lappend args {*}$eco_setup_options
    }
    repair_timing_any {*}$args
}
rename stage_repair_design stage_repair_design_once
proc stage_repair_design {args} {
    stage_repair_design_once {*}$args
    top_eco_constraints
}

# New cells join the fence in which the repair put them before they are
# legalized.
set eco_legalize {top_join_regions; detailed_placement}
source flow/stages/eco_repair.tcl

top_report_cells 10_eco
stage_save 10_eco
