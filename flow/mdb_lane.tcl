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
# scan_en is constant in the functional mode, and repair after the clock
# tree took 46 of the lane's scan enable buffers out, leaving one buffer to
# drive 79 scan enable pins at 0.37 ns of slew, so the tree is kept.
set scan_en_keep 1

# TIMING MODEL
set reset_ports {hrst_n rrst_n}

# CLOCK TREE
# LVT buffers take about a sixth off the insertion that the top must allow for.
set clock_layers M4-M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20

# REPAIR
set setup_margin 10
set hold_margin 10
set route_hold_margin 10

# ROUTING
# Detailed routing needs a global route within 2% of the hclk period on setup.
set route_entry_setup -19.0
set route_entry_hold -5.0

# POST-ROUTE REPAIR
# Routing takes about 3.5 ps of hold from the input port paths, which the
# estimate at the clock tree does not see, and the sign-off extraction
# reads the lane's worst hold path 3.2 ps below the flow's (8.4 against
# 5.2 ps in run lane-signoff-6), so the routed lane is repaired again to a
# 12 ps margin.
set repair_trigger 12.0
set repair_hold_margin 12

# FILL
# Each Vt has its own fillers, as the implant must run on beside its cells.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
