# ============================================================================
# qsf_top.sdc  Top constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, which also keeps every clock gate's
# test enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The hand-off timing views are written without a driver, because the model
# writer counts the clock port's driving cell into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM view is typical only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells -quiet */fakeram_256x64]

# ----------------------------------------------------------------------------
# Host ports
# ----------------------------------------------------------------------------
# The agent abuts the south edge and takes 445 ps of each cycle on its side.

source /opt/signoff/sdc.tcl

# Chain 0 of every slice and of the top starts in a ring station, so the even
# scan inputs belong to ring_clk.
set scan_core_inputs {}
set scan_ring_inputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend [expr {$chain % 2 ? "scan_core_inputs" : "scan_ring_inputs"}] "scan_in\[$chain\]"
}

set host_inputs  [get_ports -filter "direction == input" hp*]
set host_outputs [get_ports -filter "direction == output" hp*]

set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 445 $host_inputs
set_input_delay  {*}$core -min 0   $host_inputs
set_output_delay {*}$core -max 445 $host_outputs
set_output_delay {*}$core -min 0   $host_outputs

# Scan ports are driven by the tester and get half the period.
set_input_delay  {*}$core -max 555 [get_ports $scan_core_inputs]
set_input_delay  {*}$core -min 0   [get_ports $scan_core_inputs]
set_output_delay {*}$core -max 555 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# Scan data moves only in shift mode, which qsf_top_shift.sdc times at
# 10 ns. Here scan_en holds every chain still, and the slices' chains run
# from the south edge to the far pair, which no cycle of core_clk covers.
set_false_path -from [get_ports scan_in*]
# as above, for the chain ends
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------------
# The ring crosses the die, so it has half of its 10 ns period outside.

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

set_input_delay  {*}$ring -max 5000 [get_ports $scan_ring_inputs]
set_input_delay  {*}$ring -min 0    [get_ports $scan_ring_inputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is synchronized in its own domain by qsf_reset_sync, whose
# clear is asynchronous. The bound keeps the release within a cycle of the
# domain, and no hold check applies to an input without a clock.

# core reset into its synchronizer's clear
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous input: no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]

# ring reset into its synchronizer's clear
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# asynchronous input: no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every handshake with the core registers
# lies inside a slice, whose own constraints bound it. At this level one
# path runs between them: the ring's reset stretch into the qsf_sync that
# holds the slices' core reset, so ring_clk to core_clk gets a bound of one
# core_clk period in place of a clock group, and its hold check goes.

# ring reset stretch into the slices' core reset hold
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is meaningless between unrelated edges
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
