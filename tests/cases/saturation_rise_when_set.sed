# file map_acc.sv
# tests map_forward
# Every write of 255 raises STATUS[4], also to a map whose flag is already set.
s/^  assign saturating  = full_write && !saturated && !clear_begin;$/  assign saturating  = full_write \&\& !clear_begin;/
