source flow/load.tcl

# CONSTRAINT CHECK
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE AND ROWS
lassign $core_margin margin_south margin_north margin_west margin_east
set core_area [list $margin_west $margin_south \
  [expr {$die_width - $margin_east}] [expr {$die_height - $margin_north}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PIN ORDER
# A port's DQ follows from its bit: eight bits a DQ on data and shadow words,
# six on delay codes. Ports of no DQ sort after the last DQ.
proc dq_key {name} {
  set dq 99
  set bit 0
  if {[regexp {_(data|shadow)\[([0-9]+)\]$} $name -> kind bit]} {
    set dq [expr {$bit / 8}]
  } elseif {[regexp {_code\[([0-9]+)\]$} $name -> bit]} {
    set dq [expr {[string match *dly_code* $name] ? $bit / 6 : 99}]
  } else {
    regexp {\[([0-9]+)\]$} $name -> bit
  }
  regsub {\[[0-9]+\]$} $name {} base
  return [format "%02d %s %04d" $dq $base $bit]
}

proc compare_dq {a b} {
  string compare [dq_key $a] [dq_key $b]
}

# Port names that match the patterns, in DQ order; a name is taken once.
proc ports_by_prefix {patterns {taken {}}} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {[lsearch -exact $taken $name] < 0 && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return [lsort -command compare_dq $names]
}

# Control ports stand between the DQ groups of the lower and upper half, so
# that the word halves and their controls stay short.
proc split_controls {names} {
  set low {}
  set high {}
  set controls {}
  foreach name $names {
    set dq [scan [dq_key $name] %d]
    if {$dq == 99} {
      lappend controls $name
    } elseif {$dq < $::dq_split} {
      lappend low $name
    } else {
      lappend high $name
    }
  }
  return [concat $low $controls $high]
}

# PIN PLACEMENT
# Ports are spread evenly over one stretch of an edge and snapped to a track.
proc place_pin_row {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {set location [list $along $::die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $::die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

if {$level eq "mdb_lane"} {
  # The DRAM side, with its clock and reset, leaves south; all else north.
  set dq_split 2
  set south [split_controls [ports_by_prefix $south_prefixes]]
  set north [split_controls [ports_by_prefix * $south]]
  place_pin_row $south south $pin_layer_vertical $pin_margin [expr {$die_width - $pin_margin}]
  place_pin_row $north north $pin_layer_vertical $pin_margin [expr {$die_width - $pin_margin}]
}

# MACROS
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

if {$level in {mdb_core mdb_core_c16}} {
  # RAMS
  # The RAMs stand in columns at the west core edge, with their pins facing
  # the map logic columns: the west column mirrored so that its pins face
  # east into the first logic column, the others as drawn, facing west.
  set rams [instances_of fakeregfile_128x64]
  set ram_master [[lindex $rams 0] getMaster]
  set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
  set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
  set column_x {}
  set x $margin_west
  foreach orientation $ram_column_orientations logic_width [concat $map_column_widths 0] {
    lappend column_x [snap $x 0.054]
    set x [expr {$x + $ram_width + $logic_width}]
  }
  set west_block_width [expr {$x - $margin_west}]

  # The RAM pins lie on M4 tracks only with each RAM on the 0.048 um grid.
  # Where a map has two RAMs (ram_pair_pattern), they stand side by side in
  # one tier of a column pair, the even one west of the map's logic column.
  set index 0
  foreach ram $rams {
    if {[info exists ram_pair_pattern]} {
      if {![regexp $ram_pair_pattern [$ram getName] -> map side]} {
        error "[$ram getName] is no even or odd RAM of a map"
      }
      set column [expr {2 * ($map / $ram_tiers) + ($side eq "odd")}]
      set tier [expr {$map % $ram_tiers}]
    } else {
      set column [expr {$index / $ram_tiers}]
      set tier [expr {$index % $ram_tiers}]
    }
    set y [expr {ceil(($margin_south + $tier * ($ram_height + $ram_gap)) / 0.048) * 0.048}]
    place_macro -macro_name [$ram getName] -location [list [lindex $column_x $column] $y] \
      -orientation [lindex $ram_column_orientations $column] -exact
    incr index
  }

  # LANES
  # Lanes stand west to east in PHY order along the south edge, each on the
  # cell grid and the M5 tracks so that its pins meet the top's on track.
  set lanes [instances_of mdb_lane]
  set lane_master [[lindex $lanes 0] getMaster]
  set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
  set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
  set lane_y [expr {$margin_south + $south_margin}]
  set lane_x [expr {$margin_west + $west_block_width + $channel_width}]
  set lane_origins {}
  foreach lane $lanes {
    set x [expr {ceil($lane_x / $lane_grid - 1e-6) * $lane_grid}]
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
    lappend lane_origins $x
    set lane_x [expr {$x + $lane_width + $channel_width}]
  }

  # PINS
  # The bus from the PHY's loopback enters over the channels and leaves under
  # them, so that it crosses the die straight on M7.
  set lbt_groups [expr {[llength $lanes] - 1}]
  set lbt_in [ports_by_prefix lbt_in*]
  set lbt_out [ports_by_prefix lbt_out*]
  set group_size [expr {int(ceil([llength $lbt_in] / double($lbt_groups)))}]
  for {set group 0} {$group < $lbt_groups} {incr group} {
    set channel_x [expr {[lindex $lane_origins [expr {$group + 1}]] - $channel_width / 2.0}]
    set first [expr {$group * $group_size}]
    set last [expr {$first + $group_size - 1}]
    place_pin_row [lrange $lbt_in $first $last] north $pin_layer_vertical \
      [expr {$channel_x - $lbt_in_window / 2.0}] [expr {$channel_x + $lbt_in_window / 2.0}]
    place_pin_row [lrange $lbt_out $first $last] south $pin_layer_vertical \
      [expr {$channel_x - $lbt_out_window / 2.0}] [expr {$channel_x + $lbt_out_window / 2.0}]
  }

  # hclk enters at the middle of the north edge. The host ports lie over the
  # lanes in DQ order, between the loopback groups, with their controls in
  # the middle.
  place_pin -pin_name hclk -layer $pin_layer_vertical -location [list [expr {$die_width / 2.0}] $die_height] \
    -force_to_die_boundary
  set dq_split 4
  set host [split_controls [ports_by_prefix {host_* hrst_n}]]
  set segment_count [llength $lanes]
  set per_segment [expr {int(ceil([llength $host] / double($segment_count)))}]
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set lane_x [lindex $lane_origins $segment]
    set from [expr {$segment == 0 ? $lane_x + $pin_margin : $lane_x - $channel_width / 2.0 + $lbt_in_window / 2.0}]
    set to [expr {$lane_x + $lane_width + ($segment == $segment_count - 1 ? -$pin_margin : $channel_width / 2.0 - $lbt_in_window / 2.0)}]
    set first [expr {$segment * $per_segment}]
    place_pin_row [lrange $host $first [expr {$first + $per_segment - 1}]] north $pin_layer_vertical $from $to
  }

  # Each lane's DRAM ports lie straight under the lane's own pins on its
  # south edge.
  set index 0
  foreach lane $lanes {
    set x0 [lindex $lane_origins $index]
    foreach mterm [$lane_master getMTerms] {
      set box [$mterm getBBox]
      if {[$mterm getSigType] in {POWER GROUND} || [$box yMin] > 0} {
        continue
      }
      set name [$mterm getName]
      regsub {^dq_} $name "dram${index}_" name
      regsub {^rclk$} $name "rclk$index" name
      regsub {^rrst_n$} $name "rrst${index}_n" name
      set x [expr {$x0 + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    }
    incr index
  }

  # The register port, its clock and scan sit on the west edge, the AHB-Lite
  # ports at the north-west corner next to the slave.
  set dq_split 0
  set west_ahb [ports_by_prefix {ahb_* fclk}]
  set west_scan [ports_by_prefix scan_*]
  set strip_bottom [expr {$die_height - $margin_north - $north_strip_height}]
  place_pin_row $west_ahb west $pin_layer_horizontal $strip_bottom [expr {$die_height - $pin_margin}]
  place_pin_row $west_scan west $pin_layer_horizontal $pin_margin [expr {$strip_bottom - $pin_margin}]
}

# MACRO CHECK
# place_macro refuses a macro out of the core or over another. Each macro
# must also stand on the site grid, and each of its signal pins must be
# centred on a track of its layer, so that the router meets it straight.
set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {([$box xMin] - $row_x) % $site_width != 0} {
    lappend macro_faults "$name is off the site grid at x [expr {[$box xMin] / double($dbu)}]"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {![info exists tracks([$layer getName])]} {
      set grid [$block findTrackGrid $layer]
      foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks([$layer getName]) $track 1
      }
    }
    set pin_box [$iterm getBBox]
    if {$horizontal} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {![dict exists $tracks([$layer getName]) $centre]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend macro_faults "$name has $off_track pins off the tracks"
  }
}
if {[llength $macro_faults] > 0} {
  error "illegal macro placement: [join $macro_faults {; }]"
}

# Any port left over is an error, not a guess.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 20]"
}

save_stage
