# ============================================================================
# clock.tcl  Slice clock trees for core_clk and ring_clk
# ============================================================================

# Clock wires are priced on M5, which is near what the trunks get, in place
# of the platform's mean wire.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Skew is bounded, or the builder spends it on data paths. Registers on port
# paths must stay within 30 ps of the mean arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
    -max_skew 25 -sink_clustering_size 24
