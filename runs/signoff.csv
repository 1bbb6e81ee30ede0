name,figure,value
mre_lookup,bench_first_copy_latency_cycles,12
mre_lookup,bench_full_fanout_cycles_per_descriptor,16
mre_lookup,bench_single_copy_cycles_per_descriptor,1
mre_lookup,cell_area_um2,1496.96
mre_lookup,core_area_um2,13403.3
mre_lookup,die_area_um2,13970
mre_lookup,excepted_endpoints,0
mre_lookup,exceptions,1
mre_lookup,hold_slack_ns,0.007245
mre_lookup,period_ns,0.84
mre_lookup,power_mw,52.0896
mre_lookup,setup_slack_ns,0.039148
mre_lookup,synth_cells,7887
mre_lookup,timed_endpoints,11247
mre_lookup,wire_length_um,95920.9
mre_slice,bench_first_copy_latency_cycles,12
mre_slice,bench_full_fanout_cycles_per_descriptor,16
mre_slice,bench_single_copy_cycles_per_descriptor,1
mre_slice,cell_area_um2,1559.99
mre_slice,core_area_um2,4529.83
mre_slice,die_area_um2,4827.17
mre_slice,excepted_endpoints,0
mre_slice,exceptions,1
mre_slice,hold_slack_ns,0.006705
mre_slice,period_ns,0.84
mre_slice,power_mw,19.9035
mre_slice,setup_slack_ns,0.038457
mre_slice,synth_cells,6290
mre_slice,timed_endpoints,13548
mre_slice,wire_length_um,57816.7
mre_top,bench_first_copy_latency_cycles,12
mre_top,bench_full_fanout_cycles_per_descriptor,16
mre_top,bench_single_copy_cycles_per_descriptor,1
mre_top,cell_area_um2,2994.24
mre_top,core_area_um2,44175
mre_top,die_area_um2,45433
mre_top,excepted_endpoints,1059
mre_top,exceptions,18
mre_top,hold_slack_ns,0.010388
mre_top,max_delays_ns,13.34
mre_top,period_ns,0.84
mre_top,power_mw,135.15
mre_top,setup_slack_ns,0.011454
mre_top,synth_cells,13596
mre_top,timed_endpoints,23601
mre_top,wire_length_um,170937
