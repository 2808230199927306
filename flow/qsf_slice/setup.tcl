# ============================================================================
# setup.tcl  qsf_slice layout settings
# ============================================================================

set design               qsf_slice
set design_sdc           constraints/qsf_slice.sdc
set design_modes         {func constraints/qsf_slice.sdc shift constraints/qsf_slice_shift.sdc}
set held_ports           {scan_en}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline follows from the starting utilization of the synthesized
# netlist, SRAMs included, at an aspect of 160 by 110 um, so that four pairs
# stack to the die. Widths are multiples of 0.432 um (eight sites, nine M5
# tracks) and heights of 2.16 um (eight rows, 45 M4 tracks), so a mirrored
# copy keeps every pin on a track.

set outline_utilization  0.53
set outline_aspect       1.455
set outline_x_grid       0.432
set outline_y_grid       2.16

# The outline is frozen with the RTL and the pin order. The derivation above
# gave exactly this size for the final netlist, at 52.4% starting utilization,
# and is still reported beside it.
set frozen_outline       {130.464 190.080}
set core_margin          1.08

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

set sram_count           8
set sram_channel         8.1
set sram_halo            0.54

# Back-to-back SRAMs stand at least 0.054 um apart. At 0.02 um their M4
# obstructions broke the M4 spacing rule of 0.024 um.
set sram_back_gap        0.054
set sram_clock_pocket    1.62

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_file             pins/qsf_slice.pins
set pin_layer            M4
set pin_pitch_tracks     5
set pin_gap_tracks       12
set pin_length           0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_layer           M5
set grid_strap_width     0.12
set grid_strap_pitch     1.344
# The offset keeps every M5 strap clear of the SRAMs' signal pin columns: a
# strap that ends over the last 0.1 um of a supply pin gets a via whose M4
# lies under 40 nm from the pins (M4.S.2, at 0.504 beside SRAMs 2 and 6).
set grid_strap_offset    0.264

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set route_layers         M2-M5
set clock_layers         M4-M5
set tap_distance         25
set place_density        0.62
set hold_margin          10
