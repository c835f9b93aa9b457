source flow/load.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin. Ports under
# case analysis get none, and the scan ports get theirs when the chains are
# stitched.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_connect

# LOOPBACK STAGES
# Each lbt_ register is fenced beside its own port, the first stage at the
# top of the north strip under its lbt_in window and the second in the south
# margin under its lbt_out window, both windows centred on a channel. The
# long north-south wires then lie between the two stages, which have a whole
# cycle, and not in the input budget.
if {$level in {mdb_core mdb_core_c16}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mdb_lane"} {
      lappend lanes [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set lanes [lsort -integer -stride 2 -index 0 $lanes]
  set channel_centres {}
  for {set index 2} {$index < [llength $lanes]} {incr index 2} {
    lappend channel_centres [expr {([lindex $lanes [expr {$index - 1}]] + [lindex $lanes $index]) / 2}]
  }

  set half_width [expr {round($lbt_stage_width * $dbu / 2)}]
  set stage_bands [dict create \
    lbt_stage [list lbt_in [expr {[$core yMax] - round($lbt_first_stage_depth * $dbu)}] [$core yMax]] \
    lbt_out [list lbt_out [$core yMin] [expr {[$core yMin] + round($south_margin * $dbu)}]]]
  set fenced [dict create lbt_stage 0 lbt_out 0]
  foreach inst [$block getInsts] {
    if {![regexp {^u_lbt_pipe\.(lbt_stage|lbt_out)\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]
        || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [dict get $stage_bands $stage] port bottom top
    set bterm [$block findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} {
      error "[$inst getName] has no port $port\[$bit\]"
    }
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set nearest 0
    for {set index 1} {$index < [llength $channel_centres]} {incr index} {
      if {abs([lindex $channel_centres $index] - $pin_x) < abs([lindex $channel_centres $nearest] - $pin_x)} {
        set nearest $index
      }
    }
    set name ${stage}_$nearest
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      set region [odb::dbRegion_create $block $name]
      set centre [lindex $channel_centres $nearest]
      odb::dbBox_create $region [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] $top
    }
    $region addInst $inst
    dict incr fenced $stage
  }

  set bus_width 0
  foreach bterm [$block getBTerms] {
    if {[string match lbt_in* [$bterm getName]]} {
      incr bus_width
    }
  }
  dict for {stage count} $fenced {
    if {$count != $bus_width} {
      error "$count $stage registers fenced, where the bus has $bus_width bits"
    }
  }
  puts "loopback stages: [dict get $fenced lbt_stage] first and [dict get $fenced lbt_out] second stage registers\
    fenced under [llength $channel_centres] channels"
}

# GLOBAL PLACEMENT
set_routing_layers -signal M2-$max_routing_layer
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area > $reports/3_1_global_area.txt

# SUPPLY CHECK
# The port buffers and the buffers of timing repair are on the supplies too.
check_supply_pins

save_stage
