// Top register file on the hclk register bus, with the lane, map and counter windows.
module core_regs (
  input  logic         clk,
  input  logic         rst_n,

  // REGISTER BUS
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:2]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic         bus_error,
  output logic [31:0]  bus_rdata,

  // EVENTS AND INTERRUPT
  input  logic         rd_underflow,
  input  logic         wr_drop,
  input  logic [1:0]   resync,
  input  logic [1:0]   resync_done,
  input  logic [3:0]   lane_error,
  output logic         irq,

  // HOST CODES AND COMPARATOR
  output logic [47:0]  host_dly_code,
  output logic [4:0]   host_shadow_code,
  output logic [2:0]   host_vref_step,
  output logic [2:0]   host_phy_latency,
  output logic         hcnt_clear,
  output logic [5:0]   hcnt_index,
  input  logic [15:0]  hcnt_value,

  // RECENTERING
  output logic         rc_host_en,
  output logic         rc_dram_en,
  output logic [2:0]   rc_eval_vref,
  output logic [15:0]  rc_dwell,
  input  logic         host_point_we,
  input  logic [7:0]   host_point_new,
  input  logic         host_dly_we,
  input  logic [47:0]  host_dly_new,
  input  logic         dram_point_we,
  input  logic [7:0]   dram_point_new,
  input  logic         dram_dly_we,
  input  logic [95:0]  dram_dly_new,
  input  logic         host_done,
  input  logic         dram_done,

  // LANE CODES
  output logic [95:0]  code_dly,
  output logic [19:0]  code_shadow,
  output logic [11:0]  code_vref,
  output logic [3:0]   code_req,
  input  logic [3:0]   code_ack,

  // LANE REGISTER BUS
  output logic [3:0]   cfg_valid,
  output logic [3:0]   cfg_write,
  output logic [23:0]  cfg_addr,
  output logic [127:0] cfg_wdata,
  input  logic [127:0] cfg_rdata,

  // MAPS
  output logic [5:0]   map_run,
  output logic [5:0]   map_clear_start,
  input  logic [5:0]   map_busy,
  input  logic [5:0]   map_clearing,
  input  logic [5:0]   map_saturated,
  input  logic [5:0]   map_saturating,
  output logic [5:0]   map_rd_req,
  output logic [6:0]   map_rd_word,
`ifdef MDB_C16
  output logic         map_rd_file,
`endif
  input  logic [5:0]   map_rd_valid,
  input  logic [383:0] map_rd_data
);

  // REGISTER INDEX
  localparam int ID          = 0;
  localparam int STATUS      = 1;
  localparam int IRQ_ENABLE  = 2;
  localparam int UNDERFLOWS  = 3;
  localparam int DROPS       = 4;
  localparam int RANK_STATE  = 5;
  localparam int HOST_DLY0   = 6;
  localparam int HOST_DLY1   = 7;
  localparam int HOST_POINT  = 8;
  localparam int HOST_TIMING = 9;
  localparam int DRAM_DLY    = 10;  // lanes 0 to 3 at 10 to 13
  localparam int DRAM_POINT  = 14;  // lanes 0 to 3 at 14 to 17
  localparam int RC_CTRL     = 18;
  localparam int RC_DWELL    = 19;
  localparam int RC_SWEEPS   = 20;
  localparam int MAP_RUN     = 21;
  localparam int MAP_CLEAR   = 22;
  localparam int MAP_STATUS  = 23;
  localparam int HCNT_CLEAR  = 24;
  localparam int REGS        = 25;

`ifdef MDB_C16
  localparam logic [23:0] ID_PREFIX   = 24'h4D_4443;
`else
  localparam logic [23:0] ID_PREFIX   = 24'h4D_4442;
