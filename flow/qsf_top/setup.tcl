# ============================================================================
# setup.tcl  qsf_top layout settings
# ============================================================================

set design               qsf_top
set design_sdc           constraints/qsf_top.sdc
set design_modes         {func constraints/qsf_top.sdc shift constraints/qsf_top_shift.sdc}
set held_ports           {scan_en}

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

set slice_master         qsf_slice
set slice_views          $::env(SLICE_VIEWS)
set slice_lef            $slice_views/qsf_slice.lef

# The slice's core_clk ports and the time the top may take after an output
# and up to an input (qsf_slice.sdc: core_clk period, setup uncertainty,
# output and input budgets).
set slice_output_ports   {req_ready rsp_valid rsp_data* rsp_port* snp_valid snp_data* cmp_ready}
set slice_output_budget  700
set slice_input_ports    {core_rst_n req_valid req_data* req_port* rsp_ready snp_ready cmp_valid cmp_data*}
set slice_input_budget   611
set core_period          1111
set core_uncertainty     30

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Slices stand on a 2.16 um grid in y (eight rows, 45 M4 tracks) and on a
# 0.432 um grid in x (eight sites, nine M5 tracks).

set grid_x               0.432
set grid_y               2.16
set die_margin           2.16
set core_margin          1.08

# The die is frozen with the RTL and the pin order. The floorplan derives it
# from the slice's outline, the spine's wires and the strip's cells as
# before, and stops if the two differ.
set frozen_die           {330.480 816.480}
set pair_count           4
set pair_channel         8.64
set slice_halo           1.08

# ----------------------------------------------------------------------------
# Spine, south strip and fences
# ----------------------------------------------------------------------------
# The spine is sized by the wires that it carries at its base, on the
# vertical layers, and the strip by the wires of the west ports on the
# horizontal layers or by its cells, whichever needs more. The spine's wires
# get 35% of its tracks and the strip's cells 20% of its area. At 50% and
# 35%, detailed routing left thousands of shorts at the spine base and around
# the return fence, whose cells and pins share the spine with the wires.

set spine_layers         {M3 M5 M7}
set spine_track_share    0.35
set strip_layers         {M4 M6}
set strip_track_share    0.5
set strip_utilization    0.2
set station_pattern      gen_far*
set return_patterns      {u_rsp_arbiter.gen_port*.u_arbiter.* u_rsp_arbiter.gen_port*.stage_*
                          u_rsp_arbiter.gen_lane* u_rsp_arbiter.lane_ready*
                          u_snoop_arbiter.gen_port*.u_arbiter.* u_snoop_arbiter.gen_port*.stage_*
                          u_snoop_arbiter.gen_lane* u_snoop_arbiter.lane_ready*}
set spine_pattern        reset_pipe*
set fence_density        0.45

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_file             pins/qsf_top.pins
set pin_layer            M5
set pin_pitch_tracks     4
set pin_gap_tracks       12
set pin_length           0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.018
set slice_strap_layer    M6
set slice_strap_width    0.288
set slice_strap_pitch    4.32
set strap_layer          M7
set strap_width          0.544
set strap_pitch          5.4
set mesh_layers          {M8 M9}
set mesh_width           1.6
set mesh_pitch           10.8
set via_pitch_m6_m7      0.078
set via_pitch_m8_m9      0.114

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set route_layers         M2-M7
set clock_layers         M4-M7
set tap_distance         25
set place_density        0.55
set scan_chain_ports     {16 17}
set hold_margin          10
