# ============================================================================
# top_final.tcl  Top stage 11: fillers, final database and parasitics
# ============================================================================

source flow/qsf_top/procs.tcl

top_open 10_eco

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $kit_fill
global_connect
check_placement -verbose

set violations [stage_route_violations $report_dir/11_final_drc.txt]
puts "router violations with fillers: $violations"
if {$violations} {
    error "$violations router violations with the fillers in place"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. The netlist
# leaves the fillers out.

write_db $stage_dir/11_final.odb
write_def $stage_dir/11_final.def
write_verilog -remove_cells $kit_fill $stage_dir/11_final.v

extract_parasitics -ext_model_file $kit_rc_rules
write_spef $stage_dir/11_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

top_report_cells 11_final
