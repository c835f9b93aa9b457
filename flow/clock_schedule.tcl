# CLOCK ARRIVALS
# Arrivals are taken midway between the early and the late edge, as the port
# budgets count them, for a rising edge of the named clock.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Clock pins of the standard-cell registers of a clock. The RAM views do not
# mark their cells as macros, so blocks are told by their LEF class.
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Insertion of a hardened block from its clock pin to its registers, as its
# timing view for the corner gives it: the minimum and maximum clock tree
# paths of a rising edge, read from their tables at the slew on the pin.
proc block_insertion {cell pin corner slew} {
  set variable [string toupper $corner]_LIB_FILES
  foreach file $::env($variable) {
    if {[file extension $file] eq ".gz"} {
      continue
    }
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      error "no time unit in $file"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set paths {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
      if {$start < 0 || $at < 0 || $at > $end
          || ![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
        error "no rising ${kind}_clock_tree_path on $cell/$pin in $file"
      }
      set values [split $values ,]
      if {[llength $values] == 1 || $template eq "scalar"} {
        lappend paths [expr {$scale * [lindex $values 0]}]
        continue
      }
      if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
        error "no index of table $template in $file"
      }
      set index [split $index ,]
      set at [expr {$slew / $scale}]
      set position [expr {[llength $index] - 2}]
      for {set i 0} {$i < [llength $index] - 1} {incr i} {
        if {$at <= [lindex $index [expr {$i + 1}]]} {
          set position $i
          break
        }
      }
      lassign [lrange $index $position [expr {$position + 1}]] x0 x1
      lassign [lrange $values $position [expr {$position + 1}]] y0 y1
      lappend paths [expr {$scale * ($y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0))}]
    }
    return $paths
  }
  error "no timing view of $cell among $variable"
}

# Rising slew on a pin, the slowest for the first corner and the fastest for
# the others, as the timer keeps one of each.
proc pin_slew {pin corner} {
  if {$corner eq [lindex $::env(CORNERS) 0]} {
    return [get_property $pin slew_max_rise]
  }
  return [get_property $pin slew_min_rise]
}

# TUNING
# The size of one buffer of the schedule that brings the sinks' mean nearest
# the target, from the tap buffers unless other cells are given.
proc trim_buffer {inst sinks target {cells {}}} {
  if {[llength $cells] == 0} {
    set cells $::tap_buffers
  }
  set best {}
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set error [expr {[mean_arrival $sinks hclk $::slow] - $target}]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $cell $error]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  puts [format "%s: %s, %.1f ps from its target" [$inst getName] {*}$best]
  return [lindex $best 1]
}

# The tap and the size of the branch's first buffer that bring the sinks'
# mean nearest the target. A branch that every tap and size leaves more
# than schedule_tolerance early gets chain buffers ahead of it, and the
# search starts again. A chain step is about 30 ps at SS, so without them
# the lane branch of run layout-3 stayed 15 ps early. Returns the branch's
# first buffer and the error left.
proc hang_branch {name first sinks target} {
  set padding 0
  while {1} {
    set iterm [$first findITerm A]
    set best {}
    set index 0
    foreach net $::taps {
      $iterm disconnect
      $iterm connect $net
      foreach cell $::tap_buffers {
        $first swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set error [expr {[mean_arrival $sinks hclk $::slow] - $target}]
        if {$best eq "" || abs($error) < abs([lindex $best 2])} {
          set best [list $index $cell $error]
        }
      }
      incr index
    }
    lassign $best index cell error
    $iterm disconnect
    $iterm connect [lindex $::taps $index]
    $first swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    if {$error > -$::schedule_tolerance} {
      break
    }
    set location [list [expr {[lindex [$first getLocation] 0] / double($::dbu)}] \
      [expr {[lindex [$first getLocation] 1] / double($::dbu) - $::chain_pitch}]]
    set buffer [insert_buffer -load_pins [list [$first getName]/A] -buffer_cell $::chain_buffer \
      -location $location -buffer_name ${name}_delay -net_name ${name}_delay]
    set first [$::block findInst [get_full_name $buffer]]
    incr padding
  }
  puts [format "%s: tap %d of %d, %s first, %d padding buffers, %.1f ps from its target" $name $index \
    [expr {[llength $::taps] - 1}] $cell $padding $error]
  return [list $first $error]
}

