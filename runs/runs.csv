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
two-lane-a,crd_slice,2728a04,place,120688,-183.7,-139237,-0.2,,,29620,65,7.2,,
two-lane-a,crd_slice,2728a04,final,160511,28.4,0,-27.9,109,0,32977,72,8.2,,
hold-fix,crd_slice,c5df47c,place,120975,-264.5,-130849,0.2,,,29625,65,7.4,,
hold-fix,crd_slice,c5df47c,cts,126777,0.4,0,10.0,,,30324,66,11.2,,
hold-fix,crd_slice,c5df47c,grt,127557,-24.0,-12167,10.1,89,,30389,66,11.3,,
hold-fix,crd_slice,c5df47c,final,127557,-8.3,-895,1.2,,0,30389,66,11.3,361,2511
top-a,crd_top,c5df47c,synth,46432,,,,,,148986,,,,
top-a,crd_top,c5df47c,place,56023,37.2,0,0.5,,,222623,83,4.0,,
top-a,crd_top,c5df47c,cts,55301,2.5,0,10.0,,,222634,83,9.3,,
top-a,crd_top,c5df47c,grt,56553,6.2,0,10.0,25,,222725,83,7.4,,
top-a,crd_top,c5df47c,final,56553,-8.3,-28,7.5,,0,222725,83,7.4,,2515
top-b,crd_top,c5df47c,place,55912,4.7,0,4.4,,,222608,83,3.5,,
top-b,crd_top,c5df47c,cts,55224,-56.9,-948,10.0,,,222580,83,6.0,,
top-b,crd_top,c5df47c,grt,56771,-64.7,-105,10.0,43,,222707,83,9.4,,
top-b,crd_top,c5df47c,final,56771,-37.0,-232,8.5,,0,222707,83,9.4,574,
top-c,crd_top,c5df47c,place,56371,23.5,0,5.5,,,222642,83,4.4,,
top-c,crd_top,c5df47c,cts,55956,3.1,0,10.0,,,222639,83,6.4,,
top-c,crd_top,c5df47c,grt,57275,1.2,0,-6.9,26,,222767,83,6.4,,
top-c,crd_top,c5df47c,final,57275,-27.5,-460,7.2,,0,222767,83,6.4,271,2320
hold-fix-b,crd_slice,c5df47c,place,120688,-183.7,-139237,-0.2,,,29620,65,7.2,,
hold-fix-b,crd_slice,c5df47c,cts,127213,-1.6,-2,10.0,,,30351,66,10.1,,
hold-fix-b,crd_slice,c5df47c,grt,127947,-13.7,-1375,10.0,122,,30457,66,11.2,,
hold-fix-b,crd_slice,c5df47c,final,127947,-2.8,-3,2.8,,0,30457,66,11.2,,2545
top-d,crd_top,c5df47c,place,56457,15.7,0,3.7,,,222664,83,3.0,,
top-d,crd_top,c5df47c,cts,55550,0.0,0,10.0,,,222664,83,10.6,,
top-d,crd_top,c5df47c,grt,57900,0.0,0,2.6,4,,222844,83,7.6,,
top-d,crd_top,c5df47c,final,57900,-11.8,-55,2.6,,0,222844,83,7.6,652,2545
synth-aim,crd_slice,83d5e32,synth,115796,,,,,,27371,,,,
synth-aim,crd_slice,83d5e32,place,123479,-79.1,-268,0.4,,,30767,67,3.7,,
synth-aim,crd_slice,83d5e32,cts,127747,19.4,0,10.0,,,31310,68,4.6,,
synth-aim,crd_slice,83d5e32,grt,128412,10.0,0,10.0,46,,31379,68,3.9,,
synth-aim,crd_slice,83d5e32,final,128412,14.1,0,9.5,,0,31379,68,3.9,,
synth-aim,crd_top,83d5e32,synth,46761,,,,,,152970,,,,
synth-aim,crd_top,83d5e32,place,55402,6.6,0,-1.6,,,222590,83,2.8,,
synth-aim,crd_top,83d5e32,cts,55296,0.0,0,10.0,,,222645,83,4.3,,
synth-aim,crd_top,83d5e32,grt,59618,-46.2,-47,6.4,11,,223007,83,5.3,,
synth-aim,crd_top,83d5e32,final,59618,-16.0,-201,9.5,,0,223007,83,5.3,518,2534
synth-aim-b,crd_top,83d5e32,place,55402,6.6,0,-1.6,,,222590,83,2.8,,
synth-aim-b,crd_top,83d5e32,cts,55200,-0.2,0,10.0,,,222628,83,4.0,,
synth-aim-b,crd_top,83d5e32,grt,59529,-37.9,-40,3.5,8,,223001,83,7.9,,
synth-aim-b,crd_top,83d5e32,final,59529,-18.9,-257,9.7,,0,223001,83,7.9,259,2315
outline-a,crd_slice,c809ed9,synth,115466,,,,,,27321,,,,
outline-a,crd_slice,c809ed9,place,,-112.8,,,,,,,,,
outline-b,crd_slice,c809ed9,synth,113207,,,,,,27052,,,,
outline-b,crd_slice,c809ed9,place,,22.9,0,,,,30433,61,,,
outline-b,crd_slice,c809ed9,final,125620,13.8,0,4.6,,0,31071,62,2.8,,
outline-c,crd_slice,c809ed9,place,,23.2,0,-2.0,,,30433,61,,,
outline-c,crd_slice,c809ed9,final,,27.5,0,5.4,,0,31053,62,,,
outline-d,crd_slice,c809ed9,place,,3.6,,-2.0,,,30422,61,,,
outline-d,crd_slice,c809ed9,final,125781,14.1,0,7.8,,0,30946,62.17,4.9,,
outline-e,crd_slice,c809ed9,place,,-70.0,,-0.3,,,30516,62,,,
outline-e,crd_slice,c809ed9,final,,20.9,0,7.3,,0,30956,63.09,,,
outline-f,crd_slice,c809ed9,synth,117108,,,,,,27483,,,,
outline-f,crd_slice,c809ed9,place,,-11.8,-22,2.1,,,30852,63,,,
outline-f,crd_slice,c809ed9,final,130313,26.0,0,7.6,,0,31507,64.21,,,
outline-g,crd_slice,c809ed9,place,125125,-67.1,-353,-4.7,,,30884,62,5.6,,
outline-g,crd_slice,c809ed9,final,129531,14.7,0,4.8,,0,31422,62.86,2.6,,
outline-g,crd_top,c809ed9,synth,46228,,,,,,153163,,,,
outline-g,crd_top,c809ed9,place,54654,20.0,0,-0.7,,,239384,83,2.4,,
outline-g,crd_top,c809ed9,final,56702,-31.7,-2044,10.0,,0,239589,83,10.4,,
outline-g-eco,crd_top,c809ed9,final,56694,-31.7,,10.0,,0,239589,83,10.4,,
outline-h,crd_top,c809ed9,place,54654,20.0,0,-0.7,,,239384,83,2.4,,
outline-h,crd_top,c809ed9,final,58343,-16.7,,3.6,,0,239695,83,3.0,,
outline-h-eco,crd_top,c809ed9,final,58343,10.7,0,3.6,,0,239695,83,3.0,,
outline-i,crd_top,c809ed9,final,56108,-13.7,,9.7,,0,239510,83,2.5,,
outline-i-eco,crd_top,c809ed9,final,56108,10.2,0,9.7,,0,239510,83,2.5,,
grid-a,crd_top,c809ed9,place,,20.1,0,-0.9,,,,,,,
grid-a,crd_top,c809ed9,final,55856,13.2,0,7.0,,0,239504,83,3.5,,
slew-120,crd_slice,c809ed9,place,,-47.6,-203,0.0,,,32352,65,,,
slew-100,crd_slice,c809ed9,place,,-32.8,-96,2.1,,,32930,66,,,
place-repair,crd_slice,c809ed9,place,124176,17.7,0,-4.9,,,30846,62,3.8,,
place-repair,crd_slice,c809ed9,final,129104,25.6,0,8.3,,0,31356,62.72,3.5,,
place-repair,crd_top,c809ed9,synth,46402,,,,,,152871,,,,
place-repair,crd_top,c809ed9,place,55054,23.1,0,11.7,,,239384,83,2.3,,
place-repair,crd_top,c809ed9,final,55551,9.5,0,1.5,,0,239456,83,3.8,,
closure-a,crd_slice,0e789a2,synth,117006,,,,,,,,,,
closure-a,crd_slice,0e789a2,final,129593,16.8,0,9.1,,0,31427,62.87,2.9,,
closure-a,crd_top,0e789a2,synth,49005,,,,,,,,,,
closure-a,crd_top,0e789a2,final,59218,2.6,0,7.6,,0,240012,83,4.4,,
closure-b,crd_slice,4b96d1e,final,129593,16.8,0,9.1,,0,31427,62.87,2.9,,
closure-b,crd_top,4b96d1e,final,58717,10.2,0,7.8,,0,239984,83,4.3,,
gating-c,crd_slice,fa488c7,final,119731,12.3,0,8.8,,0,30662,62.86,,,
gating-d,crd_top,585e0fb,final,,10.2,0,4.9,,0,,,,,
closure-d,crd_slice,0c5c96a,final,119731,22.9,0,8.7,,0,30662,62.86,1.9,,
closure-d,crd_top,0c5c96a,final,54237,3.8,0,1.7,,0,,,4.4,,
closure-e,crd_slice,e28882f,final,119731,22.9,0,8.7,,0,30662,62.86,1.9,,
closure-e,crd_top,e28882f,final,54237,3.8,0,1.7,,0,,,4.4,,
closure-f,crd_slice,c35c38f,final,119414,21.8,0,6.6,,0,30610,62.75,3.3,,
closure-f,crd_top,c35c38f,final,55152,12.1,0,9.5,,0,,,4.3,,
closure-g,crd_slice,c33857f,final,119414,21.8,0,6.6,,0,30610,62.75,3.3,,
closure-g,crd_top,c33857f,final,57819,10.4,0,9.8,,0,,,4.3,,
