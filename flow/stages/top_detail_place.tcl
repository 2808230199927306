# ============================================================================
# top_detail_place.tcl  Top stage 5: port buffers, repair, legal placement
# ============================================================================

source flow/qsf_top/procs.tcl

top_open 4_scan_stitch

top_spread_reset_pipe

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 15
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

top_join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 5_detail_place
top_report_paths 5_detail_place 40
top_report_cells 5_detail_place
report_design_area

stage_save 5_detail_place
