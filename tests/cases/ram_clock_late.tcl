# A top netlist whose first RAM leaf buffer of hclk is a small hold buffer, as
# a tree that lost the scheduled offset at one RAM: its clock pins arrive
# late and come out short of the offset.
# expect offset slow
lassign $argv source target

set in [open $source]
set text [read $in]
close $in

if {![regexp -indices {\m(BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+)\s+hclk_maps_leaf[0-9]+\s+\(} $text -> cell]} {
  puts stderr "no RAM leaf buffer of hclk in $source"
  exit 1
}
set text [string replace $text {*}$cell HB4xp67_ASAP7_75t_R]

set out [open $target w]
puts -nonewline $out $text
close $out
