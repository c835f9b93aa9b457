read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# PICTURE
# The longer side of the die takes 480 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(480.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width $env(IMAGE)
