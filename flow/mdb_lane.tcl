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
# The builder keeps about 31 ps back for skew on purpose, which a 20 ps limit
# used up, and its tree then took larger leaf buffers for some 30 ps of setup.
# At 41 ps it builds a plain balanced tree that draws about 0.1 mW less.
set clock_max_skew 41

# REPAIR
set setup_margin 10
set hold_margin 10
set route_hold_margin 10

# ROUTING
set route_slew_margin 0                          ;# percent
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

# SPARES
# The lane keeps the routed layout of releases 1.2 and 1.3, and its spares
# go into the free sites of that layout with no cell moved, then their ties
# are routed. The lane registers get a full group of their own, and smaller
# groups are added until no cell is farther than the reach from one. Logic
# spares are LVT, as the clock buffers are.
set spare_reach 14.0                             ;# um
set spare_units {
  registers {u_regs.*}
}
set spare_cells {
  INVx2_ASAP7_75t_L 2
  INVx4_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 1
  DFFASRHQNx1_ASAP7_75t_R 1
  HB4xp67_ASAP7_75t_R 1
}
set spare_reach_cells {
  INVx2_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 1
  DFFASRHQNx1_ASAP7_75t_R 1
  HB4xp67_ASAP7_75t_R 1
}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_high_pins {SETN}
set tie_fanout 16
set spare_row_search 16
set spare_macro_halo 0
set spare_after_route 1
# On hclk, the lane's spare flops would draw about 40 uW at TT, against a
# margin of 3 uW to the lane's power goal, so their clock pins are tied.
set spare_clock ""
set revision_pattern {^$}                        ;# the lane has no revision byte
set revision_bits 0

# FILL
# Each Vt has its own fillers, as the implant must run on beside its cells.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
