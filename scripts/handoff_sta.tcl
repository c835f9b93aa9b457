foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(LEVEL)
read_spef $env(SPEF_FILE)

puts "reading $env(SDC_FILE)"
read_sdc $env(SDC_FILE)
puts "constraints read"

report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

# SIGN-OFF FIGURES
# Worst setup and hold slack must agree with the sign-off run of the same
# mode and corner within the tolerance.
set in [open $env(SIGNOFF_REPORT)]
set report [read $in]
close $in
set failures 0
foreach {check side} {setup max hold min} {
  set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
  set figure ${check}_slack_$env(MODE)_$env(CORNER)_ns
  if {![regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $report -> signoff]} {
    error "no figure $figure in $env(SIGNOFF_REPORT)"
  }
  set signoff [expr {$signoff * 1000.0}]
  set difference [expr {$slack - $signoff}]
  set text [format "%s %s %s at %s: %.1f ps against sign-off's %.1f ps" [file tail $env(SDC_FILE)] $check \
    $env(MODE) $env(CORNER) $slack $signoff]
  if {abs($difference) <= $env(TOLERANCE_PS)} {
    puts "PASS $text"
  } else {
    puts "FAIL [file tail $env(SDC_FILE)]: $check differs from sign-off, $text"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
