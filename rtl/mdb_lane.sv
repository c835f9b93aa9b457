// One DRAM-side nibble: read and write retiming, bit-slip, shadow comparison and lane registers.
module mdb_lane #(
  parameter int FIFO_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  // DRAM PHY
  input  logic [31:0] dq_rd_data,
  input  logic [31:0] dq_rd_shadow,
  input  logic        dq_rd_valid,
  output logic [31:0] dq_wr_data,
  output logic        dq_wr_valid,
  output logic [23:0] dq_dly_code,
  output logic [4:0]  dq_shadow_code,
  output logic [2:0]  dq_vref_step,

  // READ WORDS TO THE TOP
  input  logic        rd_pop,
  input  logic        rd_flush,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        rd_idle,
  output logic        rd_error,

  // WRITE WORDS FROM THE TOP
  input  logic        wr_push,
  input  logic [31:0] wr_data,
  output logic [4:0]  wr_space,

  // MAP POINTS
  output logic        map_valid,
  output logic [11:0] map_count,
  output logic [7:0]  map_point,

  // DRAM-SIDE CODES
  input  logic [23:0] code_dly,
  input  logic [4:0]  code_shadow,
  input  logic [2:0]  code_vref,
  input  logic        code_req,
  output logic        code_ack,

  // REGISTER BUS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

endmodule
