set level $env(LEVEL)
set settings [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/$level.tcl"}]

# TARGETS
# The specification's figures; the flow's settings and layout are held to
# them, never the other way round.
set targets {
  mdb_lane {utilization 58.0 max_layer M5}
  mdb_core {utilization 52.0 max_layer M7 aspect 2.2 channel 12.0}
  mdb_core_c16 {utilization 52.0 max_layer M7 aspect 2.2 channel 12.0}
}
set utilization_tolerance 2.0
set placed_growth 8.0
# Legalization and repair move scan enable loads after the stitch built
# their clusters, by up to 17 um in the top of release 1.5.
set enable_placed_growth 20.0                    ;# um
set aspect_tolerance 0.1

# Pin sides, first match wins.
set pin_sides {
  mdb_lane {
    {dq_* south} {rclk south} {rrst_n south} {* north}
  }
  mdb_core {
    {host_* north} {hclk north} {hrst_n north} {lbt_in* north} {lbt_out* south}
    {dram* south} {rclk* south} {rrst*_n south} {ahb_* west} {fclk west} {scan_* west}
  }
}

# Scan chains: a clock, or a partition's chain that the top passes through.
set chain_plan {
  mdb_lane {0 hclk 1 rclk}
  mdb_core {
    0 {u_lane0 0} 1 {u_lane0 1} 2 {u_lane1 0} 3 {u_lane1 1}
    4 {u_lane2 0} 5 {u_lane2 1} 6 {u_lane3 0} 7 {u_lane3 1}
    8 hclk 9 hclk 10 fclk
  }
}

# The derivative top keeps the top's pins and chains.
dict set pin_sides mdb_core_c16 [dict get $pin_sides mdb_core]
dict set chain_plan mdb_core_c16 [dict get $chain_plan mdb_core]

if {![dict exists $targets $level]} {
  puts "FAIL setup: no targets for $level"
  exit 2
}
set target [dict get $targets $level]
set failures 0

proc verdict {ok rule text} {
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}

# DESIGNS
proc load_def {def} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    odb::read_lef $db $lef
  }
  if {[odb::read_def [$db getTech] $def] eq "NULL"} {
    error "can't read $def"
  }
  return [[$db getChip] getBlock]
}

if {[catch {
  source $settings
  set block [load_def $env(DEF)]
  set start_block [load_def $env(FLOORPLAN_DEF)]
} message]} {
  puts "FAIL setup: $message"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc area_um2 {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}

proc is_block {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc is_partition {inst} {
  expr {[is_block $inst] && [[$inst getMaster] getName] eq "mdb_lane"}
}

proc partitions {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_partition $inst]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# UTILIZATION
# Standard cells without taps, and the RAMs, over the core less the partition
# footprints: at the floorplan, and grown by port buffers, repair and scan
# after placement.
proc utilization {block} {
  set cells 0.0
  set footprint 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_partition $inst]} {
      set footprint [expr {$footprint + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [area_um2 [$block getCoreArea]]
  expr {100.0 * $cells / ($core - $footprint)}
}

set goal [dict get $target utilization]
set start [utilization $start_block]
set placed [utilization $block]
verdict [expr {abs($start - $goal) <= $utilization_tolerance}] utilization \
  [format "%.1f%% at the floorplan, target %.1f%%" $start $goal]
verdict [expr {$placed >= $start && $placed <= $goal + $placed_growth}] utilization \
  [format "%.1f%% placed, at most %.1f%%" $placed [expr {$goal + $placed_growth}]]
verdict [expr {$target_utilization == $goal}] utilization "setting $target_utilization%"

# OUTLINE
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[dict exists $target aspect]} {
  set aspect [expr {$die_width / $die_height}]
  verdict [expr {abs($aspect - [dict get $target aspect]) <= $aspect_tolerance}] aspect \
    [format "die %.3f x %.3f um, %.2f:1" $die_width $die_height $aspect]
}

# CHANNELS AND MACROS
# Partitions stand in PHY order along the south edge, all R0, with channels
# of at most the target between them. The west RAM column is mirrored (MY)
# and every other RAM column as drawn (R0).
if {[dict exists $target channel]} {
  set lanes [partitions $block]
  set previous ""
  set lowest [um [[$block getCoreArea] yMin]]
  foreach lane $lanes {
    set box [$lane getBBox]
    verdict [expr {[$lane getOrient] eq "R0"}] macros "[$lane getName] [$lane getOrient]"
    verdict [expr {[um [$box yMin]] - $lowest <= 5.0}] macros \
      [format "%s %.2f um above the core's south edge" [$lane getName] [expr {[um [$box yMin]] - $lowest}]]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      verdict [expr {$gap > 0 && $gap <= [dict get $target channel]}] channels \
        [format "%s to %s: %.3f um" [$previous getName] [$lane getName] $gap]
    }
    set previous $lane
  }
  verdict [expr {[llength $lanes] == 4}] macros "[llength $lanes] partitions"
  verdict [expr {$channel_width <= [dict get $target channel]}] channels "setting $channel_width um"

  set rams {}
  foreach inst [$block getInsts] {
    if {[is_block $inst] && ![is_partition $inst]} {
      lappend rams $inst
    }
  }
  # Where a map has two RAMs, the even one is mirrored west of the map's
  # logic column and the odd one stands east of it as drawn.
  set west [lindex [lsort -integer [lmap ram $rams {[$ram getBBox] xMin}]] 0]
  foreach ram $rams {
    if {[info exists ram_pair_pattern]} {
      set side ""
      regexp $ram_pair_pattern [$ram getName] -> map side
      set expected [dict get {even MY odd R0 {} none} $side]
    } else {
      set expected [expr {[[$ram getBBox] xMin] == $west ? "MY" : "R0"}]
    }
    verdict [expr {[$ram getOrient] eq $expected}] macros "[$ram getName] [$ram getOrient], wants $expected"
  }
  verdict [expr {[llength $rams] == $ram_count}] macros "[llength $rams] RAMs"
}

# KEEP-OUTS
# No standard cell comes closer to a macro than the halo of the settings.
set halo [expr {int(min($macro_halo_x, $macro_halo_y) * $dbu)}]
set intruders 0
set macros {}
foreach inst [$block getInsts] {
  if {[is_block $inst]} {
    lappend macros [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[is_block $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
        && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] within the halo"
      }
    }
  }
}
if {[llength $macros] > 0} {
  verdict [expr {$intruders == 0}] keepouts "$intruders cells within [um $halo] um of a macro"
}

