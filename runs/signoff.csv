name,figure,value
crd_slice,bench_read_interval_cycles,151
crd_slice,cell_area_um2,20607.9
crd_slice,core_area_um2,48779.1
crd_slice,die_area_um2,50722.2
crd_slice,excepted_endpoints,0
crd_slice,exceptions,2
crd_slice,hold_slack_ns,0.0087
crd_slice,period_ns,0.909
crd_slice,power_mw,25.4921
crd_slice,setup_slack_ns,0.022919
crd_slice,synth_cells,104766
crd_slice,timed_endpoints,134880
crd_slice,wire_length_um,1.0347e+06
crd_top,bench_read_interval_cycles,151
crd_top,bench_ref_latency_cycles,7
crd_top,cell_area_um2,9002.77
crd_top,core_area_um2,282134
crd_top,die_area_um2,292020
crd_top,excepted_endpoints,4489
crd_top,exceptions,11
crd_top,hold_slack_ns,0.001689
crd_top,max_delays_ns,0.909
crd_top,period_ns,0.909
crd_top,power_mw,135.995
crd_top,setup_slack_ns,0.003788
crd_top,synth_cells,42370
crd_top,timed_endpoints,64548
crd_top,wire_length_um,1.15953e+06
