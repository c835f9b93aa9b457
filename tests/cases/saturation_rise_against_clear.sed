# file map_acc.sv
# tests map_forward
# miss no port shows it: a point written in the cycle in which its map's clear starts cannot occur, as a clear
# miss is refused while the map is busy (MDB core interface, Release 1.1, Requests that meet)
# A write of 255 in the cycle in which the map's clear starts still raises STATUS[4], though the flag stays 0.
s/^  assign saturating  = full_write && !saturated && !clear_begin;$/  assign saturating  = full_write \&\& !saturated;/
