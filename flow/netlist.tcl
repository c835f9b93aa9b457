set skip_constraints 1
source flow/load.tcl

# NETLIST
# Taps, fillers and decaps carry no function, so they stay out.
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $env(OUTPUT)

# FUNCTIONAL COPY
# The scan outputs become inner nets, as the RTL ties them off and the
# equivalence proof compares functional outputs only.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $env(SCAN_OUTPUTS)} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $env(FUNCTIONAL_OUTPUT)
