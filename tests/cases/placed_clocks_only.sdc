# ============================================================================
# placed_clocks_only.sdc  Slice clocks without port budgets
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
