# OUTLINE
# The margins leave room for the pins outside the M5 straps.
set die_width 35.856
set die_height 80.730
set core_margin {0.540 0.540 0.432 0.432}        ;# south north west east
set target_utilization 58.0

# PINS
set pin_layer_vertical M5
set pin_margin 1.0
set south_prefixes {dq_* rclk rrst_n}

# TAPS
set macro_halo_x 0
set macro_halo_y 0

# GRID
set grid_pin_layer M5
set m5_pitch 2.976
set m5_offset 1.5

# PLACEMENT
set max_routing_layer M5
set place_density 0.70

# SCAN
set scan_chains {{0 hclk} {1 rclk}}
set scan_port_edge north
set scan_band_width 4.0
set partition_chains 0
set port_buffer BUFx2_ASAP7_75t_R
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_fanout 24

# TIMING MODEL
set reset_ports {hrst_n rrst_n}
