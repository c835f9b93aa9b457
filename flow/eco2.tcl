set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco2

# START STATE
# Every instance keeps its master, place and orientation, fill included, so
# the change is one of metal and vias alone. The state is taken here and
# compared at the end.
proc instance_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_state [instance_state]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The router tracks every net that the ECO touches from here on.
global_route -start_incremental

# LOOK-UP
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $inst_name/$pin is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span_um {x0 y0 x1 y1} {
  expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets of a buffered tree from a root net, each with its polarity
# (buffers keep it, inverters flip it).
proc tree_nets {root} {
  set found [list [list $root 1]]
  set queue [list [list $root 1]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        set next_polarity $polarity
      } elseif {[string match INV* $name]} {
        set next_polarity [expr {!$polarity}]
      } else {
        continue
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found [list $next $next_polarity]
        lappend queue [list $next $next_polarity]
      }
    }
  }
  return $found
}

# Of candidate nets, the one whose pins, with a new pin at a point, span the
# smallest box, so that its new wiring stays short and on the lower layers.
proc pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

proc cheapest_net {nets x y} {
  set best ""
  set best_span 1e30
  foreach net $nets {
    lassign [pin_box $net] x0 y0 x1 y1
    set span [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
    if {$span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "no candidate net near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
  }
  return $best
}

proc tree_polarity {tree polarity} {
  lmap candidate $tree {
    if {[lindex $candidate 1] != $polarity || [driver_of [lindex $candidate 0]] eq ""} {
      continue
    }
    lindex $candidate 0
  }
}

# SPARES
# The spare of a kind nearest to the logic that it serves, among those not
# yet used. It leaves its tie nets, and its use is recorded with its group
# and distance.
set used_spares {}
set changed_nets [dict create]

proc mark_changed {net} {
  dict set ::changed_nets [$net getName] $net
}

proc take_spare {kind x y purpose} {
  set best ""
  set best_span 1e30
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(g\[0-9\]+)_${kind}_\[0-9\]+$" $name -> group] || [lsearch -exact $::used_spares $name] >= 0} {
      continue
    }
    set span [span_um $x $y {*}[centre $inst]]
    if {$span < $best_span} {
      set best $inst
      set best_span $span
      set best_group $group
    }
  }
  if {$best eq ""} {
    error "no spare $kind left for $purpose"
  }
  lappend ::used_spares [$best getName]
  lappend ::spare_report [list [$best getName] [[$best getMaster] getName] $best_group $purpose $best_span]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
      continue
    }
    if {[string match spare_* [[$driver getInst] getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      mark_changed $net
    }
  }
  return $best
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    mark_changed [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  mark_changed $net
  return $net
}

# RESET AND SCAN ENABLE
# The synchronized hclk reset is the output of the reset synchronizer's last
# gate, buffered and inverted on its way to the registers, and the scan
# enable is buffered from its port. A new pin joins the net of the right
# polarity whose pins it widens least.
set reset_nets [tree_polarity [tree_nets [pin_net u_hrst_sync.u_out Y]] 1]
set enable_nets [tree_polarity [tree_nets [[$block findBTerm scan_en] getNet]] 1]

# CLOCK LEAVES
# The hclk nets that drive register clock pins, from the port through the
# tree's buffers and the schedule's taps. A new flop takes the nearest leaf,
# the one whose pins it widens least.
set leaf_nets {}
foreach candidate [tree_nets [[$block findBTerm hclk] getNet]] {
  lassign $candidate net polarity
  if {!$polarity} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_nets $net
      break
    }
  }
}
if {[llength $leaf_nets] == 0} {
  error "no hclk leaf net found"
}

# SCAN NEIGHBOURS
# The scan flop of a unit nearest to a point that has a successor in its
# chain, so that a new flop can follow it.
proc successors {inst} {
  set found {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

proc nearest_flop {pattern x y} {
  set best ""
  set best_span 1e30
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]
        || [string match spare_* [$inst getName]] || [llength [successors $inst]] == 0} {
      continue
    }
    set span [span_um $x $y {*}[centre $inst]]
    if {$span < $best_span} {
      set best $inst
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "no scan flop matches $pattern"
  }
  return $best
}

