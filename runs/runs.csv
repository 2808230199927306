run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice-p1,5_detail_place,-170.1,-226961,5.5,-,-,14040,first RTL; no setup repair at placement
slice-p2,5_detail_place,-160.5,-188834,17.5,-,-,14175,setup repair before legalizing in the same session
slice-p3,5_detail_place,-158.3,-180510,17.5,-,-,14212,setup repair after legalizing in the same session
slice-p4,6_place_repair,-69.8,-65914,24.3,-,-,13993,repair in its own session; worst from slice_id
slice-p5,6_place_repair,58.1,0,16.8,-,-,13942,slice_id static at 0 ps; early check refused the 0 ns budget
slice-p6,6_place_repair,57.9,0,17.0,-,-,13841,slice_id at 10 ps; synchronizer stages apart on the chains
slice-p7,6_place_repair,59.3,0,18.5,-,-,13845,synchronizers found through their reset gates
slice-p8,7_clock,28.8,0,17.7,-,-,13872,straps on M5 tracks; first clock tree; placement +50.7 ps
slice-p9,6_place_repair,47.1,0,17.3,-,-,13817,M5 straps every 1.344 um
slice-p10,7_clock,20.8,0,18.1,-,-,13867,later RTL of 49723 cells; placement +55.8 ps
slice-p11,6_place_repair,47.1,0,19.1,-,-,-,RTL of 50865 cells; RTL edited during the run; equivalence gave no answer
slice-p12,6_place_repair,61.1,0,17.7,-,-,15148,RTL of 59282 cells; synthesis and equivalence read one RTL copy; equivalent
slice-p13,6_place_repair,39.1,0,20.0,-,-,14700,RTL of 55640 cells; final scripts; equivalent; checks pass
top-p1,5_detail_place,-312.7,-6117,56.1,-,-,-,top on a scratch slice abstract; station fence only; strip logic drifted up the spine
top-p2,5_detail_place,-748.7,-634338,22.8,-,-,-,strip fence added; gates on the stations' outputs left in the strip
top-p3,6_place_repair,-119.2,-15116,47.0,-,-,-,station fence grown around its registers; scan ports false in func; return round trip through the strip
top-p4,6_place_repair,-149.2,-13960,48.9,-,-,-,return fence halfway up the spine; arbiter gates left in the strip
top-p5,6_place_repair,-280.5,-890,47.2,-,-,-,fences take the gates between their registers; request decode left in the strip
top-p6,6_place_repair,69.8,0,48.8,-,-,-,fences also take the gates from and to the slices and stations
top-p7,6_place_repair,-343.0,-2288,-120.3,-,-,-,slice views with their clock tree; insertion counted twice by an added latency
top-p8,6_place_repair,56.8,0,47.9,-,-,-,slice views with their clock tree as given
top-p9,6_place_repair,48.9,0,46.0,-,-,3848,RTL of 17593 cells; make place-top; checks pass
top-p9,7_clock,23.2,0,10.2,-,-,3998,first top clock tree balanced to the slices' insertion
top-p9,8_global_route,-22.9,-41,11.9,0,-,5134,13394 crosstalk buffers on nets into and over the slices; 150% demand at the return fence
top-p10,8_global_route,1.3,0,11.9,0,-,-,scratch trial of top-p9 without the crosstalk buffering; 314 buffers
top-p11,6_place_repair,-9.3,-9,49.8,-,-,3844,RTL of 17544 cells; same flow as top-p9; return loop 9 ps short
top-p11,7_clock,-23.6,-31,10.0,-,-,4520,top registers 40 ps ahead of the slices' registers
top-p11,8_global_route,-56.6,-193,-2.3,1,-,5722,15383 crosstalk buffers; one gcell edge short in the strip; snoop lanes of pair 3 detour
slice-r1,8_global_route,-,-,-,128018,-,-,RTL of 55174 cells; scan chains ordered across stripes; global route 1.21 mm of wire; failed
slice-r2,8_global_route,-,-,-,471,-,-,chains in stripe order; overflow in the channel of SRAMs 6 and 7; failed
slice-r3,9_detail_route,-,-,-,0,2,-,channels blocked; router check: M4 spacing between back-to-back SRAMs; failed
slice-r4,10_final,14.9,0,9.8,0,0,-,first routed slice; func met; shift hold -216.2 ps on 38 ends; 3 slew violations
slice-r5,11_final,8.5,0,10.2,0,0,-,shift hold stage; 10 slew violations after routing; SRAM clk slew 57.2 ps at TT
slice-r6,11_final,8.2,0,10.9,0,0,-,SRAM clock pockets and routed repair; timing met; floorplan check lost chain 1
slice-r7,11_final,7.9,0,10.5,0,0,13844,RTL of 51797 cells; CKINVDC off data; timing met; sign-off: 22 slew violations in the scan_en tree
slice-r8,11_final,4.5,0,10.4,0,0,13848,scan_en freed for design repair; five sign-off groups pass; checks and equivalence pass
slice-r9,11_final,28.1,0,10.7,0,0,13853,OpenROAD commands alone; no routed repair; five sign-off groups pass; checks and equivalence pass
slice-s1,11_final,46.0,0,10.4,0,0,24799,first whole sign-off run: 28 checks pass; record has no row yet
top-g1,9_global_route,-90.8,-752,3.2,0,-,5023,crosstalk buffers off: 34438 top cells; ready loops between slices through the return arbiters
top-r1,10_detail_route,-86.4,-2044,-13.6,0,153283,6586,return lane skids; fence of 13489 cells at pair 1; router stopped after two passes
top-r2,9_global_route,-,-,-,11400,-,-,return logic spread along the strip; overflow 242% at the spine base; failed
top-r3,9_global_route,-,-,-,17688,-,-,return fence at the spine base; overflow 370%; pair 1 lanes -138.6 ps at the tree; failed
top-r4,10_detail_route,-90.8,-752,3.2,0,11867,5023,no skids on the narrow spine for comparison; stopped after six passes
top-r5,11_final,41.1,0,7.7,0,0,5784,spine 65.232 um (35% of tracks for wires) and strip at 20%; first routed top; SPEF timing
slice-s2,11_final,46.0,0,10.4,0,0,24799,whole sign-off: SIGNOFF PASS (29 checks)
top-s1,11_final,42.3,0,7.6,0,-,5784,first whole top sign-off: every finished check passes but ir (8.35%/8.55%) and mutants (old testbench); DRC unfinished at the stop
slice-r10,11_final,39.1,0,10.2,0,0,-,slice port budgets from flat timing (outputs 700 ps in func; scan ports 6000 ps in shift); SPEF timing
slice-s3,11_final,50.0,0,9.9,0,0,24799,derived budgets (outputs 700 ps, scan ports 6000 ps); whole sign-off: SIGNOFF PASS (28 checks)
top-r6,11_final,27.6,0,5.2,0,0,5532,clock tree with the fences down (343 buffers); M7 straps 5.4 um; M8/M9 mesh 10.8 um; bump pads; sign-off slack and IR 0.73%/0.62% pass
top-r7,9_global_route,52.8,0,12.6,0,-,-,trial: ring_clk delayed at its root (branch top-ring-delay); flat shift hold fails the other way (-44.3 ps SS); not taken
top-r8,11_final,41.1,0,10.0,0,0,-,trial: ring_clk root delay to a 130 ps lead (branch top-ring-delay); flat shift hold inside the slices meets; sign-off slack and electrical pass; not taken
top-s2,11_final,27.6,0,5.2,0,-,5532,whole top sign-off of top-r6: every finished check passes but ir (stale pending row only); stopped after 180 of 558 DRC windows
top-d1,11_final,-,-,-,-,36,-,DRC of top-r6 alone (-j 12): 36 M4.S.2 markers beside the pins of SRAMs 2 and 6 inside the slices
slice-r12,11_final,21.3,0,10.1,0,0,-,reset guard and review fixes; M5 straps off the SRAM pin columns (offset 0.264 um); ECO stage found nothing to fix
slice-s4,11_final,38.1,0,9.6,0,0,-,whole slice sign-off of slice-r12: SIGNOFF PASS (28 checks; 39.94 mW; IR 0.058%; mutants 27/30 and 16/20)
eco-e1,10_eco,-,-,-,-,0,-,ECO stage on the routed slice-r10 and top-r6: clean databases unchanged; damaged ones from -480.7/-288.2 ps to +6.8/+9.3 ps
top-r10,11_final,14.8,0,11.8,0,0,-,ring_clk delay stops at 150 ps; reset pipe up the spine; repair_design with slew margin; ECO mended -18.6 ps and 16 slews; three output budgets over in flat timing
top-r11,11_final,6.5,0,1.8,0,0,-,the slices' output arcs timed at their budget share in repair; ECO mended -11.4 ps; flat timing passes with every budget held
top-s3,11_final,-,-,-,-,-,-,whole top sign-off of top-r11 cut off when the machine was shut down after 159 of 558 DRC windows; every finished check had passed
handoff-h1,11_final,-,-,-,-,-,-,make handoff from a clean clone of 3a86b35: 12 slice and 15 top files; netlists equal to those of signoff-m1
slice-s5,11_final,38.1,0,9.6,0,0,8097,make signoff of b7f4c55 (signoff-m1): SIGNOFF PASS with 28 checks; figures equal to slice-s4's
top-s4,11_final,104.4,0,-6.3,0,0,5710,make signoff of b7f4c55 (signoff-m1): SIGNOFF FAIL on one shift FF hold at scan_in[17]; DRC clean on 558 windows; IR 0.726%; 330.71 mW
top-r12,10_eco,67.0,0,12.5,0,-,-,ECO repairs hold below 12 ps to 15 ps; sign-off slack and electrical pass with --only; worst slew 314.5 ps of 320
slice-s6,11_final,38.1,0,9.6,0,0,8097,make signoff of 14cfdc6 (signoff-m2): SIGNOFF PASS with 28 checks
top-s5,11_final,67.0,0,12.5,0,0,5710,make signoff of 14cfdc6 (signoff-m2): SIGNOFF PASS with 29 checks; IR 0.726%; 330.71 mW; flat timing and every own check pass
handoff-h2,11_final,-,-,-,-,-,-,hand-off files of the layouts of signoff-m2 (slice-r12 and top-r12): view checks pass; latency 11 cycles on the netlists
slice-s7,11_final,38.1,0,9.6,0,0,8097,signoff run --release on the build of signoff-m2 (14cfdc6): SIGNOFF PASS with 29 checks; record passes on 17 figures
slice-s8,11_final,38.1,0,9.6,0,0,8097,make signoff --release of b0ba7bb (signoff-m3): SIGNOFF PASS with 29 checks under the release bars; mutants 28 of 30 and 17 of 20
top-s6,11_final,67.0,0,12.5,0,0,5710,make signoff --release of b0ba7bb (signoff-m3): SIGNOFF PASS with 30 checks under the release bars; record passes; flat timing and every own check pass
handoff-h3,11_final,-,-,-,-,-,-,make handoff of the release build (b0ba7bb): 12 slice and 15 top files; view checks pass; latency 11 cycles on the netlists
bench-t1,-,-,-,-,-,-,-,top bench coverage and mutants at d55a760 with engine_race: 27 of 30 and 18 of 20 caught (top-s6: 15 of 20)
bench-t2,-,-,-,-,-,-,-,top bench coverage and mutants at cea9a5d with the slice-5 race: 28 of 30 and 18 of 20 caught
top-e1,12_eco,67.0,0,12.5,-,0,-,ECO 1 slew margin on the routed release: 3 buffers and 1 size on 8 nets; worst slew 287.5 ps of the 288 ps bar at SS; frozen; slice views of the release
slice-e1,12_eco,39.0,0,10.1,-,0,-,ECO 1 EVICTIONS on the routed release slice: 138 cells in free sites; neighbours held; 197 nets rerouted; none moved or removed
eco-d1,12_eco,-,-,-,-,0,-,DRC draws over the slice ECO: the default draw and seeds 2 4 6 cover 138 of 138 new cells and 8118 of 8118 new segments
slice-s9,12_eco,-,-,-,-,-,-,whole sign-off of the slice ECO at bf96093 (signoff-m4): FAIL parasitics on 141 nets of new gates with bare brackets in their names
slice-s10,12_eco,39.8,0,9.6,0,0,8117,whole sign-off of the slice ECO at a8db9ad (signoff-m4): SIGNOFF PASS with 29 checks; frozen 0 changes; mutants 28 of 30 and 17 of 20
top-s7,12_eco,-,-,-,-,-,-,whole sign-off of the top ECO (signoff-m4): 15 checks passed when the machine was shut down; no verdict
slice-s11,12_eco,39.8,0,9.6,0,0,8117,record run of the slice ECO at b589582 (signoff-m5): SIGNOFF PASS with 29 checks; mutants 29 of 30 and 17 of 20
top-s8,12_eco,67.0,0,12.5,0,0,5719,record run of the top ECO at b589582 (signoff-m5): SIGNOFF PASS with 30 checks; worst slew 287.5 ps of 288; 3 added 1 resized
top-x1,10_eco,-85.7,-3788.9,11.8,-,1352,-,trial layout of b26a088 before the slice mends: the ECO's first round left 1352 router violations; not a result
slice-r13,11_final,46.5,0,9.7,0,0,8272,new layout of 9e6614d (EVICTIONS and the walk and queue mends) by the release flow; ECO stage changed nothing
top-r13,11_final,5.6,0,14.7,0,0,5687,new layout against slice-r13's views; ECO mended -35.7 ps and 29 slews in one round: 165 added 144 resized 421 nets
slice-s12,11_final,45.0,0,9.3,0,0,8272,make signoff --record of 9e6614d (signoff-m6): SIGNOFF PASS with 28 checks; mutants 29 of 30 and 16 of 20
top-s9,11_final,48.7,0,10.7,0,0,5687,make signoff --record of 9e6614d (signoff-m6): SIGNOFF PASS with 29 checks; worst slew 319.5 ps; flat timing fails shift FF hold -10.4 ps and two input budgets
bench-t3,-,-,-,-,-,-,-,slice bench coverage and mutants at 4aa76e8 with queue_full and two_walks: 28 of 30 and 18 of 20 caught; 98 and 108 caught
top-r14-t1,9_global_route,-52.0,-1984.7,10.2,0,-,5812,first trial of the repaired top flow: port delays moved on the tree's global-route estimate (66 ps at core_clk); stopped in detailed routing
top-r14-t2,10_eco,-,-,-,0,4261,-,second trial: ECO round 2 closed -1.0 ps with 1184 buffers and left 4261 router violations
top-r14,11_final,2.9,0,15.5,0,0,5797,repaired top flow of 68345b3 (the ECO's setup options then written in its stage script): global route +3.5 ps; ECO from -86.1 ps and 712 slews over 240 ps to +2.9 ps in two rounds: 337 added 340 resized 1011 nets
slice-s13,11_final,45.0,0,9.3,0,0,8272,signoff --record on slice-r13 with queue_full and two_walks in the bench list (signoff-m7): SIGNOFF PASS with 28 checks; figures equal slice-s12's
top-s10,11_final,14.1,0,14.8,0,0,5797,signoff --record on top-r14 (signoff-m7): SIGNOFF PASS with 29 checks; worst slew 278.0 ps; flat timing passes with every budget held
slice-s14,11_final,45.0,0,9.3,0,0,8272,make signoff --release of 332bd39 (signoff-m8): SIGNOFF PASS with 29 checks under the release bars; mutants 29 of 30 and 18 of 20
top-s11,11_final,14.1,0,14.8,0,0,5797,make signoff --release of 332bd39 (signoff-m8): SIGNOFF PASS with 30 checks under the release bars; flat timing and every own check pass
handoff-h4,11_final,-,-,-,-,-,-,hand-off files of the layouts of signoff-m8: view checks pass; latency 11 cycles; top func SDC reads -19.48 ps setup at SS
