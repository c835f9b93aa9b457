# PHYSICAL CELLS
# Taps, fillers and decaps carry no function and stay out of the cell area.
set physical_masters {TAPCELL* FILLER* DECAP*}

proc is_physical {master_name} {
  foreach pattern $::physical_masters {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ![is_physical [$master getName]]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# HOLD CELLS
# The resizer names every buffer that it adds for hold holdN, in hold repair
# and where setup repair mends hold, so the share can be counted on any stage.
proc report_hold_cells {file} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set total [cell_area]
  set out [open $file w]
  puts $out "hold_cells,hold_area_um2,cell_area_um2,hold_share_pct"
  puts $out [format "%d,%.2f,%.2f,%.2f" $count $area $total [expr {100.0 * $area / $total}]]
  close $out
  puts [format "hold cells: %d, %.2f um2 of %.2f um2 (%.2f%%)" $count $area $total [expr {100.0 * $area / $total}]]
}

# CLOCK TREES
# Buffers and inverters that a clock passes through from its port to the
# register pins, clock gates crossed but not counted.
proc clock_tree_cells {clock} {
  set cells {}
  set nets [list [get_nets -of_objects [lindex [$clock sources] 0]]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
      if {$output eq "" || ![sta::is_clock $output]} {
        continue
      }
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        lappend cells $cell
      }
      lappend nets [get_nets -of_objects $output]
    }
  }
  return $cells
}

# Insertion at the registers of each clock and corner, midway between early
# and late as the port budgets count it.
proc report_clock_trees {file} {
  set out [open $file w]
  puts $out "clock,corner,registers,min_ps,mean_ps,max_ps,spread_ps,tree_cells,tree_area_um2"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set cells [clock_tree_cells $clock]
    set area 0.0
    foreach cell $cells {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%d,%.2f" $name $corner [llength $times] $low $mean $high \
        [expr {$high - $low}] [llength $cells] $area]
      puts $out $line
      puts "clock tree: $line"
    }
  }
  close $out
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_clock_skew -corner $corner >> $file
  }
}

# SLACK
# Worst and total negative slack of setup and hold at each corner.
proc report_slacks {file} {
  set out [open $file w]
  puts $out "corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set line [format "%s,%.1f,%.1f,%.1f,%.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $out $line
    puts "slack: $line"
  }
  close $out
}
