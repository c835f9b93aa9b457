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
set ram_count 6
set ram_tiers 2
set ram_gap 2.160

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_margin 1.0
set lbt_in_window 12.0
set lbt_out_window 5.0

# TAPS
# Rows stop 1.08 um short of a RAM's side. At 0.54 um they reached under the
# M5 straps next to the pin column, whose vias to the rails blocked the M4
# tracks of the pins beside the rails, and one pin was left unreachable.
set macro_halo_x 1.080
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
set lbt_stage_width 12.0                         ;# um, each lbt_ register fence, centred on a channel
set lbt_first_stage_depth 4.32                   ;# um, first stage fence below the north core edge

# SCAN
set scan_chains {{8 hclk} {9 hclk} {10 fclk}}
set scan_port_edge west
set scan_band_width 4.0
set partition_chains 2
set port_buffer BUFx2_ASAP7_75t_R
# Each level of the scan enable tree is bounded in loads and in span (half
# the perimeter of its loads' box), leaf level first, and takes the smallest
# driver whose load bound holds its estimated load. The bounds hold a
# driver's slew near 120 ps at SS and the wire's own delay to a few ps, so
# the tree stays well inside the 320 ps limit without repair, and it is kept.
set scan_en_fanouts {24 12 8}
set scan_en_spans {30 60 120 240 480}            ;# um
set scan_en_drivers {
  BUFx4_ASAP7_75t_R 30
  BUFx8_ASAP7_75t_R 60
  BUFx12f_ASAP7_75t_R 90
  BUFx16f_ASAP7_75t_R 130
}                                                ;# fF at most
set scan_en_wire_cap 0.18                        ;# fF/um
set scan_en_keep 1

# SPARES
# Groups of spare cells serve fixes made in metal alone. Each unit where a
# fix is most likely gets a full group at the centre of its cells: the
# register file and the AHB bridge, the recentering controller, the rank
# mux and the control of each map. Smaller groups, one cell of each kind,
# are added until no cell is farther than the reach from a group centre.
# Logic spares are LVT, so that a fix on a timed path keeps up with the
# cells around it. The flops and delay cells are the kinds that the design
# and hold repair use.
set spare_reach 25.0                             ;# um
# Placed after global placement, the served cells still move. With groups
# placed to the full reach, 28 cells of the routed base of release 1.8 stood
# up to 0.8 um beyond it.
set spare_reach_margin 2.0                       ;# um
set spare_units {
  registers {u_core_regs.*}
  bridge {u_reg_bridge.* u_ahb_slave.*}
  recenter {u_recenter.*}
  rank_mux {u_rank_mux.*}
  map0 {u_map0.clear* u_map0.saturated* u_map0.*_valid*}
  map1 {u_map1.clear* u_map1.saturated* u_map1.*_valid*}
  map2 {u_map2.clear* u_map2.saturated* u_map2.*_valid*}
  map3 {u_map3.clear* u_map3.saturated* u_map3.*_valid*}
  map4 {u_map4.clear* u_map4.saturated* u_map4.*_valid*}
  map5 {u_map5.clear* u_map5.saturated* u_map5.*_valid*}
}
set spare_cells {
  INVx2_ASAP7_75t_L 3
  INVx4_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 3
  OR2x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 2
  DFFASRHQNx1_ASAP7_75t_R 1
  HB4xp67_ASAP7_75t_R 2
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
set spare_high_pins {SETN}                       ;# the asynchronous flop's set is held off
set tie_fanout 16
set spare_row_search 16                          ;# rows above and below a group centre
set spare_macro_halo 0.540
set spare_after_route 0
# Spare flops hang on hclk ahead of the tree, so that the tree balances
# them, and scan spares join the chains and the scan enable tree. Each takes
# the hclk domain's synchronized reset, held off high, so a fix in metal
# wires only short nets near its group. They draw about 1.5 uW each at TT.
set spare_clock hclk
set spare_scan 1
set spare_reset {u_hrst_sync.u_out Y}
set spare_reset_gate AND2x2_ASAP7_75t_L
set revision_pattern {^u_core_regs\.u_metal_rev\.g_bit\\?\[[0-9]\\?\]\.u_high$}
set revision_bits 8

# TIMING MODEL
set reset_ports {hrst_n rrst0_n rrst1_n rrst2_n rrst3_n}

# CLOCK TREE
# The builder makes the register tree of RVT buffers. The chain and branches
# around it are placed by core_clock.tcl.
set clock_layers M4-M5
set clock_buffers {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 25
# Left to itself the builder hung about 28 registers on a leaf buffer, and
# routing then spread the registers over 35 ps at FF, against 17 ps with
# about 17 a leaf, at the cost of a thousand more hold buffers.
set clock_cluster_size 16
set clock_sample_step 20

# SKEW SCHEDULE
set insertion_target 595.0                       ;# ps at SS, every hclk register
set ram_clock_offset 110.0                       ;# ps early at SS
set chain_buffer BUFx4_ASAP7_75t_R
set chain_first_depth 1.5
set chain_pitch 0.27
set tap_offset 1.08
set tap_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set branch_buffer BUFx8_ASAP7_75t_R
set clock_repeater_span 45.0
set clock_leaf_offset 1.0
set clock_leaf_rc 40.0
# Routed and extracted at SS, the registers came out about 11 ps later than
# their estimate, the RAM pins 4 ps and the lane pins 8 ps, over three
# layouts.
set route_bias [dict create registers 11.0 maps 4.0 lanes 8.0]
set rclk_buffer_y [expr {[lindex $core_margin 0] + $south_margin / 2.0}]

# REPAIR
# Hold buffers are the HB delay cells, which give about twice the delay per
# area of BUFx2 at FF. Each stage repairs hold to a small margin only: the
# placement estimate foretells extracted hold within 1.4 ps at 95% of the
# endpoints, and the global-route estimate within 2.6 ps, so a margin of 10
# ps at each of three stages left the hold endpoints of release 1.1 some 30
# ps over on average. The global route repairs only what it sees fail.
# Left to itself, hold repair also pads endpoints that meet the margin
# narrowly: at the global route of run layout-1 that took 1,162 buffers for
# 89 failing endpoints.
set setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_options {-hold_missed_only}
set hold_margin 4
set route_hold_margin 0

# ROUTING
set route_slew_margin 0                          ;# percent
set repair_constant_inputs 1
# Detailed routing needs a global route within 2% of the hclk period on setup.
set route_entry_setup -16.7
set route_entry_hold -5.0
set lbt_long_net 20.0                            ;# um, lbt_ nets between the stages held to M6 and M7
set flag_net_patterns {u_map*.clearing* u_map*.saturated*}  ;# held to M2 to M5 for a fix in metal
set scan_en_upper_level 2                        ;# scan enable levels from here up held to M6 and M7

# POST-ROUTE REPAIR
# The routed top is repaired again where extracted hold falls below 5 ps.
# Sign-off read the top's hold within 0.1 ps of the flow's extraction (run
# eco1-signoff-3), and flat timing reads every hclk input 3.3 ps worse than
# the top alone, as its mean arrival takes in the lane registers, so a
# margin of 6 ps keeps both positive.
set repair_trigger 5.0
set repair_hold_margin 6
# The hclk inputs are repaired to a further margin, which the layout
# constraints take (constraints/mdb_core.layout.sdc).
set input_hold_margin 8.0                        ;# ps

# SCHEDULE ECO
set schedule_tolerance 4.0                       ;# ps at SS
set schedule_rounds 6

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
