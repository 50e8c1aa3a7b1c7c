name,figure,value
crd_slice,bench_read_interval_cycles,151
crd_slice,cell_area_um2,20555.6
crd_slice,core_area_um2,48779.1
crd_slice,die_area_um2,50722.2
crd_slice,excepted_endpoints,0
crd_slice,exceptions,2
crd_slice,hold_slack_ns,0.006628
crd_slice,period_ns,0.909
crd_slice,power_mw,25.1227
crd_slice,setup_slack_ns,0.021829
crd_slice,synth_cells,104414
crd_slice,timed_endpoints,134808
crd_slice,wire_length_um,1.05455e+06
crd_top,bench_read_interval_cycles,151
crd_top,bench_ref_latency_cycles,7
crd_top,cell_area_um2,9362.4
crd_top,core_area_um2,282134
crd_top,die_area_um2,292020
crd_top,excepted_endpoints,4489
crd_top,exceptions,11
crd_top,hold_slack_ns,0.009779
crd_top,max_delays_ns,0.909
crd_top,period_ns,0.909
crd_top,power_mw,135.388
crd_top,setup_slack_ns,0.010426
crd_top,synth_cells,43221
crd_top,timed_endpoints,64988
crd_top,wire_length_um,1.18257e+06
