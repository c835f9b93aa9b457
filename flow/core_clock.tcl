source flow/clock_schedule.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $env(CORNERS) 0]

# The schedule is tuned on placement estimates with the extraction rules
# loaded. What routing still adds is allowed for by route_bias, and the ECO
# after routing puts right what is left.
set_extraction_rules_file $platform/rcx_patterns.rules

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A point beside a macro pin, clear of the macro by the distance given.
proc outside {iterm distance} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set macro [[$iterm getInst] getBBox]
  set gaps [list [expr {$x - [$macro xMin] / double($::dbu)}] [expr {[$macro xMax] / double($::dbu) - $x}] \
    [expr {$y - [$macro yMin] / double($::dbu)}] [expr {[$macro yMax] / double($::dbu) - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {return [list [expr {$x - $distance}] $y]}
    1 {return [list [expr {$x + $distance}] $y]}
    2 {return [list $x [expr {$y - $distance}]]}
    3 {return [list $x [expr {$y + $distance}]]}
  }
}

proc pin_load {iterms} {
  set load 0.0
  foreach iterm $iterms {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [lindex [get_lib_pins $cell/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + [get_property $pin capacitance]}]
  }
  return $load
}

# The smallest buffer of the clock list whose drive resistance times the load
# stays within clock_leaf_rc, else the strongest.
proc buffer_for_load {load} {
  set best ""
  foreach cell $::clock_buffers {
    set resistance [get_property [lindex [get_lib_pins $cell/Y] 0] drive_resistance]
    set area [get_property [lindex [get_lib_cells $cell] 0] area]
    if {$resistance * $load <= $::clock_leaf_rc && ($best eq "" || $area < [lindex $best 1])} {
      set best [list $cell $area]
    }
  }
  if {$best eq ""} {
    return [lindex $::clock_buffers 0]
  }
  return [lindex $best 0]
}

# SINKS OFF THE TREE
# The builder would put the RAMs and the lanes on a macro tree of its own, far
# from the registers' insertion. Their clock pins come off hclk here and are
# hung on branches of their own once the register tree stands.
set ram_clock_pins {}
set lane_clock_pins {}
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "mdb_lane"} {
    lappend lane_clock_pins $iterm
  } elseif {[$master getType] eq "BLOCK"} {
    lappend ram_clock_pins $iterm
  }
}
if {[llength $ram_clock_pins] != 2 * $ram_count || [llength $lane_clock_pins] != 4} {
  error "hclk reaches [llength $ram_clock_pins] RAM clock pins and [llength $lane_clock_pins] lanes,\
    not [expr {2 * $ram_count}] and 4"
}
foreach iterm [concat $ram_clock_pins $lane_clock_pins] {
  $iterm disconnect
}

# REGISTER TREES
# fclk gets its own small tree at the AHB slave. rclk has no register at this
# level, so no tree is built for it.
clock_tree_synthesis -clk_nets {hclk fclk} -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# RCLK PORT BUFFERS
# Each rclk passes straight up to its lane through one buffer in the south
# margin under the lane.
foreach lane {0 1 2 3} {
  lassign [port_location rclk$lane] x y
  set lane_pin [lindex [[$block findNet rclk$lane] getITerms] 0]
  insert_buffer -net rclk$lane -buffer_cell [buffer_for_load [pin_load [list $lane_pin]]] \
    -location [list $x $rclk_buffer_y] -buffer_name rclk${lane}_port -net_name rclk${lane}_lane
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT DELAY
# The register tree alone reaches the registers well short of the common
# insertion. A chain of buffers below the hclk pin makes up the difference,
# less what routing has been seen to add to the estimate (route_bias), and
# the RAM and lane branches tap it at the depths that they need. The tree is
# deep enough that a sample of its registers gives the mean within a
# picosecond.
set registers [register_clock_pins hclk]
set sample {}
for {set index 0} {$index < [llength $registers]} {incr index $clock_sample_step} {
  lappend sample [lindex $registers $index]
}
set tree_mean [mean_arrival $sample hclk $slow]
puts [format "register tree: mean insertion %.1f ps at %s" $tree_mean $slow]

lassign [port_location hclk] hclk_x hclk_y
set chain_target [expr {$insertion_target - [dict get $route_bias registers]}]
set chain {}
set reached $tree_mean
set step 0.0
while {$reached + $step / 2.0 < $chain_target} {
  set y [expr {$hclk_y - $chain_first_depth - [llength $chain] * $chain_pitch}]
  set buffer [insert_buffer -net hclk -buffer_cell $chain_buffer -location [list $hclk_x $y] \
    -buffer_name hclk_delay -net_name hclk_delay]
  set chain [linsert $chain 0 [get_full_name $buffer]]
  estimate_parasitics -placement
  set now [mean_arrival $sample hclk $slow]
  set step [expr {$now - $reached}]
  set reached $now
}
set chain_step [expr {($reached - $tree_mean) / [llength $chain]}]
puts [format "root delay: %d buffers of %.1f ps, register insertion %.1f ps" [llength $chain] $chain_step $reached]

# Taps, from the port to the register tree's root.
set taps [list [$block findNet hclk]]
foreach name $chain {
  lappend taps [[[$block findInst $name] findITerm Y] getNet]
}

# BRANCHES
# A branch has a buffer beside each group of sinks, one at their centre that
# drives these, and repeaters back to the chain no further apart than
# clock_repeater_span, the last beside the chain so that a tap loads it
# little. It is built on the hclk port net and then moved to its tap. Where
# columns are given (lists of group indices), the leaves of each column hang
# on a buffer at their centre, and the head drives those buffers.
proc centre {locations} {
  set x 0.0
  set y 0.0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0] / [llength $locations]}]
    set y [expr {$y + [lindex $location 1] / [llength $locations]}]
  }
  list $x $y
}

