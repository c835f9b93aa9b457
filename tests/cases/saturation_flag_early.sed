# file map_acc.sv
# tests map_forward
# The flag is taken from the adder's sum, one hclk before the accumulator writes it to the RAM.
s/^  assign full_write  = ram_wr_en && |byte_full;$/  assign full_write  = cur_valid \&\& ((\&sum_half[7:0]) || (\&sum_half[15:8]) || (\&sum_half[23:16]) || (\&sum_half[31:24]));/
