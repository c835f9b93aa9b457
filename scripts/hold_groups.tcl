set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ENDPOINTS OF EACH HOLD BUFFER
# From the buffer's output through further hold buffers and logic to the
# first timing endpoints: register and macro inputs and output ports. Logic
# is crossed only a few levels deep, as a hold buffer sits near its end.
proc endpoints {inst} {
  set found [dict create]
  set nets [list [list [[$inst findITerm Y] getNet] 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master getType] eq "BLOCK" || [$master isSequential]} {
        dict set found "[$load getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      if {![is_hold $load] && $depth >= 4} {
        continue
      }
      set next [expr {[is_hold $load] ? $depth : $depth + 1}]
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] $next]
        }
      }
    }
  }
  dict keys $found
}

# BUFFERS
set buffers [open $env(OUTPUT).buffers.csv w]
puts $buffers "buffer,master,area_um2,x_um,y_um,endpoints"
set all_endpoints [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set ends [endpoints $inst]
  foreach end $ends {
    dict set all_endpoints $end 1
  }
  lassign [$inst getLocation] x y
  puts $buffers [format "%s,%s,%.5f,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] [area $inst] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $ends " "]]
  incr count
}
close $buffers
puts "hold buffers: $count, endpoints [dict size $all_endpoints]"

# WORST HOLD PATH TO EACH ENDPOINT
set pins {}
foreach end [dict keys $all_endpoints] {
  if {[string first / $end] >= 0} {
    lappend pins [get_pins $end]
  } else {
    lappend pins [get_ports $end]
  }
}
with_output_to_variable paths {
  report_checks -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 -format json
}
set out [open $env(OUTPUT).paths.json w]
puts $out $paths
close $out

puts "hold groups: written $env(OUTPUT).*"
