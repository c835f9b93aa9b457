set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers

# FILL
# Every gap in the rows gets a filler, so that wells and implants run on
# without a break.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_supply_grid

# ROUTE CHECK
# The fillers carry only the rails, which the grid already draws, so the
# route must still be clean.
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -output_drc $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antenna.txt
if {[file size $reports/6_final_drc.rpt] > 0} {
  error "the final layout has route violations, see $reports/6_final_drc.rpt"
}

# NETLIST
# The hand-off netlist leaves out taps and fillers, and a copy with supply
# pins serves gate-level checks against the layout.
write_verilog -remove_cells $physical_masters [file rootname $env(OUTPUT)].v
write_verilog -include_pwr_gnd -remove_cells $physical_masters [file rootname $env(OUTPUT)]_pg.v

save_stage

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef [file rootname $env(OUTPUT)].spef
read_spef [file rootname $env(OUTPUT)].spef

# REPORTS
report_slacks $reports/6_final_slack.csv
report_hold_cells $reports/6_final_hold_cells.txt
report_clock_trees $reports/6_final_clocks.txt
report_design_area > $reports/6_final_area.txt
report_checks -path_delay max -group_path_count 10 -format summary > $reports/6_final_setup_paths.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} > $reports/6_final_setup_detail.txt
report_checks -path_delay min -group_path_count 10 -format summary > $reports/6_final_hold_paths.txt
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} > $reports/6_final_hold_detail.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
