set clock_tree_built 1
source flow/load.tcl
source flow/clock_schedule.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The routed layout's own extraction when given, else placement estimates.
if {[info exists env(SPEF_FILE)]} {
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $env(SPEF_FILE)
  }
  set source "from [file tail $env(INPUT)] with extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "from [file tail $env(INPUT)] with placement estimates"
}

write_skew_schedule $env(OUTPUT) $source

# PORT REGISTERS
# Registers that capture the hclk inputs or launch the hclk outputs, against
# the mean of the top registers, with the worst slack of their port paths.
# An input register early on its leaf needs fewer delay cells at FF and loses
# less setup at SS than those cells would cost.
proc port_register_pins {ports way} {
  if {$way eq "in"} {
    set cells [get_fanout -from $ports -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend pins $clock_pin
    }
  }
  if {[llength $pins] == 0} {
    error "no register on the ports $way"
  }
  return [lsort -unique $pins]
}

set port_groups [list \
  "host inputs" in [get_ports {host_wr_* host_rd_req host_rd_rank}] \
  "lbt_in" in [get_ports lbt_in*] \
  "host outputs" out [get_ports {host_rd_data* host_rd_valid host_dly_code* host_shadow_code* host_vref_step*}] \
  "lbt_out" out [get_ports lbt_out*]]
set top_registers [register_clock_pins hclk]
set slow [lindex $env(CORNERS) 0]
set fast [lindex $env(CORNERS) end]
set out [open $env(OUTPUT) a]
puts $out ""
puts $out "Port registers, ps against the mean of the top registers, and the worst slack of their port paths"
puts $out ""
puts $out [format "%-14s %-8s %6s %8s %8s %8s %10s" group corner count least mean most slack]
foreach {name way ports} $port_groups {
  set pins [port_register_pins $ports $way]
  foreach corner $env(CORNERS) {
    set top_mean [mean_arrival $top_registers hclk $corner]
    set times [lmap pin $pins {expr {[clock_arrival $pin hclk $corner] - $top_mean}}]
    set direction [expr {$way eq "in" ? "-from" : "-to"}]
    set slack [expr {$corner eq $slow ? "setup [worst_path_slack max $corner $direction $ports]" \
      : "hold [worst_path_slack min $corner $direction $ports]"}]
    puts $out [format "%-14s %-8s %6d %8.1f %8.1f %8.1f %10s" $name $corner [llength $pins] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] $slack]
  }
}
close $out
