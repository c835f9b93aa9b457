set block_views 1
set clock_tree_built [info exists env(SPEF_FILE)]
source flow/load.tcl

# TIMING MODEL
# Taken from the placed lane under ideal clocks and placement parasitics, it
# lets the top time its paths to and from the lanes until the lane's routed
# views replace it. A routed view, of the lane for the top or of the top for
# the chip, has the level's own clock trees and its extracted wires, and is
# written with one corner loaded.
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $level -cell_name $level $env(OUTPUT)

# RESET PORTS
# The model keeps no recovery checks. A reset port would keep only the setup
# arcs of its paths through the scan bypass of the synchronizers, which the
# top sees as unclocked data, or no check at all. Each reset port gets one
# recovery check instead for every clock that it reaches, of the worst
# arrival plus check time over all its paths in the lane.
set recovery {}
foreach port $reset_ports {
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set related [get_full_name [lindex [$clock sources] 0]]
    set need [expr {[$path_end data_arrival_time] + [$path_end margin]}]
    if {![dict exists $recovery $port $related] || $need > [dict get $recovery $port $related]} {
      dict set recovery $port $related $need
    }
  }
  if {![dict exists $recovery $port]} {
    error "reset port $port reaches no clocked check"
  }
}

set in [open $env(OUTPUT)]
set text [read $in]
close $in
if {![regexp {time_unit : "1(ps|ns)"} $text -> unit]} {
  error "no time unit of ps or ns in $env(OUTPUT)"
}
set scale [expr {$unit eq "ps" ? 1e12 : 1e9}]

# The pin groups of the reset ports lose their timing groups and take the
# recovery checks before their closing brace.
set lines {}
set depth 0
set pin ""
set skip_depth -1
set rewritten {}
foreach line [split $text \n] {
  if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $recovery $name]} {
    set pin $name
    set pin_depth $depth
  } elseif {$pin ne "" && $skip_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set skip_depth $depth
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$skip_depth >= 0} {
    if {$depth == $skip_depth} {
      set skip_depth -1
    }
    continue
  }
  if {$pin ne "" && $depth == $pin_depth} {
    dict for {related need} [dict get $recovery $pin] {
      lappend lines "      timing() {" "        related_pin : \"$related\";" "        timing_type : recovery_rising;" \
        "        rise_constraint(scalar) {" [format "          values(\"%.2f\");" [expr {$need * $scale}]] \
        "        }" "      }"
      puts [format "recovery check: %s against %s, %.1f ps" $pin $related [expr {$need * 1e12}]]
    }
    lappend rewritten $pin
    set pin ""
  }
  lappend lines $line
}
if {[lsort $rewritten] ne [lsort $reset_ports]} {
  error "reset ports rewritten: $rewritten, of $reset_ports"
}

set out [open $env(OUTPUT) w]
puts -nonewline $out [join $lines \n]
close $out
