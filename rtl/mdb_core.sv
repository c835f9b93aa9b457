// MDB core top: host interface, rank mux, pass maps, recentering, register port and four lanes.
module mdb_core #(
  parameter int SCAN_CHAINS = 11
) (
  // CLOCKS AND RESETS
  input  logic                   hclk,
  input  logic                   hrst_n,
  input  logic                   rclk0,
  input  logic                   rclk1,
  input  logic                   rclk2,
  input  logic                   rclk3,
  input  logic                   rrst0_n,
  input  logic                   rrst1_n,
  input  logic                   rrst2_n,
  input  logic                   rrst3_n,
  input  logic                   fclk,

  // HOST PHY
  input  logic [63:0]            host_wr_data,
  input  logic [63:0]            host_wr_shadow,
  input  logic                   host_wr_valid,
  input  logic                   host_wr_rank,
  input  logic                   host_rd_req,
  input  logic                   host_rd_rank,
  output logic [63:0]            host_rd_data,
  output logic                   host_rd_valid,
  output logic [47:0]            host_dly_code,
  output logic [4:0]             host_shadow_code,
  output logic [2:0]             host_vref_step,

  // DRAM PHY, LANE 0
  input  logic [31:0]            dram0_rd_data,
  input  logic [31:0]            dram0_rd_shadow,
  input  logic                   dram0_rd_valid,
  output logic [31:0]            dram0_wr_data,
  output logic                   dram0_wr_valid,
  output logic [23:0]            dram0_dly_code,
  output logic [4:0]             dram0_shadow_code,
  output logic [2:0]             dram0_vref_step,

  // DRAM PHY, LANE 1
  input  logic [31:0]            dram1_rd_data,
  input  logic [31:0]            dram1_rd_shadow,
  input  logic                   dram1_rd_valid,
  output logic [31:0]            dram1_wr_data,
  output logic                   dram1_wr_valid,
  output logic [23:0]            dram1_dly_code,
  output logic [4:0]             dram1_shadow_code,
  output logic [2:0]             dram1_vref_step,

  // DRAM PHY, LANE 2
  input  logic [31:0]            dram2_rd_data,
  input  logic [31:0]            dram2_rd_shadow,
  input  logic                   dram2_rd_valid,
  output logic [31:0]            dram2_wr_data,
  output logic                   dram2_wr_valid,
  output logic [23:0]            dram2_dly_code,
  output logic [4:0]             dram2_shadow_code,
  output logic [2:0]             dram2_vref_step,

  // DRAM PHY, LANE 3
  input  logic [31:0]            dram3_rd_data,
  input  logic [31:0]            dram3_rd_shadow,
  input  logic                   dram3_rd_valid,
  output logic [31:0]            dram3_wr_data,
  output logic                   dram3_wr_valid,
  output logic [23:0]            dram3_dly_code,
  output logic [4:0]             dram3_shadow_code,
  output logic [2:0]             dram3_vref_step,

  // LOOPBACK AND TRAINING BUS
  input  logic [143:0]           lbt_in,
  output logic [143:0]           lbt_out,

  // AHB-LITE
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_irq,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