`endif
  localparam logic [9:0]  STATUS_BITS = 10'b11_0001_1111;
  localparam logic [5:0]  DLY_RESET   = 6'd32;
  localparam logic [7:0]  POINT_RESET = {3'd4, 5'd16};

  // ADDRESS DECODE
  logic [REGS-1:0] reg_hit;
  logic [3:0]      lane_hit;
  logic [5:0]      map_hit;
  logic            hcnt_hit;

  always_comb begin
    reg_hit = '0;
    if (bus_addr[15:8] == 8'h00) begin
      case (bus_addr[7:2])
        6'd0:    reg_hit[ID]            = 1'b1;
        6'd1:    reg_hit[STATUS]        = 1'b1;
        6'd2:    reg_hit[IRQ_ENABLE]    = 1'b1;
        6'd3:    reg_hit[UNDERFLOWS]    = 1'b1;
        6'd4:    reg_hit[DROPS]         = 1'b1;
        6'd5:    reg_hit[RANK_STATE]    = 1'b1;
        6'd8:    reg_hit[HOST_DLY0]     = 1'b1;
        6'd9:    reg_hit[HOST_DLY1]     = 1'b1;
        6'd10:   reg_hit[HOST_POINT]    = 1'b1;
        6'd11:   reg_hit[HOST_TIMING]   = 1'b1;
        6'd12:   reg_hit[DRAM_DLY]      = 1'b1;
        6'd13:   reg_hit[DRAM_POINT]    = 1'b1;
        6'd14:   reg_hit[DRAM_DLY + 1]  = 1'b1;
        6'd15:   reg_hit[DRAM_POINT + 1] = 1'b1;
        6'd16:   reg_hit[DRAM_DLY + 2]  = 1'b1;
        6'd17:   reg_hit[DRAM_POINT + 2] = 1'b1;
        6'd18:   reg_hit[DRAM_DLY + 3]  = 1'b1;
        6'd19:   reg_hit[DRAM_POINT + 3] = 1'b1;
        6'd20:   reg_hit[RC_CTRL]       = 1'b1;
        6'd21:   reg_hit[RC_DWELL]      = 1'b1;
        6'd22:   reg_hit[RC_SWEEPS]     = 1'b1;
        6'd24:   reg_hit[MAP_RUN]       = 1'b1;
        6'd25:   reg_hit[MAP_CLEAR]     = 1'b1;
        6'd26:   reg_hit[MAP_STATUS]    = 1'b1;
        6'd28:   reg_hit[HCNT_CLEAR]    = 1'b1;
        default: reg_hit = '0;
      endcase
    end
  end

  assign hcnt_hit = (bus_addr[15:8] == 8'h01);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_hit[k] = (bus_addr[15:10] == 6'b000100) && (bus_addr[9:8] == 2'(k));
    end
    for (int m = 0; m < 6; m++) begin
`ifdef MDB_C16
      map_hit[m] = (bus_addr[15:14] == 2'b10) && (bus_addr[13:11] == 3'(m));
