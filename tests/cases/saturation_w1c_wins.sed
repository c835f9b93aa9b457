# file core_regs.sv
# tests map_forward
# A rise of a map flag in the cycle of a write to STATUS is lost, whatever the write clears.
s/3'b000, |map_saturating, resync_done/3'b000, |map_saturating \&\& !sw_we[STATUS], resync_done/
