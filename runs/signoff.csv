name,figure,value
mdb_core,bench_cycles,67123
mdb_core,bench_host_rd_words_per_kcycle,1000
mdb_core,bench_host_wr_words_per_kcycle,1000
mdb_core,bench_map_points_per_kcycle,1000
mdb_core,bench_max_read_latency_hclk,12.5
mdb_core,cell_area_um2,4691.77
mdb_core,core_area_um2,21644
mdb_core,die_area_um2,21966.8
mdb_core,excepted_endpoints,5332
mdb_core,exceptions,16
mdb_core,hold_slack_ns,0.008472
mdb_core,max_delays_ns,8.94118
mdb_core,period_ns,0.94118
mdb_core,power_mw,88.9992
mdb_core,setup_slack_ns,0.094096
mdb_core,synth_cells,22334
mdb_core,timed_endpoints,26585
mdb_core,wire_length_um,234083
mdb_lane,bench_cycles,67123
mdb_lane,bench_host_rd_words_per_kcycle,1000
mdb_lane,bench_host_wr_words_per_kcycle,1000
mdb_lane,bench_map_points_per_kcycle,1000
mdb_lane,bench_max_read_latency_hclk,12.5
mdb_lane,cell_area_um2,1762.28
mdb_lane,core_area_um2,2787.11
mdb_lane,die_area_um2,2894.65
mdb_lane,excepted_endpoints,3936
mdb_lane,exceptions,18
mdb_lane,hold_slack_ns,0.007536
mdb_lane,max_delays_ns,8.94118
mdb_lane,period_ns,0.94118
mdb_lane,power_mw,2.64721
mdb_lane,setup_slack_ns,0.131964
mdb_lane,synth_cells,8439
mdb_lane,timed_endpoints,11834
mdb_lane,wire_length_um,49156.2
