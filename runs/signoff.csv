name,figure,value
mre_lookup,bench_first_copy_latency_cycles,12
mre_lookup,bench_full_fanout_cycles_per_descriptor,16
mre_lookup,bench_single_copy_cycles_per_descriptor,1
mre_lookup,cell_area_um2,1495.72
mre_lookup,core_area_um2,13403.3
mre_lookup,die_area_um2,13970
mre_lookup,excepted_endpoints,0
mre_lookup,exceptions,2
mre_lookup,hold_slack_ns,0.000495
mre_lookup,period_ns,0.84
mre_lookup,power_mw,52.0841
mre_lookup,setup_slack_ns,0.03931
mre_lookup,synth_cells,7887
mre_lookup,timed_endpoints,9272
mre_lookup,wire_length_um,95870.6
mre_slice,bench_first_copy_latency_cycles,12
mre_slice,bench_full_fanout_cycles_per_descriptor,16
mre_slice,bench_single_copy_cycles_per_descriptor,1
mre_slice,cell_area_um2,1566.4
mre_slice,core_area_um2,4529.83
mre_slice,die_area_um2,4827.17
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.002856
mre_slice,period_ns,0.84
mre_slice,power_mw,19.9134
mre_slice,setup_slack_ns,0.013598
mre_slice,synth_cells,6290
mre_slice,timed_endpoints,10956
mre_slice,wire_length_um,58027
mre_top,bench_first_copy_latency_cycles,12
mre_top,bench_full_fanout_cycles_per_descriptor,16
mre_top,bench_single_copy_cycles_per_descriptor,1
mre_top,cell_area_um2,3004.69
mre_top,core_area_um2,44175
mre_top,die_area_um2,45433
mre_top,excepted_endpoints,484
mre_top,exceptions,18
mre_top,hold_slack_ns,0.009657
mre_top,max_delays_ns,3.34
mre_top,period_ns,0.84
mre_top,power_mw,134.92
mre_top,setup_slack_ns,0.035061
mre_top,synth_cells,13542
mre_top,timed_endpoints,19470
mre_top,wire_length_um,165801
