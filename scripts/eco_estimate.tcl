# The cells that a change adds, counted in the synthesized netlist of the
# patched RTL: the registers that the released netlist lacks, the logic that
# feeds only them, and all logic whose value depends on them or on that
# logic, up to the next registers.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(DESIGN)
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master getType] eq "BLOCK"}
}

# REGISTERS OF THE RELEASE
set in [open $env(RELEASED_NETLIST)]
set released [dict create]
foreach {match name} [regexp -all -inline -line {^\s*\S+\s+\\?(\S+)\s+\(} [read $in]] {
  dict set released $name 1
}
close $in

set new_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $released [string map {\\ {}} [$inst getName]]]} {
    lappend new_registers $inst
  }
}
if {[llength $new_registers] == 0} {
  error "the patched netlist has no register that the released one lacks"
}

# FAN-OUT
# Logic whose value depends on a new register, up to the next registers.
set change [dict create]
foreach inst $new_registers {
  dict set change [$inst getName] $inst
}
set fanout [dict create]
set queue $new_registers
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[$load isInputSignal] && ![is_register $sink] && ![dict exists $fanout [$sink getName]]} {
        dict set fanout [$sink getName] $sink
        lappend queue $sink
      }
    }
  }
}
set change [dict merge $change $fanout]

# FAN-IN
# Logic behind the new registers and behind that fan-out, up to registers
# and ports, kept only where every load lies in the change.
set cone [dict create]
set queue [dict values $change]
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![is_register $source] && ![dict exists $cone [$source getName]]
          && ![dict exists $change [$source getName]]} {
        dict set cone [$source getName] $source
        lappend queue $source
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        set sink [[$load getInst] getName]
        if {[$load isInputSignal] && ![dict exists $cone $sink] && ![dict exists $change $sink]} {
          set outside 1
        }
      }
      if {$outside} {
        dict unset cone $name
        set changed 1
        break
      }
    }
  }
}
set change [dict merge $change $cone]

set out [open $env(OUTPUT) w]
puts $out "part,cells"
puts $out "new registers,[llength $new_registers]"
puts $out "logic depending on them,[dict size $fanout]"
puts $out "logic feeding only the change,[dict size $cone]"
puts $out "estimate,[dict size $change]"
close $out
puts "change estimate: [dict size $change] cells ([llength $new_registers] registers, [dict size $fanout] after them, [dict size $cone] feeding only the change)"
