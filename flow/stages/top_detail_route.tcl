# ============================================================================
# top_detail_route.tcl  Top stage 10: detailed routing on M2 to M7
# ============================================================================

source flow/qsf_top/procs.tcl

top_open 9_global_route

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/10_route_drc.txt -verbose 1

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
