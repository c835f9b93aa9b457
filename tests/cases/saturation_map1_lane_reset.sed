# file mdb_core.sv
# tests lane_resets
# Lane 1's reset also resets map 1, whose flag is then lost when the lane is reset.
/^  map_acc u_map1 ($/,/^    \.rst_n/s/^    \.rst_n        (hclk_rst_n),$/    .rst_n        (hclk_rst_n \&\& rrst1_n),/