# LOOPBACK STAGES
# One first-stage lbt_ register for each lbt_in port lies in the north strip,
# and one second-stage register for each lbt_out port in the south margin.
if {$level in {mdb_core mdb_core_c16}} {
  lassign $core_margin margin_south margin_north
  set strip_bottom [expr {[um [$die yMax]] - $margin_north - $north_strip_height}]
  set margin_top [expr {[um [$die yMin]] + $margin_south + $south_margin}]
  set stages [dict create lbt_stage {lbt_in 0 0} lbt_out {lbt_out 0 0}]
  foreach inst [$block getInsts] {
    if {![regexp {^u_lbt_pipe\.(lbt_stage|lbt_out)\\?\[} [$inst getName] -> stage]
        || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [dict get $stages $stage] port count outside
    set box [$inst getBBox]
    if {$stage eq "lbt_stage" ? [um [$box yMin]] < $strip_bottom : [um [$box yMax]] > $margin_top} {
      incr outside
      if {$outside <= 3} {
        puts [format "  %s at y %.2f um" [$inst getName] [um [$box yMin]]]
      }
    }
    dict set stages $stage [list $port [incr count] $outside]
  }
  foreach {stage place} {lbt_stage "the north strip" lbt_out "the south margin"} {
    lassign [dict get $stages $stage] port count outside
    set bits 0
    foreach bterm [$block getBTerms] {
      if {[string match $port* [$bterm getName]]} {
        incr bits
      }
    }
    verdict [expr {$count == $bits && $bits > 0}] lbt_stages "$count $stage registers for $bits $port ports"
    verdict [expr {$count > 0 && $outside == 0}] lbt_stages "$outside of $count $stage registers outside $place"
  }
}

# PIN SIDES
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [expr {$::die_height - $y}] north $y south $x west [expr {$::die_width - $x}] east]
  lindex [lsort -real -stride 2 -index 0 $distances] 1
}

set wrong 0
set pins 0
set lanes [partitions $block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    puts "  $name has no pin"
    incr wrong
    continue
  }
  incr pins
  set side [side_of $bterm]
  foreach rule [dict get $pin_sides $level] {
    lassign $rule pattern expected
    if {[string match $pattern $name]} {
      break
    }
  }
  set ok [expr {$side eq $expected}]

  # A lane's DRAM ports lie under that lane.
  if {[regexp {^(dram|rclk|rrst)([0-3])} $name -> kind index] && [llength $lanes] > $index} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set lane_box [[lindex $lanes $index] getBBox]
    set ok [expr {$ok && [$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]}]
  }
  # The loopback bus leaves under the channels, never under a lane.
  if {[string match lbt_out* $name]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach lane $lanes {
      set lane_box [$lane getBBox]
      if {[$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax]} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    incr wrong
    if {$wrong <= 10} {
      puts "  $name on the $side edge, wants $expected"
    }
  }
}
verdict [expr {$wrong == 0 && $pins > 0}] pin_sides "$wrong of $pins ports misplaced"

