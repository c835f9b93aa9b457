set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $env(SPEF_FILE)

# WORST SETUP PATH TO EACH ENDPOINT
# Every endpoint within the window of the worst, one path each, so that the
# groups can be counted and each group's worst paths taken apart.
set window [expr {[info exists env(SLACK_WINDOW)] ? $env(SLACK_WINDOW) : 100.0}]
with_output_to_variable paths {
  report_checks -path_delay max -slack_max $window -group_path_count 1000000 -endpoint_path_count 1 \
    -fields {capacitance slew fanout input_pin net} -format json
}
set out [open $env(OUTPUT).paths.json w]
puts $out $paths
close $out

# CELLS ON THE PATHS
# Library cell and threshold voltage of every instance, for the path makeup.
set out [open $env(OUTPUT).cells.csv w]
puts $out "instance,master"
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName],[[$inst getMaster] getName]"
}
close $out

report_worst_slack -max
report_tns
puts "setup groups: written $env(OUTPUT).*"
