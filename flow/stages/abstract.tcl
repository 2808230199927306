# ============================================================================
# abstract.tcl  Slice LEF abstract and timing view of one corner
# ============================================================================

source flow/lib/stage.tcl

set stage   $::env(FLOW_STAGE)
set corner  $::env(FLOW_CORNER)
set out_dir $stage_dir/views
file mkdir $out_dir

# One corner's Liberty a session: with several loaded, the fast view took the
# slow clock-to-output.
stage_read_views $corner
read_db $stage_dir/$stage.odb

set ::clock_tree_built [stage_has_tree $stage]
set ::timing_view 1
stage_settings

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[file exists $stage_dir/$stage.spef]} {
    read_spef $stage_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
