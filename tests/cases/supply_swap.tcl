# A lane database in which one flop has its VDD pin on VSS, which the supply
# rules of a later global_connect leave as it is.
# expect on the other supply
set skip_constraints 1
source flow/load.tcl

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set pin [$flop findITerm VDD]
$pin disconnect
$pin connect [$block findNet VSS]
puts "VDD of [$flop getName] moved onto VSS"

save_stage
