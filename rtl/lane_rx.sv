// Read capture, point tagging and per-DQ read bit-slip of one lane.
module lane_rx (
  input  logic        rclk,
  input  logic        rclk_reset_n,

  // DRAM PHY
  input  logic [31:0] dq_rd_data,
  input  logic [31:0] dq_rd_shadow,
  input  logic        dq_rd_valid,

  // SETTINGS AND CODES
  input  logic [11:0] rd_slip,
  input  logic [2:0]  phy_latency,
  input  logic [4:0]  shadow_code,
  input  logic [2:0]  vref_step,

  // ALIGNED WORDS
  output logic        aligned_valid,
  output logic [31:0] aligned_main,
  output logic [31:0] aligned_shadow,
  output logic [7:0]  aligned_tag
);

  localparam logic [7:0] RESET_POINT = {3'd4, 5'd16};

  // TAG DELAY LINE
  logic [7:0] point_history [1:7];
  logic [7:0] current_point;
  logic [7:0] delayed_point;

  assign current_point = {vref_step, shadow_code};

  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        point_history[stage] <= RESET_POINT;
      end
    end else begin
      point_history[1] <= current_point;
      for (int stage = 2; stage <= 7; stage++) begin
        point_history[stage] <= point_history[stage-1];
      end
    end
  end

  always_comb begin
    delayed_point = current_point;
    for (int stage = 1; stage <= 7; stage++) begin
      if (phy_latency == 3'(stage)) begin
        delayed_point = point_history[stage];
      end
    end
  end

  // CAPTURE REGISTER
  // The samples load in every cycle, because a burst's first aligned word takes its low UIs from the cycle before
  // the valid window.
  logic        capture_valid;
  logic [31:0] capture_main;
  logic [31:0] capture_shadow;
  logic [7:0]  capture_tag;

  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      capture_valid  <= 1'b0;
      capture_main   <= '0;
      capture_shadow <= '0;
      capture_tag    <= '0;
    end else begin
      capture_valid  <= dq_rd_valid;
      capture_main   <= dq_rd_data;
      capture_shadow <= dq_rd_shadow;
      capture_tag    <= delayed_point;
    end
  end

  // PREVIOUS CAPTURE
  // UI 0 of the previous capture is never selected and is not stored
  logic [27:0] previous_main;
  logic [27:0] previous_shadow;
  logic [7:0]  previous_tag;

  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      previous_main   <= '0;
      previous_shadow <= '0;
      previous_tag    <= '0;
    end else begin
      for (int dq = 0; dq < 4; dq++) begin
        previous_main[7*dq +: 7]   <= capture_main[8*dq + 1 +: 7];
        previous_shadow[7*dq +: 7] <= capture_shadow[8*dq + 1 +: 7];
      end
      previous_tag <= capture_tag;
    end
  end

  // BIT-SLIP
  logic [31:0] slipped_main;
  logic [31:0] slipped_shadow;

  always_comb begin
    for (int dq = 0; dq < 4; dq++) begin
      logic [2:0]  slip;
      logic [15:0] joined_main;
      logic [15:0] joined_shadow;
      logic [7:0]  main_byte;
      logic [7:0]  shadow_byte;
      logic [7:0]  from_previous;

      slip          = rd_slip[3*dq +: 3];
      joined_main   = {capture_main[8*dq +: 8], previous_main[7*dq +: 7], 1'b0};
      joined_shadow = {capture_shadow[8*dq +: 8], previous_shadow[7*dq +: 7], 1'b0};
      main_byte     = 8'(joined_main >> (4'd8 - 4'(slip)));
      shadow_byte   = 8'(joined_shadow >> (4'd8 - 4'(slip)));
      from_previous = ~(8'hff << slip);

      // Shadow UIs from a word sampled at another point must not count as mismatches
      if (previous_tag != capture_tag) begin
        shadow_byte = (shadow_byte & ~from_previous) | (main_byte & from_previous);
      end

      slipped_main[8*dq +: 8]   = main_byte;
      slipped_shadow[8*dq +: 8] = shadow_byte;
    end
  end

  // ALIGNED WORD REGISTER
  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      aligned_valid  <= 1'b0;
      aligned_main   <= '0;
      aligned_shadow <= '0;
      aligned_tag    <= '0;
    end else begin
      aligned_valid <= capture_valid;
      if (capture_valid) begin
        aligned_main   <= slipped_main;
        aligned_shadow <= slipped_shadow;
        aligned_tag    <= capture_tag;
      end
    end
  end

endmodule
