read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF_FILE)

# VIA RESISTANCE
# The kit's technology LEF gives the cut layers no resistance, so an
# extraction from it leaves every via out. Each cut layer takes the
# resistance that the platform gives the timer's wire estimate, in kilohms
# there and in ohms here.
set platform_rc [open $env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $platform_rc] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    continue
  }
  set cut [[ord::get_db_tech] findLayer $name]
  if {$cut eq "NULL"} {
    error "no cut layer $name in the technology"
  }
  $cut setResistance [expr {$kilohms * 1000.0}]
  puts [format "via resistance: %s %.1f ohm" $name [expr {$kilohms * 1000.0}]]
  incr cuts
}
close $platform_rc
if {$cuts == 0} {
  error "no via resistance in $env(PLATFORM_DIR)/setRC.tcl"
}

# EXTRACTION
# The kit has one rule set, which serves the slow, typical and fast corners
# alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(OUTPUT)
