name,figure,value
qsf_slice,bench_evict_all_throughput,0.493
qsf_slice,bench_slice_throughput,0.607
qsf_slice,cell_area_um2,8136.53
qsf_slice,core_area_um2,24110.9
qsf_slice,die_area_um2,24798.6
qsf_slice,excepted_endpoints,184
qsf_slice,exceptions,6
qsf_slice,hold_slack_ns,0.009864
qsf_slice,max_delays_ns,1.111
qsf_slice,period_ns,1.111
qsf_slice,power_mw,40.3385
qsf_slice,setup_slack_ns,0.050023
qsf_slice,synth_cells,50985
qsf_slice,timed_endpoints,35020
qsf_slice,wire_length_um,436032
