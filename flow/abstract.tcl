source flow/load.tcl

# ABSTRACT
# Every layer that the lane uses is closed over its whole outline, so the top
# routes over it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $env(OUTPUT)
