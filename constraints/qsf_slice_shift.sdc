# ============================================================================
# qsf_slice_shift.sdc  Slice constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift both clocks run at 100 MHz in phase, so the chain that passes from
# the ring station to core registers is timed as one domain.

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The tester's side gets half the shift period on every port but the scan
# ports, which follow below.

source /opt/signoff/sdc.tcl

set core_inputs  [get_ports {core_rst_n slice_id* req_valid req_data* req_port* rsp_ready snp_ready cmp_valid cmp_data* scan_in[1]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_port* snp_valid snp_data* cmp_ready scan_out*}]
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[0]}]
set ring_outputs [get_ports {ring_rst_out_n ring_out_valid ring_out_data*}]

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

# The scan ports reach the top's south edge, whose own scan ports also give
# the tester half the period: flat timing (the physical design document,
# section 10.3) found the top using up to 5,880 ps of the cycle outside the
# slice, so these ports get 6,000 ps.
set_input_delay  {*}$core -max 6000 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring -max 6000 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 6000 [get_ports scan_out*]
