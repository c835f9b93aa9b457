# CLOCKS
# The tester shifts every chain at 100 MHz.
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name rclk -period 10000 [get_ports rclk]

# MODE
# Shift mode holds scan enable and scan mode high, which also bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The crossings keep the functional bound of one hclk period of the speed grade.
if {![info exists ::hclk_period]} {
  source [file join [file dirname [info script]] grade_9600.sdc]
}

source [file join [file dirname [info script]] mdb_lane.sdc]

# RESETS
# With the reset synchronizers bypassed, hrst_n and rrst_n reach every flop as tester inputs with no hold or
# removal check. They get the shift period less the tester's 2 ns.
set_max_delay 8000 -ignore_clock_latency -from [get_ports {hrst_n rrst_n}]
set_false_path -hold -from [get_ports {hrst_n rrst_n}]

# PORT BUDGETS
# The top and the DRAM PHY clock their port registers from a clock aligned with the lane's leaf clock at each
# corner, so every budget counts from the mean clock arrival at the lane's registers.

# HOST SIDE (HCLK)
port_budget input hclk 2000 [get_ports {rd_pop rd_flush wr_push wr_data* wr_phase}]
port_budget output hclk 2000 [get_ports {rd_data* rd_valid rd_idle rd_error wr_space*}]
port_budget output hclk 2000 [get_ports map_*]
port_budget input hclk 2000 [get_ports {code_dly* code_shadow* code_vref* code_req}]
port_budget output hclk 2000 [get_ports code_ack]
port_budget input hclk 2000 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
port_budget output hclk 2000 [get_ports cfg_rdata*]

# DRAM PHY (RCLK)
port_budget input rclk 2000 [get_ports dq_rd_*]
port_budget output rclk 2000 [get_ports {dq_wr_* dq_dly_code* dq_shadow_code* dq_vref_step*}]

# SCAN
port_budget input hclk 3000 [get_ports {scan_in[0]}]
port_budget output hclk 3000 [get_ports {scan_out[0]}]
port_budget input rclk 3000 [get_ports {scan_in[1]}]
port_budget output rclk 3000 [get_ports {scan_out[1]}]
