read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# PICTURE
# The longer side of the die takes 480 pixels, or more where a micron would
# get under 4.4 pixels, as cells are then too small to be drawn. A routed
# layout shows its cells and clock wires, as its supply grid and signal wires
# would hide them.
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set width [expr {int(max(480.0, 4.4 * $longer) * min(1.0, double([$die dx]) / [$die dy]))}]
set options {}
if {[info exists env(ROUTED)]} {
  foreach control {Nets/Power Nets/Ground Nets/Signal {Instances/Physical/Fill cell} Layers/M1} {
    lappend options -display_option [list $control false]
  }
}
save_image -width $width {*}$options $env(IMAGE)
