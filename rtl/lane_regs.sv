// Lane registers, lane readiness and the DRAM-side code crossing.
module lane_regs (
  // HOST CLOCK AND RESETS
  input  logic         hclk,
  input  logic         hclk_reset_n,
  input  logic         hclk_link_reset_n,
  input  logic         hclk_peer_reset_n,

  // REGISTER BUS
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // CODE REQUESTS
  input  logic [23:0]  code_dly,
  input  logic [4:0]   code_shadow,
  input  logic [2:0]   code_vref,
  input  logic         code_req,
  output logic         code_ack,

  // STATUS AND COUNTERS
  input  logic         rd_overflow,
  input  logic         wr_overflow,
  input  logic         wr_late,
  input  logic         map_drop,
  input  logic [3:0]   rd_occupancy,
  input  logic [511:0] counter_values,
  output logic         counter_clear,
  output logic         lane_ready,

  // LANE CLOCK AND RESETS
  input  logic         rclk,
  input  logic         rclk_reset_n,
  input  logic         rclk_link_reset_n,

  // LANE CLOCK OUTPUTS
  output logic [23:0]  dq_dly_code,
  output logic [4:0]   dq_shadow_code,
  output logic [2:0]   dq_vref_step,
  output logic [11:0]  rd_slip,
  output logic [11:0]  wr_slip,
  output logic [2:0]   phy_latency,
  output logic [3:0]   wr_latency
);

  localparam logic [31:0] RESET_CODES     = {6'd32, 6'd32, 6'd32, 6'd32, 5'd16, 3'd4};
  localparam logic [3:0]  RESET_WR_LATENCY = 4'd4;

  // REGISTER BUS INPUTS
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      access_valid   <= cfg_valid;
      access_write   <= cfg_write;
      access_address <= cfg_addr;
      access_data    <= cfg_wdata;
    end
  end

  logic write_slip;
  logic write_timing;
  logic write_status;

  assign write_slip    = access_valid && access_write && access_address == 6'd0;
  assign write_timing  = access_valid && access_write && access_address == 6'd1;
  assign write_status  = access_valid && access_write && access_address == 6'd2;
  assign counter_clear = access_valid && access_write && access_address == 6'd3 && access_data[0];

  // LANE_SLIP AND LANE_TIMING
  logic [11:0] rd_slip_setting;
  logic [11:0] wr_slip_setting;
  logic [2:0]  phy_latency_setting;
  logic [3:0]  wr_latency_setting;

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      rd_slip_setting     <= '0;
      wr_slip_setting     <= '0;
      phy_latency_setting <= '0;
      wr_latency_setting  <= RESET_WR_LATENCY;
    end else begin
      if (write_slip) begin
        for (int dq = 0; dq < 4; dq++) begin
          rd_slip_setting[3*dq +: 3] <= access_data[4*dq +: 3];
          wr_slip_setting[3*dq +: 3] <= access_data[16 + 4*dq +: 3];
        end
      end

      if (write_timing) begin
        phy_latency_setting <= access_data[2:0];
        wr_latency_setting  <= access_data[11:8];
      end
    end
  end

  // LANE_STATUS
  logic        rd_overflow_flag;
  logic        wr_overflow_flag;
  logic        rclk_reset_flag;
  logic        wr_late_flag;
  logic [3:0]  rd_peak;
  logic [15:0] map_drops;

  // A new event in the cycle of its W1C write keeps the flag set
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      rd_overflow_flag <= 1'b0;
      wr_overflow_flag <= 1'b0;
      rclk_reset_flag  <= 1'b0;
      wr_late_flag     <= 1'b0;
      rd_peak          <= '0;
      map_drops        <= '0;
    end else begin
      rd_overflow_flag <= rd_overflow || (rd_overflow_flag && !(write_status && access_data[0]));
      wr_overflow_flag <= wr_overflow || (wr_overflow_flag && !(write_status && access_data[1]));
      rclk_reset_flag  <= !hclk_peer_reset_n || (rclk_reset_flag && !(write_status && access_data[2]));
      wr_late_flag     <= wr_late || (wr_late_flag && !(write_status && access_data[3]));

      if (write_status) begin
        rd_peak   <= rd_occupancy;
        map_drops <= '0;
      end else begin
        if (rd_occupancy > rd_peak) begin
          rd_peak <= rd_occupancy;
        end
        if (map_drop && map_drops != 16'hffff) begin
          map_drops <= map_drops + 1'b1;
        end
      end
    end
  end

  // READ DATA
  logic [31:0] slip_word;
  logic [31:0] read_value;
  logic [4:0]  counter_index;

  always_comb begin
    slip_word = '0;
    for (int dq = 0; dq < 4; dq++) begin
      slip_word[4*dq +: 3]      = rd_slip_setting[3*dq +: 3];
      slip_word[16 + 4*dq +: 3] = wr_slip_setting[3*dq +: 3];
    end
  end

  assign counter_index = 5'(access_address - 6'd16);

  always_comb begin
    read_value = '0;
    if (access_address >= 6'd16 && access_address < 6'd48) begin
      read_value[15:0] = counter_values[16*counter_index +: 16];
    end else begin
      case (access_address)
        6'd0: read_value = slip_word;
        6'd1: read_value = {20'd0, wr_latency_setting, 5'd0, phy_latency_setting};
        6'd2: read_value = {map_drops, 4'd0, rd_peak, 4'd0, wr_late_flag, rclk_reset_flag, wr_overflow_flag,
                            rd_overflow_flag};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= (access_valid && !access_write) ? read_value : '0;
    end
  end

  // SETTINGS TO THE LANE CLOCK
  // Software changes these only while the lane is idle, which makes them quasi-static. An hclk reset changes them at
  // any time, so the lane clock copy holds their reset values through the link reset, which covers that change.
  sync_2ff #(
    .WIDTH       (31),
    .RESET_VALUE ({12'd0, 12'd0, 3'd0, RESET_WR_LATENCY})
  ) settings_sync (
    .clk   (rclk),
    .rst_n (rclk_link_reset_n),
    .d     ({rd_slip_setting, wr_slip_setting, phy_latency_setting, wr_latency_setting}),
    .q     ({rd_slip, wr_slip, phy_latency, wr_latency})
  );

  // CODE REQUEST INPUTS
  logic        request;
  logic [31:0] request_codes;

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      request       <= 1'b0;
      request_codes <= RESET_CODES;
    end else begin
      request       <= code_req;
      request_codes <= {code_dly, code_shadow, code_vref};
    end
  end

  // HELD AND SENT CODES
  logic [31:0] held_codes;
  logic [31:0] sent_codes;
  logic        send_toggle;
  logic        acknowledge_seen;
  logic        in_flight;
  logic        was_in_flight;
  logic        acknowledged;
  logic        pending;
  logic        resend_due;
  logic        send;

  assign in_flight    = send_toggle != acknowledge_seen;
  assign acknowledged = was_in_flight && !in_flight;
  assign send         = !in_flight && (request || pending || resend_due);

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      held_codes <= RESET_CODES;
    end else if (request) begin
      held_codes <= request_codes;
    end
  end

  // The sent codes take no reset and hold through the link reset, because the lane clock may still load them at its
  // first edge after either reset starts. The resend after the reset loads them from the held codes.
  always_ff @(posedge hclk) begin
    if (hclk_link_reset_n && send) begin
      sent_codes <= request ? request_codes : held_codes;
    end
  end

  // Either reset restarts the handshake and owes one resend of the held codes
  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      send_toggle   <= 1'b0;
      was_in_flight <= 1'b0;
      pending       <= 1'b0;
      resend_due    <= 1'b1;
      code_ack      <= 1'b0;
    end else begin
      if (send) begin
        send_toggle <= !send_toggle;
      end
      was_in_flight <= in_flight;
      pending       <= !send && (pending || request);
      resend_due    <= resend_due && !send;
      code_ack      <= acknowledged;
    end
  end

  // READINESS
  logic       resend_in_flight;
  logic       settling;
  logic [4:0] settle_left;

  always_ff @(posedge hclk) begin
    if (!hclk_link_reset_n) begin
      resend_in_flight <= 1'b0;
      settling         <= 1'b0;
      settle_left      <= '0;
      lane_ready       <= 1'b0;
    end else begin
      if (send && resend_due) begin
        resend_in_flight <= 1'b1;
      end else if (acknowledged && resend_in_flight) begin
        resend_in_flight <= 1'b0;
        settling         <= 1'b1;
        settle_left      <= {1'b0, phy_latency_setting, 1'b0} + 5'd4;
      end else if (settling) begin
        settle_left <= settle_left - 1'b1;
        if (settle_left == 5'd1) begin
          settling   <= 1'b0;
          lane_ready <= 1'b1;
        end
      end
    end
  end

  // CODE LOAD ON THE LANE CLOCK
  logic send_seen;
  logic acknowledge_toggle;

  sync_2ff send_sync (
    .clk   (rclk),
    .rst_n (rclk_link_reset_n),
    .d     (send_toggle),
    .q     (send_seen)
  );

  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= send_seen;
    end
  end

  // The sent codes hold still from the toggle until its acknowledge and need no synchronizer
  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      {dq_dly_code, dq_shadow_code, dq_vref_step} <= RESET_CODES;
    end else if (send_seen != acknowledge_toggle) begin
      {dq_dly_code, dq_shadow_code, dq_vref_step} <= sent_codes;
    end
  end

  sync_2ff acknowledge_sync (
    .clk   (hclk),
    .rst_n (hclk_link_reset_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // SENT CODES HELD FOR THE LOAD
  // A load can follow while either toggle differs from the acknowledge, so the sent codes must not change at an
  // hclk edge with such a state before it or one cycle earlier, which is the crossing's bound.
  logic load_possible;

  assign load_possible = send_toggle != acknowledge_toggle || send_seen != acknowledge_toggle;

  always_ff @(posedge hclk) begin
    if ($past(load_possible) || $past(load_possible, 2)) begin
      assert (sent_codes == $past(sent_codes));
    end
  end

endmodule
