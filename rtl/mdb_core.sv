// MDB core top: host interface, rank mux, pass maps, recentering, register port and four lanes.
`ifdef MDB_C16
module mdb_core_c16 #(
`else
module mdb_core #(
`endif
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

  // RESETS
  // ahb_hresetn is released on an fclk edge and timed as an AHB input, so the fclk flops use it directly.
  logic hclk_rst_n;

  reset_sync u_hrst_sync (
    .clk       (hclk),
    .rst_n_in  (hrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_rst_n)
  );

  // REGISTER PORT
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        hclk_down;
  logic        bus_valid;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        irq;

  ahb_slave u_ahb_slave (
    .clk       (fclk),
    .rst_n     (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq_in    (irq),
    .irq       (ahb_irq),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .rsp_valid (rsp_valid),
    .rsp_error (rsp_error),
    .rsp_rdata (rsp_rdata),
    .hclk_down (hclk_down)
  );

  reg_bridge u_reg_bridge (
    .fclk      (fclk),
    .frst_n    (ahb_hresetn),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .rsp_valid (rsp_valid),
    .rsp_error (rsp_error),
    .rsp_rdata (rsp_rdata),
    .hclk_down (hclk_down),
    .hclk      (hclk),
    .hrst_n    (hclk_rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_done  (bus_done),
    .bus_error (bus_error),
    .bus_rdata (bus_rdata)
  );

  // REGISTER FILE
  logic         rd_underflow;
  logic         wr_drop;
  logic [1:0]   resync;
  logic [1:0]   resync_done;
  logic [3:0]   lane_error;
  logic [2:0]   host_phy_latency;
  logic         hcnt_clear;
  logic [5:0]   hcnt_index;
  logic [15:0]  hcnt_value;
  logic         rc_host_en;
  logic         rc_dram_en;
  logic [2:0]   rc_eval_vref;
  logic [15:0]  rc_dwell;
  logic         host_point_we;
  logic [7:0]   host_point_new;
  logic         host_dly_we;
  logic [47:0]  host_dly_new;
  logic         dram_point_we;
  logic [7:0]   dram_point_new;
  logic         dram_dly_we;
  logic [95:0]  dram_dly_new;
  logic         host_done;
  logic         dram_done;
  logic [95:0]  code_dly;
  logic [19:0]  code_shadow;
  logic [11:0]  code_vref;
  logic [3:0]   code_req;
  logic [3:0]   code_ack;
  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_write;
  logic [23:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic [127:0] cfg_rdata;
  logic [5:0]   map_run;
  logic [5:0]   map_clear_start;
  logic [5:0]   map_busy;
  logic [5:0]   map_clearing;
  logic [5:0]   map_saturated;
  logic [5:0]   map_saturating;
  logic [5:0]   map_rd_req;
  logic [6:0]   map_rd_word;
`ifdef MDB_C16
  logic         map_rd_file;
`endif
  logic [5:0]   map_rd_valid;
  logic [383:0] map_rd_data;

  core_regs u_core_regs (
    .clk              (hclk),
    .rst_n            (hclk_rst_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .bus_rdata        (bus_rdata),
    .rd_underflow     (rd_underflow),
    .wr_drop          (wr_drop),
    .resync           (resync),
    .resync_done      (resync_done),
    .lane_error       (lane_error),
    .irq              (irq),
    .host_dly_code    (host_dly_code),
    .host_shadow_code (host_shadow_code),
    .host_vref_step   (host_vref_step),
    .host_phy_latency (host_phy_latency),
    .hcnt_clear       (hcnt_clear),
    .hcnt_index       (hcnt_index),
    .hcnt_value       (hcnt_value),
    .rc_host_en       (rc_host_en),
    .rc_dram_en       (rc_dram_en),
    .rc_eval_vref     (rc_eval_vref),
    .rc_dwell         (rc_dwell),
    .host_point_we    (host_point_we),
    .host_point_new   (host_point_new),
    .host_dly_we      (host_dly_we),
    .host_dly_new     (host_dly_new),
    .dram_point_we    (dram_point_we),
    .dram_point_new   (dram_point_new),
    .dram_dly_we      (dram_dly_we),
    .dram_dly_new     (dram_dly_new),
    .host_done        (host_done),
    .dram_done        (dram_done),
    .code_dly         (code_dly),
    .code_shadow      (code_shadow),
    .code_vref        (code_vref),
    .code_req         (code_req),
    .code_ack         (code_ack),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .map_run          (map_run),
    .map_clear_start  (map_clear_start),
    .map_busy         (map_busy),
    .map_clearing     (map_clearing),
    .map_saturated    (map_saturated),
    .map_saturating   (map_saturating),
    .map_rd_req       (map_rd_req),
    .map_rd_word      (map_rd_word),
`ifdef MDB_C16
    .map_rd_file      (map_rd_file),
