set skip_constraints 1
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix spare_

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {x0 y0 x1 y1} {
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

# CELLS TO SERVE
# Every placed standard cell of the level. Spares already in the database
# stop the stage, so that it never runs twice on one layout.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $prefix* [$inst getName]]} {
    error "the layout already holds spare cells ([$inst getName])"
  }
  if {[$master getType] eq "BLOCK" || [is_physical $master] || ![$inst isPlaced]} {
    continue
  }
  lappend cells [$inst getName] {*}[centre [$inst getBBox]]
}
set cell_count [expr {[llength $cells] / 3}]

# GROUP CENTRES
# Units where a fix is most likely get a full group at the centre of their
# cells. Smaller groups go, one at a time, to the cell farthest from every
# group until none is farther than the reach, and each of these then moves
# to the middle of the cells that it serves.
set groups {}
foreach {unit patterns} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![string match $prefix* $name] && [$inst isPlaced]} {
        lassign [centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spare unit $unit matches no placed cell ($patterns)"
  }
  lappend groups [list $unit [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
}

proc nearest_group {x y} {
  set best 1e30
  set index -1
  set position 0
  foreach group $::groups {
    set span [distance $x $y [lindex $group 1] [lindex $group 2]]
    if {$span < $best} {
      set best $span
      set index $position
    }
    incr position
  }
  list $index $best
}

# Distance from each cell to its nearest group, kept up to date as groups
# are added.
proc measure_cells {} {
  set ::nearest {}
  foreach {name x y} $::cells {
    lappend ::nearest [lindex [nearest_group $x $y] 1]
  }
}

proc add_group {group} {
  lappend ::groups $group
  lassign $group unit group_x group_y
  set index 0
  foreach {name x y} $::cells {
    set span [distance $x $y $group_x $group_y]
    if {$span < [lindex $::nearest $index]} {
      lset ::nearest $index $span
    }
    incr index
  }
}

# Cells placed after this stage, and a group's spares spread over the rows
# around its centre, shift the served distances a little, so groups are
# placed to a reach short of the level's by spare_reach_margin, where the
# level sets one.
if {![info exists spare_reach_margin]} {
  set spare_reach_margin 0.0
}
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
for {set round 0} {$round < 4} {incr round} {
  measure_cells
  while {1} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} {
      break
    }
    set index [lsearch -exact -real $nearest $worst]
    lassign [lrange $cells [expr {3 * $index}] [expr {3 * $index + 2}]] name x y
    add_group [list reach [expr {round($x)}] [expr {round($y)}] 0]
  }
  if {$round == 3} {
    break
  }
  set sums [lrepeat [llength $groups] {0.0 0.0 0}]
  foreach {name x y} $cells {
    set index [lindex [nearest_group $x $y] 0]
    lassign [lindex $sums $index] sum_x sum_y count
    lset sums $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }
  set moved {}
  foreach group $groups sum $sums {
    lassign $group unit group_x group_y pinned
    lassign $sum sum_x sum_y count
    if {!$pinned && $count > 0} {
      set group_x [expr {round($sum_x / $count)}]
      set group_y [expr {round($sum_y / $count)}]
    }
    lappend moved [list $unit $group_x $group_y $pinned]
  }
  set groups $moved
}

# FREE SITES
# A spare may not cover a fixed instance, a macro's halo, a blockage or a
# fence. At the top the stage follows global placement, so the other cells
# still move and only fixed ones stand in the way. In a routed lane every
# cell stays where it is.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  if {$spare_after_route || [$inst isFixed]} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] getType] eq "BLOCK" ? round($spare_macro_halo * $dbu) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Occupied spans of one row, sorted, from the obstacles that overlap it.
proc row_spans {row_index} {
  if {[info exists ::spans($row_index)]} {
    return $::spans($row_index)
  }
  lassign [lindex $::rows $row_index] bottom top
  set spans {}
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $y1 > $bottom} {
      lappend spans [list $x0 $x1]
    }
  }
  set ::spans($row_index) [lsort -integer -index 0 $spans]
}

proc occupy {row_index x0 x1} {
  set ::spans($row_index) [lsort -integer -index 0 [concat [row_spans $row_index] [list [list $x0 $x1]]]]
}

