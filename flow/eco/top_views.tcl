# ============================================================================
# top_views.tcl  Abstract and timing view of the ECO'd top
# ============================================================================

source flow/qsf_top/procs.tcl

set corner  $::env(FLOW_CORNER)
set out_dir $stage_dir/views
file mkdir $out_dir

# One corner a session, as for the release's views, and the constraints
# without the input driver, which the model writer would add to every arc.
set ::timing_view 1
top_open 12_eco $corner
read_spef $stage_dir/12_eco.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