`endif
    .map_rd_valid     (map_rd_valid),
    .map_rd_data      (map_rd_data)
  );

  // HOST PORT AND RANK MUX
  logic [63:0]  host_wr_data_q;
  logic [63:0]  host_wr_shadow_q;
  logic         host_wr_valid_q;
  logic         host_wr_rank_q;
  logic         host_rd_req_q;
  logic         host_rd_rank_q;
  logic [63:0]  rank_rd_data;
  logic         rank_rd_valid;
  logic [3:0]   lane_wr_push;
  logic [127:0] lane_wr_data;
  logic [3:0]   lane_wr_phase;
  logic [19:0]  lane_wr_space;
  logic [3:0]   lane_rd_pop;
  logic [3:0]   lane_rd_flush;
  logic [127:0] lane_rd_data;
  logic [3:0]   lane_rd_valid;
  logic [3:0]   lane_rd_idle;
  logic [3:0]   lane_rd_error;

  host_if u_host_if (
    .clk            (hclk),
    .rst_n          (hclk_rst_n),
    .host_wr_data   (host_wr_data),
    .host_wr_shadow (host_wr_shadow),
    .host_wr_valid  (host_wr_valid),
    .host_wr_rank   (host_wr_rank),
    .host_rd_req    (host_rd_req),
    .host_rd_rank   (host_rd_rank),
    .host_rd_data   (host_rd_data),
    .host_rd_valid  (host_rd_valid),
    .wr_data        (host_wr_data_q),
    .wr_shadow      (host_wr_shadow_q),
    .wr_valid       (host_wr_valid_q),
    .wr_rank        (host_wr_rank_q),
    .rd_req         (host_rd_req_q),
    .rd_rank        (host_rd_rank_q),
    .rd_data        (rank_rd_data),
    .rd_valid       (rank_rd_valid)
  );

  rank_mux u_rank_mux (
    .clk           (hclk),
    .rst_n         (hclk_rst_n),
    .wr_valid      (host_wr_valid_q),
    .wr_rank       (host_wr_rank_q),
    .wr_data       (host_wr_data_q),
    .rd_req        (host_rd_req_q),
    .rd_rank       (host_rd_rank_q),
    .rd_valid      (rank_rd_valid),
    .rd_data       (rank_rd_data),
    .lane_wr_push  (lane_wr_push),
    .lane_wr_data  (lane_wr_data),
    .lane_wr_phase (lane_wr_phase),
    .lane_wr_space (lane_wr_space),
    .lane_rd_pop   (lane_rd_pop),
    .lane_rd_flush (lane_rd_flush),
    .lane_rd_data  (lane_rd_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_idle  (lane_rd_idle),
    .lane_rd_error (lane_rd_error),
    .wr_drop       (wr_drop),
    .rd_underflow  (rd_underflow),
    .resync        (resync),
    .resync_done   (resync_done),
    .lane_error    (lane_error)
  );

  // HOST COMPARATOR
  logic        host_point_valid;
  logic [7:0]  host_point_tag;
  logic [63:0] host_point_counts;

  host_cmp u_host_cmp (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .wr_valid     (host_wr_valid_q),
    .wr_data      (host_wr_data_q),
    .wr_shadow    (host_wr_shadow_q),
    .host_point   ({host_vref_step, host_shadow_code}),
    .phy_latency  (host_phy_latency),
    .cnt_clear    (hcnt_clear),
    .cnt_index    (hcnt_index),
    .cnt_value    (hcnt_value),
    .point_valid  (host_point_valid),
    .point_tag    (host_point_tag),
    .point_counts (host_point_counts)
  );

  // LANE MAP POINTS
  // Lane points enter a boundary register, whose copy feeds both the lane maps and the recentering controller.
  logic [3:0]   lane_map_valid;
  logic [47:0]  lane_map_count;
  logic [31:0]  lane_map_point;
  logic [3:0]   lane_point_valid;
  logic [31:0]  lane_point_tag;
  logic [47:0]  lane_point_counts;
  logic [127:0] lane_point_wide;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      lane_point_valid  <= '0;
      lane_point_tag    <= '0;
      lane_point_counts <= '0;
    end else begin
      lane_point_valid  <= lane_map_valid;
      lane_point_tag    <= lane_map_point;
      lane_point_counts <= lane_map_count;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_point_wide[8*i +: 8] = {5'b0, lane_point_counts[3*i +: 3]};
    end
  end

  // RECENTERING CONTROLLER
  recenter u_recenter (
    .clk               (hclk),
    .rst_n             (hclk_rst_n),
    .host_en           (rc_host_en),
    .dram_en           (rc_dram_en),
    .eval_vref         (rc_eval_vref),
    .dwell             (rc_dwell),
    .host_point_valid  (host_point_valid),
    .host_point_tag    (host_point_tag),
    .host_point_counts (host_point_counts),
    .lane_point_valid  (lane_point_valid),
    .lane_point_tag    (lane_point_tag),
    .lane_point_counts (lane_point_counts),
    .host_dly_cur      (host_dly_code),
    .dram_dly_cur      (code_dly),
    .host_point_we     (host_point_we),
    .host_point_new    (host_point_new),
    .host_dly_we       (host_dly_we),
    .host_dly_new      (host_dly_new),
    .dram_point_we     (dram_point_we),
    .dram_point_new    (dram_point_new),
    .dram_dly_we       (dram_dly_we),
    .dram_dly_new      (dram_dly_new),
    .host_done         (host_done),
    .dram_done         (dram_done)
  );

  // PASS MAPS
  map_acc u_map0 (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .point_valid  (lane_point_valid[0]),
    .point        (lane_point_tag[7:0]),
    .point_counts (lane_point_wide[31:0]),
    .run          (map_run[0]),
    .clear_start  (map_clear_start[0]),
    .busy         (map_busy[0]),
    .clearing     (map_clearing[0]),
    .saturated    (map_saturated[0]),
    .saturating   (map_saturating[0]),
    .rd_req       (map_rd_req[0]),
    .rd_word      (map_rd_word),
`ifdef MDB_C16
    .rd_file      (map_rd_file),
