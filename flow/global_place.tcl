source flow/load.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin. Ports under
# case analysis get none, and the scan ports get theirs when the chains are
# stitched.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_connect

# GLOBAL PLACEMENT
set_routing_layers -signal M2-$max_routing_layer
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area > $reports/3_1_global_area.txt

# SUPPLY CHECK
# The port buffers and the buffers of timing repair are on the supplies too.
check_supply_pins

save_stage