proc build_branch {name groups {columns {}}} {
  set leaves {}
  set locations {}
  foreach group $groups {
    foreach iterm $group {
      $iterm connect [$::block findNet hclk]
    }
    set location [outside [lindex $group 0] $::clock_leaf_offset]
    set leaf [insert_buffer -load_pins [lmap iterm $group {pin_name $iterm}] \
      -buffer_cell [buffer_for_load [pin_load $group]] -location $location \
      -buffer_name ${name}_leaf -net_name ${name}_leaf]
    lappend leaves [get_full_name $leaf]/A
    lappend locations $location
  }
  if {[llength $columns] > 0} {
    set column_inputs {}
    set column_locations {}
    foreach column $columns {
      set location [centre [lmap index $column {lindex $locations $index}]]
      set buffer [insert_buffer -load_pins [lmap index $column {lindex $leaves $index}] -buffer_cell $::branch_buffer \
        -location $location -buffer_name ${name}_column -net_name ${name}_column]
      lappend column_inputs [get_full_name $buffer]/A
      lappend column_locations $location
    }
    set leaves $column_inputs
    set locations $column_locations
  }
  lassign [centre $locations] x y
  set head [insert_buffer -load_pins $leaves -buffer_cell $::branch_buffer -location [list $x $y] \
    -buffer_name ${name}_head -net_name ${name}_head]
  set input [get_full_name $head]/A

  lassign [port_location hclk] root_x root_y
  set root_x [expr {$root_x + ($x < $root_x ? -1 : 1) * $::tap_offset}]
  set root_y [expr {$root_y - $::chain_first_depth}]
  set repeaters [expr {int(ceil((abs($root_x - $x) + abs($root_y - $y)) / $::clock_repeater_span))}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / $repeaters}]
    set location [list [expr {$x + $share * ($root_x - $x)}] [expr {$y + $share * ($root_y - $y)}]]
    set repeater [insert_buffer -load_pins [list $input] -buffer_cell $::branch_buffer -location $location \
      -buffer_name ${name}_trunk -net_name ${name}_trunk]
    set input [get_full_name $repeater]/A
  }
  return [$::block findInst [file dirname $input]]
}

# RAM clock pins, a group for each RAM, early by ram_clock_offset.
set ram_groups {}
foreach iterm $ram_clock_pins {
  dict lappend ram_groups [[$iterm getInst] getName] $iterm
}
# Where a map has two RAMs, the RAMs of each column pair hang on a column
# buffer of their own, so that no clock net spans the whole RAM block.
set ram_columns {}
if {[info exists ram_pair_pattern]} {
  set index 0
  foreach name [dict keys $ram_groups] {
    regexp $ram_pair_pattern $name -> map side
    dict lappend ram_columns [expr {$map / $ram_tiers}] $index
    incr index
  }
  set ram_columns [dict values $ram_columns]
}
set ram_first [build_branch hclk_maps [dict values $ram_groups] $ram_columns]
set ram_sinks [lmap iterm $ram_clock_pins {get_pins [pin_name $iterm]}]

