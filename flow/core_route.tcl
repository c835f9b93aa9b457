# LOOPBACK BUS LAYERS
# The lbt_ bus enters on the north edge and is first registered beside the
# south margin, so it crosses the die. Its long nets, from each lbt_in port
# through the port buffer and any repeaters up to the first register, are
# held to M6 and M7, where they pass over the lanes and leave the channels to
# the top's own north-south traffic.
set block [ord::get_db_block]
set long_nets {}
foreach bterm [$block getBTerms] {
  if {![string match lbt_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set box [$net getTermBBox]
    if {[$box dy] > $lbt_long_net * [$block getDbUnitsPerMicron]} {
      lappend long_nets [$net getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
}
if {[llength $long_nets] < 144} {
  error "only [llength $long_nets] long lbt_in nets found, fewer than the 144 bits"
}
set_net_routing -layers M6-M7 [get_nets $long_nets]
puts "loopback bus: [llength $long_nets] long nets held to M6 and M7"
