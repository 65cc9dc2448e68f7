run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,eco_cells
first-synthesis,synthesis,3,0,,,,4905,
place-1,placement,12.9,0.0,25.8,,,5557,
place-2,placement,10.8,0.0,23.5,,,5557,
place-3,placement,-12.4,-12.4,26.2,,,5571,
cts-1,clock tree,-106.9,-105916.9,3.4,,,,
cts-2,clock tree,14.5,0.0,6.7,,,5681,
route-1,final,24.2,0.0,7.4,108,0,5761,
route-2,final,20.7,0.0,7.0,135,0,5795,
route-3,final,20.9,0.0,6.9,121,0,5773,
route-4,final,21.0,0.0,6.9,63,0,5841,
route-5,final,12.7,0.0,6.3,37,0,5918,
power-1,power,,,,,,,
signoff-1,signoff,29.1,0.0,10.1,,0,5920,
signoff-2,signoff,20.1,0.0,9.5,,0,5882,
clock-1,signoff,25.0,0.0,9.3,49,0,5964,0
scan-order-1,final,18.4,0.0,11.5,30,0,5737,
hold-margin-1,analysis,,,9.5,,,,
shift-clocks-1,analysis,,,11.8,,,,
clock-slew-1,own check,,,,,,,
views-1,own check,16.0,,9.1,,,,
own-checks-1,own checks,,,,,,,
place-4,placement,-64.7,-800.8,25.8,0,,5578,
place-4-guided,placement,-352.1,-96240.5,,91636,,,
route-6,final,27.1,0.0,8.7,1,0,5760,0
signoff-3,signoff,17.1,0.0,11.8,1,0,5778,2
signoff-4,signoff,33.2,0.0,9.8,1,0,5760,0
first-1200,placement,-179.5,,,,,,
first-1200,clock tree,13.1,0.0,,,,5783,
resynth-1200,placement,-177.1,-3080.6,,,,5794,
dev1,signoff,24.7,0.0,11.0,3,0,6240,1
dev1-1200,signoff,19.3,0.0,11.7,2,0,6419,0
dev2,signoff,27.2,0.0,12.1,1,0,6213,0
dev2-1200,signoff,16.8,0.0,8.7,2,0,6458,4
signoff-5,signoff,27.2,0.0,12.1,1,0,6213,0
signoff-1200-1,signoff,16.8,0.0,8.7,2,0,6458,4
signoff-6,signoff,27.2,0.0,12.1,1,0,6213,0
signoff-1200-2,signoff,16.8,0.0,8.7,2,0,6458,4
hold-margin-2,analysis,,,11.7,,,,
views-2,own check,,,,,,,
route-7-ndr,global route,,,,4,,,
route-7-density,global route,,,,5,,,
overflow-trace-1,analysis,,,,2,,,
paths-1,analysis,,,,,,,
eco-route-1,eco route,,,,,0,,
eco1-function,function,,,,,,,
base-1,signoff,3.5,0.0,11.4,0,0,6276,1
base-1-1200,signoff,11.2,0.0,7.2,1,0,6540,4
eco1-1,signoff,3.5,0.0,11.4,0,0,6276,0
eco1-1-1200,signoff,11.2,0.0,7.2,1,0,6540,0
signoff-7,signoff,3.5,0.0,11.4,0,0,6276,1
signoff-7-1200,signoff,11.2,0.0,7.2,1,0,6540,4
signoff-7-eco1,signoff,3.5,0.0,11.4,0,0,6276,0
signoff-7-1200-eco1,signoff,11.2,0.0,7.2,1,0,6540,0
signoff-8,signoff,3.5,0.0,11.4,0,0,6276,1
signoff-8-1200,signoff,11.2,0.0,7.2,1,0,6540,4
signoff-8-eco1,signoff,3.5,0.0,11.4,0,0,6276,0
signoff-8-1200-eco1,signoff,11.2,0.0,7.2,1,0,6540,0
ingress-1,eco trial,5.7,0.0,11.4,,,,0
ingress-1-1200,eco trial,14.4,0.0,7.2,,,,0
eco2-1,signoff,5.7,0.0,11.4,0,0,6276,0
eco2-1-1200,signoff,14.4,0.0,7.2,1,0,6540,0
signoff-9,signoff,3.5,0.0,11.4,0,0,6276,1
signoff-9-1200,signoff,11.2,0.0,7.2,1,0,6540,4
signoff-9-eco1,signoff,3.5,0.0,11.4,0,0,6276,0
signoff-9-1200-eco1,signoff,11.2,0.0,7.2,1,0,6540,0
signoff-9-eco2,signoff,5.7,0.0,11.4,0,0,6276,0
signoff-9-1200-eco2,signoff,14.4,0.0,7.2,1,0,6540,0
signoff-10,signoff,20.2,0.0,2.1,0,0,6304,61
signoff-10-1200,signoff,19.1,0.0,3.3,2,0,6484,91
signoff-11,signoff,20.2,0.0,2.1,0,0,6304,61
signoff-11-1200,signoff,19.1,0.0,3.3,2,0,6484,91
signoff-12,signoff,21.3,0.0,2.6,1,0,6198,60
signoff-12-1200,signoff,18.4,0.0,2.5,0,0,6408,106
signoff-13,signoff,21.3,0.0,2.6,1,0,6198,60
signoff-13-1200,signoff,18.4,0.0,2.5,0,0,6408,106
sq1,signoff,19.2,0.0,1.4,0,0,6161,88
sq2,signoff,21.0,0.0,1.6,0,0,6180,51
t40,slack,21.0,0.0,1.6,0,0,,51
sq3,signoff,22.3,0.0,0.9,0,0,6202,60
sq-hold15,slack,17.8,0.0,0.9,0,0,,56
sq-p1t30,slack,22.0,0.0,1.3,0,0,,50
signoff-14-square,signoff,22.3,0.0,3.4,0,0,6204,88
signoff-15,signoff,21.3,0.0,2.6,1,0,6198,60
signoff-15-1200,signoff,18.4,0.0,2.5,0,0,6408,106
signoff-15-square,signoff,22.3,0.0,3.4,0,0,6204,88
256x32-r1,signoff,18.3,0.0,1.3,2,0,6204,69
256x32-t30,slack,19.6,0.0,2.0,1,,,64
256x32-d45,global_route,,,,1,,,
256x32-m9,global_route,,,,1,,,
256x32-p54,global_route,,,,2,,,
256x32-r3,signoff,21.8,0.0,1.1,2,0,6216,
256x32-m9b,signoff,18.9,0.0,1.7,1,0,6220,95
256x32-hold15,slack,19.1,0.0,2.7,1,,,47
signoff-16-256x32,signoff,18.9,0.0,1.7,1,0,6220,95
256x32-m35,slack,23.8,0.0,2.7,2,,,
signoff-17,signoff,21.3,0.0,2.6,1,0,6198,60
signoff-17-1200,signoff,18.4,0.0,2.5,0,0,6408,106
signoff-17-square,signoff,22.3,0.0,3.4,0,0,6204,88
signoff-17-256x32,signoff,18.9,0.0,1.7,1,0,6220,95
so_rel23-256x32,signoff,18.9,0.0,1.7,1,0,6220,95
256x32-a1,signoff,16.8,0.0,2.6,2,,,84
256x32-h15,slack,21.4,0.0,2.4,1,,,61
signoff-18-256x32,signoff,16.8,0.0,2.6,2,0,6205,84
signoff-19,signoff,21.3,0.0,2.6,1,0,6198,60
signoff-19-1200,signoff,18.4,0.0,2.5,0,0,6408,106
signoff-19-square,signoff,22.3,0.0,3.4,0,0,6204,88
signoff-19-256x32,signoff,16.8,0.0,2.6,2,0,6205,84
recovery-a1,eco,12.2,0.0,4.2,1,,,
recovery-a1-1200,eco,12.1,0.0,3.9,0,,,
recovery-a2,eco,12.1,0.0,4.1,1,,,
recovery-a2-1200,eco,12.3,0.0,3.9,0,,,
recovery-a3,eco,12.3,0.0,4.3,1,,,
recovery-a3-1200,eco,12.2,0.0,2.3,0,,,
recovery-a3s,eco,12.1,0.0,2.4,1,,,
recovery-a3s-1200,eco,12.4,0.0,0.8,0,,,
signoff-20,signoff,,,,1,,,
signoff-22,signoff,20.2,0.0,0.1,1,0,6145,184
signoff-23-1200,signoff,,,-0.8,0,,,
signoff-24-1200,signoff,20.5,0.0,4.5,0,0,6355,227
signoff-25,signoff,20.2,0.0,0.1,1,0,6145,184
signoff-25-1200,signoff,20.5,0.0,4.5,0,0,6355,227
signoff-25-square,signoff,22.3,0.0,3.4,0,0,6204,88
signoff-25-256x32,signoff,16.8,0.0,2.6,2,0,6205,84
signoff-26,signoff,20.2,0.0,0.1,1,0,6145,184
signoff-26-1200,signoff,20.5,0.0,4.5,0,0,6355,227
signoff-26-square,signoff,22.3,0.0,3.4,0,0,6204,88
signoff-26-256x32,signoff,16.8,0.0,2.6,2,0,6205,84
guard-pre,slack,20.2,0.0,-4.9,,,,
guard-pre-1200,slack,20.5,0.0,1.4,,,,
guard-pre-square,slack,22.3,0.0,0.5,,,,
guard-pre-256x32,slack,16.8,0.0,-2.4,,,,
signoff-27,signoff,20.0,0.0,3.3,1,0,6149,224
signoff-27-1200,signoff,18.3,0.0,3.3,0,0,6356,240
signoff-27-square,signoff,22.3,0.0,3.4,0,0,6205,106
signoff-27-256x32,signoff,16.8,0.0,2.7,2,0,6207,104
signoff-28,signoff,20.0,0.0,3.3,1,0,6149,224
signoff-28-1200,signoff,18.3,0.0,3.3,0,0,6356,240
signoff-28-square,signoff,22.3,0.0,3.4,0,0,6205,106
signoff-28-256x32,signoff,16.8,0.0,2.7,2,0,6207,104
