# ============================================================================
# detail_route.tcl  Stage 10: detailed routing on M2 to M5
# ============================================================================

source flow/lib/stage.tcl

stage_open 9_global_route {SS FF}
set_extraction_rules_file $kit_rc_rules

lassign [split $route_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_options -output_drc $report_dir/10_route_drc.txt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Nets that repair buffered after global routing had no slew check against
# their real wires, and a few broke the 320 ps limit once routed. The held
# ports are freed, as for every design repair.

stage_free_held_ports
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $kit_rc_rules] \
    -design_args {-slew_margin 10 -cap_margin 10} \
    -route_args $route_options
stage_hold_ports_again

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A route that leaves violations is kept for study under another name, so
# that make does not take it for a finished stage.
set violations [stage_route_violations $report_dir/10_route_check.txt]
puts "router violations: $violations"
if {$violations} {
    write_db $stage_dir/10_detail_route_failed.odb
    error "$violations router violations remain"
}

set antenna_faults [check_antennas -report_file $report_dir/10_antenna.txt]
if {$antenna_faults} {
    error "$antenna_faults antenna violations on the routed wires"
}

stage_save 10_detail_route
