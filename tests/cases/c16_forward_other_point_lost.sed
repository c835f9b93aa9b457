# file map_acc.sv
# tests map_forward
# expect map [45] point [0-9a-f]{2} half [01]: expected
# The accumulator takes the other point of its word from the RAM instead of the forwarded word, so a point that
# follows its word's other point, which followed it in turn, loses the count that has not yet reached the RAM.
s/^    acc_data <= cur_half ? {sum_half, base_data\[POINT_BITS-1:0\]} : {base_data\[WORD_BITS-1:POINT_BITS\], sum_half};$/    acc_data <= cur_half ? {sum_half, ram_rd_data[POINT_BITS-1:0]} : {ram_rd_data[WORD_BITS-1:POINT_BITS], sum_half};/
