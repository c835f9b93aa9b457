# OUTLINE
set die_width 219.888
set die_height 99.900
set core_margin {0.540 0.540 0.432 0.432}        ;# south north west east
set target_utilization 52.0

# FLOORPLAN
# Lane origins and the channel are multiples of 0.432 um, on both the cell
# grid and the M5 tracks.
set south_margin 2.970
set channel_width 6.048
set lane_grid 0.432
set north_strip_height 15.120
set ram_column_orientations {MY R0 R0}           ;# west to east
set map_column_widths {12.150 7.776}
set ram_tiers 2
set ram_gap 2.160

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_margin 1.0
set lbt_in_window 12.0
set lbt_out_window 5.0

# TAPS
set macro_halo_x 0.540
set macro_halo_y 0.540

# GRID
set grid_pin_layer M7
set m5_pitch 2.976
set m5_offset 1.5
set m6_pitch 5.4
set m6_offset 1.5
set m7_pitch 10.8
set m7_offset 3.0
set ram_m5_pitch 2.0
set ram_m5_offset 1.0

# PLACEMENT
set max_routing_layer M7
set place_density 0.65

# SCAN
set scan_chains {{8 hclk} {9 hclk} {10 fclk}}
set scan_port_edge west
set scan_band_width 4.0
set partition_chains 2
set port_buffer BUFx2_ASAP7_75t_R
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_en_fanout 24
