# 8,500 MT/S
# Host byte at 1.0625 GHz, pseudo-ranks at 531.25 MHz, the grade of releases 1.0 to 1.2. Read ahead of a mode's
# constraints, it times a layout at this grade.
set ::hclk_period 941.18
set ::rclk_period 1882.35
