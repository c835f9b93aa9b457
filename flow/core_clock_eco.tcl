set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source flow/clock_schedule.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $env(CORNERS) 0]

# SCHEDULE
# The chain from the hclk pin to the register tree, found by its names, the
# first buffer of each branch, the one on a chain net, and the sinks. They
# are found again after each ECO round, kept or taken back.
proc find_schedule {} {
  set ::taps [list [$::block findNet hclk]]
  set ::chain {}
  while {1} {
    set next ""
    foreach iterm [[lindex $::taps end] getITerms] {
      if {[$iterm isInputSignal] && [string match hclk_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend ::chain $next
    lappend ::taps [[$next findITerm Y] getNet]
  }
  set ::firsts {}
  foreach net $::taps {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(hclk_maps|hclk_lanes)_} [[$iterm getInst] getName] -> branch]} {
        dict set ::firsts $branch [$iterm getInst]
      }
    }
  }
  if {[llength $::chain] == 0 || [dict size $::firsts] != 2} {
    error "found [llength $::chain] chain buffers and branches [dict keys $::firsts], not a chain and two branches"
  }

  set registers [register_clock_pins hclk]
  set ::sample {}
  for {set index 0} {$index < [llength $registers]} {incr index $::clock_sample_step} {
    lappend ::sample [lindex $registers $index]
  }
  set ::ram_sinks {}
  set ::lane_sinks {}
  foreach inst [$::block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 {lappend ::ram_sinks [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]}
      mdb_lane {lappend ::lane_sinks [get_pins [$inst getName]/hclk]}
    }
  }
}
find_schedule

# ROUTED SCHEDULE
# Placement estimates foretell the routed tree within some 10 ps only, so the
# schedule is read on the extracted layout and put right where it is further
# off than schedule_tolerance.
set lane_slew [tcl::mathfunc::max {*}[lmap pin $lane_sinks {pin_slew $pin $slow}]]
lassign [block_insertion mdb_lane hclk $slow $lane_slew] lane_shortest lane_longest
set lane_insertion [expr {($lane_shortest + $lane_longest) / 2.0}]

proc arrivals {} {
  dict create registers [mean_arrival $::sample hclk $::slow] maps [mean_arrival $::ram_sinks hclk $::slow] \
    lanes [mean_arrival $::lane_sinks hclk $::slow]
}

# Errors of the register insertion, the RAM offset and the lanes' insertion.
proc schedule_errors {arrivals} {
  set registers [dict get $arrivals registers]
  dict create registers [expr {$registers - $::insertion_target}] \
    maps [expr {$registers - [dict get $arrivals maps] - $::ram_clock_offset}] \
    lanes [expr {[dict get $arrivals lanes] + $::lane_insertion - $registers}]
}

proc worst_error {errors} {
  tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]
}

proc show {label errors} {
  puts [format "%s at %s: registers %+.1f ps, RAM offset %+.1f ps, lanes %+.1f ps off" $label $::slow \
    {*}[dict values $errors]]
}

extract_parasitics -for_timing
set routed [arrivals]
set errors [schedule_errors $routed]
show "routed schedule" $errors
set chain_step [expr {([mean_arrival [list [get_pins [[lindex $chain end] getName]/Y]] hclk $slow] \
  - [mean_arrival [list [get_pins [[lindex $chain 0] getName]/A]] hclk $slow]) / [llength $chain]}]

# ECO ROUNDS
# Each round prices the changes on estimates, taken to err on the routed tree
# as they do now, less what the rounds before found them to miss by. A round
# is routed and extracted, and kept only if it brings the schedule nearer.
set correction [dict create registers 0.0 maps 0.0 lanes 0.0]
for {set round 1} {$round <= $schedule_rounds && [worst_error $errors] > $schedule_tolerance} {incr round} {
  begin_trial
  estimate_parasitics -placement
  set estimated [arrivals]
  set bias [dict map {sinks time} $routed {expr {$time - [dict get $estimated $sinks]}}]

  # The schedule's cells are kept from repair, and freed here for the ECO alone.
  global_route -start_incremental
  foreach inst [concat $chain [dict values $firsts]] {
    $inst setDoNotTouch 0
  }
  set moved [dict create]
  foreach inst [$block getInsts] {
    dict set moved [$inst getName] [$inst getLocation]
  }
  set foreseen [dict create]
  dict set foreseen registers [trim_buffer [lindex $chain end] $sample \
    [expr {$insertion_target - [dict get $bias registers] - [dict get $correction registers]}]]
  set register_mean [expr {[mean_arrival $sample hclk $slow] + [dict get $bias registers]}]
  lassign [hang_branch hclk_maps [dict get $firsts hclk_maps] $ram_sinks \
    [expr {$register_mean - $ram_clock_offset - [dict get $bias maps] + [dict get $correction maps]}]] first error
  dict set firsts hclk_maps $first
  dict set foreseen maps [expr {-$error}]
  lassign [hang_branch hclk_lanes [dict get $firsts hclk_lanes] $lane_sinks \
    [expr {$register_mean - $lane_insertion - [dict get $bias lanes] - [dict get $correction lanes]}]] first error
  dict set firsts hclk_lanes $first
  dict set foreseen lanes $error
  foreach inst [concat $chain [dict values $firsts]] {
    $inst setDoNotTouch 1
  }
  detailed_placement
  check_placement -verbose

  # Nets of resized and moved cells are routed anew.
  set nets [dict create]
  foreach inst [concat $chain [dict values $firsts]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $moved [$inst getName]] && [dict get $moved [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_4_clock_drc.rpt
  global_connect
  extract_parasitics -for_timing
  set reached [schedule_errors [arrivals]]
  show "schedule ECO round $round, [dict size $nets] nets routed again," $reached
  dict for {sinks error} $reached {
    dict set correction $sinks [expr {[dict get $correction $sinks] + $error - [dict get $foreseen $sinks]}]
  }
  if {[file size $reports/5_4_clock_drc.rpt] == 0 && [worst_error $reached] < [worst_error $errors]} {
    end_trial -keep
    set errors $reached
    set routed [arrivals]
  } else {
    end_trial -undo
  }
  find_schedule
}
show "schedule kept" $errors
check_supply_pins

save_stage

# REPORTS
report_slacks $reports/5_4_clock_slack.csv
report_hold_cells $reports/5_4_clock_hold_cells.txt
