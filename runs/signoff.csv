name,figure,value
ntt_engine,bench_lanes,4
ntt_engine,bench_latency_cycles,2083
ntt_engine,bench_latency_spread_cycles,0
ntt_engine,bench_tile_cycles,1536
ntt_engine,cell_area_um2,6149.23
ntt_engine,core_area_um2,22735.5
ntt_engine,die_area_um2,23410.1
ntt_engine,excepted_endpoints,0
ntt_engine,exceptions,1
ntt_engine,hold_slack_ns,0.003317
ntt_engine,latency_beyond_period_cycles,483
ntt_engine,latency_run_spread_cycles,0
ntt_engine,period_ns,0.9375
ntt_engine,power_mw,86.6268
ntt_engine,setup_slack_ns,0.019991
ntt_engine,synth_cells,34291
ntt_engine,tile_period_lane_cycles,6144
ntt_engine,timed_endpoints,32526
ntt_engine,wire_length_um,402351
ntt_engine_1200,bench_lanes,4
ntt_engine_1200,bench_latency_cycles,2083
ntt_engine_1200,bench_latency_spread_cycles,0
ntt_engine_1200,bench_tile_cycles,1536
ntt_engine_1200,cell_area_um2,6356.41
ntt_engine_1200,core_area_um2,22735.5
ntt_engine_1200,die_area_um2,23410.1
ntt_engine_1200,excepted_endpoints,0
ntt_engine_1200,exceptions,1
ntt_engine_1200,hold_slack_ns,0.003263
ntt_engine_1200,latency_beyond_period_cycles,483
ntt_engine_1200,latency_run_spread_cycles,0
ntt_engine_1200,period_ns,0.8333
ntt_engine_1200,power_mw,98.4547
ntt_engine_1200,setup_slack_ns,0.018273
ntt_engine_1200,synth_cells,36281
ntt_engine_1200,tile_period_lane_cycles,6144
ntt_engine_1200,timed_endpoints,32526
ntt_engine_1200,wire_length_um,407708
ntt_engine_1200_eco1,bench_lanes,4
ntt_engine_1200_eco1,bench_latency_cycles,2083
ntt_engine_1200_eco1,bench_latency_spread_cycles,0
ntt_engine_1200_eco1,bench_tile_cycles,1536
ntt_engine_1200_eco1,cell_area_um2,6539.54
ntt_engine_1200_eco1,core_area_um2,22735.5
ntt_engine_1200_eco1,die_area_um2,23410.1
ntt_engine_1200_eco1,excepted_endpoints,0
ntt_engine_1200_eco1,exceptions,1
ntt_engine_1200_eco1,hold_slack_ns,0.007243
ntt_engine_1200_eco1,latency_beyond_period_cycles,483
ntt_engine_1200_eco1,latency_run_spread_cycles,0
ntt_engine_1200_eco1,period_ns,0.8333
ntt_engine_1200_eco1,power_mw,100.235
ntt_engine_1200_eco1,setup_slack_ns,0.011224
ntt_engine_1200_eco1,synth_cells,36635
ntt_engine_1200_eco1,tile_period_lane_cycles,6144
ntt_engine_1200_eco1,timed_endpoints,32444
ntt_engine_1200_eco1,wire_length_um,406883
ntt_engine_1200_eco2,bench_lanes,4
ntt_engine_1200_eco2,bench_latency_cycles,2083
ntt_engine_1200_eco2,bench_latency_spread_cycles,0
ntt_engine_1200_eco2,bench_tile_cycles,1536
ntt_engine_1200_eco2,cell_area_um2,6539.54
ntt_engine_1200_eco2,core_area_um2,22735.5
ntt_engine_1200_eco2,die_area_um2,23410.1
ntt_engine_1200_eco2,excepted_endpoints,0
ntt_engine_1200_eco2,exceptions,1
ntt_engine_1200_eco2,hold_slack_ns,0.007243
ntt_engine_1200_eco2,latency_beyond_period_cycles,483
ntt_engine_1200_eco2,latency_run_spread_cycles,0
ntt_engine_1200_eco2,period_ns,0.8333
ntt_engine_1200_eco2,power_mw,100.235
ntt_engine_1200_eco2,setup_slack_ns,0.014405
ntt_engine_1200_eco2,synth_cells,36672
ntt_engine_1200_eco2,tile_period_lane_cycles,6144
ntt_engine_1200_eco2,timed_endpoints,32444
ntt_engine_1200_eco2,wire_length_um,406951
ntt_engine_256x32,bench_lanes,4
ntt_engine_256x32,bench_latency_cycles,2083
ntt_engine_256x32,bench_latency_spread_cycles,0
ntt_engine_256x32,bench_tile_cycles,1536
ntt_engine_256x32,cell_area_um2,6206.68
ntt_engine_256x32,core_area_um2,23357.6
ntt_engine_256x32,die_area_um2,24041.4
ntt_engine_256x32,die_aspect,1.6
ntt_engine_256x32,excepted_endpoints,0
ntt_engine_256x32,exceptions,1
ntt_engine_256x32,hold_slack_ns,0.002694
ntt_engine_256x32,latency_beyond_period_cycles,483
ntt_engine_256x32,latency_run_spread_cycles,0
ntt_engine_256x32,period_ns,0.9375
ntt_engine_256x32,power_mw,87.4717
ntt_engine_256x32,setup_slack_ns,0.016796
ntt_engine_256x32,synth_cells,34146
ntt_engine_256x32,tile_period_lane_cycles,6144
ntt_engine_256x32,timed_endpoints,32730
ntt_engine_256x32,wire_length_um,408800
ntt_engine_eco1,bench_lanes,4
ntt_engine_eco1,bench_latency_cycles,2083
ntt_engine_eco1,bench_latency_spread_cycles,0
ntt_engine_eco1,bench_tile_cycles,1536
ntt_engine_eco1,cell_area_um2,6275.63
ntt_engine_eco1,core_area_um2,22735.5
ntt_engine_eco1,die_area_um2,23410.1
ntt_engine_eco1,excepted_endpoints,0
ntt_engine_eco1,exceptions,1
ntt_engine_eco1,hold_slack_ns,0.011369
ntt_engine_eco1,latency_beyond_period_cycles,483
ntt_engine_eco1,latency_run_spread_cycles,0
ntt_engine_eco1,period_ns,0.9375
ntt_engine_eco1,power_mw,87.5455
ntt_engine_eco1,setup_slack_ns,0.00346
ntt_engine_eco1,synth_cells,34781
ntt_engine_eco1,tile_period_lane_cycles,6144
ntt_engine_eco1,timed_endpoints,32444
ntt_engine_eco1,wire_length_um,393232
ntt_engine_eco2,bench_lanes,4
ntt_engine_eco2,bench_latency_cycles,2083
ntt_engine_eco2,bench_latency_spread_cycles,0
ntt_engine_eco2,bench_tile_cycles,1536
ntt_engine_eco2,cell_area_um2,6275.63
ntt_engine_eco2,core_area_um2,22735.5
ntt_engine_eco2,die_area_um2,23410.1
ntt_engine_eco2,excepted_endpoints,0
ntt_engine_eco2,exceptions,1
ntt_engine_eco2,hold_slack_ns,0.011369
ntt_engine_eco2,latency_beyond_period_cycles,483
ntt_engine_eco2,latency_run_spread_cycles,0
ntt_engine_eco2,period_ns,0.9375
ntt_engine_eco2,power_mw,87.5457
ntt_engine_eco2,setup_slack_ns,0.00574
ntt_engine_eco2,synth_cells,34943
ntt_engine_eco2,tile_period_lane_cycles,6144
ntt_engine_eco2,timed_endpoints,32444
ntt_engine_eco2,wire_length_um,393233
ntt_engine_square,bench_lanes,4
ntt_engine_square,bench_latency_cycles,2083
ntt_engine_square,bench_latency_spread_cycles,0
ntt_engine_square,bench_tile_cycles,1536
ntt_engine_square,cell_area_um2,6204.97
ntt_engine_square,core_area_um2,23354
ntt_engine_square,die_area_um2,24018.8
ntt_engine_square,excepted_endpoints,0
ntt_engine_square,exceptions,1
ntt_engine_square,hold_slack_ns,0.003441
ntt_engine_square,latency_beyond_period_cycles,483
ntt_engine_square,latency_run_spread_cycles,0
ntt_engine_square,period_ns,0.9375
ntt_engine_square,power_mw,87.1342
ntt_engine_square,setup_slack_ns,0.022326
ntt_engine_square,synth_cells,34291
ntt_engine_square,tile_period_lane_cycles,6144
ntt_engine_square,timed_endpoints,32520
ntt_engine_square,wire_length_um,390286
