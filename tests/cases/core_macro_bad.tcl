# Top settings that put the lanes off the site grid and their pins off the M5
# tracks.
# expect off the site grid
# expect off the tracks
source flow/mdb_core.tcl
set lane_grid 0.006
