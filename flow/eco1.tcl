set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1

# START STATE
# Every cell of the released layout keeps its place and master unless repair
# of a changed net resizes it. Cells are fixed while the new ones are
# legalized and get their own status back at the end.
set start_status [dict create]
foreach inst [$block getInsts] {
  if {![is_physical [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The router tracks every net that the ECO touches from here on.
global_route -start_incremental

# Fillers leave the rows free for the new cells, and the rows are filled
# again once the ECO is routed.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers taken out"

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

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets of a buffered tree from a root net, each with its polarity
# (buffers keep it, inverters flip it), and among them the net of a wanted
# polarity whose driver lies nearest to a point.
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
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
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

proc nearest_net {candidates polarity x y} {
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [iterm_centre $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no net of polarity $polarity in the tree"
  }
  return $best
}

# The register of a unit nearest to a point, among the scan flops whose
# names match a pattern and that are followed by another flop in their scan
# chain.
proc has_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

proc nearest_flop {pattern x y} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]
        || ![has_successor $inst]} {
      continue
    }
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop matches $pattern"
  }
  return $best
}

# NEW CELLS
# Each cell is placed at the centre of the pins that drive it, or at a given
# point, so that the legalizer moves it to the nearest free site. Logic that
# ends at a register of the release goes beside that register, since its
# other inputs have time to spare. Connections are pin and net pairs; the
# cell's own output net is made here.
set new_cells {}
set changed_nets [dict create]

proc add_cell {name master inputs output_pin {at {}}} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  lappend ::new_cells $inst
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::changed_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $at] == 2} {
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
  } elseif {[llength $xs] > 0} {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {$output_pin eq ""} {
    return $inst
  }
  set net [odb::dbNet_create $::block "${name}_$output_pin"]
  [$inst findITerm $output_pin] connect $net
  return $net
}

# Moves the D pin of a register onto a new net and returns the net it had.
proc take_d_pin {flop_name} {
  set iterm [[find_inst $flop_name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  dict set ::changed_nets [$old getName] $old
  return $old
}

# RESET
# The synchronized hclk reset is the output of the reset synchronizer's last
# gate, buffered and inverted on its way to the registers.
set reset_tree [tree_nets [pin_net u_hrst_sync.u_out Y]]

# MAP FLAGS
# Each map's flag takes the counts at its RAM's write port, which lies
# behind the accumulator, so the accumulate loop gains no load. Only bytes
# of the written half count. The half comes from the accumulator's half
# register rather than from the write mask, whose wide tree is late; the
# two differ only while the map clears, and a clear writes zeros.
set flags {}
set rising {}
set saturated_nets {}
for {set map 0} {$map < 6} {incr map} {
  set unit u_map$map
  set ram $unit.u_ram.u_ram
  set name ${prefix}_map$map

  set data {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend data [pin_net $ram "wdata_in\[$bit\]"]
  }
  set lower_half [pin_net "$unit.acc_half\$_DFF_P_" QN]
  set upper_half [add_cell ${name}_half INVx1_ASAP7_75t_R [list A $lower_half] Y]
  set low {}
  set high {}
  for {set byte 0} {$byte < 8} {incr byte} {
    set base [expr {8 * $byte}]
    lappend low [add_cell ${name}_low$byte AND4x1_ASAP7_75t_R \
      [list A [lindex $data $base] B [lindex $data [expr {$base + 1}]] C [lindex $data [expr {$base + 2}]] \
        D [lindex $data [expr {$base + 3}]]] Y]
    lappend high [add_cell ${name}_high$byte AND5x1_ASAP7_75t_R \
      [list A [lindex $data [expr {$base + 4}]] B [lindex $data [expr {$base + 5}]] \
        C [lindex $data [expr {$base + 6}]] D [lindex $data [expr {$base + 7}]] \
        E [expr {$byte < 4 ? $lower_half : $upper_half}]] Y]
  }
  set pairs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set first [expr {2 * $pair}]
    set second [expr {$first + 1}]
    lappend pairs [add_cell ${name}_pair$pair AO22x1_ASAP7_75t_R \
      [list A1 [lindex $low $first] A2 [lindex $high $first] B1 [lindex $low $second] B2 [lindex $high $second]] Y]
  }
  set any_full [add_cell ${name}_any OR4x1_ASAP7_75t_R \
    [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] D [lindex $pairs 3]] Y]
  set full [add_cell ${name}_full AND2x2_ASAP7_75t_R [list A $any_full B [pin_net $ram wen_in]] Y]

  # Clear start: the registered clear request while the map is not yet
  # clearing. Both registers give only their inverted outputs.
  set clearing [add_cell ${name}_clearing INVx1_ASAP7_75t_R \
    [list A [pin_net "$unit.clearing\$_SDFFE_PP0P_" QN]] Y]
  set keep [add_cell ${name}_keep OR2x2_ASAP7_75t_R \
    [list A [pin_net "u_core_regs.map_clear_start\[$map\]\$_SDFF_PP0_" QN] B $clearing] Y]

  # The flag register sits beside the nearest register of its map, on that
  # register's clock leaf and scan enable net.
  set neighbour [nearest_flop "$unit.*" {*}[[find_inst ${name}_full] getLocation]]
  lassign [$neighbour getLocation] fx fy
  set reset_n [nearest_net $reset_tree 1 $fx $fy]

  set flag_name "$unit.saturated\$_SDFFE_PP0P_"
  set flag_n [odb::dbNet_create $block ${name}_saturated_n]
  set saturated [add_cell ${name}_saturated INVx1_ASAP7_75t_R [list A $flag_n] Y]
  set next [add_cell ${name}_next OA211x2_ASAP7_75t_R [list A1 $full A2 $saturated B $keep C $reset_n] Y]
  set flag [add_cell $flag_name SDFHx1_ASAP7_75t_R \
    [list CLK [pin_net [$neighbour getName] CLK] D $next SE [pin_net [$neighbour getName] SE]] ""]
  [$flag findITerm QN] connect $flag_n
  $flag setLocation $fx $fy
  $flag setPlacementStatus PLACED
  lappend flags [list $flag $neighbour]

  # The status flag takes the byte match and the write enable apart, since
  # the match comes last and has far to go.
  lappend rising [list $any_full [add_cell ${name}_armed AND3x1_ASAP7_75t_R \
    [list A [pin_net $ram wen_in] B $flag_n C $keep] Y]]
  lappend saturated_nets $saturated
}