`endif
    .rd_valid     (map_rd_valid[0]),
    .rd_data      (map_rd_data[63:0])
  );

  map_acc u_map1 (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .point_valid  (lane_point_valid[1]),
    .point        (lane_point_tag[15:8]),
    .point_counts (lane_point_wide[63:32]),
    .run          (map_run[1]),
    .clear_start  (map_clear_start[1]),
    .busy         (map_busy[1]),
    .clearing     (map_clearing[1]),
    .saturated    (map_saturated[1]),
    .saturating   (map_saturating[1]),
    .rd_req       (map_rd_req[1]),
    .rd_word      (map_rd_word),
`ifdef MDB_C16
    .rd_file      (map_rd_file),
`endif
    .rd_valid     (map_rd_valid[1]),
    .rd_data      (map_rd_data[127:64])
  );

  map_acc u_map2 (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .point_valid  (lane_point_valid[2]),
    .point        (lane_point_tag[23:16]),
    .point_counts (lane_point_wide[95:64]),
    .run          (map_run[2]),
    .clear_start  (map_clear_start[2]),
    .busy         (map_busy[2]),
    .clearing     (map_clearing[2]),
    .saturated    (map_saturated[2]),
    .saturating   (map_saturating[2]),
    .rd_req       (map_rd_req[2]),
    .rd_word      (map_rd_word),
`ifdef MDB_C16
    .rd_file      (map_rd_file),
`endif
    .rd_valid     (map_rd_valid[2]),
    .rd_data      (map_rd_data[191:128])
  );

  map_acc u_map3 (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .point_valid  (lane_point_valid[3]),
    .point        (lane_point_tag[31:24]),
    .point_counts (lane_point_wide[127:96]),
    .run          (map_run[3]),
    .clear_start  (map_clear_start[3]),
    .busy         (map_busy[3]),
    .clearing     (map_clearing[3]),
    .saturated    (map_saturated[3]),
    .saturating   (map_saturating[3]),
    .rd_req       (map_rd_req[3]),
    .rd_word      (map_rd_word),
`ifdef MDB_C16
    .rd_file      (map_rd_file),
`endif
    .rd_valid     (map_rd_valid[3]),
    .rd_data      (map_rd_data[255:192])
  );

  map_acc u_map4 (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .point_valid  (host_point_valid),
    .point        (host_point_tag),
    .point_counts (host_point_counts[31:0]),
    .run          (map_run[4]),
    .clear_start  (map_clear_start[4]),
    .busy         (map_busy[4]),
    .clearing     (map_clearing[4]),
    .saturated    (map_saturated[4]),
    .saturating   (map_saturating[4]),
    .rd_req       (map_rd_req[4]),
    .rd_word      (map_rd_word),
`ifdef MDB_C16
    .rd_file      (map_rd_file),
`endif
    .rd_valid     (map_rd_valid[4]),
    .rd_data      (map_rd_data[319:256])
  );

  map_acc u_map5 (
    .clk          (hclk),
    .rst_n        (hclk_rst_n),
    .point_valid  (host_point_valid),
    .point        (host_point_tag),
    .point_counts (host_point_counts[63:32]),
    .run          (map_run[5]),
    .clear_start  (map_clear_start[5]),
    .busy         (map_busy[5]),
    .clearing     (map_clearing[5]),
    .saturated    (map_saturated[5]),
    .saturating   (map_saturating[5]),
    .rd_req       (map_rd_req[5]),
    .rd_word      (map_rd_word),
`ifdef MDB_C16
    .rd_file      (map_rd_file),
`endif
    .rd_valid     (map_rd_valid[5]),
    .rd_data      (map_rd_data[383:320])
  );

  // LOOPBACK AND TRAINING BUS
  lbt_pipe u_lbt_pipe (
    .clk     (hclk),
    .rst_n   (hclk_rst_n),
    .lbt_in  (lbt_in),
    .lbt_out (lbt_out)
  );

  // LANES
  mdb_lane u_lane0 (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .rclk           (rclk0),
    .rrst_n         (rrst0_n),
    .dq_rd_data     (dram0_rd_data),
    .dq_rd_shadow   (dram0_rd_shadow),
    .dq_rd_valid    (dram0_rd_valid),
    .dq_wr_data     (dram0_wr_data),
    .dq_wr_valid    (dram0_wr_valid),
    .dq_dly_code    (dram0_dly_code),
    .dq_shadow_code (dram0_shadow_code),
    .dq_vref_step   (dram0_vref_step),
    .rd_pop         (lane_rd_pop[0]),
    .rd_flush       (lane_rd_flush[0]),
    .rd_data        (lane_rd_data[31:0]),
    .rd_valid       (lane_rd_valid[0]),
    .rd_idle        (lane_rd_idle[0]),
    .rd_error       (lane_rd_error[0]),
    .wr_push        (lane_wr_push[0]),
    .wr_data        (lane_wr_data[31:0]),
    .wr_phase       (lane_wr_phase[0]),
    .wr_space       (lane_wr_space[4:0]),
    .map_valid      (lane_map_valid[0]),
    .map_count      (lane_map_count[11:0]),
    .map_point      (lane_map_point[7:0]),
    .code_dly       (code_dly[23:0]),
    .code_shadow    (code_shadow[4:0]),
    .code_vref      (code_vref[2:0]),
    .code_req       (code_req[0]),
    .code_ack       (code_ack[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[5:0]),
    .cfg_wdata      (cfg_wdata[31:0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  mdb_lane u_lane1 (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .rclk           (rclk1),
    .rrst_n         (rrst1_n),
    .dq_rd_data     (dram1_rd_data),
    .dq_rd_shadow   (dram1_rd_shadow),
    .dq_rd_valid    (dram1_rd_valid),
    .dq_wr_data     (dram1_wr_data),
    .dq_wr_valid    (dram1_wr_valid),
    .dq_dly_code    (dram1_dly_code),
    .dq_shadow_code (dram1_shadow_code),
    .dq_vref_step   (dram1_vref_step),
    .rd_pop         (lane_rd_pop[1]),
    .rd_flush       (lane_rd_flush[1]),
    .rd_data        (lane_rd_data[63:32]),
    .rd_valid       (lane_rd_valid[1]),
    .rd_idle        (lane_rd_idle[1]),
    .rd_error       (lane_rd_error[1]),
    .wr_push        (lane_wr_push[1]),
    .wr_data        (lane_wr_data[63:32]),
    .wr_phase       (lane_wr_phase[1]),
    .wr_space       (lane_wr_space[9:5]),
    .map_valid      (lane_map_valid[1]),
    .map_count      (lane_map_count[23:12]),
    .map_point      (lane_map_point[15:8]),
    .code_dly       (code_dly[47:24]),
    .code_shadow    (code_shadow[9:5]),
    .code_vref      (code_vref[5:3]),
    .code_req       (code_req[1]),
    .code_ack       (code_ack[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[11:6]),
    .cfg_wdata      (cfg_wdata[63:32]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  mdb_lane u_lane2 (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .rclk           (rclk2),
    .rrst_n         (rrst2_n),
    .dq_rd_data     (dram2_rd_data),
    .dq_rd_shadow   (dram2_rd_shadow),
    .dq_rd_valid    (dram2_rd_valid),
    .dq_wr_data     (dram2_wr_data),
    .dq_wr_valid    (dram2_wr_valid),
    .dq_dly_code    (dram2_dly_code),
    .dq_shadow_code (dram2_shadow_code),
    .dq_vref_step   (dram2_vref_step),
    .rd_pop         (lane_rd_pop[2]),
    .rd_flush       (lane_rd_flush[2]),
    .rd_data        (lane_rd_data[95:64]),
    .rd_valid       (lane_rd_valid[2]),
    .rd_idle        (lane_rd_idle[2]),
    .rd_error       (lane_rd_error[2]),
    .wr_push        (lane_wr_push[2]),
    .wr_data        (lane_wr_data[95:64]),
    .wr_phase       (lane_wr_phase[2]),
    .wr_space       (lane_wr_space[14:10]),
    .map_valid      (lane_map_valid[2]),
    .map_count      (lane_map_count[35:24]),
    .map_point      (lane_map_point[23:16]),
    .code_dly       (code_dly[71:48]),
    .code_shadow    (code_shadow[14:10]),
    .code_vref      (code_vref[8:6]),
    .code_req       (code_req[2]),
    .code_ack       (code_ack[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[17:12]),
    .cfg_wdata      (cfg_wdata[95:64]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  mdb_lane u_lane3 (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .rclk           (rclk3),
    .rrst_n         (rrst3_n),
    .dq_rd_data     (dram3_rd_data),
    .dq_rd_shadow   (dram3_rd_shadow),
    .dq_rd_valid    (dram3_rd_valid),
    .dq_wr_data     (dram3_wr_data),
    .dq_wr_valid    (dram3_wr_valid),
    .dq_dly_code    (dram3_dly_code),
    .dq_shadow_code (dram3_shadow_code),
    .dq_vref_step   (dram3_vref_step),
    .rd_pop         (lane_rd_pop[3]),
    .rd_flush       (lane_rd_flush[3]),
    .rd_data        (lane_rd_data[127:96]),
    .rd_valid       (lane_rd_valid[3]),
    .rd_idle        (lane_rd_idle[3]),
    .rd_error       (lane_rd_error[3]),
    .wr_push        (lane_wr_push[3]),
    .wr_data        (lane_wr_data[127:96]),
    .wr_phase       (lane_wr_phase[3]),
    .wr_space       (lane_wr_space[19:15]),
    .map_valid      (lane_map_valid[3]),
    .map_count      (lane_map_count[47:36]),
    .map_point      (lane_map_point[31:24]),
    .code_dly       (code_dly[95:72]),
    .code_shadow    (code_shadow[19:15]),
    .code_vref      (code_vref[11:9]),
    .code_req       (code_req[3]),
    .code_ack       (code_ack[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[23:18]),
    .cfg_wdata      (cfg_wdata[127:96]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // SCAN
  // The top chains are stitched in the layout, so their outputs are tied off here.
  assign scan_out[SCAN_CHAINS-1:8] = '0;

  // UNLOADED INPUTS
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[SCAN_CHAINS-1:8]};

endmodule
