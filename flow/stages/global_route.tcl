# ============================================================================
# global_route.tcl  Stage 9: global routes, repair on their wires
# ============================================================================

source flow/lib/stage.tcl

stage_open 8_shift_hold {SS FF}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Overflow stops the stage here, ahead of detailed routing.

global_route -congestion_report_file $report_dir/9_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup
stage_repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_congestion_repair.rpt
check_placement -verbose

# ASAP7's rules hold no antenna ratios, so this only confirms that.
set antenna_faults [check_antennas -report_file $report_dir/9_antenna.txt]
if {$antenna_faults} {
    error "$antenna_faults antenna violations on the global routes"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report_timing 9_global_route
report_design_area

write_guides $stage_dir/9_global_route.guide
stage_save 9_global_route
