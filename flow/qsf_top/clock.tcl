# ============================================================================
# clock.tcl  Top clock trees balanced to the slices' insertion
# ============================================================================

# The long branches run up the spine on M7, so clock wire is priced there.
set_wire_rc -clock -layer M7

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# The builder reads each slice's insertion from its view's clock tree paths
# and balances the top's registers against the registers inside the slices.
# Sign-off holds clock pins to 60 ps of slew at the typical corner; the tree
# is built at the slow one, where edges are about a quarter slower.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R \
    -max_skew 30 -sink_clustering_size 24 -max_sink_slew 75
