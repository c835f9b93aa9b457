// Host-side and DRAM-side recentering sequencers.
module recenter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_en,
  input  logic        dram_en,
  input  logic [2:0]  eval_vref,
  input  logic [15:0] dwell,
  input  logic        host_point_valid,
  input  logic [7:0]  host_point_tag,
  input  logic [63:0] host_point_counts,
  input  logic [3:0]  lane_point_valid,
  input  logic [31:0] lane_point_tag,
  input  logic [47:0] lane_point_counts,
  input  logic [47:0] host_dly_cur,
  input  logic [95:0] dram_dly_cur,
  output logic        host_point_we,
  output logic [7:0]  host_point_new,
  output logic        host_dly_we,
  output logic [47:0] host_dly_new,
  output logic        dram_point_we,
  output logic [7:0]  dram_point_new,
  output logic        dram_dly_we,
  output logic [95:0] dram_dly_new,
  output logic        host_done,
  output logic        dram_done
);

  localparam int HOST = 0;
  localparam int DRAM = 1;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    DRAIN,      // last point done, tagged words still arriving
    EVAL,
    APPLY
  } phase_t;

  // SEQUENCER CONTROL
  logic [1:0]  enable;
  logic [15:0] dwell_last;
  logic [1:0]  start;
  logic [1:0]  step;
  logic [1:0]  recording;
  logic [1:0]  evaluating;
  logic [1:0]  apply;
  logic [7:0]  point_new [2];
  logic [4:0]  eval_index [2];

  assign enable = {dram_en, host_en};

  // The last count of a point is registered to keep the decrement off the paths to the code registers.
  always_ff @(posedge clk) begin
    dwell_last <= (dwell == 16'd0) ? 16'd0 : dwell - 16'd1;
  end

  for (genvar side = 0; side < 2; side++) begin : g_seq
    // One evaluation cycle per DQ plus one to drain the pass-vector register.
    localparam logic [15:0] EVAL_LAST = (side == HOST) ? 16'd8 : 16'd16;

    phase_t      phase;
    logic [15:0] count;
    logic [7:0]  point;
    logic        dwell_end;

    // A compare by magnitude ends the point at once when RC_DWELL is lowered below the count.
    assign dwell_end = count >= dwell_last;

    always_ff @(posedge clk) begin
      if (!rst_n || !enable[side]) begin
        phase <= IDLE;
        count <= '0;
        point <= '0;
      end else begin
        case (phase)
          IDLE, APPLY: begin
            phase <= SWEEP;
            count <= '0;
            point <= '0;
          end
          SWEEP: begin
            if (!dwell_end) begin
              count <= count + 16'd1;
            end else begin
              count <= '0;
              if (point == 8'hff) begin
                phase <= DRAIN;
              end else begin
                point <= point + 8'd1;
              end
            end
          end
          DRAIN: begin
            if (count == 16'd63) begin
              count <= '0;
              phase <= EVAL;
            end else begin
              count <= count + 16'd1;
            end
          end
          EVAL: begin
            count <= count + 16'd1;
            if (count == EVAL_LAST) begin
              phase <= APPLY;
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end

    assign start[side]      = enable[side] && (phase == IDLE || phase == APPLY);
    assign step[side]       = enable[side] && phase == SWEEP && dwell_end && point != 8'hff;
    assign apply[side]      = enable[side] && phase == APPLY;
    assign recording[side]  = phase == SWEEP || phase == DRAIN;
    assign evaluating[side] = phase == EVAL;
    assign point_new[side]  = start[side] ? 8'h00 : point + 8'd1;
    assign eval_index[side] = count[4:0];
  end

  assign host_point_we  = start[HOST] || step[HOST];
  assign host_point_new = point_new[HOST];
  assign dram_point_we  = start[DRAM] || step[DRAM];
  assign dram_point_new = point_new[DRAM];
  assign host_done      = apply[HOST];
  assign dram_done      = apply[DRAM];

  // HOST RECORD
  // One seen bit per shadow code serves all eight DQ, because a host point covers the whole word.
  logic [31:0] host_seen;
  logic [31:0] host_fail [8];
  logic        host_hit;
  logic [31:0] host_code;

  assign host_hit  = recording[HOST] && host_point_valid && host_point_tag[7:5] == eval_vref;
  assign host_code = 32'd1 << host_point_tag[4:0];

  always_ff @(posedge clk) begin
    if (start[HOST]) begin
      host_seen <= '0;
      for (int dq = 0; dq < 8; dq++) begin
        host_fail[dq] <= '0;
      end
    end else if (host_hit) begin
      host_seen <= host_seen | host_code;
      for (int dq = 0; dq < 8; dq++) begin
        if (host_point_counts[8*dq +: 8] != 8'd0) begin
          host_fail[dq] <= host_fail[dq] | host_code;
        end
      end
    end
  end

  // DRAM RECORD
  logic [31:0] dram_seen [4];
  logic [31:0] dram_fail [16];
  logic [3:0]  lane_hit;
  logic [31:0] lane_code [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_hit
    assign lane_hit[lane]  = recording[DRAM] && lane_point_valid[lane] && lane_point_tag[8*lane+5 +: 3] == eval_vref;
    assign lane_code[lane] = 32'd1 << lane_point_tag[8*lane +: 5];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (start[DRAM]) begin
        dram_seen[lane] <= '0;
        for (int dq = 0; dq < 4; dq++) begin
          dram_fail[4*lane+dq] <= '0;
        end
      end else if (lane_hit[lane]) begin
        dram_seen[lane] <= dram_seen[lane] | lane_code[lane];
        for (int dq = 0; dq < 4; dq++) begin
          if (lane_point_counts[12*lane+3*dq +: 3] != 3'd0) begin
            dram_fail[4*lane+dq] <= dram_fail[4*lane+dq] | lane_code[lane];
          end
        end
      end
    end
  end

  // EVALUATION
  // Each cycle takes one DQ. Its passing codes are registered, and the next cycle finds the lowest
  // and highest of them and records whether the main code moves up or down.
  function automatic logic [1:0] verdict(input logic [31:0] pass);
    logic [4:0] low;
    logic [4:0] high;
    logic [5:0] sum;
    low  = '0;
    high = '0;
    for (int code = 31; code >= 0; code--) begin
      if (pass[code]) begin
        low = 5'(code);
      end
    end
    for (int code = 0; code < 32; code++) begin
      if (pass[code]) begin
        high = 5'(code);
      end
    end
    sum = {1'b0, low} + {1'b0, high};
    return {pass != '0 && sum >= 6'd34, pass != '0 && sum <= 6'd31};
  endfunction

  logic [31:0] host_pass;
  logic [7:0]  host_up;
  logic [7:0]  host_down;
  logic [31:0] dram_pass;
  logic [15:0] dram_up;
  logic [15:0] dram_down;

  always_ff @(posedge clk) begin
    if (evaluating[HOST]) begin
      host_pass <= host_seen & ~host_fail[eval_index[HOST][2:0]];
      if (eval_index[HOST] != 5'd0) begin
        {host_up[eval_index[HOST][2:0] - 3'd1], host_down[eval_index[HOST][2:0] - 3'd1]} <= verdict(host_pass);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evaluating[DRAM]) begin
      dram_pass <= dram_seen[eval_index[DRAM][3:2]] & ~dram_fail[eval_index[DRAM][3:0]];
      if (eval_index[DRAM] != 5'd0) begin
        {dram_up[eval_index[DRAM][3:0] - 4'd1], dram_down[eval_index[DRAM][3:0] - 4'd1]} <= verdict(dram_pass);
      end
    end
  end

  // CODE UPDATE
  function automatic logic [5:0] nudge(input logic [5:0] code, input logic up, input logic down);
    if (up && code != 6'd63) begin
      return code + 6'd1;
    end
    if (down && code != 6'd0) begin
      return code - 6'd1;
    end
    return code;
  endfunction

  for (genvar dq = 0; dq < 8; dq++) begin : g_host_code
    assign host_dly_new[6*dq +: 6] = nudge(host_dly_cur[6*dq +: 6], host_up[dq], host_down[dq]);
  end

  for (genvar dq = 0; dq < 16; dq++) begin : g_dram_code
    assign dram_dly_new[6*dq +: 6] = nudge(dram_dly_cur[6*dq +: 6], dram_up[dq], dram_down[dq]);
  end

  // A write is made only when a code moves, so the lanes see no code request for an unchanged code.
  assign host_dly_we = apply[HOST] && host_dly_new != host_dly_cur;
  assign dram_dly_we = apply[DRAM] && dram_dly_new != dram_dly_cur;

endmodule
