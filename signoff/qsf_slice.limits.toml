# qsf_slice: directory slice, hardened partition (eight copies)
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% budget; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5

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

# Port budgets of the slice are derived from flat timing and stand in its own SDC.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_slice_throughput"  # requests a cycle, one in four an insert
min = 0.5

# outline frozen at RTL freeze: 130.464 x 190.080 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24799.0
