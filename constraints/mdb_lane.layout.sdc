# LAYOUT CONSTRAINTS OF RELEASE 1.2
# The lane keeps the layout of releases 1.1 and 1.2, which meets 9,600 MT/s with the lane's least power. Its
# synthesis and layout stages read the functional constraints that it was laid out with, at 8,500 MT/s, so that
# they rebuild it byte for byte. Sign-off, the timing views and the hand-off read mdb_lane.func.sdc at the grade of
# the release.
source [file join [file dirname [info script]] grade_8500.sdc]

# CLOCKS
create_clock -name hclk -period 941.18 [get_ports hclk]
create_clock -name rclk -period 1882.35 [get_ports rclk]

# MODE
# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] mdb_lane.sdc]

# RESETS
# hrst_n and rrst_n are asserted asynchronously and released through the reset synchronizers, so they carry no
# hold or removal check. The release must reach every synchronizer within one hclk period.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports {hrst_n rrst_n}]
set_false_path -hold -from [get_ports {hrst_n rrst_n}]

# PORT BUDGETS
# The top and the DRAM PHY clock their port registers from a clock aligned with the lane's leaf clock at each
# corner, so every budget counts from the mean clock arrival at the lane's registers.

# HOST SIDE (HCLK)
port_budget input hclk 455 [get_ports {rd_pop rd_flush wr_push wr_data* wr_phase}]
port_budget output hclk 455 [get_ports {rd_data* rd_valid rd_idle rd_error wr_space*}]
port_budget output hclk 455 [get_ports map_*]
port_budget input hclk 455 [get_ports {code_dly* code_shadow* code_vref* code_req}]
port_budget output hclk 455 [get_ports code_ack]
port_budget input hclk 455 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
port_budget output hclk 455 [get_ports cfg_rdata*]

# DRAM PHY (RCLK)
port_budget input rclk 790 [get_ports dq_rd_*]
port_budget output rclk 460 [get_ports {dq_wr_* dq_dly_code* dq_shadow_code* dq_vref_step*}]

# SCAN
port_budget input hclk 376.5 [get_ports {scan_in[0]}]
port_budget output hclk 376.5 [get_ports {scan_out[0]}]
port_budget input rclk 753 [get_ports {scan_in[1]}]
port_budget output rclk 753 [get_ports {scan_out[1]}]
