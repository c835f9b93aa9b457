set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]

# ROUTER SETTINGS
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# GLOBAL ROUTE
# Signals use M2 to M5 and clocks M4 and M5. Overflow stops the stage.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
if {$level in {mdb_core mdb_core_c16}} {
  source flow/core_route.tcl
}
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_slacks $reports/5_1_grt_slack_before_repair.csv

# REPAIR ON GLOBAL ROUTES
# Repairs are routed again incrementally, so only the nets they touch move.
global_route -start_incremental
repair_drive -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -end_incremental -congestion_report_file $reports/5_1_grt_congestion_after_repair.rpt

# CHECKS
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
report_slacks $reports/5_1_grt_slack.csv
report_hold_cells $reports/5_1_grt_hold_cells.txt
report_clock_trees $reports/5_1_grt_clocks.txt
report_checks -path_delay max -group_path_count 5 -format summary > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format summary > $reports/5_1_grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt

save_stage