# STATUS FLAG
# STATUS[4] keeps its W1C logic and is set, out of reset, when any map flag
# rises: a full byte written while the flag is low and no clear starts. The
# set terms join the register's old next state by an OR, since the old one
# never set it.
set status_flop "u_core_regs.status\[4\]\$_SDFF_PP0_"
set status_place [[find_inst $status_flop] getLocation]
set reset_n [nearest_net $reset_tree 1 {*}$status_place]
set terms {}
foreach group {{0 1 2} {3 4 5}} part {low high} {
  set inputs {}
  foreach map $group pins {{A1 A2} {B1 B2} {C1 C2}} {
    lassign [lindex $rising $map] match armed
    lappend inputs [lindex $pins 0] $match [lindex $pins 1] $armed
  }
  lappend terms [add_cell ${prefix}_rising_$part AO222x2_ASAP7_75t_R $inputs Y $status_place]
}
set status_old [take_d_pin $status_flop]
set status_next [add_cell ${prefix}_status_next AO221x1_ASAP7_75t_R \
  [list A1 $reset_n A2 [lindex $terms 0] B1 $reset_n B2 [lindex $terms 1] C $status_old] Y $status_place]
[[find_inst $status_flop] findITerm D] connect $status_next

# MAP_STATUS READ
# A top register read loads bus_rdata in the cycle after its decode, unless
# the access goes to a lane or a map. The saturated bits take bits 21:16,
# which read 0 in every other case of a MAP_STATUS read, so each joins the
# old next state by an OR. The far-access term is read off the D pin of the
# first far_wait register, which holds it, valid and out of reset.
set read_flop "u_core_regs.bus_rdata\[16\]\$_SDFF_PP0_"
lassign [[find_inst $read_flop] getLocation] rx ry
set reset_n [nearest_net $reset_tree 1 $rx $ry]
set bus_write [add_cell ${prefix}_bus_write INVx1_ASAP7_75t_R \
  [list A [pin_net "u_reg_bridge.bus_write\$_SDFFE_PP0P_" QN]] Y]
set status_read [add_cell ${prefix}_map_status_read NOR3x1_ASAP7_75t_R \
  [list A [pin_net "u_core_regs.dec_valid\$_SDFF_PP0_" QN] B [pin_net "u_core_regs.dec_reg\[23\]\$_SDFFE_PP0P_" QN] \
    C $bus_write] Y]
set near_read [add_cell ${prefix}_near_read INVx1_ASAP7_75t_R \
  [list A [pin_net "u_core_regs.far_wait\[0\]\$_SDFF_PP0_" D]] Y]