# Lane hclk pins, each early by the lane's own insertion at the slew that its
# leaf gives.
set lane_first [build_branch hclk_lanes [lmap iterm $lane_clock_pins {list $iterm}]]
set lane_sinks [lmap iterm $lane_clock_pins {get_pins [pin_name $iterm]}]
estimate_parasitics -placement
set lane_slew [tcl::mathfunc::max {*}[lmap pin $lane_sinks {pin_slew $pin $slow}]]
lassign [block_insertion mdb_lane hclk $slow $lane_slew] lane_shortest lane_longest
set lane_insertion [expr {($lane_shortest + $lane_longest) / 2.0}]
puts [format "lane insertion: %.1f ps at %s, %.1f ps slew" $lane_insertion $slow $lane_slew]

# The chain's step is too coarse for the insertion target, so the size of
# its last buffer trims the registers' insertion, and the branches are then
# hung to the insertion reached, each aim allowing for route_bias. Each tap
# loads the chain a little, so this is done twice. The branches are legalized before they are
# tuned, and again after, as their first buffers change size.
detailed_placement

# RAM LEAF PADDING
# Where the settings ask for it, a RAM leaf that the head reaches earlier
# than the latest leaf by more than ram_leaf_tolerance is first sized down
# from ram_leaf_buffers to bring its RAM nearest the latest, and where that
# leaves it early by more than the tolerance, it gets a buffer ahead of it,
# sized the same way, if that brings it nearer still. A column three RAMs
# high puts the middle tier about 20 ps ahead of the outer ones, more than
# the window of the offset allows, and a pad put that tier some 10 ps behind
# them.
if {[info exists ram_leaf_padding] && $ram_leaf_padding} {
  estimate_parasitics -placement
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match hclk_maps_leaf* [$inst getName]]} {
      set sinks [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction==input"]
      dict set leaves [$inst getName] [list $inst $sinks [mean_arrival $sinks hclk $slow]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {name leaf} $leaves {lindex $leaf 2}]]
  set padded 0
  set resized 0
  dict for {name leaf} $leaves {
    lassign $leaf inst sinks arrival
    if {$arrival > $latest - $ram_leaf_tolerance} {
      continue
    }
    set master [$inst getMaster]
    set size_error [trim_buffer $inst $sinks $latest $ram_leaf_buffers]
    if {$size_error > -$ram_leaf_tolerance} {
      incr resized
      continue
    }
    set sized [$inst getMaster]
    $inst swapMaster $master
    lassign [$inst getLocation] x y
    set pad [insert_buffer -load_pins [list $name/A] -buffer_cell [lindex $tap_buffers 0] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $chain_pitch}]] \
      -buffer_name hclk_maps_pad -net_name hclk_maps_pad]
    set pad [$block findInst [get_full_name $pad]]
    set pad_error [trim_buffer $pad $sinks $latest]
    if {abs($pad_error) < abs($size_error)} {
      incr padded
      continue
    }

    # A pad that overshoots further than the sized leaf falls short is taken back.
    set column [[$pad findITerm A] getNet]
    set pad_net [[$pad findITerm Y] getNet]
    set leaf_input [$inst findITerm A]
    $leaf_input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $leaf_input connect $column
    $inst swapMaster $sized
    estimate_parasitics -placement
    puts [format "%s: pad taken back, %s kept, %.1f ps from its target" $name [$sized getName] \
      [expr {[mean_arrival $sinks hclk $slow] - $latest}]]
    incr resized
  }
  puts "RAM leaves: $resized of [dict size $leaves] sized down and $padded padded to the latest"
}

set last [$block findInst [lindex $chain end]]
foreach round {1 2} {
  trim_buffer $last $sample [expr {$insertion_target - [dict get $route_bias registers]}]
  set register_mean [expr {[mean_arrival $sample hclk $slow] + [dict get $route_bias registers]}]
  set ram_first [lindex [hang_branch hclk_maps $ram_first $ram_sinks \
    [expr {$register_mean - $ram_clock_offset - [dict get $route_bias maps]}]] 0]
  set lane_first [lindex [hang_branch hclk_lanes $lane_first $lane_sinks \
    [expr {$register_mean - $lane_insertion - [dict get $route_bias lanes]}]] 0]
}
detailed_placement
estimate_parasitics -placement
puts [format "register insertion: %.1f ps, RAM clock pins %.1f ps early, lanes %.1f ps early at %s" \
  [set register_mean [mean_arrival $sample hclk $slow]] [expr {$register_mean - [mean_arrival $ram_sinks hclk $slow]}] \
  [expr {$register_mean - [mean_arrival $lane_sinks hclk $slow]}] $slow]

# The chain and the branches are the schedule, so repair must not size them.
foreach inst [$block getInsts] {
  if {[regexp {^(hclk_delay|hclk_maps|hclk_lanes|rclk[0-3]_port)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
