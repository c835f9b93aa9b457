# Top settings that place the macros illegally: the upper RAM tier past the
# core's north edge, the second RAM column over the first, and the lanes off
# the site grid with their pins off the M5 tracks.
# expect reaches out of the core
# expect overlaps
# expect off the site grid
# expect off the tracks
source flow/mdb_core.tcl
set ram_gap 40.0
set map_column_widths {-4.0 7.776}
set lane_grid 0.006
