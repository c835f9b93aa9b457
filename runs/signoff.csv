name,figure,value
mdb_core,bench_cycles,67123
mdb_core,bench_host_rd_words_per_kcycle,1000
mdb_core,bench_host_wr_words_per_kcycle,1000
mdb_core,bench_map_points_per_kcycle,1000
mdb_core,bench_max_read_latency_hclk,12.5
mdb_core,cell_area_um2,4808.95
mdb_core,core_area_um2,21644
mdb_core,die_area_um2,21966.8
mdb_core,excepted_endpoints,5340
mdb_core,exceptions,16
mdb_core,hold_slack_ns,0.014323
mdb_core,max_delays_ns,8.94118
mdb_core,period_ns,0.94118
mdb_core,power_mw,90.2661
mdb_core,setup_slack_ns,0.077632
mdb_core,synth_cells,22342
mdb_core,timed_endpoints,26617
mdb_core,wire_length_um,246878
mdb_core_eco1,bench_cycles,67123
mdb_core_eco1,bench_host_rd_words_per_kcycle,1000
mdb_core_eco1,bench_host_wr_words_per_kcycle,1000
mdb_core_eco1,bench_map_points_per_kcycle,1000
mdb_core_eco1,bench_max_read_latency_hclk,12.5
mdb_core_eco1,cell_area_um2,4838.34
mdb_core_eco1,core_area_um2,21644
mdb_core_eco1,die_area_um2,21966.8
mdb_core_eco1,excepted_endpoints,5352
mdb_core_eco1,exceptions,16
mdb_core_eco1,hold_slack_ns,0.014323
mdb_core_eco1,max_delays_ns,8.94118
mdb_core_eco1,period_ns,0.94118
mdb_core_eco1,power_mw,90.2806
mdb_core_eco1,setup_slack_ns,0.076926
mdb_core_eco1,synth_cells,21976
mdb_core_eco1,timed_endpoints,26641
mdb_core_eco1,wire_length_um,251481
mdb_lane,bench_cycles,67123
mdb_lane,bench_host_rd_words_per_kcycle,1000
mdb_lane,bench_host_wr_words_per_kcycle,1000
mdb_lane,bench_map_points_per_kcycle,1000
mdb_lane,bench_max_read_latency_hclk,12.5
mdb_lane,cell_area_um2,1842.21
mdb_lane,core_area_um2,2787.11
mdb_lane,die_area_um2,2894.65
mdb_lane,excepted_endpoints,4114
mdb_lane,exceptions,18
mdb_lane,hold_slack_ns,0.010825
mdb_lane,max_delays_ns,8.94118
mdb_lane,period_ns,0.94118
mdb_lane,power_mw,2.79122
mdb_lane,setup_slack_ns,0.180734
mdb_lane,synth_cells,8294
mdb_lane,timed_endpoints,12582
mdb_lane,wire_length_um,51039.1