# The site nearest to x in a row where a cell of this width fits, or "".
proc best_site {row_index width x} {
  lassign [lindex $::rows $row_index] bottom top row_x0 row_x1 site
  set best ""
  set gap_start $row_x0
  foreach span [concat [row_spans $row_index] [list [list $row_x1 $row_x1]]] {
    lassign $span x0 x1
    set gap_end [expr {min($x0, $row_x1)}]
    set first [expr {$row_x0 + int(ceil(double($gap_start - $row_x0) / $site)) * $site}]
    set last [expr {$row_x0 + int(floor(double($gap_end - $width - $row_x0) / $site)) * $site}]
    if {$last >= $first} {
      set wanted [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
      set candidate [expr {min(max($wanted, $first), $last)}]
      if {$best eq "" || abs($candidate - $wanted) < abs($best - $wanted)} {
        set best $candidate
      }
    }
    set gap_start [expr {max($gap_start, $x1)}]
  }
  return $best
}

proc nearest_row {y} {
  set best 0
  set index 0
  foreach row $::rows {
    if {abs(([lindex $row 0] + [lindex $row 1]) / 2 - $y) < abs(([lindex $::rows $best 0] + [lindex $::rows $best 1]) / 2 - $y)} {
      set best $index
    }
    incr index
  }
  return $best
}

# Puts an instance on the free site nearest to a point, within a few rows,
# and fixes it there.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set centre_row [nearest_row $y]
  set best ""
  for {set offset 0} {$offset <= $::spare_row_search} {incr offset} {
    foreach row_index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
      if {$row_index < 0 || $row_index >= [llength $::rows]} {
        continue
      }
      set site_x [best_site $row_index $width $x]
      if {$site_x eq ""} {
        continue
      }
      lassign [lindex $::rows $row_index] bottom top
      set cost [expr {abs($site_x + $width / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_index $site_x]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
  }
  lassign $best cost row_index site_x
  lassign [lindex $::rows $row_index] bottom top row_x0 row_x1 site orient
  occupy $row_index $site_x [expr {$site_x + $width}]
  $inst setOrient $orient
  $inst setLocation $site_x $bottom
  $inst setPlacementStatus FIRM
  list $site_x $bottom
}

# SPARE CLOCK
# Where the level names a clock, its spare flops hang on that clock's net
# ahead of the clock tree, so that the tree takes them as registers and
# timing finds every register clocked. Elsewhere the group's tie cell holds
# their clock pins.
set spare_clock_net NULL
if {$spare_clock ne ""} {
  set port [$block findBTerm $spare_clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $spare_clock for the spare flops"
  }
  set spare_clock_net [$port getNet]
}

# SPARE SCAN AND RESET
# Where the level sets spare_scan, the scan enable pins of spare scan flops
# join scan_en and their scan inputs stay open, so that the stitch takes
# them into its scan enable tree and chains. Where it names spare_reset, each
# spare scan flop takes its data through a gate of its own on the domain's
# synchronized reset, and each asynchronous spare flop takes that reset on
# its reset pin, so that a fix in metal needs no wire to a large net.
set spare_enable_net NULL
if {[info exists spare_scan] && $spare_scan} {
  set spare_enable_net [[$block findBTerm scan_en] getNet]
}
set spare_reset_nets {}
if {[info exists spare_reset]} {
  lassign $spare_reset reset_inst reset_pin
  set root [$block findInst $reset_inst]
  if {$root eq "NULL" || [set root_net [[$root findITerm $reset_pin] getNet]] eq "NULL"} {
    error "no reset net at $reset_inst/$reset_pin for the spare flops"
  }
  # The reset's tree through buffers and inverter pairs, in the polarity of
  # its root.
  set queue [list [list $root_net 1]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    if {$polarity} {
      lappend spare_reset_nets $net
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName] -> kind]} {
        continue
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$kind eq "INV" ? !$polarity : $polarity}]]
      }
    }
  }
}

# The reset net whose pins lie nearest to a point.
proc nearest_reset {x y} {
  set best ""
  set best_span 1e30
  foreach net $::spare_reset_nets {
    foreach iterm [$net getITerms] {
      lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
      set span [distance $x $y $pin_x $pin_y]
      if {$span < $best_span} {
        set best $net
        set best_span $span
      }
    }
  }
  return $best
}

proc is_scan_flop {master} {
  string match SDFH* [$master getName]
}

# Pins that scan and reset wire in place of a tie: the scan flop's enable,
# scan input and data (from its reset gate), the asynchronous flop's reset,
# and the reset gate's reset input.
proc untied_pin {master pin} {
  set scan [expr {$::spare_enable_net ne "NULL" && [is_scan_flop $master] && $pin in {SE SI}}]
  set reset [expr {[llength $::spare_reset_nets] > 0 && (([is_scan_flop $master] && $pin eq "D")
    || ([$master isSequential] && $pin eq "RESETN"))}]
  expr {$scan || $reset}
}

