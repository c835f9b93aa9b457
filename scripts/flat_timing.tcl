set mode $env(MODE)
set corner $env(CORNER)
set top [expr {[info exists env(TOP)] ? $env(TOP) : "mdb_core"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0

proc verdict {ok rule text} {
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}

proc give_up {message} {
  puts "FAIL setup: $message"
  exit 2
}

# DESIGN
# Both levels as netlists, each lane copy with the lane's own parasitics.
if {[catch {
  foreach file [concat $env(LIB_FILES) $env(LANE_NETLIST) $env(CORE_NETLIST) $env(LANE_SPEF) $env(CORE_SPEF)] {
    if {![file readable $file]} {
      error "can't read $file"
    }
  }
  foreach lib $env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $env(LANE_NETLIST)
  read_verilog $env(CORE_NETLIST)
  link_design $top
  read_spef $env(CORE_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $env(LANE_SPEF)
  }
} message]} {
  give_up $message
}

# CONSTRAINTS
# The top's constraints count the port budgets from the built tree. A
# constraint that matches nothing is only a warning to the timer, so the
# read is captured and any warning fails the run.
set clock_tree_built 1
proc read_checked {script} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $script} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    give_up $message
  }
  set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $log]
  # The kit's fast RVT view gives three XOR and XNOR arcs another sense than
  # the slow one. That is no fault of the constraints.
  set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
  if {[llength $warnings] > 0} {
    give_up "constraints that match nothing or do nothing: [join $warnings {; }]"
  }
}
read_checked [list read_sdc constraints/mdb_core.$mode.sdc]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# LANE CROSSINGS
# The top's constraints see a lane as a block and carry none of its inner
# crossings. Each lane copy takes the crossing section of the lane's own
# constraints, with the lane's rclk renamed to the top's clock of that lane
# and the register queries kept inside the copy.
set in [open constraints/mdb_lane.sdc]
set lane_sdc [read $in]
close $in
set start [string first "# HCLK AND RCLK CROSSINGS" $lane_sdc]
if {$start < 0} {
  give_up "no crossing section in constraints/mdb_lane.sdc"
}
set crossings [string range $lane_sdc $start end]

rename get_clocks top_get_clocks
rename registers_named top_registers_named
proc get_clocks {args} {
  top_get_clocks {*}[lmap word $args {expr {$word eq "rclk" ? $::lane_clock : $word}}]
}
proc registers_named {patterns {clock {}}} {
  if {$clock eq "rclk"} {
    set clock $::lane_clock
  }
  top_registers_named [lmap pattern $patterns {string cat $::lane_scope [string trimleft $pattern *]}] $clock
}
foreach lane $lanes {
  set lane_clock rclk[string index $lane end]
  set lane_scope "$lane.*"
  read_checked $crossings
}
rename get_clocks {}
rename registers_named {}
rename top_get_clocks get_clocks
rename top_registers_named registers_named

# CHECKS
# A finding of the timer's setup check fails the run, except an input port
# that drives nothing, since no path starts there (the AHB inputs that the
# slave ignores).
proc unused_input {name} {
  set port [get_ports -quiet $name]
  expr {$port ne "" && [get_property $port direction] eq "input"
    && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0}
}

with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# A spare flop's clock pin, held by its group's tie cell, is unclocked by
# design and is counted apart. Any other unclocked pin is a finding.
proc tied_spare_clock {name} {
  if {![regexp {(^|/)spare_[^/]+/CLK$} $name]} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set faults {}
set unused {}
set spare_clocks 0
foreach line [split $findings \n] {
  if {[regexp {^\s*$} $line] || [regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} $line]} {
    continue
  }
  set name [string trim $line]
  if {[regexp {^\s} $line] && [unused_input $name]} {
    lappend unused $name
  } elseif {[regexp {^\s} $line] && [tied_spare_clock $name]} {
    incr spare_clocks
  } else {
    lappend faults $name
  }
}
verdict [expr {[llength $faults] == 0}] constrained \
  "[llength $faults] findings [lrange $faults 0 5], [llength $unused] unused inputs [lrange $unused 0 7],\
  $spare_clocks tied clock pins of spare flops"

# Every driver with a load carries extracted parasitics, lane copies included.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  give_up "unreadable parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
}
verdict [expr {[llength $bare] == 0}] parasitics "[llength $bare] loaded drivers without parasitics [lrange $bare 0 5]"

# SLACK
foreach {kind way} {setup max hold min} {
  set worst [worst_slack -$way]
  set total [total_negative_slack -$way]
  verdict [expr {$worst >= 0.0}] "$kind $mode $corner" \
    [format "WNS %.1f ps, TNS %.1f ps, limit 0 ps" $worst $total]
  if {$worst < 0.0} {
    report_checks -path_delay $way -group_path_count 20 -format summary
  }
}

# HCLK SKEW AND INSERTION
# Every hclk register of the top and of the lanes, at its clock pin midway
# between early and late, as the port budgets count arrivals. The RAM clock
# pins are the one scheduled offset and stand apart.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    give_up "no rising hclk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc spread {times} {
  list [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]
}

