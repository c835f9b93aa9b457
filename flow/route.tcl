set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]

# ENTRY CHECK
# Detailed routing starts only from a global route whose timing is nearly
# met at both corners, since a miss found after it costs a new route.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
estimate_parasitics -global_routing
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  foreach {kind limit} [list max $route_entry_setup min $route_entry_hold] {
    set slack [worst_slack -$kind -corner $corner]
    if {$slack < $limit} {
      error [format "%s slack %.1f ps at %s is below %.1f ps, so the global route is not routed in detail" \
        [expr {$kind eq "max" ? "setup" : "hold"}] $slack $corner $limit]
    }
  }
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -output_drc $reports/5_2_route_drc.rpt

# Where a call ends with violations, a second one goes on from its wiring.
# At the top's lane pin edges one call has been seen to leave a few hundred.
if {[file size $reports/5_2_route_drc.rpt] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_2_route_drc.rpt
}

# ANTENNAS
# The kit gives no antenna rules, so this finds nothing unless it gets some.
check_antennas -report_file $reports/5_2_route_antenna.txt

# The database is written ahead of extraction, which drops the router's
# patches. A route left with violations is kept for viewing but stops here.
save_stage
if {[file size $reports/5_2_route_drc.rpt] > 0} {
  error "detailed route left violations, see $reports/5_2_route_drc.rpt"
}

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_slacks $reports/5_2_route_slack.csv
report_hold_cells $reports/5_2_route_hold_cells.txt
report_clock_trees $reports/5_2_route_clocks.txt
report_checks -path_delay max -group_path_count 5 -format summary > $reports/5_2_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format summary > $reports/5_2_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.txt
