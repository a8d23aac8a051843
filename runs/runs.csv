run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
partial-open,place,-1.446,-326.047,-0.668,-,-,2735278,107104
partial-lane-strips,place,-3.152,-382.348,-0.659,-,-,-,-
partial-converter-bands,place,-1.782,-74.713,-0.646,-,-,2731361,106731
partial-taps3,place,-1.760,-60.414,-0.618,-,-,2402634,85720
partial-taps4,place,-1.051,-73.941,-0.649,-,-,2832920,116431
first-taps4,place,-0.440,-0.440,-0.621,-,-,-,108915
first-taps5,place,-0.080,-0.095,-0.620,-,-,-,132530
read-band,place,-1.990,-14.691,-0.643,-,-,-,108735
place-repair,place,-0.521,-1.441,-0.669,-,-,-,107354
read-windows,place,0.031,0.000,-0.607,-,-,-,107175
equal-windows,place,-0.021,-0.029,-0.624,-,-,-,107532
synth-derate,place,0.025,0.000,-0.604,-,-,-,106693
read-repeaters-taps3,place,0.536,0.000,-0.586,-,-,2436247,84676
read-repeaters-taps4,place,0.532,0.000,-0.566,-,-,2781308,106766
read-repeaters-taps5,place,0.530,0.000,-0.602,-,-,3160213,131277
cts-clock-nets,cts,0.562,0.000,0.072,-,-,-,111483
grt-0.65,grt,-,-,-,2125,-,-,-
grt-0.3,grt,-,-,-,302,-,-,-
grt-0.1,grt,-,-,-,109,-,-,-
store-channel,grt,-,-,-,8942,-,-,-
store-room,grt,-,-,-,2795,-,-,-
store-pocket,grt,-,-,-,2,-,-,-
route-first,route,0.454,0.000,-0.011,-,0,-,-
route-first,eco,0.453,0.000,0.080,-,0,-,-
route-port-buffers,final,0.306,0.000,0.084,-,0,-,111561
scan-cut,cts,0.427,0.000,0.100,-,-,-,110043
scan-cut,route,0.399,0.000,0.031,11,0,-,111919
scan-cut,final,0.399,0.000,0.047,-,0,2939065,111919
signoff-full1,signoff,0.401,0.000,0.081,-,0,1889235,111770
growth-1.12,cts,0.403,0.000,0.100,-,-,-,109587
growth-1.12,route,0.187,0.000,-0.020,8,0,-,113018
growth-1.12,final,0.187,0.000,0.083,-,0,2948479,113018
signoff-full2,signoff,0.166,0.000,0.083,-,0,1897763,113011
ci-fresh,final,0.187,0.000,0.083,-,0,-,113018
signoff-release1,signoff,0.166,0.000,0.083,-,0,1897763,113011
power-full,signoff-only,-,-,-,-,-,-,-
signoff-full3,signoff,0.141,0.000,0.079,-,0,1897690,112996
signoff-release2,signoff,0.141,0.000,0.079,-,0,1897690,112996
eco1-layout,eco1,0.273,0.000,0.083,-,0,1905327,113370
signoff-eco1-full,signoff,0.174,0.000,0.067,-,0,1905327,113370
ci-eco1,ci,0.273,0.000,0.083,-,0,1905327,113370
signoff-eco1-release,signoff,0.174,0.000,0.067,-,0,1905327,113370
power-1.1,power,-,-,-,-,-,-,-
synthesis-growth,synth,-,-,-,-,-,-,107057
power-baseline,final,0.244,0.000,0.066,-,0,1970636,120546
power-step1,final,0.312,0.000,0.059,-,0,1884975,111107
power-step2,final,0.329,0.000,0.077,-,0,-,-
power-step4,final,0.145,0.000,0.085,-,0,1815634,111888
prove-mutants-1.2,prove,-,-,-,-,-,-,-
signoff-full4,signoff,0.077,0.000,0.089,-,0,1815634,111888
ci-1.2,ci,0.145,0.000,0.085,-,0,1815634,111888
signoff-release3,signoff,0.077,0.000,0.089,-,0,1815634,111888
power-trained-1.2,final,0.077,0.000,0.089,-,0,1815634,111888
power-trained-1.3,final,0.340,0.000,0.095,-,0,1614479,111132
prove-1.3,prove,-,-,-,-,-,-,-
signoff-full5,signoff,0.264,0.000,0.054,-,0,1614479,111132
signoff-release4,signoff,0.264,0.000,0.054,-,0,1614479,111132
ci-1.3,ci,0.340,0.000,0.095,-,0,1614479,111132
floorplan-1.4,final,0.247,0.000,0.095,1,0,1611668,110498
signoff-full6,signoff,0.228,0.000,0.072,-,0,1611668,110498
signoff-release5,signoff,0.228,0.000,0.072,-,0,1611668,110498
ci-1.4,ci,0.247,0.000,0.095,-,0,1611668,110498
spares-trial1,cts,0.369,0.000,0.101,1,-,-,-
spares-trial2,final,0.253,0.000,0.084,1,0,1637527,112938
spares-trial3,final,0.305,0.000,0.084,1,0,1637529,112937
signoff-full7,signoff,0.061,0.000,0.080,-,0,1637527,112938
signoff-full8,signoff,0.341,0.000,0.080,-,0,1637529,112937
signoff-release6,signoff,0.341,0.000,0.080,-,0,1637529,112937
ci-1.5,ci,0.305,0.000,0.084,1,0,1637529,112937
eco2-trial1,eco,0.305,0.000,0.084,-,0,1637529,112937
eco2-trial2,eco,0.305,0.000,0.084,-,0,1637529,112937
eco2-trial3,eco,0.305,0.000,0.084,-,0,1637529,112937
eco2-trial4,eco,0.305,0.000,0.084,-,0,1637529,112937
signoff-eco2-full,signoff,0.341,0.000,0.080,-,0,1637529,112937
signoff-eco2-release,signoff,0.341,0.000,0.080,-,0,1637529,112937
ci-1.6,ci,0.305,0.000,0.084,-,0,1637529,112937
layout-1.7,final,0.286,0.000,0.096,5,0,1647950,114873
signoff-full9,signoff,0.168,0.000,0.082,-,0,1647954,114873
signoff-prerun-1.7,signoff,0.168,0.000,0.082,-,0,1647954,114873
signoff-release7,signoff,0.168,0.000,0.082,-,0,1647954,114873
ci-1.7,ci,0.286,0.000,0.096,5,0,1647950,114873
power-timed-1.7,final,0.286,0.000,0.096,5,0,1647950,114873
glitch-trials-1.8-base,cts,0.326,0.000,0.094,-,-,-,112495
glitch-trials-1.8-a,cts,0.475,0.000,0.098,-,-,-,106523
glitch-trials-1.8-b,floorplan,-,-,-,-,-,-,-
glitch-trials-1.8-c,cts,0.416,0.000,0.100,-,-,-,110794
layout-1.8-v1,final,0.301,0.000,0.089,-,0,-,-
layout-1.8-v2,final,0.229,0.000,0.096,-,0,-,-
layout-1.8-v3,final,0.305,0.000,0.086,-,0,-,112983
layout-1.8-v4,final,0.300,0.000,0.093,-,0,-,114241
signoff-full10,signoff,0.404,0.000,0.091,-,0,1644986,114234
signoff-release8,signoff,0.404,0.000,0.091,-,0,1644986,114234
ci-1.8,ci,0.300,0.000,0.093,-,0,1644986,114234
repairs-1.9-inplace,final,0.304,0.000,0.090,-,0,1662310,115582
repairs-1.9-blocks,final,0.306,0.000,0.080,-,0,1652320,114890
repairs-1.9-spare-plan,final,0.300,0.000,0.088,-,0,-,115079
ci-1.9,ci,0.306,0.000,0.080,-,0,1652320,114890
signoff-full11,signoff,0.393,0.000,0.078,-,0,1652320,114890
signoff-release9,signoff,0.393,0.000,0.078,-,0,1652320,114890
