name,figure,value
crd_slice,bench_read_interval_cycles,151
crd_slice,cell_area_um2,21370.5
crd_slice,core_area_um2,49991.1
crd_slice,die_area_um2,51962.1
crd_slice,excepted_endpoints,0
crd_slice,exceptions,2
crd_slice,hold_slack_ns,0.007411
crd_slice,period_ns,0.909
crd_slice,power_mw,77.1608
crd_slice,setup_slack_ns,0.025039
crd_slice,synth_cells,116998
crd_slice,timed_endpoints,133654
crd_slice,wire_length_um,1.08047e+06
crd_top,bench_read_interval_cycles,151
crd_top,bench_ref_latency_cycles,7
crd_top,cell_area_um2,9456.06
crd_top,core_area_um2,287980
crd_top,die_area_um2,298019
crd_top,excepted_endpoints,4251
crd_top,exceptions,10
crd_top,hold_slack_ns,0.005679
crd_top,max_delays_ns,0.909
crd_top,period_ns,0.909
crd_top,power_mw,386.451
crd_top,setup_slack_ns,0.011606
crd_top,synth_cells,48993
crd_top,timed_endpoints,63888
crd_top,wire_length_um,1.18992e+06
