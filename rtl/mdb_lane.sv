// One DRAM-side nibble: read and write retiming, bit-slip, shadow comparison and lane registers.

`ifndef MDB_FIFO_DEPTH
`define MDB_FIFO_DEPTH 24
`endif

module mdb_lane #(
  parameter int FIFO_DEPTH = `MDB_FIFO_DEPTH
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
  input  logic        wr_phase,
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

  // RESETS
  logic hclk_reset_n;
  logic rclk_reset_n;
  logic rclk_peer_reset_n;
  logic hclk_peer_reset_n;
  logic hclk_echo_reset_n;
  logic hclk_link_reset_n;
  logic rclk_link_reset_n;

  reset_sync hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_reset_n)
  );

  reset_sync rclk_reset_sync (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rclk_reset_n)
  );

  // Each side holds the FIFOs until both domains are out of reset. The echo keeps the host side
  // waiting until the lane side has applied even a short host reset, to avoid pointers that restart apart.
  reset_sync host_reset_on_rclk (
    .clk       (rclk),
    .rst_n_in  (hclk_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (rclk_peer_reset_n)
  );

  reset_sync lane_reset_on_hclk (
    .clk       (hclk),
    .rst_n_in  (rclk_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_peer_reset_n)
  );

  reset_sync echo_reset_on_hclk (
    .clk       (hclk),
    .rst_n_in  (rclk_peer_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_echo_reset_n)
  );

  assign rclk_link_reset_n = rclk_reset_n && rclk_peer_reset_n;
  assign hclk_link_reset_n = hclk_reset_n && hclk_peer_reset_n && hclk_echo_reset_n;

  // LANE SETTINGS AND CODES
  logic         lane_ready;
  logic [11:0]  rd_slip;
  logic [11:0]  wr_slip;
  logic [2:0]   phy_latency;
  logic [3:0]   wr_latency;
  logic         rd_overflow;
  logic         wr_overflow;
  logic         wr_late;
  logic         map_drop;
  logic [3:0]   rd_occupancy;
  logic [511:0] counter_values;
  logic         counter_clear;

  lane_regs u_regs (
    .hclk              (hclk),
    .hclk_reset_n      (hclk_reset_n),
    .hclk_link_reset_n (hclk_link_reset_n),
    .hclk_peer_reset_n (hclk_peer_reset_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .code_dly          (code_dly),
    .code_shadow       (code_shadow),
    .code_vref         (code_vref),
    .code_req          (code_req),
    .code_ack          (code_ack),
    .rd_overflow       (rd_overflow),
    .wr_overflow       (wr_overflow),
    .wr_late           (wr_late),
    .map_drop          (map_drop),
    .rd_occupancy      (rd_occupancy),
    .counter_values    (counter_values),
    .counter_clear     (counter_clear),
    .lane_ready        (lane_ready),
    .rclk              (rclk),
    .rclk_reset_n      (rclk_reset_n),
    .rclk_link_reset_n (rclk_link_reset_n),
    .dq_dly_code       (dq_dly_code),
    .dq_shadow_code    (dq_shadow_code),
    .dq_vref_step      (dq_vref_step),
    .rd_slip           (rd_slip),
    .wr_slip           (wr_slip),
    .phy_latency       (phy_latency),
    .wr_latency        (wr_latency)
  );

  // READ PATH
  logic        aligned_valid;
  logic [31:0] aligned_main;
  logic [31:0] aligned_shadow;
  logic [7:0]  aligned_tag;
  logic [31:0] rd_shadow;
  logic [7:0]  rd_tag;

  lane_rx u_rx (
    .rclk           (rclk),
    .rclk_reset_n   (rclk_reset_n),
    .dq_rd_data     (dq_rd_data),
    .dq_rd_shadow   (dq_rd_shadow),
    .dq_rd_valid    (dq_rd_valid),
    .rd_slip        (rd_slip),
    .phy_latency    (phy_latency),
    .shadow_code    (dq_shadow_code),
    .vref_step      (dq_vref_step),
    .aligned_valid  (aligned_valid),
    .aligned_main   (aligned_main),
    .aligned_shadow (aligned_shadow),
    .aligned_tag    (aligned_tag)
  );

  lane_rd_fifo u_rd_fifo (
    .rclk              (rclk),
    .rclk_link_reset_n (rclk_link_reset_n),
    .write_valid       (aligned_valid),
    .write_main        (aligned_main),
    .write_shadow      (aligned_shadow),
    .write_tag         (aligned_tag),
    .hclk              (hclk),
    .hclk_link_reset_n (hclk_link_reset_n),
    .lane_ready        (lane_ready),
    .rd_pop            (rd_pop),
    .rd_flush          (rd_flush),
    .rd_data           (rd_data),
    .rd_valid          (rd_valid),
    .rd_idle           (rd_idle),
    .rd_error          (rd_error),
    .rd_shadow         (rd_shadow),
    .rd_tag            (rd_tag),
    .occupancy         (rd_occupancy),
    .overflow          (rd_overflow),
    .scan_en           (scan_en)
  );

  lane_cmp u_cmp (
    .hclk           (hclk),
    .hclk_reset_n   (hclk_reset_n),
    .word_valid     (rd_valid),
    .word_main      (rd_data),
    .word_shadow    (rd_shadow),
    .word_tag       (rd_tag),
    .counter_clear  (counter_clear),
    .counter_values (counter_values),
    .map_valid      (map_valid),
    .map_point      (map_point),
    .map_count      (map_count),
    .map_drop       (map_drop)
  );

  // WRITE PATH
  logic        write_pop;
  logic [31:0] write_word;

  lane_wr_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_wr_fifo (
    .hclk              (hclk),
    .hclk_reset_n      (hclk_reset_n),
    .hclk_link_reset_n (hclk_link_reset_n),
    .lane_ready        (lane_ready),
    .wr_push           (wr_push),
    .wr_data           (wr_data),
    .wr_phase          (wr_phase),
    .wr_space          (wr_space),
    .overflow          (wr_overflow),
    .late              (wr_late),
    .rclk              (rclk),
    .rclk_link_reset_n (rclk_link_reset_n),
    .wr_latency        (wr_latency),
    .read_pop          (write_pop),
    .read_data         (write_word),
    .scan_en           (scan_en)
  );

  lane_tx u_tx (
    .rclk              (rclk),
    .rclk_link_reset_n (rclk_link_reset_n),
    .wr_slip           (wr_slip),
    .fifo_pop          (write_pop),
    .fifo_data         (write_word),
    .dq_wr_data        (dq_wr_data),
    .dq_wr_valid       (dq_wr_valid)
  );

  // SCAN
  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