# ROUTING LAYERS
# No pin or supply wire lies above the level's top layer, and the settings
# route no higher.
set tech [[$block getDataBase] getTech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
verdict [expr {[llength $high] == 0}] layers "[llength $high] shapes above [dict get $target max_layer] [lrange $high 0 3]"
verdict [expr {$max_routing_layer eq [dict get $target max_layer]}] layers "setting $max_routing_layer"

# SCAN CHAINS
# Each chain is traced from its scan input through the scan flops to its scan
# output, through port buffers; every flop of a chain has the chain's clock,
# and every scan flop lies on exactly one chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The one scan input, partition pin or scan output that a net leads to,
# through buffers.
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [is_partition $inst]} {
      lappend found $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_on_chain $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# A spare flop whose clock pin is tied stays off the chains until a fix in
# metal takes it into use. A spare on a clock belongs on a chain.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tied [expr {$clock_net ne "NULL" && [driver_of $clock_net] ne ""
    && [string match TIE* [[[[driver_of $clock_net] getInst] getMaster] getName]]}]
  if {[string match spare_* [$inst getName]] && $tied} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}

dict for {index plan} [dict get $chain_plan $level] {
  set input [$block findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL"} {
    verdict 0 chains "chain $index has no scan_in port"
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  set end ""
  set problem ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if {[is_partition $inst]} {
      set end "[$inst getName] [[$next getMTerm] getName]"
      break
    }
    dict incr scan_flops [$inst getName]
    dict set clocks [clock_root [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "open after [$inst getName]"
      break
    }
  }
  if {[llength $plan] == 2} {
    # The top passes a partition's chain through to its own ports.
    lassign $plan partition chain
    set ok [expr {$end eq "$partition scan_in\[$chain\]" && $length == 0}]
    set lane [$block findInst $partition]
    if {$ok && $lane ne "NULL"} {
      set out_net [[$lane findITerm "scan_out\[$chain\]"] getNet]
      set tail [expr {$out_net eq "NULL" ? {} : [next_on_chain $out_net]}]
      set ok [expr {[llength $tail] == 1 && [string match *dbBTerm* [lindex $tail 0]]
        && [[lindex $tail 0] getName] eq "scan_out\[$index\]"}]
    }
    verdict $ok chains "chain $index through $partition chain $chain $problem"
  } else {
    set ok [expr {$problem eq "" && $end eq "scan_out\[$index\]" && $length > 0
      && [dict keys $clocks] eq [list $plan]}]
    verdict $ok chains "chain $index: $length flops on [dict keys $clocks], ends at '$end' $problem"
  }
}
set unchained 0
set doubled 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr doubled
  }
}
verdict [expr {$unchained == 0 && $doubled == 0}] chains \
  "[dict size $scan_flops] scan flops, $unchained on no chain, $doubled on several, $spare_flops spares left out"

# SCAN ENABLE TREE
# Each buffer of a level drives no more loads, over no larger a span (half
# the perimeter of its loads' box), than the level's bounds, and is one of
# the listed drivers.
if {[info exists scan_en_spans]} {
  set drivers [dict keys $scan_en_drivers]
  set buffers 0
  set problems {}
  foreach inst [$block getInsts] {
    if {![regexp {^scan_en_buffer_([0-9]+)_[0-9]+$} [$inst getName] -> enable_level]} {
      continue
    }
    incr buffers
    set fanout [lindex $scan_en_fanouts [expr {min($enable_level, [llength $scan_en_fanouts] - 1)}]]
    set span [lindex $scan_en_spans [expr {min($enable_level, [llength $scan_en_spans] - 1)}]]
    set net [[$inst findITerm Y] getNet]
    set loads [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]}]
    if {[llength $loads] == 0} {
      lappend problems "[$inst getName] drives nothing"
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      set box [expr {[is_block [$iterm getInst]] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set widest [expr {$span + $enable_placed_growth}]
    if {[llength $loads] > $fanout || $width + $height > $widest} {
      lappend problems [format "%s drives %d loads over %.1f um (at most %d over %.0f um)" \
        [$inst getName] [llength $loads] [expr {$width + $height}] $fanout $widest]
    }
    if {[[$inst getMaster] getName] ni $drivers} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName]"
    }
  }
  if {$buffers == 0} {
    lappend problems "no scan enable buffer found"
  }
  verdict [expr {[llength $problems] == 0}] scan_enable \
    "$buffers buffers [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : {within their level's bounds}}]"
} else {
  puts "SKIP scan_enable: $level sets no scan enable bounds, and its tree keeps clusters of $scan_en_fanout loads"
}

puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
