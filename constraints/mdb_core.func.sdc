# CLOCKS
# The speed grade gives the periods. A grade file read ahead of this one sets them, and 9,600 MT/s applies
# otherwise.
if {![info exists ::hclk_period]} {
  source [file join [file dirname [info script]] grade_9600.sdc]
}
create_clock -name hclk -period $::hclk_period [get_ports hclk]
foreach lane {0 1 2 3} {
  create_clock -name rclk$lane -period $::rclk_period [get_ports rclk$lane]
}
create_clock -name fclk -period 4000 [get_ports fclk]

# MODE
# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] mdb_core.sdc]

# RESETS
# hrst_n and rrst0_n to rrst3_n are asserted asynchronously and released through the reset synchronizers of
# each level, so they carry no hold or removal check. The release must reach every synchronizer within one hclk
# period.
set resets [get_ports {hrst_n rrst0_n rrst1_n rrst2_n rrst3_n}]
set_max_delay $::hclk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PORT BUDGETS
# The host PHY, the DRAM PHYs and the neighbours on lbt_ clock their port registers from a clock aligned with the
# core's leaf clock at each corner, so every budget counts from the mean clock arrival at the registers.

# HOST PHY
port_budget input hclk 330 [get_ports {host_wr_* host_rd_req host_rd_rank}]
port_budget output hclk 330 [get_ports {host_rd_data* host_rd_valid host_dly_code* host_shadow_code* host_vref_step*}]

# DRAM PHY
foreach lane {0 1 2 3} {
  port_budget input rclk$lane 750 [get_ports dram${lane}_rd_*]
  port_budget output rclk$lane 420 [get_ports "dram${lane}_wr_* dram${lane}_dly_code* dram${lane}_shadow_code* dram${lane}_vref_step*"]
}

# LOOPBACK AND TRAINING BUS
port_budget input hclk 470 [get_ports lbt_in*]
port_budget output hclk 470 [get_ports lbt_out*]

# AHB-LITE
# ahb_hresetn is released on an fclk edge, so it is timed as an AHB input.
port_budget input fclk 1800 [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
port_budget output fclk 1800 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]

# SCAN
# Chain 2K shifts on hclk and chain 2K + 1 on rclkK in lane K, chains 8 and 9 on hclk and chain 10 on fclk. Each
# gets 20% of its clock's period.
set hclk_scan_budget [expr {0.2 * $::hclk_period}]
set rclk_scan_budget [expr {0.2 * $::rclk_period}]
port_budget input hclk $hclk_scan_budget [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
port_budget output hclk $hclk_scan_budget [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
foreach lane {0 1 2 3} {
  set chain [expr {2 * $lane + 1}]
  port_budget input rclk$lane $rclk_scan_budget [get_ports "scan_in\[$chain\]"]
  port_budget output rclk$lane $rclk_scan_budget [get_ports "scan_out\[$chain\]"]
}
port_budget input fclk 800 [get_ports {scan_in[10]}]
port_budget output fclk 800 [get_ports {scan_out[10]}]
