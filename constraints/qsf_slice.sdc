# ============================================================================
# qsf_slice.sdc  Slice constraints, functional mode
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

# The slice's timing views are written without a driver, because the model
# writer counts the clock port's driving cell into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM view is typical only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
# The spine station at the next pair launches each input and takes each output
# in the next cycle, with no register between it and the slice. Its wire
# segment of up to 400 um costs about 360 ps at the slow corner, plus about
# 50 ps clock to output and 200 ps of repeaters and skew, so inputs arrive
# 611 ps (55%) into the cycle.
# Every slice output is registered. Flat timing across both levels (the
# physical design document, section 10.3) found that the segment back to the
# station, its gates and its setup take up to 668 ps (cmp_ready), so outputs
# get 700 ps (63%) outside the slice; inputs keep 611 ps, of which the top
# uses up to 580.

source /opt/signoff/sdc.tcl

set core_inputs  [get_ports {core_rst_n req_valid req_data* req_port* rsp_ready snp_ready cmp_valid cmp_data* scan_in[1]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data* rsp_port* snp_valid snp_data* cmp_ready scan_out*}]

set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 611 $core_inputs
set_input_delay  {*}$core -min 0   $core_inputs
set_output_delay {*}$core -max 700 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs

# slice_id is tied at the top and never switches, so it is taken to arrive
# 10 ps after the clock edge.
set_input_delay  {*}$core -max 10  [get_ports slice_id*]
set_input_delay  {*}$core -min 0   [get_ports slice_id*]

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------
# The ring has one station a cycle, so its ports take the same shares of the
# 10 ns period. Chain 0 starts in the ring station, so scan_in[0] is here.

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[0]}]
set ring_outputs [get_ports {ring_rst_out_n ring_out_valid ring_out_data*}]

set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 5500 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends at the first
# stage of a qsf_sync or at data held steady behind a synchronized request,
# so each direction gets a bound of one core_clk period in place of a clock
# group, and its hold check goes.

# ring station request and held write data into the core registers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is meaningless between unrelated edges
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core acknowledge and held read data into the ring station
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold is meaningless between unrelated edges
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The station's ring reset also enters a qsf_sync in core_clk. It reaches the
# port 5,500 ps into the ring cycle, so its bound is that plus a core period.
set_max_delay 6611 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
