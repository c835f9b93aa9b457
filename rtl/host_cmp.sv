// Host write-data comparator with per-bit mismatch counters and map points.
module host_cmp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_shadow,
  input  logic [7:0]  host_point,
  input  logic [2:0]  phy_latency,
  input  logic        cnt_clear,
  input  logic [5:0]  cnt_index,
  output logic [15:0] cnt_value,
  output logic        point_valid,
  output logic [7:0]  point_tag,
  output logic [63:0] point_counts
);

  logic [63:0] mismatch;

  assign mismatch = wr_data ^ wr_shadow;

  // HOST POINT HISTORY
  // Entry i holds the point that stood on the host ports i + 1 cycles ago. The write word reaches
  // this unit one cycle after it stood on the ports, so entry phy_latency is the tag.
  logic [7:0] point_history [8];

  always_ff @(posedge clk) begin
    point_history[0] <= host_point;
    for (int i = 1; i < 8; i++) begin
      point_history[i] <= point_history[i-1];
    end
  end

  // MISMATCH COUNTERS
  logic [15:0] counter [64];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n || cnt_clear) begin
        counter[i] <= '0;
      end else if (wr_valid && mismatch[i] && counter[i] != 16'hffff) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // MAP POINT
  logic [3:0] dq_count [8];

  function automatic logic [3:0] ui_sum(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int ui = 0; ui < 8; ui++) begin
      total = total + {3'd0, bits[ui]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      point_tag <= point_history[phy_latency];
      for (int dq = 0; dq < 8; dq++) begin
        dq_count[dq] <= ui_sum(mismatch[8*dq +: 8]);
      end
    end
  end

  for (genvar dq = 0; dq < 8; dq++) begin : g_count
    assign point_counts[8*dq +: 8] = {4'd0, dq_count[dq]};
  end

  // COUNTER READ
  // The 64-way read mux is split by a register after a 16-way pick on cnt_index[3:0]. The final
  // 4-way pick follows the register, so the value is still ready one cycle after the index.
  logic [15:0] read_group [4];
  logic [1:0]  read_group_index;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      read_group[group] <= counter[{group[1:0], cnt_index[3:0]}];
    end
    read_group_index <= cnt_index[5:4];
  end

  assign cnt_value = read_group[read_group_index];

endmodule
