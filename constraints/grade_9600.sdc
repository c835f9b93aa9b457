# 9,600 MT/S
# Host byte at 1.2 GHz, pseudo-ranks at 600 MHz. The periods are global so that the mode constraints see them
# however the timer sources its files.
set ::hclk_period 833.33
set ::rclk_period 1666.66
