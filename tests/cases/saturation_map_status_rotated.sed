# file core_regs.sv
# tests map_forward
# MAP_STATUS shows the flags of maps 1 to 5 and 0 in bits 16 to 21, one place off.
s/{10'b0, map_saturated, 2'b00, map_clearing/{10'b0, map_saturated[0], map_saturated[5:1], 2'b00, map_clearing/
