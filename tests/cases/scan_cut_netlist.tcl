# A netlist copy with one scan connection cut: the flop halfway along the
# chain loses its scan input, so the scan shift must fail on that chain alone.
# expect mdb_lane chain 0:
lassign $argv source report chain target

set in [open $report]
gets $in
set flops {}
while {[gets $in line] >= 0} {
  if {[lindex $line 0] == $chain} {
    lappend flops [lindex $line 3]
  }
}
close $in
if {[llength $flops] < 2} {
  puts stderr "chain $chain has [llength $flops] flops in $report"
  exit 1
}
set flop [string map {\\[ [ \\] ]} [lindex $flops [expr {[llength $flops] / 2}]]]

set in [open $source]
set text [read $in]
close $in

set start [string first "\\$flop " $text]
if {$start < 0} {
  set start [string first " $flop (" $text]
}
if {$start < 0 || ![regexp -start $start -indices {\.SI\((\\\S+ |[^)]*)\)} $text span]} {
  puts stderr "no scan input of $flop in $source"
  exit 1
}
set end [string first ";" $text $start]
if {[lindex $span 0] > $end} {
  puts stderr "no scan input of $flop in $source"
  exit 1
}
set text [string replace $text {*}$span ".SI()"]
puts "scan input of $flop cut, position [expr {[llength $flops] / 2}] of chain $chain"

set out [open $target w]
puts -nonewline $out $text
close $out
