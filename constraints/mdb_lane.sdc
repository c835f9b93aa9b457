# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
set_clock_uncertainty -setup 50 [get_clocks rclk]

# The DRAM PHY gives no hold figure for its strobe clock, so rclk keeps the hclk value.
set_clock_uncertainty -hold 10 [get_clocks rclk]

# DRIVERS AND LOADS
# The lane's timing views are written with ::block_views set and no port drivers, because a driver on hclk
# would count into every arc of the view and the top times its own cells into the lane's pins.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source [file join [file dirname [info script]] common.sdc]

# HCLK AND RCLK CROSSINGS
# Pointers, flags, the code request and acknowledge and the quasi-static lane settings cross through two-flop
# synchronizers, and each domain's reset reaches the other through a reset synchronizer. The bound of one hclk
# period keeps the bits of a Gray pointer within one source cycle.
set crossing_bound $::hclk_period
set hclk_first_stages [registers_named {*_sync.meta* *_reset_on_hclk.*} hclk]
set rclk_first_stages [registers_named {*_sync.meta* *_reset_on_rclk.*} rclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to $hclk_first_stages
set_false_path -hold -from [get_clocks rclk] -to $hclk_first_stages
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $rclk_first_stages
set_false_path -hold -from [get_clocks hclk] -to $rclk_first_stages

# A read FIFO entry is written in rclk and read in hclk only after the synchronized write pointer shows it, two
# hclk edges later at least.
set read_entries [registers_named {*u_rd_fifo.g_entry*entry_word*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_entries -to [get_clocks hclk]
set_false_path -hold -from $read_entries -to [get_clocks hclk]

# A write FIFO entry is written in hclk and read in rclk only after the synchronized write pointer shows it.
set write_entries [registers_named {*u_wr_fifo.g_entry*entry_word*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $write_entries -to [get_clocks rclk]
set_false_path -hold -from $write_entries -to [get_clocks rclk]

# The sent codes stay still from the send toggle until its acknowledge, and rclk loads them only once the
# synchronized toggle arrives.
set sent_codes [registers_named {*u_regs.sent_codes*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $sent_codes -to [get_clocks rclk]
set_false_path -hold -from $sent_codes -to [get_clocks rclk]
