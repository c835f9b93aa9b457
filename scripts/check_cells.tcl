set level $env(LEVEL)
set failures 0

# LIMITS
# Hold-buffer share of standard-cell area at FF. The lane keeps the
# specification's bar of under 8%. From release 1.2 the top is held to 5.0%,
# and only a share above that fails. The derivative top is held to the
# specification's bar and aims at the top's 5.0%, which a note reports.
set hold_bars {mdb_lane {under 8.0} mdb_core {at most 5.0} mdb_core_c16 {under 8.0}}
set hold_aims {mdb_core_c16 5.0}
set slvt_limit 25.0                              ;# % of standard cells

proc verdict {ok rule text} {
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}

if {[catch {
  if {![dict exists $hold_bars $level]} {
    error "no hold-buffer bar for level $level"
  }
  foreach file [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS) $env(DEF)] {
    if {![file readable $file]} {
      error "can't read $file"
    }
  }
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $env(DEF)
} message]} {
  puts "FAIL setup: $message"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS
# Macros, partitions, taps, fillers and decaps carry no logic and are left
# out of both shares.
proc is_logic {master} {
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0
  }
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

set cells 0
set area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }

  # Hold repair names each buffer it inserts holdN.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cells == 0} {
  puts "FAIL setup: no standard cells in $env(DEF)"
  exit 2
}

# HOLD BUFFERS
set hold_bar [dict get $hold_bars $level]
set hold_limit [lindex $hold_bar end]
set share [expr {100.0 * $hold_area / $area}]
if {[lindex $hold_bar 0] eq "under"} {
  set hold_ok [expr {$share < $hold_limit}]
} else {
  set hold_ok [expr {$share <= $hold_limit}]
}
verdict $hold_ok "hold $level" \
  [format "%d hold buffers, %.2f of %.2f um2 of cell area, %.2f%%, limit %s %.1f%%" $hold_cells $hold_area $area \
    $share [lrange $hold_bar 0 end-1] $hold_limit]
if {[dict exists $hold_aims $level]} {
  set aim [dict get $hold_aims $level]
  puts [format "NOTE hold aim %s: %.2f%% %s the aim of %.1f%%" $level $share \
    [expr {$share <= $aim ? "within" : "above"}] $aim]
}
dict for {name count} $hold_masters {
  puts "  $name $count"
}

# SLVT CELLS
set share [expr {100.0 * $slvt_cells / $cells}]
verdict [expr {$share <= $slvt_limit}] "slvt $level" \
  [format "%d of %d cells SLVT, %.2f%%, limit %.0f%%" $slvt_cells $cells $share $slvt_limit]

puts "check_cells $level: $failures failed"
exit [expr {$failures > 0}]