set status_read [add_cell ${prefix}_map_status_live AND3x1_ASAP7_75t_R \
  [list A $status_read B $reset_n C $near_read] Y]
for {set map 0} {$map < 6} {incr map} {
  set bit [expr {16 + $map}]
  set flop "u_core_regs.bus_rdata\[$bit\]\$_SDFF_PP0_"
  set old [take_d_pin $flop]
  set next [add_cell ${prefix}_rdata$bit AO21x1_ASAP7_75t_R \
    [list A1 $status_read A2 [lindex $saturated_nets $map] B $old] Y [[find_inst $flop] getLocation]]
  [[find_inst $flop] findITerm D] connect $next
}

# SCAN CHAIN
# Each flag register goes into the hclk chain right after its neighbour,
# which shares its clock leaf, so the shift path stays short.
set chain_file $env(START_CHAINS)
set in [open $chain_file]
set chain_lines [split [string trim [read $in]] \n]
close $in
set inserted [dict create]
foreach pair $flags {
  lassign $pair flag neighbour
  set out_net [pin_net [$neighbour getName] QN]
  set next_si {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next_si $iterm
    }
  }
  [$flag findITerm SI] connect $out_net
  dict set changed_nets [$out_net getName] $out_net
  set flag_out [[$flag findITerm QN] getNet]
  if {[llength $next_si] == 0} {
    error "[$neighbour getName] ends its scan chain, so [$flag getName] cannot follow it"
  }
  foreach iterm $next_si {
    $iterm disconnect
    $iterm connect $flag_out
  }
  dict set inserted [$neighbour getName] [$flag getName]
}

# The chain report is the released one with each flag after its neighbour.
# Names stand as the database gives them, brackets escaped.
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

# PLACEMENT
# Only the new cells move: every cell of the released layout is fixed.
global_connect
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus FIRM
}
detailed_placement
puts "eco: [llength $new_cells] cells added"
global_route -end_incremental

# REPAIR
# Only the new cells and the nets that the ECO changed may be sized or
# buffered. Clock nets and every other cell and net of the release are left
# as they are.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && (![dict exists $changed_nets [$net getName]] \
      || [$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]])} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins ${prefix}_*/Y] -format summary > $reports/eco1_setup_before.txt
report_checks -path_delay min -through [get_pins ${prefix}_*/Y] -format summary > $reports/eco1_hold_before.txt

# Setup repair may only size and buffer: its other moves rebuild logic and
# touch the clock tree, which an ECO leaves alone.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -sequence size,buffer -skip_last_gasp
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

# DETAILED ROUTE
# Nets of the release that gained or lost a pin lose their wires and are
# routed again with the new ones; every other wire stays.
set rerouted 0
set unwired 0
dict for {name net} $changed_nets {
  if {[dict exists $start_nets $name] && [$block findNet $name] ne "NULL"} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
}
puts "eco: $rerouted released nets changed, $unwired of them lost their wires here"
detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -output_drc $reports/eco1_route_drc.rpt
if {[file size $reports/eco1_route_drc.rpt] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -output_drc $reports/eco1_route_drc.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_supply_grid
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -output_drc $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antenna.txt
if {[file size $reports/6_final_drc.rpt] > 0} {
  save_stage
  error "the ECO layout has route violations, see $reports/6_final_drc.rpt"
}

# CELLS ADDED
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_status $name] || [is_physical $master]} {
    continue
  }
  if {[regexp "^${prefix}_map\[0-9\]+_(\[a-z\]+)" $name -> part] || [regexp {^u_map[0-9]+\.(saturated)} $name -> part]} {
    set group "map $part"
  } elseif {[regexp "^${prefix}_(\[a-z_\]+?)\[0-9\]*$" $name -> part]} {
    set group "registers $part"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set group "hold buffers"
  } else {
    set group "repair"
  }
  dict incr groups $group
}
set out [open $reports/eco1_cells.txt w]
puts $out "group,cells"
set added 0
dict for {group count} $groups {
  puts $out "$group,$count"
  incr added $count
}
close $out
puts "eco: $added cells added, $rerouted released nets changed"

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
report_checks -path_delay max -through [get_pins ${prefix}_*/Y] -format summary > $reports/eco1_setup_after.txt
report_checks -path_delay min -through [get_pins ${prefix}_*/Y] -format summary > $reports/eco1_hold_after.txt
report_checks -path_delay max -group_path_count 10 -format summary > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format summary > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
