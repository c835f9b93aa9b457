# file core_regs.sv
# tests map_forward
# STATUS keeps the bits of release 1.0, so STATUS[4] never rises.
s/^  localparam logic \[9:0\]  STATUS_BITS = 10'b11_0001_1111;$/  localparam logic [9:0]  STATUS_BITS = 10'b11_0000_1111;/
