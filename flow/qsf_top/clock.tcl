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

# ----------------------------------------------------------------------------
# ring_clk in phase with core_clk inside the slices
# ----------------------------------------------------------------------------
# Both clocks pulse together in scan shift and capture, and the slices time
# their paths between the two as one domain. The ring tree is far shallower
# than the core tree, so buffers at its root delay it until, by the
# placement estimate, it leads the core clock inside the slices by at most
# 150 ps at SS. The routed trees put ring_clk 45 to 70 ps later than that
# estimate, and 30 ps less again at FF. Shift hold inside the slices needs
# a lead of about 20 to 140 ps at FF: with four buffers (estimate 115 ps)
# the lead at slices 2 and 3 fell to 15 ps at FF and their acknowledge
# synchronizers missed hold by 4.4 ps in flat timing, so the stop is at
# 150 ps, one buffer fewer.

proc top_inside_arrival {clock} {
    global slice_master
    set insertion [top_view_insertion $clock SS]
    set times {}
    foreach inst [get_cells -filter "ref_name == $slice_master"] {
        lappend times [expr {[clock_latency [get_pins [get_full_name $inst]/$clock] SS $clock] + $insertion}]
    }
    clock_mean $times
}

estimate_parasitics -placement
set ring_port [lindex [[[ord::get_db_block] findBTerm ring_clk] getBPins] 0]
set ring_x    [expr {[[$ring_port getBBox] xMin] / 1000.0}]
set ring_gap  [expr {[top_inside_arrival core_clk] - [top_inside_arrival ring_clk]}]
puts "ring_clk ahead of core_clk inside the slices: [format %.1f $ring_gap] ps"
for {set count 0} {$ring_gap > 150 && $count < 40} {incr count} {
    insert_buffer -net ring_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ring_delay \
        -net_name ring_clk_delay -location [list $ring_x [expr {2.0 + 0.27 * $count}]]
    estimate_parasitics -placement
    set ring_gap [expr {[top_inside_arrival core_clk] - [top_inside_arrival ring_clk]}]
}
puts "ring_clk delay: $count buffers, ring_clk [format %.1f $ring_gap] ps ahead of core_clk inside the slices"
