name,figure,value
qsf_slice,bench_evict_all_throughput,0.49
qsf_slice,bench_slice_throughput,0.597
qsf_slice,cell_area_um2,8271.57
qsf_slice,core_area_um2,24110.9
qsf_slice,die_area_um2,24798.6
qsf_slice,excepted_endpoints,187
qsf_slice,exceptions,7
qsf_slice,hold_slack_ns,0.009343
qsf_slice,max_delays_ns,7.722
qsf_slice,period_ns,1.111
qsf_slice,power_mw,40.0343
qsf_slice,setup_slack_ns,0.04497
qsf_slice,synth_cells,51892
qsf_slice,timed_endpoints,35424
qsf_slice,wire_length_um,443227
qsf_slice_eco,bench_evict_all_throughput,0.481
qsf_slice_eco,bench_slice_throughput,0.606
qsf_slice_eco,cell_area_um2,8116.73
qsf_slice_eco,core_area_um2,24110.9
qsf_slice_eco,die_area_um2,24798.6
qsf_slice_eco,excepted_endpoints,187
qsf_slice_eco,exceptions,7
qsf_slice_eco,hold_slack_ns,0.009639
qsf_slice_eco,max_delays_ns,7.722
qsf_slice_eco,period_ns,1.111
qsf_slice_eco,power_mw,39.805
qsf_slice_eco,setup_slack_ns,0.03979
qsf_slice_eco,synth_cells,50851
qsf_slice_eco,timed_endpoints,35096
qsf_slice_eco,wire_length_um,438068
qsf_top,bench_far_slice_latency_cycles,11
qsf_top,bench_slice_throughput,0.589
qsf_top,cell_area_um2,5797.01
qsf_top,core_area_um2,267358
qsf_top,die_area_um2,269830
qsf_top,excepted_endpoints,96
qsf_top,exceptions,10
qsf_top,hold_slack_ns,0.014805
qsf_top,max_delays_ns,11.111
qsf_top,period_ns,1.111
qsf_top,power_mw,331.245
qsf_top,setup_slack_ns,0.014092
qsf_top,synth_cells,23289
qsf_top,timed_endpoints,26148
qsf_top,wire_length_um,1.4281e+06
qsf_top_eco,bench_far_slice_latency_cycles,11
qsf_top_eco,bench_slice_throughput,0.616
qsf_top_eco,cell_area_um2,5719.35
qsf_top_eco,core_area_um2,267358
qsf_top_eco,die_area_um2,269830
qsf_top_eco,excepted_endpoints,96
qsf_top_eco,exceptions,10
qsf_top_eco,hold_slack_ns,0.012549
qsf_top_eco,max_delays_ns,11.111
qsf_top_eco,period_ns,1.111
qsf_top_eco,power_mw,329.486
qsf_top_eco,setup_slack_ns,0.067033
qsf_top_eco,synth_cells,23289
qsf_top_eco,timed_endpoints,26148
qsf_top_eco,wire_length_um,1.44514e+06
