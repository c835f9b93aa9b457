# A placed top whose M5 straps over one RAM are gone, so that the RAM's M4
# supply pins join nothing.
# expect is not connected throughout
set skip_constraints 1
source flow/load.tcl

set block [ord::get_db_block]
set ram_box [[$block findInst u_map5.u_ram.u_ram] getBBox]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box xMin] >= [$ram_box xMin] && [$box xMax] <= [$ram_box xMax]
          && [$box yMin] >= [$ram_box yMin] && [$box yMax] <= [$ram_box yMax]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  error "no M5 strap found over u_map5.u_ram.u_ram"
}
puts "$removed M5 straps over u_map5.u_ram.u_ram removed"

save_stage
