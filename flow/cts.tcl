source flow/load.tcl
source flow/reports.tcl

# PORT BUFFERS
# Repair in placement may take out a port's buffer, as it did on rrst_n. An
# input without one gets it back beside its pin, and every port buffer is
# kept from here on. Clocks have the root buffers of their trees, and ports
# under case analysis get none.
proc sole_buffer {iterms} {
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : ""}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set restored 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports
      || [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [sole_buffer $drivers]
  } else {
    set buffer [sole_buffer $loads]
    if {$buffer eq "" && [llength $loads] > 0} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set inserted [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $port_buffer \
        -location $location -buffer_name port_buffer -net_name port_net]
      set buffer [$block findInst [get_full_name $inserted]]
      puts "port buffer: $name had none"
      incr restored
    }
  }
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
  }
}
puts "port buffers: $restored restored"
detailed_placement

# CLOCK WIRES
# Clock nets are routed on M4 and M5, so the tree is priced by M5's
# resistance. The platform's clock value is nearly three times as high and
# would make the builder add levels that the routed tree does not need.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5

# CLOCK TREES
# hclk enters on the north edge and rclk on the south edge. Both trees are
# bounded in skew, or the builder spends skew on timing, and the top balances
# hclk against the lane's mean insertion.
# The top builds its register tree with the builder and hangs its macros on
# branches of its own, which set the skew schedule.
if {$level in {mdb_core mdb_core_c16}} {
  source flow/core_clock.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
}
set_propagated_clock [all_clocks]

# PORT BUDGETS ON THE TREE
# The budgets count from the mean arrival at the registers, which is known
# only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Hold is repaired at the fast corner with a margin for routing.
repair_drive
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_clock_trees $reports/4_cts_clocks.txt
report_hold_cells $reports/4_cts_hold_cells.txt
report_slacks $reports/4_cts_slack.csv
report_checks -path_delay max -group_path_count 5 -format summary > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format summary > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

save_stage
