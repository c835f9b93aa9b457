# file map_acc.sv
# tests map_forward
# miss no port shows it: the flag stays 1 in cycle s + 3 only, and a read that shows that cycle would have to
# miss start two hclk cycles after the MAP_CLEAR write, and accesses start at least one fclk (4.25 hclk) apart
# The flag is cleared in the first cycle of the clear sequence, one hclk after the clear starts.
s/^  assign clear_begin = clear_start && !clearing;$/  assign clear_begin = clearing \&\& clear_word == 7'd0;/
