// Per-DQ write bit-slip and the PHY write register of one lane.
module lane_tx (
  input  logic        rclk,
  input  logic        rclk_link_reset_n,

  // SETTINGS
  input  logic [11:0] wr_slip,

  // WRITE FIFO
  input  logic        fifo_pop,
  input  logic [31:0] fifo_data,

  // DRAM PHY
  output logic [31:0] dq_wr_data,
  output logic        dq_wr_valid
);

  // PREVIOUS STREAM WORD
  // A cycle without a pop sends a zero word. UI 0 of the previous word is never selected and is not stored.
  logic [27:0] previous_word;
  logic        previous_pop;

  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      previous_word <= '0;
      previous_pop  <= 1'b0;
    end else begin
      previous_pop <= fifo_pop;
      for (int dq = 0; dq < 4; dq++) begin
        previous_word[7*dq +: 7] <= fifo_pop ? fifo_data[8*dq + 1 +: 7] : 7'd0;
      end
    end
  end

  // BIT-SLIP
  logic [31:0] slipped_word;

  // The pop gates only the UIs of the current word, which keeps it at the end of the path
  always_comb begin
    for (int dq = 0; dq < 4; dq++) begin
      logic [2:0]  slip;
      logic [15:0] joined;
      logic [7:0]  shifted;
      logic [7:0]  from_previous;

      slip          = wr_slip[3*dq +: 3];
      joined        = {fifo_data[8*dq +: 8], previous_word[7*dq +: 7], 1'b0};
      shifted       = 8'(joined >> (4'd8 - 4'(slip)));
      from_previous = ~(8'hff << slip);
      slipped_word[8*dq +: 8] = fifo_pop ? shifted : shifted & from_previous;
    end
  end

  // PHY WRITE REGISTER
  // A non-zero slip carries the last UIs of a burst into the cycle after it
  always_ff @(posedge rclk) begin
    if (!rclk_link_reset_n) begin
      dq_wr_valid <= 1'b0;
      dq_wr_data  <= '0;
    end else begin
      dq_wr_valid <= fifo_pop || (previous_pop && wr_slip != '0);
      dq_wr_data  <= slipped_word;
    end
  end

endmodule
