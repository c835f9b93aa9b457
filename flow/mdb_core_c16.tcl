source flow/mdb_core.tcl

# OUTLINE
set die_width 241.056
set die_height 109.890

# FLOORPLAN
# Twelve RAMs, two a map, three high in two column pairs. A map's even RAM is
# mirrored west of the map's logic column and its odd RAM stands east of it
# as drawn, so that both face the column; the two pairs stand back to back.
set north_strip_height 25.110
set ram_column_orientations {MY R0 MY R0}        ;# west to east
set map_column_widths {16.362 0.0 16.362}
set ram_count 12
set ram_tiers 3
set ram_pair_pattern {^u_map([0-5])\.u_ram_(even|odd)\.}
