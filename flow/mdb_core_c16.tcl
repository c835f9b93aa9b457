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
# RAM leaves early on their column buffer's net by more than 4 ps are padded
# to the latest. Routed, the padded middle tier still comes out about 11 ps
# after the outer tiers, and the RAM pins spread over some 14 ps, so the
# offset is aimed at 112 ps, where the routed mean, within the schedule's
# 4 ps, keeps every pin inside 100 to 120 ps.
set ram_leaf_padding 1
set ram_leaf_tolerance 4.0
set ram_clock_offset 112.0
