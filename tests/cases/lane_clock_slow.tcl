# A lane netlist whose hclk root buffer is a small hold buffer, as a lane
# rebuilt with a slower tree than the top balances against: its registers
# move late, out of the skew window and off the insertion target.
# expect skew slow
# expect insertion slow
lassign $argv source target

set in [open $source]
set text [read $in]
close $in

set count [regsub {\m(BUFx[0-9a-z]+)_ASAP7_75t_[A-Z]+(\s+clkbuf_0_hclk\s+\(\.A\(hclk\),)} $text \
  {HB1xp67_ASAP7_75t_R\2} text]
if {$count != 1} {
  puts stderr "expected one hclk root buffer in $source, found $count"
  exit 1
}

set out [open $target w]
puts -nonewline $out $text
close $out
