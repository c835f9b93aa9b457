// Shadow comparison of delivered read words: mismatch counters and lane map points.
module lane_cmp (
  input  logic         hclk,
  input  logic         hclk_reset_n,

  // DELIVERED WORDS
  input  logic         word_valid,
  input  logic [31:0]  word_main,
  input  logic [31:0]  word_shadow,
  input  logic [7:0]   word_tag,

  // COUNTERS
  input  logic         counter_clear,
  output logic [511:0] counter_values,

  // MAP POINTS
  output logic         map_valid,
  output logic [7:0]   map_point,
  output logic [11:0]  map_count,
  output logic         map_drop
);

  function automatic logic [2:0] count_four(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // MISMATCH WORD
  logic [31:0] mismatch;
  logic [31:0] mismatch_hold;

  assign mismatch = word_valid ? word_main ^ word_shadow : '0;

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      mismatch_hold <= '0;
    end else begin
      mismatch_hold <= mismatch;
    end
  end

  // MISMATCH COUNTERS
  logic [15:0] counters [32];

  always_ff @(posedge hclk) begin
    for (int index = 0; index < 32; index++) begin
      if (!hclk_reset_n || counter_clear) begin
        counters[index] <= '0;
      end else if (mismatch_hold[index] && counters[index] != 16'hffff) begin
        counters[index] <= counters[index] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      counter_values[16*index +: 16] = counters[index];
    end
  end

  // HALF-WORD COUNTS
  logic [31:0] incoming;

  always_comb begin
    incoming[31:24] = word_tag;
    for (int dq = 0; dq < 4; dq++) begin
      incoming[3*dq +: 3]      = count_four(mismatch[8*dq +: 4]);
      incoming[12 + 3*dq +: 3] = count_four(mismatch[8*dq + 4 +: 4]);
    end
  end

  // TWO-WORD BUFFER
  logic [31:0] first_slot;
  logic [31:0] second_slot;
  logic [1:0]  held;
  logic        second_half;
  logic        emit;
  logic        release_head;
  logic        accept;
  logic [1:0]  held_after_release;

  assign emit               = held != 2'd0;
  assign release_head       = emit && second_half;
  assign accept             = word_valid && (held != 2'd2 || release_head);
  assign map_drop           = word_valid && !accept;
  assign held_after_release = held - 2'(release_head);

  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      first_slot  <= '0;
      second_slot <= '0;
      held        <= '0;
      second_half <= 1'b0;
    end else begin
      if (release_head) begin
        first_slot <= (held == 2'd2) ? second_slot : incoming;
      end else if (held == 2'd0) begin
        first_slot <= incoming;
      end

      if (accept && held_after_release == 2'd1) begin
        second_slot <= incoming;
      end

      held        <= held_after_release + 2'(accept);
      second_half <= emit && !second_half;
    end
  end

  // MAP POINT REGISTER
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      map_valid <= 1'b0;
      map_point <= '0;
      map_count <= '0;
    end else begin
      map_valid <= emit;
      map_point <= emit ? first_slot[31:24] : '0;
      map_count <= !emit ? '0 : second_half ? first_slot[23:12] : first_slot[11:0];
    end
  end

endmodule
