# file map_acc.sv
# tests map_forward
# The saturation flag of every map stays 0: a write of 255 no longer sets it.
s/^      saturated <= 1'b1;$/      saturated <= 1'b0;/
