set skip_constraints 1
source flow/load.tcl

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same drive and Vt, whose D,
# CLK and QN match, under the same name and place. The scan flop has two
# pins more, so the instance is made anew rather than swapped. The enables
# join scan_en now; the scan inputs are stitched by place after global
# placement. Flops with an asynchronous reset, which only the reset
# synchronizers have, have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [lrange $left 0 10]"
}

save_stage
