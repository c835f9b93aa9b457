set level $env(LEVEL)
set failures 0

proc result {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

# Bus bits as name[index], so that every view is compared bit by bit.
proc bits {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set found {}
  for {set index $msb} {$index != $lsb + $step} {incr index $step} {
    lappend found "$name\[$index\]"
  }
  return $found
}

# NETLIST PORTS
set netlist [read_text $env(NETLIST)]
set start [string first "module $level " $netlist]
set end [string first "\nendmodule" $netlist $start]
if {$start < 0 || $end < 0} {
  error "no module $level in $env(NETLIST)"
}
set ports {}
foreach line [split [string range $netlist $start $end] \n] {
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
    continue
  }
  foreach name [split $names ,] {
    foreach bit [bits [string trim $name] $msb $lsb] {
      dict set ports $bit $direction
    }
  }
}
result [expr {[dict size $ports] > 0}] "$level netlist: [dict size $ports] port bits"

# ABSTRACT
# Macro name and size against the layout, a pin shape for every port with
# the same direction, and both supplies.
if {[info exists env(LEF_FILE)]} {
  set view [file tail $env(LEF_FILE)]
  read_lef $env(TECH_LEF)
  read_lef $env(LEF_FILE)
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    result 0 "$view: no macro $level"
  } else {
    set units [[ord::get_db] getDbuPerMicron]
    set layout [read_text $env(LAYOUT_DEF)]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $layout -> layout_units]
        || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $layout -> x1 y1 x2 y2]} {
      error "no units or die area in $env(LAYOUT_DEF)"
    }
    set layout_size [format "%.3f x %.3f" [expr {double($x2 - $x1) / $layout_units}] [expr {double($y2 - $y1) / $layout_units}]]
    set view_size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    result [expr {$view_size eq $layout_size}] "$view: macro $level, $view_size um against the layout's $layout_size um"

    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      set kind [$mterm getSigType]
      if {$kind in {POWER GROUND}} {
        if {$shapes > 0} {
          lappend supplies $kind
        }
      } else {
        dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
      }
    }
    set missing {}
    set turned {}
    dict for {port direction} $ports {
      if {![dict exists $pins $port] || [lindex [dict get $pins $port] 1] == 0} {
        lappend missing $port
      } elseif {[lindex [dict get $pins $port] 0] ne $direction} {
        lappend turned $port
      }
    }
    set extra [lmap pin [dict keys $pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
    result [expr {[llength $missing] == 0}] "$view: ports without a pin shape: [llength $missing] [lrange $missing 0 4]"
    result [expr {[llength $turned] == 0}] "$view: pins of another direction: [llength $turned] [lrange $turned 0 4]"
    result [expr {[llength $extra] == 0}] "$view: pins that the netlist lacks: [llength $extra] [lrange $extra 0 4]"
    result [expr {"POWER" in $supplies && "GROUND" in $supplies}] "$view: supply pins with shapes: [lsort -unique $supplies]"
  }
}

# TIMING MODEL
# Every port present with the direction of the netlist.
if {[info exists env(LIB_FILE)]} {
  set view [file tail $env(LIB_FILE)]
  read_liberty $env(LIB_FILE)
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    result 0 "$view: no cell $level"
  } else {
    set pins {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set pins [get_name $member] [get_property $member direction]
        }
        $members finish
      } else {
        dict set pins [get_name $port] [get_property $port direction]
      }
    }
    set missing {}
    set turned {}
    dict for {port direction} $ports {
      if {![dict exists $pins $port]} {
        lappend missing $port
      } elseif {[dict get $pins $port] ne $direction} {
        lappend turned $port
      }
    }
    set extra [lmap pin [dict keys $pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
    result [expr {[llength $missing] == 0}] "$view: ports missing: [llength $missing] [lrange $missing 0 4]"
    result [expr {[llength $turned] == 0}] "$view: ports of another direction: [llength $turned] [lrange $turned 0 4]"
    result [expr {[llength $extra] == 0}] "$view: ports that the netlist lacks: [llength $extra] [lrange $extra 0 4]"
  }
}

if {$failures > 0} {
  error "$failures views differ from the netlist or the layout"
}
