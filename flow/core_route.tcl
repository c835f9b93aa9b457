# LOOPBACK BUS LAYERS
# The first lbt_ stage sits under the north edge and the second in the south
# margin, so the bus crosses the die between the two. The long nets of that
# crossing, from each first-stage register through the reset gate and any
# repeaters up to the second stage, are held to M6 and M7, where they pass
# over the lanes and leave the channels to the top's own north-south traffic.
set block [ord::get_db_block]
set long_limit [expr {$lbt_long_net * [$block getDbUnitsPerMicron]}]
set long_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_lbt_pipe\.lbt_stage\\?\[} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[[$net getTermBBox] dy] > $long_limit} {
      dict set long_nets [$net getName] 1
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isSequential] || [[$load getMaster] getType] eq "BLOCK"} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {[dict size $long_nets] < 144} {
  error "only [dict size $long_nets] long lbt_ nets found between the stages, fewer than the 144 bits"
}
set held [get_nets [dict keys $long_nets]]
if {[llength $held] != [dict size $long_nets]} {
  error "[dict size $long_nets] long lbt_ nets found, but the timer knows [llength $held] of them"
}
set_net_routing -layers M6-M7 $held
puts "loopback bus: [dict size $long_nets] long nets held to M6 and M7"

# SCAN ENABLE LAYERS
# The upper levels of the scan enable tree span up to the whole die and are
# held to M6 and M7, whose resistance is about 60% of that of M4 and M5.
set enable_nets {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_buffer_([0-9]+)_[0-9]+_out$} [$net getName] -> enable_level]
      && $enable_level >= $scan_en_upper_level} {
    lappend enable_nets [$net getName]
  }
}
if {[llength $enable_nets] == 0} {
  error "no upper scan enable nets found"
}
set_net_routing -layers M6-M7 [get_nets $enable_nets]
puts "scan enable: [llength $enable_nets] upper nets held to M6 and M7"

# MAP FLAG LAYERS
# A fix in metal of the map flags joins the nets of the clearing and
# saturated registers and their buffered copies, and is routed below the
# frozen layers. These nets are held to M2 to M5 here, so that such a fix
# can route them again without a change above M5.
if {[llength $flag_net_patterns] > 0} {
  set flag_nets [dict create]
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $flag_net_patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched || ![[$inst getMaster] isSequential]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
          && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $flag_nets [$net getName]]} {
        continue
      }
      dict set flag_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[dict size $flag_nets] == 0} {
    error "no map flag nets found for $flag_net_patterns"
  }
  set_net_routing -layers M2-M5 [get_nets [dict keys $flag_nets]]
  puts "map flags: [dict size $flag_nets] nets held to M2 to M5"
}
