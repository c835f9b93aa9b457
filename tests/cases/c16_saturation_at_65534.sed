# file map_acc.sv
# tests map_forward
# expect MAP_STATUS with counts of 65,534 \(0068\): expected 00000000, seen 00300000
# The derivative's saturation test ignores bit 0 of each count, so a count of 65,534 raises the flag.
s/^    assign count_full\[c\] = (&ram_wr_data\[16\*c +: 16\]) && ram_wr_en\[c\/4\];$/    assign count_full[c] = (\&ram_wr_data[16*c+1 +: 15]) \&\& ram_wr_en[c\/4];/