# In a routed layout the edits are global routed incrementally.
if {$spare_after_route} {
  global_route -start_incremental
}

# PLACEMENT AND TIES
# Each group's cells are packed around its centre, widest first, on the
# free sites nearest to it. Every input is tied, the set input of the
# asynchronous flop high and all others low, with at most tie_fanout pins
# on one tie cell. Outputs stay open.
set tie_low [lindex $spare_ties 0]
set tie_high [lindex $spare_ties 1]
set inventory {}
set group_index 0
set spare_area 0.0
foreach group $groups {
  lassign $group unit group_x group_y pinned
  set group_name [format "g%02d" $group_index]
  incr group_index

  set members {}
  foreach {master_name count} [expr {$pinned ? $spare_cells : $spare_reach_cells}] {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members $master_name
    }
  }
  set low_pins 0
  set high_pins 0
  foreach master_name $members {
    foreach mterm [[$db findMaster $master_name] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"
          || ([$mterm getSigType] eq "CLOCK" && $spare_clock_net ne "NULL")
          || [untied_pin [$db findMaster $master_name] [$mterm getName]]} {
        continue
      }
      if {[$mterm getName] in $spare_high_pins} {
        incr high_pins
      } else {
        incr low_pins
      }
    }
  }
  if {[llength $spare_reset_nets] > 0} {
    foreach master_name $members {
      if {[is_scan_flop [$db findMaster $master_name]]} {
        incr low_pins
      }
    }
  }
  set low_cells [expr {max(1, ($low_pins + $tie_fanout - 1) / $tie_fanout)}]
  set high_cells [expr {max(1, ($high_pins + $tie_fanout - 1) / $tie_fanout)}]
  set members [concat $members [lrepeat $low_cells $tie_low] [lrepeat $high_cells $tie_high]]

  set order [lsort -decreasing -real -index 1 [lmap master_name $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name in the libraries"
    }
    list $master_name [$master getWidth]
  }]]

  set kinds [dict create]
  set placed {}
  foreach entry $order {
    lassign $entry master_name width
    set kind [string tolower [regsub {_ASAP7_75t_.*$} $master_name {}]]
    dict incr kinds $kind
    set name $prefix${group_name}_${kind}_[dict get $kinds $kind]
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [place_near $inst $group_x $group_y] x y
    lappend placed $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend inventory [list $name $master_name $group_name $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[llength $spare_reset_nets] > 0 && [is_scan_flop $master]} {
      set gate_master [$db findMaster $spare_reset_gate]
      set gate [odb::dbInst_create $block $gate_master ${name}_reset]
      lassign [place_near $gate $x $y] gate_x gate_y
      lappend placed $gate
      set spare_area [expr {$spare_area + [$gate_master getWidth] * [$gate_master getHeight] / double($dbu * $dbu)}]
      lappend inventory [list [$gate getName] $spare_reset_gate $group_name $unit \
        [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
      set data [odb::dbNet_create $block ${name}_d]
      [$gate findITerm Y] connect $data
      [$inst findITerm D] connect $data
      [$gate findITerm B] connect [nearest_reset {*}[centre [$gate getBBox]]]
      $data setDoNotTouch 1
    }
  }

  set ties [dict create low {} high {}]
  foreach inst $placed {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tie_low || $master_name eq $tie_high} {
      set sense [expr {$master_name eq $tie_low ? "low" : "high"}]
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict lappend ties $sense [list $net 0]
    }
  }
  foreach inst $placed {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tie_low || $master_name eq $tie_high} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      if {[$mterm getName] eq "CLK" && $spare_clock_net ne "NULL"} {
        $iterm connect $spare_clock_net
        continue
      }
      if {[untied_pin [$inst getMaster] [$mterm getName]]} {
        if {[$mterm getName] eq "SE"} {
          $iterm connect $spare_enable_net
        } elseif {[$mterm getName] eq "RESETN"} {
          $iterm connect [nearest_reset {*}[centre [$inst getBBox]]]
        }
        continue
      }
      set sense [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
      set tie_list [dict get $ties $sense]
      set index 0
      for {set other 1} {$other < [llength $tie_list]} {incr other} {
        if {[lindex $tie_list $other 1] < [lindex $tie_list $index 1]} {
          set index $other
        }
      }
      lassign [lindex $tie_list $index] net loads
      $iterm connect $net
      lset tie_list $index [list $net [incr loads]]
      dict set ties $sense $tie_list
    }
    # Repair may not size or buffer a spare. Flops stay free of the flag,
    # since the clock tree builder stops on a flop that carries it.
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach sense {low high} {
    foreach tie [dict get $ties $sense] {
      [lindex $tie 0] setDoNotTouch 1
    }
  }
}
# METAL REVISION
# Each revision bit is one pair of tie cells, of which only one drives the
# read mux. The pair is fixed side by side where the driving cell was
# placed, so that a new revision only moves a wire from one to the other,
# and neither cell nor net may be touched by repair.
set revision_pairs 0
foreach inst [$block getInsts] {
  if {![regexp $revision_pattern [$inst getName]] || ![string match TIEHI* [[$inst getMaster] getName]]} {
    continue
  }
  set high $inst
  set low [$block findInst [regsub {u_high$} [$inst getName] u_low]]
  if {$low eq "NULL"} {
    error "revision tie [$inst getName] has no partner"
  }
  set used {}
  foreach tie [list $high $low] {
    set net [[$tie findITerm [expr {$tie eq $high ? "H" : "L"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend used $tie
      $net setDoNotTouch 1
    }
  }
  if {[llength $used] != 1} {
    error "revision bit of [$inst getName] has [llength $used] driving tie cells, where one was due"
  }
  lassign [centre [[lindex $used 0] getBBox]] x y
  foreach tie [list [lindex $used 0] [expr {[lindex $used 0] eq $high ? $low : $high}]] {
    lassign [place_near $tie $x $y] tie_x tie_y
    $tie setDoNotTouch 1
    lappend inventory [list [$tie getName] [[$tie getMaster] getName] revision revision \
      [expr {$tie_x / double($dbu)}] [expr {$tie_y / double($dbu)}]]
  }
  incr revision_pairs
}
if {$revision_pairs != $revision_bits} {
  error "$revision_pairs pairs of revision tie cells found, where $revision_bits were due"
}

global_connect

# ROUTE
# In a routed layout only the tie nets are new. They are routed on their
# own, and the rest of the wiring stays.
if {$spare_after_route} {
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
    -output_drc $reports/${stage}_drc.rpt
  if {[file size $reports/${stage}_drc.rpt] > 0} {
    save_stage
    error "the spare ties left route violations, see $reports/${stage}_drc.rpt"
  }
  check_placement -verbose
}
check_supply_pins

# COVERAGE
# Distance from every cell to the centre of its nearest group as placed,
# which can lie off the planned centre where that fell on a macro.
set placed_groups {}
set group_index 0
foreach group $groups {
  lassign $group unit
  set members [lsearch -all -inline -index 2 -exact $inventory [format "g%02d" $group_index]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members {
    set sum_x [expr {$sum_x + [lindex $entry 4]}]
    set sum_y [expr {$sum_y + [lindex $entry 5]}]
  }
  lappend placed_groups [list $unit [expr {round($sum_x / [llength $members] * $dbu)}] \
    [expr {round($sum_y / [llength $members] * $dbu)}] 0]
  incr group_index
}
set groups $placed_groups
set reaches {}
foreach {name x y} $cells {
  lappend reaches [list [expr {[lindex [nearest_group $x $y] 1] / $dbu}] $name]
}
set reaches [lsort -real -index 0 $reaches]
set farthest [lindex $reaches end]
set median [lindex $reaches [expr {[llength $reaches] / 2}] 0]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![is_physical $master] && ![string match $prefix* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set out [open $reports/spares.txt w]
puts $out "# spare cells of $level: [llength $groups] groups, [llength $inventory] cells,\
  [format %.2f $spare_area] um2 ([format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of [format %.1f $cell_area] um2)"
puts $out [format "# %d cells served: median %.1f um and farthest %.1f um (%s) from a group centre" \
  $cell_count $median [lindex $farthest 0] [lindex $farthest 1]]
puts $out "# group centre_x_um centre_y_um placed_for (centres of the cells as placed)"
set group_index 0
foreach group $groups {
  lassign $group unit group_x group_y
  puts $out [format "# g%02d %.3f %.3f %s" $group_index [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] $unit]
  incr group_index
}
puts $out "instance cell group x_um y_um"
foreach entry $inventory {
  lassign $entry name master_name group_name unit x y
  puts $out [format "%s %s %s %.3f %.3f" $name $master_name $group_name $x $y]
}
close $out
puts [format "spares: %d groups, %d cells, %.2f um2 (%.2f%% of the cell area), farthest cell %.1f um from a group" \
  [llength $groups] [llength $inventory] $spare_area [expr {100.0 * $spare_area / $cell_area}] [lindex $farthest 0]]

save_stage
