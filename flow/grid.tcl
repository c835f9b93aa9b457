source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Rails on M1 and M2 follow the rows and reach the M5 straps through stacked
# vias. A lane stops at M5, and its M5 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

if {$level in {mdb_core mdb_core_c16}} {
  # The top covers the whole die with M6 and M7. The vias between them keep
  # the kit's spacing only at a cut pitch of 0.078 um.
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # LANES
  # Each lane is joined on its M5 strap pins by the M6 straps that cross it.
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mdb_lane
  add_pdn_connect -grid lanes -layers {M5 M6}

  # RAMS
  # The RAMs' supply bars run on M4 along their width. M5 straps over each
  # RAM take them up to the M6 straps.
  define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch $ram_m5_pitch -offset $ram_m5_offset
  add_pdn_connect -grid rams -layers {M4 M5}
  add_pdn_connect -grid rams -layers {M5 M6}
}

pdngen

# SUPPLY CHECKS
check_supply_grid
check_supply_pins

save_stage
