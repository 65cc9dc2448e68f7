name,figure,value
ntt_engine,bench_lanes,4
ntt_engine,bench_latency_cycles,2081
ntt_engine,bench_latency_spread_cycles,0
ntt_engine,bench_tile_cycles,1536
ntt_engine,cell_area_um2,5760.21
ntt_engine,core_area_um2,22735.5
ntt_engine,die_area_um2,23410.1
ntt_engine,excepted_endpoints,0
ntt_engine,exceptions,1
ntt_engine,hold_slack_ns,0.009806
ntt_engine,latency_beyond_period_cycles,481
ntt_engine,latency_run_spread_cycles,0
ntt_engine,period_ns,0.9375
ntt_engine,power_mw,85.5002
ntt_engine,setup_slack_ns,0.033157
ntt_engine,synth_cells,32309
ntt_engine,tile_period_lane_cycles,6144
ntt_engine,timed_endpoints,28650
ntt_engine,wire_length_um,387953
