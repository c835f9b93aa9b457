# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
set_clock_uncertainty -setup 50 [get_clocks {rclk0 rclk1 rclk2 rclk3}]

# The DRAM PHY gives no hold figure for its strobe clocks, so rclk keeps the hclk value.
set_clock_uncertainty -hold 10 [get_clocks {rclk0 rclk1 rclk2 rclk3}]

# The AHB fabric gives no figures for fclk, so it takes the rclk values.
set_clock_uncertainty -setup 50 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

# DRIVERS AND LOADS
# The top's timing views are written with ::block_views set and no port drivers, as the lane's are.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source [file join [file dirname [info script]] common.sdc]

# FCLK AND HCLK CROSSINGS
# The bridge request and acknowledge, the reset state of each side and the interrupt cross through two-flop
# synchronizers, bounded to one hclk period.
set crossing_bound $::hclk_period
set hclk_first_stages [registers_named {*_sync.meta*} hclk]
set fclk_first_stages [registers_named {*_sync.meta*} fclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to $hclk_first_stages
set_false_path -hold -from [get_clocks fclk] -to $hclk_first_stages
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $fclk_first_stages
set_false_path -hold -from [get_clocks hclk] -to $fclk_first_stages

# The request fields are held from the request until the next command, and hclk takes them only once the
# synchronized request arrives.
set request_fields [registers_named {*u_reg_bridge.request_write* *u_reg_bridge.request_addr* *u_reg_bridge.request_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_fields -to [get_clocks hclk]
set_false_path -hold -from $request_fields -to [get_clocks hclk]

# The answer is held until the next access ends, and fclk takes it only once the synchronized acknowledge arrives.
set answer_fields [registers_named {*u_reg_bridge.answer_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $answer_fields -to [get_clocks fclk]
set_false_path -hold -from $answer_fields -to [get_clocks fclk]