if {$mode eq "func"} {
  set registers {}
  foreach pin [all_registers -clock hclk -rise_clock hclk -edge_triggered -clock_pins] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set times {}
  set lane_times {}
  set by_level {}
  foreach pin $registers {
    set time [arrival $pin]
    lappend times $time
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_lane[0-3])/} $name -> lane] ? $lane : "top"}]
    dict lappend by_level $level $time
    if {$level ne "top"} {
      lappend lane_times $time
    }
  }
  foreach level [concat top $lanes] {
    if {![dict exists $by_level $level]} {
      give_up "no hclk registers in $level"
    }
    puts [format "NOTE %s %s: %d hclk registers, least %.1f ps, mean %.1f ps, most %.1f ps" $corner $level \
      {*}[spread [dict get $by_level $level]]]
  }

  lassign [spread $times] count least mean most
  set skew_limit 100.0
  verdict [expr {$most - $least <= $skew_limit}] "skew $corner" \
    [format "%d hclk registers, %.1f to %.1f ps, skew %.1f ps, limit %.0f ps" $count $least $most \
      [expr {$most - $least}] $skew_limit]

  # SCHEDULED OFFSETS
  # The schedule lists each offset with its figures. The RAM clock pins are
  # the only offset that this check can find, so any other listed offset
  # fails until it is added here.
  # The schedule gives figures at SS and FF only.
  if {$corner eq "typical"} {
    puts "NOTE schedule typical: the schedule lists no TT figures"
  } else {
    if {[catch {open $env(SCHEDULE)} in]} {
      give_up "can't read the skew schedule: $in"
    }
    set scheduled {}
    set in_table 0
    while {[gets $in line] >= 0} {
      if {[string match "Scheduled offsets*" $line]} {
        set in_table 1
      } elseif {$in_table && [regexp "^(.*\\S)\\s+$corner\\s+(\\S+)\\s+(\\S+)" $line -> name least most]} {
        if {![string is double -strict $least] || ![string is double -strict $most]} {
          give_up "unreadable line in $env(SCHEDULE): $line"
        }
        dict set scheduled $name [list $least $most]
      } elseif {$in_table && [string match "Paths*" $line]} {
        break
      }
    }
    close $in
    if {![dict exists $scheduled "RAM clock pins"]} {
      give_up "no $corner offset of the RAM clock pins in $env(SCHEDULE)"
    }
    dict for {name figures} $scheduled {
      lassign $figures least most
      verdict [expr {$name eq "RAM clock pins" && $most <= 120.0}] "schedule $corner" \
        [format "%s %.1f to %.1f ps early as scheduled, limit 120 ps" $name $least $most]
    }
  }

  # The RAM offset is measured against the mean of all the other sinks.
  set rams [get_cells * -filter "ref_name == fakeregfile_128x64"]
  set ram_pins [get_pins -of_objects $rams -filter "name == rclk || name == wclk"]
  set ram_pins_due [dict get {mdb_core 12 mdb_core_c16 24} $top]
  if {[llength $ram_pins] != $ram_pins_due} {
    give_up "[llength $ram_pins] RAM clock pins, where $ram_pins_due are due"
  }
  set offsets [lmap pin $ram_pins {expr {$mean - [arrival $pin]}}]
  lassign [spread $offsets] count earliest - latest
  # At TT the offset is held to the bounds that hold at both SS and FF.
  if {$corner eq "slow"} {
    set ok [expr {$earliest >= 100.0 && $latest <= 120.0}]
    set limit "100 to 120 ps"
  } else {
    set ok [expr {$earliest >= 30.0 && $latest <= 120.0}]
    set limit "30 to 120 ps"
  }
  verdict $ok "offset $corner" \
    [format "%d RAM clock pins %.1f to %.1f ps early, limit %s" $count $earliest $latest $limit]

  # Lane registers must sit at the target insertion at SS. We allow them the
  # skew window centred on the target, since the skew limit already bounds
  # how far any sink may lie from another.
  if {$corner eq "slow"} {
    set target 595.0
    lassign [spread $lane_times] count least mean most
    set low [expr {$target - $skew_limit / 2}]
    set high [expr {$target + $skew_limit / 2}]
    verdict [expr {$least >= $low && $most <= $high}] "insertion $corner" \
      [format "%d lane registers %.1f to %.1f ps, mean %.1f ps, limit %.0f to %.0f ps" $count $least $most $mean \
        $low $high]
  }
}

# LANE RESETS
# The lane's timing views give hrst_n and rrst_n one recovery figure each,
# taken at an ideal edge, and no removal check, so every check behind these
# pins is timed here through the lane netlist with the slew that the top
# delivers. Recovery must meet the constraints' bound. The constraints waive
# removal from the reset ports, since the synchronizers take an asynchronous
# release, so removal is only reported, against a bound of 0 with clock
# latency ignored. That exception would change the hold figures above, so
# the section comes last.
set reset_ports [get_ports {hrst_n rrst0_n rrst1_n rrst2_n rrst3_n}]
set lane_resets {}
foreach lane $lanes {
  lappend lane_resets $lane/hrst_n $lane/rrst_n
}
unset_path_exceptions -hold -from $reset_ports
set_min_delay 0 -ignore_clock_latency -from $reset_ports -through [get_pins $lane_resets]

# The slew is read at the cells that the pin drives, on the lane's own net
# of the same name.
proc release_slew {name way} {
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} {
    give_up "no load of $name inside the lane"
  }
  tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_${way}_rise}]
}

foreach name $lane_resets {
  set pin [get_pins $name]
  foreach {kind way} {recovery max removal min} {
    set slacks {}
    foreach path_end [find_timing_paths -through $pin -path_delay $way -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$path_end check_role] eq $kind} {
        lappend slacks [expr {[$path_end slack] * 1e12}]
      }
    }
    if {[llength $slacks] == 0} {
      verdict 0 "$kind $corner $name" "no $kind check behind the pin"
      continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set text [format "%d checks, worst slack %.1f ps, release slew %.1f ps at the pin" [llength $slacks] \
      $worst [release_slew $name $way]]
    if {$kind eq "recovery"} {
      verdict [expr {$worst >= 0.0}] "$kind $corner $name" $text
    } else {
      puts "NOTE $kind $corner $name: $text"
    }
  }
}

puts "flat_timing $mode $corner: $failures failed"
exit [expr {$failures > 0}]
