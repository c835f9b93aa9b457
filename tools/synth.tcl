set design $env(DESIGN)
set reports $env(REPORTS_DIR)
set_thread_count $env(THREADS)

# LIBRARIES
read_liberty -dont_use $env(DONT_USE) {*}$env(LIB_FILES)
read_lef {*}$env(LEF_FILES)

# SOURCES
set rtl_options [list -top $design]
foreach box $env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
if {[info exists env(DEFINES)]} {
  foreach define $env(DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)

# REGISTERS AND HIERARCHY
# Every register of the RTL keeps its own flop under its own name, so that the
# register check of sign-off and the scan chains see the registers of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir $env(SDC_DIR) $env(SDC_FILE)

# The RTL gates clocks through instantiated ICGs only. A gate whose enable
# turns out constant would be removed without this.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort high -stages $env(STAGES_DIR)

# REPORTS
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# CELLS BY UNIT
# Macros (RAMs and partitions) are counted apart from the standard cells.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set units {}
set flavors {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  foreach key {cells flops cell_area macros macro_area} {
    if {![dict exists $units $unit $key]} {
      dict set units $unit $key 0
    }
  }
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavor]} {
    dict incr flavors $flavor
    dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    dict set units $unit cell_area [expr {[dict get $units $unit cell_area] + $area}]
    if {[dict exists $registers $name]} {
      dict set units $unit flops [expr {[dict get $units $unit flops] + 1}]
    }
  } else {
    dict incr flavors macro
    dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    dict set units $unit macro_area [expr {[dict get $units $unit macro_area] + $area}]
  }
}
set out [open $reports/synth_units.csv w]
puts $out "unit,cells,flops,cell_area_um2,macros,macro_area_um2"
foreach unit [lsort [dict keys $units]] {
  set figures [dict get $units $unit]
  puts $out [format "%s,%d,%d,%.1f,%d,%.1f" $unit [dict get $figures cells] [dict get $figures flops] \
    [dict get $figures cell_area] [dict get $figures macros] [dict get $figures macro_area]]
}
close $out
set out [open $reports/synth_flavors.csv w]
puts $out "flavor,cells"
foreach flavor [lsort [dict keys $flavors]] {
  puts $out "$flavor,[dict get $flavors $flavor]"
}
close $out

write_netlist -flat -paths $env(NETLIST)
