# A lane whose hclk reset synchronizer flops have their reset and data pins
# swapped, as a synchronizer mapped with its reset on the data input. The
# lane's hrst_n then reaches data pins only, and no recovery or removal check.
# The parasitics get the same swap, so that every net keeps its extraction.
# expect recovery slow u_lane0/hrst_n
# expect removal slow u_lane0/hrst_n
lassign $argv netlist_in netlist_out spef_in spef_out

proc slurp {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

proc dump {file text} {
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# NETLIST
set text [slurp $netlist_in]
set count [regsub -all {(\\hclk_reset_sync\.(?:meta|held)\$_DFF_PN0_\s+\([^;]*\.D\()([^)]+)(\),[^;]*\.RESETN\()([^)]+)\)} \
  $text {\1\4\3\2)} text]
if {$count != 2} {
  puts stderr "expected two hclk reset synchronizer flops in $netlist_in, found $count"
  exit 1
}
dump $netlist_out $text

# PARASITICS
set text [slurp $spef_in]
set swaps {}
foreach flop {meta held} {
  if {![regexp -line "^(\\*\\d+) hclk_reset_sync\\\\\\.$flop\\\\\\\$_DFF_PN0_\$" $text -> index]} {
    puts stderr "no $flop flop in the name map of $spef_in"
    exit 1
  }
  lappend swaps $index:D $index:SWAP $index:RESETN $index:D $index:SWAP $index:RESETN
}
foreach {from to} $swaps {
  set text [string map [list "$from " "$to " "$from\n" "$to\n"] $text]
}
dump $spef_out $text