`else
      map_hit[m] = (bus_addr[15:13] == 3'b100) && (bus_addr[12:10] == 3'(m));
`endif
    end
  end

  logic            dec_valid;
  logic [REGS-1:0] dec_reg;
  logic [3:0]      dec_lane;
  logic [5:0]      dec_map;
  logic            dec_hcnt;
  logic            dec_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_reg   <= '0;
      dec_lane  <= '0;
      dec_map   <= '0;
      dec_hcnt  <= 1'b0;
      dec_half  <= 1'b0;
    end else begin
      dec_valid <= bus_valid;
      if (bus_valid) begin
        dec_reg  <= reg_hit;
        dec_lane <= lane_hit;
        dec_map  <= map_hit;
        dec_hcnt <= hcnt_hit;
        dec_half <= bus_addr[2];
      end
    end
  end

  // REFUSALS
  logic [REGS-1:0] sw_we;
  logic            code_refused;
  logic            run_refused;
  logic            clear_refused;
  logic            map_refused;
  logic            refused;

  assign code_refused  = bus_write && ((rc_host_en && |dec_reg[HOST_POINT:HOST_DLY0])
                                    || (rc_dram_en && |dec_reg[DRAM_POINT + 3:DRAM_DLY]));
  assign run_refused   = bus_write && dec_reg[MAP_RUN] && |(bus_wdata[5:0] & map_clearing);
  assign clear_refused = bus_write && dec_reg[MAP_CLEAR] && |(bus_wdata[5:0] & (map_busy | map_clearing));
  assign map_refused   = |dec_map && (bus_write || |(dec_map & (map_busy | map_clearing)));
  assign refused       = code_refused || run_refused || clear_refused || map_refused;

  assign sw_we = (dec_valid && bus_write && !refused) ? dec_reg : '0;

  // STATUS AND EVENT COUNTERS
  logic [9:0]  status;
  logic [9:0]  status_set;
  logic [9:0]  irq_enable;
  logic [15:0] underflows;
  logic [15:0] drops;

  assign status_set = {dram_done, host_done, 3'b000, |map_saturating, resync_done, wr_drop, rd_underflow};

  // A flag raised in the cycle of its W1C write stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status     <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
      underflows <= '0;
      drops      <= '0;
    end else begin
      status <= (status & ~(sw_we[STATUS] ? bus_wdata[9:0] : 10'b0)) | (status_set & STATUS_BITS);
      irq    <= |(status & irq_enable);

      if (sw_we[IRQ_ENABLE]) begin
        irq_enable <= bus_wdata[9:0];
      end

      if (sw_we[UNDERFLOWS]) begin
        underflows <= '0;
      end else if (rd_underflow && underflows != 16'hFFFF) begin
        underflows <= underflows + 16'd1;
      end

      if (sw_we[DROPS]) begin
        drops <= '0;
      end else if (wr_drop && drops != 16'hFFFF) begin
        drops <= drops + 16'd1;
      end
    end
  end

  // HOST CODES
  logic [7:0] host_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_dly_code    <= {8{DLY_RESET}};
      host_point       <= POINT_RESET;
      host_phy_latency <= '0;
    end else begin
      if (rc_host_en && host_dly_we) begin
        host_dly_code <= host_dly_new;
      end else begin
        if (sw_we[HOST_DLY0]) begin
          host_dly_code[23:0] <= {bus_wdata[29:24], bus_wdata[21:16], bus_wdata[13:8], bus_wdata[5:0]};
        end
        if (sw_we[HOST_DLY1]) begin
          host_dly_code[47:24] <= {bus_wdata[29:24], bus_wdata[21:16], bus_wdata[13:8], bus_wdata[5:0]};
        end
      end

      if (rc_host_en && host_point_we) begin
        host_point <= host_point_new;
      end else if (sw_we[HOST_POINT]) begin
        host_point <= {bus_wdata[10:8], bus_wdata[4:0]};
      end

      if (sw_we[HOST_TIMING]) begin
        host_phy_latency <= bus_wdata[2:0];
      end
    end
  end

  assign host_vref_step   = host_point[7:5];
  assign host_shadow_code = host_point[4:0];

  // DRAM CODES
  logic [31:0] dram_point;  // lane K at [8K+7:8K], {vref, shadow}
  logic [3:0]  code_ack_seen;
  logic [3:0]  code_inflight;
  logic [3:0]  code_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_dly   <= {16{DLY_RESET}};
      dram_point <= {4{POINT_RESET}};
      code_req   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (rc_dram_en && dram_dly_we) begin
          code_dly[24*k +: 24] <= dram_dly_new[24*k +: 24];
        end else if (sw_we[DRAM_DLY + k]) begin
          code_dly[24*k +: 24] <= {bus_wdata[29:24], bus_wdata[21:16], bus_wdata[13:8], bus_wdata[5:0]};
        end

        if (rc_dram_en && dram_point_we) begin
          dram_point[8*k +: 8] <= dram_point_new;
        end else if (sw_we[DRAM_POINT + k]) begin
          dram_point[8*k +: 8] <= {bus_wdata[10:8], bus_wdata[4:0]};
        end

        code_req[k] <= sw_we[DRAM_DLY + k] || sw_we[DRAM_POINT + k]
                    || (rc_dram_en && (dram_dly_we || dram_point_we));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      code_shadow[5*k +: 5] = dram_point[8*k +: 5];
      code_vref[3*k +: 3]   = dram_point[8*k + 5 +: 3];
    end
  end

  // Pending follows the lane's one-deep merge: a request made while one is in flight is sent on the next
  // acknowledge. The lane resends once after its rclk reset, while rd_error is up, which covers every request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_ack_seen <= '0;
      code_inflight <= '0;
      code_queued   <= '0;
    end else begin
      code_ack_seen <= code_ack;
      for (int k = 0; k < 4; k++) begin
        if (code_ack_seen[k] && (lane_error[k] || !code_queued[k])) begin
          code_inflight[k] <= code_req[k];
          code_queued[k]   <= 1'b0;
        end else if (code_ack_seen[k]) begin
          code_queued[k]   <= code_req[k];
        end else if (code_req[k]) begin
          code_inflight[k] <= 1'b1;
          code_queued[k]   <= code_inflight[k];
        end
      end
    end
  end

  // RECENTERING CONTROL
  logic [15:0] host_sweeps;
  logic [15:0] dram_sweeps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_host_en   <= 1'b0;
      rc_dram_en   <= 1'b0;
      rc_eval_vref <= '0;
      rc_dwell     <= 16'd64;
      host_sweeps  <= '0;
      dram_sweeps  <= '0;
    end else begin
      if (sw_we[RC_CTRL]) begin
        rc_host_en   <= bus_wdata[0];
        rc_dram_en   <= bus_wdata[1];
        rc_eval_vref <= bus_wdata[10:8];
      end
      if (sw_we[RC_DWELL]) begin
        rc_dwell <= bus_wdata[15:0];
      end
      if (host_done) begin
        host_sweeps <= host_sweeps + 16'd1;
      end
      if (dram_done) begin
        dram_sweeps <= dram_sweeps + 16'd1;
      end
    end
  end

  // MAP AND COUNTER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_run         <= '0;
      map_clear_start <= '0;
      hcnt_clear      <= 1'b0;
    end else begin
      if (sw_we[MAP_RUN]) begin
        map_run <= bus_wdata[5:0];
      end
      map_clear_start <= sw_we[MAP_CLEAR] ? bus_wdata[5:0] : 6'b0;
      hcnt_clear      <= sw_we[HCNT_CLEAR] && bus_wdata[0];
    end
  end

  assign hcnt_index  = bus_addr[7:2];
`ifdef MDB_C16
  assign map_rd_word = bus_addr[10:4];
  assign map_rd_file = bus_addr[3];
`else
  assign map_rd_word = bus_addr[9:3];
`endif

  // METAL REVISION
  logic [7:0] metal_revision;

  metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  // TOP READ MUX
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    if (dec_reg[ID]) top_rdata |= {ID_PREFIX, metal_revision};
    if (dec_reg[STATUS]) top_rdata |= {22'b0, status};
    if (dec_reg[IRQ_ENABLE]) top_rdata |= {22'b0, irq_enable};
    if (dec_reg[UNDERFLOWS]) top_rdata |= {16'b0, underflows};
    if (dec_reg[DROPS]) top_rdata |= {16'b0, drops};
    if (dec_reg[RANK_STATE]) top_rdata |= {20'b0, code_inflight | code_queued, lane_error, 2'b00, resync};
    if (dec_reg[HOST_DLY0]) top_rdata |= dly_word(host_dly_code[23:0]);
    if (dec_reg[HOST_DLY1]) top_rdata |= dly_word(host_dly_code[47:24]);
    if (dec_reg[HOST_POINT]) top_rdata |= point_word(host_point);
    if (dec_reg[HOST_TIMING]) top_rdata |= {29'b0, host_phy_latency};
    for (int k = 0; k < 4; k++) begin
      if (dec_reg[DRAM_DLY + k]) top_rdata |= dly_word(code_dly[24*k +: 24]);
      if (dec_reg[DRAM_POINT + k]) top_rdata |= point_word(dram_point[8*k +: 8]);
    end
    if (dec_reg[RC_CTRL]) top_rdata |= {21'b0, rc_eval_vref, 6'b0, rc_dram_en, rc_host_en};
    if (dec_reg[RC_DWELL]) top_rdata |= {16'b0, rc_dwell};
    if (dec_reg[RC_SWEEPS]) top_rdata |= {dram_sweeps, host_sweeps};
    if (dec_reg[MAP_RUN]) top_rdata |= {26'b0, map_run};
    if (dec_reg[MAP_STATUS]) top_rdata |= {10'b0, map_saturated, 2'b00, map_clearing, 2'b00, map_busy};
    if (dec_hcnt) top_rdata |= {16'b0, hcnt_value};
  end

  // LANE REGISTER BUS
  // Every lane has its own boundary registers on both sides of the cfg_ bus.
  logic [127:0] cfg_rdata_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid      <= '0;
      cfg_write      <= '0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      cfg_rdata_seen <= '0;
    end else begin
      cfg_rdata_seen <= cfg_rdata;
      for (int k = 0; k < 4; k++) begin
        cfg_valid[k] <= dec_valid && dec_lane[k];
        if (dec_valid && dec_lane[k]) begin
          cfg_write[k]           <= bus_write;
          cfg_addr[6*k +: 6]     <= bus_addr[7:2];
          cfg_wdata[32*k +: 32]  <= bus_wdata;
        end
      end
    end
  end

  // MAP WINDOW
  logic [31:0] map_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rd_req <= '0;
      map_rdata  <= '0;
    end else begin
      map_rd_req <= (dec_valid && !refused) ? dec_map : 6'b0;
      map_rdata  <= '0;
      for (int m = 0; m < 6; m++) begin
        if (dec_map[m] && map_rd_valid[m]) begin
          map_rdata <= dec_half ? map_rd_data[64*m + 32 +: 32] : map_rd_data[64*m +: 32];
        end
      end
    end
  end

  // ACCESS COMPLETION
  // A lane or map answer stands in a top register three cycles after its request: two cycles to cfg_rdata or
  // rd_data, then the boundary register.
  logic        far_access;
  logic [3:0]  far_wait;
  logic [31:0] lane_rdata;

  assign far_access = |dec_lane || (|dec_map && !refused);

  always_comb begin
    lane_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      if (dec_lane[k]) lane_rdata |= cfg_rdata_seen[32*k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_wait  <= '0;
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
    end else begin
      far_wait  <= {far_wait[2:0], dec_valid && far_access};
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
      if (dec_valid && !far_access) begin
        bus_done  <= 1'b1;
        bus_error <= refused;
        if (!bus_write) begin
          bus_rdata <= top_rdata;
        end
      end else if (far_wait[3]) begin
        bus_done <= 1'b1;
        if (!bus_write) begin
          bus_rdata <= lane_rdata | map_rdata;
        end
      end
    end
  end

  // FIELD PACKING
  function automatic logic [31:0] dly_word(input logic [23:0] codes);
    return {2'b00, codes[23:18], 2'b00, codes[17:12], 2'b00, codes[11:6], 2'b00, codes[5:0]};
  endfunction

  function automatic logic [31:0] point_word(input logic [7:0] point);
    return {21'b0, point[7:5], 3'b000, point[4:0]};
  endfunction

endmodule
