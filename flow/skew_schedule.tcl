set clock_tree_built 1
source flow/load.tcl
source flow/clock_schedule.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The routed layout's own extraction when given, else placement estimates.
if {[info exists env(SPEF_FILE)]} {
  foreach corner $env(CORNERS) {
    read_spef -corner $corner $env(SPEF_FILE)
  }
  set source "from [file tail $env(INPUT)] with extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "from [file tail $env(INPUT)] with placement estimates"
}

write_skew_schedule $env(OUTPUT) $source