# SKEW SCHEDULE
# hclk at every sink and corner: the top's registers, each lane's registers
# (its pin plus its own insertion) and the RAM clock pins, whose offset is
# counted against the mean of the top's registers.
proc worst_path_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  format "%.1f" [expr {1e12 * [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]}]
}

proc write_skew_schedule {file source} {
  set block [ord::get_db_block]
  set registers [register_clock_pins hclk]
  set rams {}
  set lanes {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 {lappend rams $inst}
      mdb_lane {lappend lanes $inst}
    }
  }
  set ram_pins [get_pins [concat {*}[lmap inst $rams {list [$inst getName]/rclk [$inst getName]/wclk}]]]
  set ram_cells [get_cells [lmap inst $rams {$inst getName}]]

  set out [open $file w]
  puts $out "hclk skew schedule of [$block getName], $source"
  puts $out ""
  puts $out "Insertion at the clock pins, ps, midway between early and late"
  puts $out ""
  puts $out [format "%-8s %-28s %6s %8s %8s %8s" corner sinks count least mean most]
  set offsets {}
  set skews {}
  foreach corner $::env(CORNERS) {
    set times [lmap pin $registers {clock_arrival $pin hclk $corner}]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%-8s %-28s %6d %8.1f %8.1f %8.1f" $corner "top registers" [llength $times] $low $top_mean $high]
    foreach inst $lanes {
      set pin [get_pins [$inst getName]/hclk]
      set arrival [clock_arrival $pin hclk $corner]
      lassign [block_insertion mdb_lane hclk $corner [pin_slew $pin $corner]] shortest longest
      puts $out [format "%-8s %-28s %6s %8.1f %8.1f %8.1f" $corner "[$inst getName] hclk pin" 1 $arrival $arrival $arrival]
      puts $out [format "%-8s %-28s %6s %8.1f %8.1f %8.1f" $corner "[$inst getName] registers" "" \
        [expr {$arrival + $shortest}] [expr {$arrival + ($shortest + $longest) / 2.0}] [expr {$arrival + $longest}]]
      set low [expr {min($low, $arrival + $shortest)}]
      set high [expr {max($high, $arrival + $longest)}]
    }
    set ram_times [lmap pin $ram_pins {clock_arrival $pin hclk $corner}]
    puts $out [format "%-8s %-28s %6d %8.1f %8.1f %8.1f" $corner "RAM clock pins" [llength $ram_times] \
      [tcl::mathfunc::min {*}$ram_times] [expr {[tcl::mathop::+ {*}$ram_times] / [llength $ram_times]}] \
      [tcl::mathfunc::max {*}$ram_times]]
    dict set offsets $corner [list [expr {$top_mean - [tcl::mathfunc::max {*}$ram_times]}] \
      [expr {$top_mean - [tcl::mathfunc::min {*}$ram_times]}]]
    dict set skews $corner [expr {$high - $low}]
  }

  puts $out ""
  puts $out "Scheduled offsets, ps early against the mean of the top registers"
  puts $out ""
  puts $out [format "%-16s %-8s %8s %8s  %s" offset corner least most required]
  foreach corner $::env(CORNERS) {
    lassign [dict get $offsets $corner] least most
    set required [expr {$corner eq [lindex $::env(CORNERS) 0] ? "100 to 120" : "at least 30"}]
    puts $out [format "%-16s %-8s %8.1f %8.1f  %s" "RAM clock pins" $corner $least $most $required]
  }

  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  puts $out ""
  puts $out "Paths that the RAM offset serves, worst slack in ps"
  puts $out ""
  puts $out [format "%-52s %-8s %8s" path corner slack]
  puts $out [format "%-52s %-8s %8s" "map loop setup, RAM read data to the accumulator" $slow \
    [worst_path_slack max $slow -from $ram_cells]]
  puts $out [format "%-52s %-8s %8s" "hold at the RAM inputs" $fast [worst_path_slack min $fast -to $ram_cells]]
  puts $out [format "%-52s %-8s %8s" "hold from the RAM outputs" $fast [worst_path_slack min $fast -from $ram_cells]]
  puts $out [format "%-52s %-8s %8s" "setup at the RAM inputs" $slow [worst_path_slack max $slow -to $ram_cells]]

  puts $out ""
  puts $out "Skew across the hierarchy outside the offsets, ps (top and lane registers)"
  puts $out ""
  puts $out [format "%-8s %8s %8s" corner skew limit]
  foreach corner $::env(CORNERS) {
    puts $out [format "%-8s %8.1f %8s" $corner [dict get $skews $corner] 100]
  }
  close $out
}