# STATUS CONE
# The gates between the map flags and the next state of STATUS[4], found
# backwards from its D pin up to registers and ports. A map's flag enters
# the cone only through its saturating term, so the pins where the flag's
# tree meets the cone are where the new condition goes.
set status_flop "u_core_regs.status\[4\]\$_SDFF_PP0_"
set cone_cells [dict create]
set queue [list [pin_net $status_flop D]]
set seen [dict create]
set flag_nets [dict create]
for {set map 0} {$map < 6} {incr map} {
  foreach candidate [tree_nets [pin_net "u_map$map.saturated\$_SDFFE_PP0P_" QN]] {
    lassign $candidate net polarity
    dict set flag_nets [$net getName] [list $map $polarity]
  }
}
set cone_pins {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  dict set cone_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [$iterm getNet]
    if {[dict exists $flag_nets [$input getName]]} {
      lappend cone_pins [list $iterm {*}[dict get $flag_nets [$input getName]]]
    } else {
      lappend queue $input
    }
  }
}

# Every gate after a flag pin must feed only the cone, or the change would
# reach other logic.
foreach entry $cone_pins {
  set inst [[lindex $entry 0] getInst]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $cone_cells [[$iterm getInst] getName]]
        && [[$iterm getInst] getName] ne $status_flop} {
      error "[$inst getName] feeds [[$iterm getInst] getName] outside the STATUS\[4\] cone"
    }
  }
}

# The new flop samples the clearing register, one gate away and often on
# another clock leaf, and without a delay cell that path met hold at FF by
# 0.0 ps in the first layout of the ECO. Each map's clearing term therefore
# passes through a spare delay cell.
proc delayed {net x y purpose name} {
  set cell [take_spare hb4xp67 $x $y $purpose]
  set late [new_net $name]
  connect $cell A $net
  connect $cell Y $late
  return $late
}

