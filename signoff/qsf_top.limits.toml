# qsf_top: spine and eight slices
kind = "block"
kit = "asap7"
cells = 30000                      # the top's own cells: twice the planned 15,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% budget; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host ports: the agent abuts the south edge
[[timing.port]]
name = ["hp*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register ring: crosses the die
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and held test inputs
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_far_slice_latency_cycles"
max = 12

[[goal]]
figure = "bench_slice_throughput"  # at the farthest slice, one request in four an insert
min = 0.5

# die frozen at RTL freeze: 330.480 x 816.480 um (four pairs of slices, spine, south strip)
[[goal]]
figure = "die_area_um2"
max = 269831.0
