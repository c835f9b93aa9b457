# A lane database in which one flop has its VDD pin on VSS, which the supply
# rules of a later global_connect leave as it is.
# expect on the other supply
set skip_constraints 1
source flow/load.tcl

set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set victim [$block findInst [lindex $flops 0]]
set pin [$victim findITerm VDD]
$pin disconnect
$pin connect [$block findNet VSS]
puts "VDD of [$victim getName] moved onto VSS"

save_stage
