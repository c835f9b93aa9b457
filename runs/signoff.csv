name,figure,value
mdb_core,bench_cycles,70938
mdb_core,bench_host_rd_words_per_kcycle,1000
mdb_core,bench_host_wr_words_per_kcycle,1000
mdb_core,bench_map_points_per_kcycle,1000
mdb_core,bench_max_read_latency_hclk,12.5
mdb_core,cell_area_um2,4415.36
mdb_core,core_area_um2,21644
mdb_core,die_area_um2,21966.8
mdb_core,excepted_endpoints,5520
mdb_core,exceptions,16
mdb_core,hold_slack_ns,0.005817
mdb_core,max_delays_ns,8.83333
mdb_core,period_ns,0.83333
mdb_core,power_mw,96.7083
mdb_core,setup_slack_ns,0.013584
mdb_core,synth_cells,22213
mdb_core,timed_endpoints,26856
mdb_core,wire_length_um,254589
mdb_core_c16,bench_cycles,126229
mdb_core_c16,bench_host_rd_words_per_kcycle,1000
mdb_core_c16,bench_host_wr_words_per_kcycle,1000
mdb_core_c16,bench_map_points_per_kcycle,1000
mdb_core_c16,bench_max_read_latency_hclk,12.5
mdb_core_c16,cell_area_um2,5164.09
mdb_core_c16,core_area_um2,26135.3
mdb_core_c16,die_area_um2,26489.6
mdb_core_c16,excepted_endpoints,5612
mdb_core_c16,exceptions,16
mdb_core_c16,hold_slack_ns,0.005484
mdb_core_c16,max_delays_ns,8.83333
mdb_core_c16,period_ns,0.83333
mdb_core_c16,power_mw,167.777
mdb_core_c16,setup_slack_ns,0.026855
mdb_core_c16,synth_cells,26160
mdb_core_c16,timed_endpoints,29530
mdb_core_c16,wire_length_um,264799
mdb_core_eco2,bench_cycles,70938
mdb_core_eco2,bench_host_rd_words_per_kcycle,1000
mdb_core_eco2,bench_host_wr_words_per_kcycle,1000
mdb_core_eco2,bench_map_points_per_kcycle,1000
mdb_core_eco2,bench_max_read_latency_hclk,12.5
mdb_core_eco2,cell_area_um2,4415.36
mdb_core_eco2,core_area_um2,21644
mdb_core_eco2,die_area_um2,21966.8
mdb_core_eco2,excepted_endpoints,5520
mdb_core_eco2,exceptions,16
mdb_core_eco2,hold_slack_ns,0.005753
mdb_core_eco2,max_delays_ns,8.83333
mdb_core_eco2,period_ns,0.83333
mdb_core_eco2,power_mw,96.7095
mdb_core_eco2,setup_slack_ns,0.013239
mdb_core_eco2,synth_cells,22060
mdb_core_eco2,timed_endpoints,26862
mdb_core_eco2,wire_length_um,255453
mdb_lane,bench_cycles,70938
mdb_lane,bench_host_rd_words_per_kcycle,1000
mdb_lane,bench_host_wr_words_per_kcycle,1000
mdb_lane,bench_map_points_per_kcycle,1000
mdb_lane,bench_max_read_latency_hclk,12.5
mdb_lane,cell_area_um2,1861.24
mdb_lane,core_area_um2,2787.11
mdb_lane,die_area_um2,2894.65
mdb_lane,excepted_endpoints,4114
mdb_lane,exceptions,18
mdb_lane,hold_slack_ns,0.011154
mdb_lane,max_delays_ns,8.83333
mdb_lane,period_ns,0.83333
mdb_lane,power_mw,3.11134
mdb_lane,setup_slack_ns,0.042177
mdb_lane,synth_cells,8287
mdb_lane,timed_endpoints,12582
mdb_lane,wire_length_um,50289
