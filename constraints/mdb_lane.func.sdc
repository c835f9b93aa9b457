# CLOCKS
# The speed grade gives the periods. A grade file read ahead of this one sets them, and 9,600 MT/s applies
# otherwise.
if {![info exists ::hclk_period]} {
  source [file join [file dirname [info script]] grade_9600.sdc]
}
create_clock -name hclk -period $::hclk_period [get_ports hclk]
create_clock -name rclk -period $::rclk_period [get_ports rclk]

# MODE
# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] mdb_lane.sdc]

# RESETS
# hrst_n and rrst_n are asserted asynchronously and released through the reset synchronizers, so they carry no
# hold or removal check. The release must reach every synchronizer within one hclk period.
set_max_delay $::hclk_period -ignore_clock_latency -from [get_ports {hrst_n rrst_n}]
set_false_path -hold -from [get_ports {hrst_n rrst_n}]

# PORT BUDGETS
# The top and the DRAM PHY clock their port registers from a clock aligned with the lane's leaf clock at each
# corner, so every budget counts from the mean clock arrival at the lane's registers.

# HOST SIDE (HCLK)
# Both sides of a boundary path are registered. What the period leaves after the setup uncertainty and a reserve
# for the derates on the clock paths that the two sides do not share, and for the lane registers landing after the
# top's, is split evenly, so the delay outside each port is the other side's share and the reserve.
set boundary_reserve 67.0
set boundary_budget [expr {($::hclk_period - 30.0 + $boundary_reserve) / 2.0}]
port_budget input hclk $boundary_budget [get_ports {rd_pop rd_flush wr_push wr_data* wr_phase}]
port_budget output hclk $boundary_budget [get_ports {rd_data* rd_valid rd_idle rd_error wr_space*}]
port_budget output hclk $boundary_budget [get_ports map_*]
port_budget input hclk $boundary_budget [get_ports {code_dly* code_shadow* code_vref* code_req}]
port_budget output hclk $boundary_budget [get_ports code_ack]
port_budget input hclk $boundary_budget [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
port_budget output hclk $boundary_budget [get_ports cfg_rdata*]

# DRAM PHY (RCLK)
port_budget input rclk 790 [get_ports dq_rd_*]
port_budget output rclk 460 [get_ports {dq_wr_* dq_dly_code* dq_shadow_code* dq_vref_step*}]

# SCAN
# Scan ports get 40% of their clock's period, twice the top's share, for the wires from the top's west edge.
port_budget input hclk [expr {0.4 * $::hclk_period}] [get_ports {scan_in[0]}]
port_budget output hclk [expr {0.4 * $::hclk_period}] [get_ports {scan_out[0]}]
port_budget input rclk [expr {0.4 * $::rclk_period}] [get_ports {scan_in[1]}]
port_budget output rclk [expr {0.4 * $::rclk_period}] [get_ports {scan_out[1]}]
