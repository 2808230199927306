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
