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
  release_ties $best
  return $best
}

# A spare's inputs leave their tie nets. Its clock, scan and reset wiring
# stays.
proc release_ties {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[string match spare_* [$source getName]] && [string match TIE* [[$source getMaster] getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      mark_changed $net
    }
  }
}

# The reset gate that feeds a spare flop's data pin in the base.
proc take_reset_gate {flop purpose} {
  set gate [find_inst "[$flop getName]_reset"]
  lappend ::used_spares [$gate getName]
  lappend ::spare_report [list [$gate getName] [[$gate getMaster] getName] \
    [lindex [lsearch -index 0 -inline $::spare_report [$flop getName]] 2] $purpose \
    [span_um {*}[centre $flop] {*}[centre $gate]]]
  $gate setDoNotTouch 0
  release_ties $gate
  return $gate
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

# The new condition joins the product term through which a flag enters a
# cone gate, at the input of that term whose net is wired lowest, so that
# the change stays off the upper layers. An AND-OR gate's term is the inputs
# of one letter, and an AND gate's the inputs all.
proc top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# Of a signal's buffered copies in its own polarity, the one wired lowest
# and then nearest to a point, where a new pin can join it.
proc low_copy {net x y} {
  set best ""
  foreach candidate [tree_nets $net] {
    lassign $candidate copy polarity
    if {!$polarity || [driver_of $copy] eq ""} {
      continue
    }
    set span 1e30
    foreach iterm [$copy getITerms] {
      set span [expr {min($span, [span_um $x $y {*}[centre [$iterm getInst]]])}]
    }
    set key [list [top_level $copy] $span]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && $span < [lindex $best 1])} {
      set best [list {*}$key $copy]
    }
  }
  return [lindex $best 2]
}

proc term_entry {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^AOI?[0-9]} $master]} {
    set term [string index $pin 0]
  } elseif {[regexp {^N?AND[0-9]} $master]} {
    set term ""
  } else {
    return $iterm
  }
  set best $iterm
  set best_level [top_level [$iterm getNet]]
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [$other getNet] eq "NULL" || ![string match $term* [[$other getMTerm] getName]]} {
      continue
    }
    set level [top_level [$other getNet]]
    if {$level < $best_level} {
      set best $other
      set best_level $level
    }
  }
  return $best
}

# MAP FLAGS
# Each map gets a flop that is set from the first cycle of a clear and
# reset with the hclk domain. Its spares are taken nearest to the map's
# flag register.
#   cleared next    = not reset and (cleared or clearing)       NAND2, AND2
#   saturated next  = old next state and (cleared or saturated)  NAND2, AND2
#   saturating term = not saturated and cleared                 INV, AND2
set new_flops {}
set entries 0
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
  set gate [take_reset_gate $flop "$unit cleared next state"]
  set keep [take_spare nand2x1 $cx $cy "$unit cleared or clearing"]
  set cleared_n [pin_net [$flop getName] QN]
  set kept [new_net ${name}_cleared_kept]
  connect $keep A $cleared_n
  connect $keep B [delayed [low_copy $clearing_n $cx $cy] $cx $cy "$unit clearing for hold" ${name}_clearing_late]
  connect $keep Y $kept
  connect $gate A $kept

  set inverter [take_spare invx2 $cx $cy "$unit cleared"]
  set cleared [new_net ${name}_cleared]
  connect $inverter A $cleared_n
  connect $inverter Y $cleared

  set hold [take_spare nand2x1 $fx $fy "$unit flag hold term"]
  set hold_net [new_net ${name}_held]
  connect $hold A $cleared_n
  connect $hold B [low_copy $flag_n $fx $fy]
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
  foreach entry $pins {
    set entry_pin [term_entry [lindex $entry 0]]
    set cell [$entry_pin getInst]
    set gate_s [take_spare and2x2 {*}[centre $cell] "$unit saturating term"]
    set rise [new_net ${name}_saturating_[incr entries]]
    connect $gate_s A [$entry_pin getNet]
    connect $gate_s B $cleared
    connect $gate_s Y $rise
    connect $cell [[$entry_pin getMTerm] getName] $rise
  }
  lappend new_flops $flop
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
  # The released tie keeps its old net alone, as the unused tie of each
  # pair does in the base, so that the netlist still lists its pin.
  dict unset changed_nets [$old getName]
  connect $wanted $wanted_pin $net
  if {[llength [$old getITerms]] != 1 || [[lindex [$old getITerms] 0] getInst] ne $other} {
    error "revision bit $bit: [$old getName] holds pins other than its released tie"
  }
  $old setDoNotTouch 1
  $net setDoNotTouch 1
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr revision_moves
}
puts "eco: $revision_moves revision bits moved to revision [format 0x%02X $revision]"

# SCAN CHAIN
# The spare flops stand on the base's hclk chains already, so the chains
# keep their order and length. Each flop taken must be on one.
set chain_file $env(START_CHAINS)
set in [open $chain_file]
set chained [dict create]
foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain clock position name]} {
    error "unreadable line in $chain_file: $line"
  }
  dict set chained $name $clock
}
close $in
foreach flop $new_flops {
  if {![dict exists $chained [$flop getName]] || [dict get $chained [$flop getName]] ne "hclk"} {
    error "[$flop getName] is on no hclk chain of $chain_file"
  }
}
file copy -force $chain_file $reports/scan_chains.txt

# ROUTE
# Nets of the base that gained or lost a pin lose their wires and are routed
# again with the new ones. Every other wire stays. The changed nets all lie
# near their spares and are held below the frozen layers, so that the upper
# masks keep their shapes.
set eco_layers M2-M5
set held [get_nets [dict keys $changed_nets]]
if {[llength $held] != [dict size $changed_nets]} {
  error "[dict size $changed_nets] nets changed, but the timer knows [llength $held] of them"
}
set_net_routing -layers $eco_layers $held

# The router moves wires of other nets to make way, and the frozen layers
# would change with them. Every other net with wire on M6 or above is
# therefore made special for the route, with its wire as special shapes, so
# that the router neither moves nor crosses it, and gets its own wire back
# after the route.
proc hold_upper_nets {changed} {
  set held {}
  foreach net [$::block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"
        || [top_level $net] < 6} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        if {[$shape getTechVia] eq "NULL"} {
          error "[$net getName] has a block via in its wire"
        }
        odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "eco: [llength $held] nets with wire on M6 or above held for the route"
  return $held
}

proc release_upper_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

set upper_nets [hold_upper_nets $changed_nets]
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
release_upper_nets $upper_nets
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
report_checks -path_delay min -to [get_pins [lmap flop $new_flops {string cat [$flop getName] /D}]] \
  -group_path_count 6 -format summary >> $reports/eco2_hold.txt
report_checks -path_delay max -group_path_count 10 -format summary > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format summary > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
