source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Port delays against the mean clock arrival at the registers, with a minimum of 0
proc port_budget {way clock budget ports} {
  set reference [at_mean_arrival $clock]
  set_${way}_delay {*}$reference -max $budget $ports
  set_${way}_delay {*}$reference -min 0 $ports
}

# ENDPOINT QUERIES
# Registers by full name, with levels joined by dots as in the flat netlist. Synthesis still sees the
# hierarchy, where levels are joined by slashes.
proc registers_named {patterns {clock {}}} {
  if {$clock eq {}} {
    set cells [all_registers -cells]
  } else {
    set cells [all_registers -cells -clock $clock]
  }
  set found {}
  foreach cell $cells {
    set name [string map {/ .} [get_full_name $cell]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  # A pattern that finds nothing stops the read, so a renamed register cannot lose its exception unseen.
  if {[llength $found] == 0} {
    error "no register matches $patterns"
  }
  return $found
}
