# ============================================================================
# qsf_top_shift.sdc  Top constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift both clocks run at 100 MHz in phase, so chains that pass from a
# ring station to core registers are timed as one domain.

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM view is typical only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells -quiet */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The tester's side gets half the shift period on every port, resets too.

source /opt/signoff/sdc.tcl

set scan_core_inputs {}
set scan_ring_inputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend [expr {$chain % 2 ? "scan_core_inputs" : "scan_ring_inputs"}] "scan_in\[$chain\]"
}

set core_inputs  [concat [get_ports -filter "direction == input" hp*] [get_ports core_rst_n] [get_ports $scan_core_inputs]]
set core_outputs [concat [get_ports -filter "direction == output" hp*] [get_ports scan_out*]]
set ring_inputs  [concat [get_ports {ring_rst_n ring_in_valid ring_in_data*}] [get_ports $scan_ring_inputs]]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs
