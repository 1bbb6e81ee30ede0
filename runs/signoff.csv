name,figure,value
mre_slice,bench_first_copy_latency_cycles,12
mre_slice,bench_full_fanout_cycles_per_descriptor,16
mre_slice,bench_single_copy_cycles_per_descriptor,1
mre_slice,cell_area_um2,1630.42
mre_slice,core_area_um2,4529.83
mre_slice,die_area_um2,4827.17
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.008455
mre_slice,period_ns,0.84
mre_slice,power_mw,20.0003
mre_slice,setup_slack_ns,0.01741
mre_slice,synth_cells,6520
mre_slice,timed_endpoints,11238
mre_slice,wire_length_um,60627.4
