# A lane floorplan that breaks the targets: two flops in a 10.8 um die, the
# DRAM input north and the pop south, a scan input on M6 on the east edge, one
# chain on two clocks and the other open, and settings routing up to M6.
# expect utilization pin_sides layers chains
set target_utilization 58.0
set max_routing_layer M6
set macro_halo_x 0
set macro_halo_y 0
