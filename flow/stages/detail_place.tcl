# ============================================================================
# detail_place.tcl  Stage 5: port buffers, design repair, legal placement
# ============================================================================

source flow/lib/stage.tcl

stage_open 4_scan_stitch

estimate_parasitics -placement
buffer_ports
stage_repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report_timing 5_detail_place
report_design_area

stage_save 5_detail_place
