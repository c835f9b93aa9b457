source flow/mdb_core.tcl

# OUTLINE
set die_width 241.056
set die_height 109.890

# TAPS
# The derivative's RAM pins stand on a routing grid of their own and keep the
# narrower halo.
set macro_halo_x 0.540

# FLOORPLAN
# Twelve RAMs, two a map, three high in two column pairs. A map's even RAM is
# mirrored west of the map's logic column and its odd RAM stands east of it
# as drawn, so that both face the column; the two pairs stand back to back.
set north_strip_height 25.110
set ram_column_orientations {MY R0 MY R0}        ;# west to east
# The east pair repeats the west pair 77 steps of 0.432 um further east, so
# that its pins lie on every routing grid as the west pair's do, 0.172 um from
# the west pair's back. RAMs 0.01 um apart break the spacing of their M1 to
# M3 obstructions, and the east pair's pins at two other offsets left 430 and
# 1,046 detailed route violations against the RAMs' M4 supply bars.
set map_column_widths {16.372 0.172 16.372}
set ram_count 12
set ram_tiers 3
set ram_pair_pattern {^u_map([0-5])\.u_ram_(even|odd)\.}

# SKEW SCHEDULE
# RAM leaves early on their column buffer's net by more than 4 ps are sized
# or padded to the latest. A pad put the middle tier about 10 ps after the
# outer tiers, and a sized leaf about 7 ps before them, so the leaves are
# sized. The RAM pins then spread over some 10 ps, and the offset keeps the
# plan's aim of 110 ps.
set ram_leaf_padding 1
set ram_leaf_tolerance 4.0
set ram_leaf_buffers {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set ram_clock_offset 110.0

# POST-ROUTE REPAIR
# Flat hold at FF on the derivative's hclk inputs is met without the base's
# input margin (+6.1 ps in release 1.8), which took its lbt_in setup at SS
# to -1.2 ps.
set input_hold_margin 0

# ROUTING
# The derivative carries ECO 2's function in its RTL and plans no fix on the
# map flags.
set flag_net_patterns {}
