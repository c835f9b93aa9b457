source flow/load.tcl

# TAPS
# Taps every 25 um keep each cell within the kit's 30 um of one along both
# wells, and end caps close every row, also beside macros.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage
