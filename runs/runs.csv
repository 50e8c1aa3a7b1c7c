run,level,rtl,stage,cells,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,utilization_pct,slvt_pct,wall_s,peak_mb
early-a,crd_slice,pre-release a,place,137806,-510.9,-814214,5.5,,,54057,67.0,12.0,128,2031
early-a,crd_slice,pre-release a,grt,137806,-270.0,-408027,0.0,829,,55285,69.0,16.5,309,2559
early-b,crd_slice,pre-release b,final,,31.8,0,-23.5,2382,0,55784,69.4,18.7,437,3381
release,crd_slice,release,synth,139322,,,,,,49622,,,14,990
release,crd_slice,release,place,139322,-228.0,-161255,0.9,,,54448,65.2,9.5,97,2022
release,crd_slice,release,grt,139322,-61.2,-1438,23.2,1252,,58771,70.0,14.4,295,2881
release,crd_slice,release,route,139322,,,,,437,,,,46,3547
release,crd_top,release,synth,46364,,,,,,242846,,,20,
release,crd_top,release,place,46364,-143.1,-49709,14.2,,,375792,83.3,7.1,32,1638
release,crd_top,release,grt,46364,-5027.4,-12471334,-1565.0,12,,378215,84.0,13.9,66,2563
release-fifo-low,crd_slice,release,route,139322,,,,,447,,,,33,3537
