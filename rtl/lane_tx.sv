// Write burst timing, per-DQ write bit-slip and the PHY write register of one lane.
module lane_tx (
  input  logic        rclk,
  input  logic        rclk_reset_n,
  input  logic        rclk_link_reset_n,

  // SETTINGS
  input  logic [11:0] wr_slip,
  input  logic [3:0]  wr_latency,

  // WRITE FIFO
  input  logic        fifo_ready,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,

  // DRAM PHY
  output logic [31:0] dq_wr_data,
  output logic        dq_wr_valid
);

  // BURST CONTROL
  // The PHY valid register doubles as the burst state, because a burst runs exactly while the
  // previous cycle sent a word. A latency of 0 is treated as 1.
  logic       bursting;
  logic       waiting;
  logic [3:0] wait_left;
  logic       start_now;
  logic       wait_done;

  assign bursting  = dq_wr_valid;
  assign start_now = !bursting && !waiting && fifo_ready && wr_latency <= 4'd1;
  assign wait_done = waiting && wait_left == '0;
  // A word is popped only when the PHY register can send it, so the bit-slip history never holds a word that was
  // dropped by a reset of either domain.
  assign fifo_pop  = rclk_link_reset_n && fifo_ready && (bursting || start_now || wait_done);

  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      waiting   <= 1'b0;
      wait_left <= '0;
    end else if (waiting) begin
      if (wait_done) begin
        waiting <= 1'b0;
      end else begin
        wait_left <= wait_left - 1'b1;
      end
    end else if (!bursting && fifo_ready && !start_now) begin
      waiting   <= 1'b1;
      wait_left <= wr_latency - 4'd2;
    end
  end

  // PREVIOUS WORD SENT
  // UI 0 of the previous word is never selected and is not stored
  logic [27:0] previous_word;

  always_ff @(posedge rclk) begin
    if (!rclk_reset_n) begin
      previous_word <= '0;
    end else if (fifo_pop) begin
      for (int dq = 0; dq < 4; dq++) begin
        previous_word[7*dq +: 7] <= fifo_data[8*dq + 1 +: 7];
      end
    end
  end

  // BIT-SLIP
  logic [31:0] slipped_word;

  always_comb begin
    for (int dq = 0; dq < 4; dq++) begin
      logic [2:0]  slip;
      logic [15:0] joined;

      slip   = wr_slip[3*dq +: 3];
      joined = {fifo_data[8*dq +: 8], previous_word[7*dq +: 7], 1'b0};
      slipped_word[8*dq +: 8] = 8'(joined >> (4'd8 - 4'(slip)));
    end
  end

  // PHY WRITE REGISTER
  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      dq_wr_valid <= 1'b0;
      dq_wr_data  <= '0;
    end else begin
      dq_wr_valid <= fifo_pop;
      dq_wr_data  <= fifo_pop ? slipped_word : '0;
    end
  end

endmodule