# Where a flag reaches the cone through a chain of buffers that feeds the
# cone alone, the new condition goes in at the head of the chain, beside the
# flag register, and the chain's long wires stay as they are. The pins
# returned are those on the flag's own net that lead only into the cone.
proc feeds_cone {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::cone_cells [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || ![feeds_cone [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

proc cone_heads {flag_net cone_pins} {
  set heads {}
  foreach iterm $cone_pins {
    set net [$iterm getNet]
    set head $iterm
    while {$net ne $flag_net} {
      set driver [[driver_of $net] getInst]
      if {![feeds_cone $net] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set head [$driver findITerm A]
      set net [$head getNet]
    }
    if {[lsearch -exact $heads $head] < 0} {
      lappend heads $head
    }
  }
  return $heads
}

# MAP FLAGS
# Each map gets a flop that is set from the first cycle of a clear and
# reset with the hclk domain. Its spares are taken nearest to the map's
# flag register.
#   cleared next    = not reset and (cleared or clearing)       NAND2, AND2
#   saturated next  = old next state and (cleared or saturated)  NAND2, AND2
#   saturating term = not saturated and cleared                 INV, AND2
set new_flops {}
for {set map 0} {$map < 6} {incr map} {
  set unit u_map$map
  set name ${prefix}_map$map
  set flag_name "$unit.saturated\$_SDFFE_PP0P_"
  set flag [find_inst $flag_name]
  lassign [centre $flag] fx fy
  set flag_n [pin_net $flag_name QN]
  set clearing_n [pin_net "$unit.clearing\$_SDFFE_PP0P_" QN]

  set flop [take_spare sdfhx1 $fx $fy "$unit cleared register"]
  lassign [centre $flop] cx cy
  set keep [take_spare nand2x1 $cx $cy "$unit cleared or clearing"]
  set gate [take_spare and2x2 $cx $cy "$unit cleared next state"]
  set cleared_n [new_net ${name}_cleared_n]
  set kept [new_net ${name}_cleared_kept]
  set cleared_next [new_net ${name}_cleared_next]
  connect $flop QN $cleared_n
  connect $keep A $cleared_n
  connect $keep B [delayed $clearing_n $cx $cy "$unit clearing for hold" ${name}_clearing_late]
  connect $keep Y $kept
  connect $gate A $kept
  connect $gate B [cheapest_net $reset_nets {*}[centre $gate]]
  connect $gate Y $cleared_next
  connect $flop D $cleared_next
  connect $flop CLK [cheapest_net $leaf_nets $cx $cy]
  connect $flop SE [cheapest_net $enable_nets $cx $cy]

  set inverter [take_spare invx2 $cx $cy "$unit cleared"]
  set cleared [new_net ${name}_cleared]
  connect $inverter A $cleared_n
  connect $inverter Y $cleared

  set hold [take_spare nand2x1 $fx $fy "$unit flag hold term"]
  set hold_net [new_net ${name}_held]
  connect $hold A $cleared_n
  connect $hold B $flag_n
  connect $hold Y $hold_net
  set gate_d [take_spare and2x2 $fx $fy "$unit flag next state"]
  set flag_next [new_net ${name}_saturated_next]
  connect $gate_d A [pin_net $flag_name D]
  connect $gate_d B $hold_net
  connect $gate_d Y $flag_next
  connect $flag D $flag_next

  # The flag's pins in the STATUS[4] cone move behind the new condition.
  set pins [lsearch -all -inline -index 1 -integer $cone_pins $map]
  if {[llength $pins] == 0} {
    error "map $map's flag does not reach the STATUS\[4\] cone"
  }
  foreach entry $pins {
    if {[lindex $entry 2] != 1} {
      error "map $map's flag reaches the STATUS\[4\] cone inverted at [[[lindex $entry 0] getInst] getName]"
    }
  }
  set moved_pins [cone_heads $flag_n [lmap entry $pins {lindex $entry 0}]]
  set gate_s [take_spare and2x2 $fx $fy "$unit saturating term"]
  set rise [new_net ${name}_saturating]
  connect $gate_s A $flag_n
  connect $gate_s B $cleared
  connect $gate_s Y $rise
  foreach iterm $moved_pins {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $rise
  }
  lappend new_flops [list $flop [nearest_flop "$unit.*" $cx $cy] "$unit.cleared"]
}

# METAL REVISION
# Each bit of the revision byte moves from one tie cell of its pair to the
# other where the new revision differs.
set revision 0x32
set revision_moves 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [find_inst "u_core_regs.u_metal_rev.g_bit\[$bit\].u_high"]
  set low [find_inst "u_core_regs.u_metal_rev.g_bit\[$bit\].u_low"]
  set wanted [expr {($revision >> $bit) & 1 ? $high : $low}]
  set other [expr {$wanted eq $high ? $low : $high}]
  set wanted_pin [expr {$wanted eq $high ? "H" : "L"}]
  set other_pin [expr {$wanted eq $high ? "L" : "H"}]
  set old [[$other findITerm $other_pin] getNet]
  if {$old eq "NULL" || [llength [$old getITerms]] < 2} {
    continue
  }
  $high setDoNotTouch 0
  $low setDoNotTouch 0
  $old setDoNotTouch 0
  set net [new_net ${prefix}_revision_$bit]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
  }
  [$other findITerm $other_pin] disconnect
  dict unset changed_nets [$old getName]
  odb::dbNet_destroy $old
  connect $wanted $wanted_pin $net
  $net setDoNotTouch 1
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr revision_moves
}
puts "eco: $revision_moves revision bits moved to revision [format 0x%02X $revision]"

# SCAN CHAIN
# Each new flop goes into the hclk chain right after its neighbour, a
# register of its own map.
set chain_file $env(START_CHAINS)
set in [open $chain_file]
set chain_lines [split [string trim [read $in]] \n]
close $in
set inserted [dict create]
foreach entry $new_flops {
  lassign $entry flop neighbour label
  set next_si [successors $neighbour]
  set out_net [pin_net [$neighbour getName] QN]
  connect $flop SI $out_net
  foreach iterm $next_si {
    connect [$iterm getInst] SI [[$flop findITerm QN] getNet]
  }
  dict set inserted [$neighbour getName] [$flop getName]
}

set out [open $reports/scan_chains.txt w]
puts $out [lindex $chain_lines 0]
set positions [dict create]
foreach line [lrange $chain_lines 1 end] {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain clock position name]} {
    error "unreadable line in $chain_file: $line"
  }
  set items [list $name]
  if {[dict exists $inserted $name]} {
    lappend items [dict get $inserted $name]
    dict unset inserted $name
  }
  foreach item $items {
    dict incr positions $chain 0
    puts $out "$chain $clock [dict get $positions $chain] $item"
    dict incr positions $chain
  }
}
close $out
if {[dict size $inserted] > 0} {
  error "neighbours missing from $chain_file: [dict keys $inserted]"
}
dict for {chain length} $positions {
  puts "eco: scan chain $chain has $length flops"
}

# ROUTE
# Nets of the base that gained or lost a pin lose their wires and are routed
# again with the new ones. Every other wire stays.
global_route -end_incremental
set rerouted 0
dict for {name net} $changed_nets {
  if {[dict exists $start_nets $name]} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $changed_nets] nets changed, $rerouted of them nets of the base"
detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -output_drc $reports/eco2_route_drc.rpt
if {[file size $reports/eco2_route_drc.rpt] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -output_drc $reports/eco2_route_drc.rpt
}
global_connect
check_supply_pins
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -output_drc $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antenna.txt
if {[file size $reports/6_final_drc.rpt] > 0} {
  save_stage
  error "the ECO layout has route violations, see $reports/6_final_drc.rpt"
}

# END STATE
set moved {}
dict for {name state} [instance_state] {
  if {![dict exists $start_state $name] || [dict get $start_state $name] ne $state} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [dict size [instance_state]] != [dict size $start_state]} {
  error "the ECO added, removed, moved or changed instances: [lrange $moved 0 9]"
}

set out [open $reports/eco2_spares.txt w]
puts $out "instance,cell,group,serves,distance_um"
foreach entry $spare_report {
  lassign $entry name master group purpose span
  puts $out [format "%s,%s,%s,%s,%.1f" $name $master $group $purpose $span]
}
close $out
set out [open $reports/eco2_nets.txt w]
puts $out "net,of_base"
dict for {name net} $changed_nets {
  puts $out "$name,[dict exists $start_nets $name]"
}
close $out
puts "eco: [llength $spare_report] spares used, no instance added, removed or moved"

# NETLIST
write_verilog -remove_cells $physical_masters [file rootname $env(OUTPUT)].v
write_verilog -include_pwr_gnd -remove_cells $physical_masters [file rootname $env(OUTPUT)]_pg.v

save_stage

# PARASITICS
extract_parasitics
write_spef [file rootname $env(OUTPUT)].spef
read_spef [file rootname $env(OUTPUT)].spef

# REPORTS
report_slacks $reports/6_final_slack.csv
report_hold_cells $reports/6_final_hold_cells.txt
report_clock_trees $reports/6_final_clocks.txt
report_design_area > $reports/6_final_area.txt
report_checks -path_delay max -through [get_pins [lmap name $used_spares {string cat $name /Y}]] -group_path_count 12 \
  -format summary > $reports/eco2_setup.txt
report_checks -path_delay min -through [get_pins [lmap name $used_spares {string cat $name /Y}]] -group_path_count 12 \
  -format summary > $reports/eco2_hold.txt
report_checks -path_delay min -to [get_pins [lmap entry $new_flops {string cat [[lindex $entry 0] getName] /D}]] \
  -group_path_count 6 -format summary >> $reports/eco2_hold.txt
report_checks -path_delay max -group_path_count 10 -format summary > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format summary > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
