# A lane netlist with one gate changed: the port buffer of rd_valid becomes an
# inverter, so the proof must find rd_valid different.
lassign $argv source target

set in [open $source]
set text [read $in]
close $in

set count [regsub {\m(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(rd_valid\)\);)} $text \
  {INVx2_ASAP7_75t_\2\3} text]
if {$count != 1} {
  puts stderr "expected one buffer on rd_valid in $source, found $count"
  exit 1
}

set out [open $target w]
puts -nonewline $out $text
close $out
