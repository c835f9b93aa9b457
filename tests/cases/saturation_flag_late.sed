# file map_acc.sv
# tests map_forward
# The write of 255 is taken one hclk after it reaches the RAM, so the flag and STATUS[4] rise one cycle late.
s/^  assign full_write  = ram_wr_en && |byte_full;$/  always_ff @(posedge clk) full_write <= ram_wr_en \&\& |byte_full;/
