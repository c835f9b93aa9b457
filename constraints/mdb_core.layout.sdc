# LAYOUT CONSTRAINTS
# Synthesis and the layout stages of the top read the functional constraints with one change. Sign-off, the timing
# views and the hand-off read mdb_core.func.sdc alone.
source [file join [file dirname [info script]] mdb_core.func.sdc]

# HCLK INPUT HOLD
# Flat timing counts the lane registers into the mean clock arrival that the input budgets start from. The lanes'
# own trees balance them to the top's registers at SS, but at FF they sit about 20 ps ahead, so flat timing reads hold
# on the hclk inputs some 8 ps worse than the top alone (release 1.8: +5.3 ps alone, -2.4 ps flat). The layout
# repairs these inputs against a minimum delay below the budgets' own by input_hold_margin, which the level's layout
# settings give. Synthesis reads none.
if {[info exists ::input_hold_margin] && $::input_hold_margin > 0} {
  set_input_delay {*}[at_mean_arrival hclk] -min [expr {-$::input_hold_margin}] \
    [get_ports {host_wr_* host_rd_req host_rd_rank lbt_in*}]
}
