// Rank steering between the host port and the four lane FIFOs.
module rank_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic         wr_rank,
  input  logic [63:0]  wr_data,
  input  logic         rd_req,
  input  logic         rd_rank,
  output logic         rd_valid,
  output logic [63:0]  rd_data,
  output logic [3:0]   lane_wr_push,
  output logic [127:0] lane_wr_data,
  output logic [3:0]   lane_wr_phase,
  input  logic [19:0]  lane_wr_space,
  output logic [3:0]   lane_rd_pop,
  output logic [3:0]   lane_rd_flush,
  input  logic [127:0] lane_rd_data,
  input  logic [3:0]   lane_rd_valid,
  input  logic [3:0]   lane_rd_idle,
  input  logic [3:0]   lane_rd_error,
  output logic         wr_drop,
  output logic         rd_underflow,
  output logic [1:0]   resync,
  output logic [1:0]   resync_done,
  output logic [3:0]   lane_error
);

  // LANE INPUT REGISTERS
  logic [127:0] rd_data_in;
  logic [3:0]   rd_valid_in;
  logic [3:0]   rd_idle_in;
  logic [19:0]  wr_space_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_in <= '0;
      rd_idle_in  <= '0;
      lane_error  <= '0;
      wr_space_in <= '0;
    end else begin
      rd_valid_in <= lane_rd_valid;
      rd_idle_in  <= lane_rd_idle;
      lane_error  <= lane_rd_error;
      wr_space_in <= lane_wr_space;
    end
  end

  always_ff @(posedge clk) begin
    rd_data_in <= lane_rd_data;
  end

  // WRITE CREDITS
  // A push leaving lane_wr_push in cycle p shows in wr_space_in from cycle p + 3 (lane input
  // register, lane wr_space register, top input register), so the pushes of the last three
  // cycles are subtracted from the space the lane reports.
  logic [3:0] push_old1;
  logic [3:0] push_old2;
  logic [3:0] lane_credit;
  logic [1:0] rank_credit;
  logic       wr_send;
  logic [3:0] push_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    logic [1:0] unseen;

    assign unseen = {1'b0, lane_wr_push[lane]} + {1'b0, push_old1[lane]} + {1'b0, push_old2[lane]};
    assign lane_credit[lane] = wr_space_in[5*lane +: 5] > {3'd0, unseen};
  end

  assign rank_credit[0] = lane_credit[0] && lane_credit[1];
  assign rank_credit[1] = lane_credit[2] && lane_credit[3];
  assign wr_send   = wr_valid && rank_credit[wr_rank];
  assign push_next = {{2{wr_send && wr_rank}}, {2{wr_send && !wr_rank}}};

  // WRITE OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wr_push  <= '0;
      lane_wr_phase <= '0;
      push_old1     <= '0;
      push_old2     <= '0;
      wr_drop       <= 1'b0;
    end else begin
      lane_wr_push  <= push_next;
      lane_wr_phase <= ~lane_wr_phase;
      push_old1     <= lane_wr_push;
      push_old2     <= push_old1;
      wr_drop       <= wr_valid && !wr_send;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_wr_data
    always_ff @(posedge clk) begin
      if (push_next[lane]) begin
        lane_wr_data[32*lane +: 32] <= wr_data[32*(lane%2) +: 32];
      end
    end
  end

  // RANK READ STATE
  logic [1:0] resync_next;
  logic [2:0] idle_count [2];

  for (genvar rank = 0; rank < 2; rank++) begin : g_rank
    logic error_seen;
    logic both_idle;
    logic window_done;

    assign error_seen  = lane_error[2*rank] || lane_error[2*rank+1];
    assign both_idle   = rd_idle_in[2*rank] && rd_idle_in[2*rank+1];
    assign window_done = resync[rank] && both_idle && idle_count[rank] == 3'd7;

    always_comb begin
      resync_next[rank] = resync[rank];
      if (!resync[rank] && error_seen) begin
        resync_next[rank] = 1'b1;
      end else if (window_done) begin
        resync_next[rank] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resync[rank]      <= 1'b0;
        resync_done[rank] <= 1'b0;
        idle_count[rank]  <= '0;
      end else begin
        resync[rank]      <= resync_next[rank];
        resync_done[rank] <= window_done;
        if (resync[rank] && both_idle && !window_done) begin
          idle_count[rank] <= idle_count[rank] + 3'd1;
        end else begin
          idle_count[rank] <= '0;
        end
      end
    end
  end

  // READ POP REGISTERS
  logic rd_take;

  assign rd_take = rd_req && !resync[rd_rank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rd_pop   <= '0;
      lane_rd_flush <= '0;
    end else begin
      lane_rd_pop   <= {{2{rd_take && rd_rank}}, {2{rd_take && !rd_rank}}};
      lane_rd_flush <= {{2{resync_next[1]}}, {2{resync_next[0]}}};
    end
  end

  // READ SLOT TRACKING
  // Stage 4 lines up with the lanes' answer in the input registers. A request refused during a
  // resynchronization pops nothing, so its lanes return no rd_valid and the slot underflows.
  logic [4:1] slot_req;
  logic [4:1] slot_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_req <= '0;
    end else begin
      slot_req <= {slot_req[3:1], rd_req};
    end
  end

  always_ff @(posedge clk) begin
    slot_rank <= {slot_rank[3:1], rd_rank};
  end

  // READ MUX REGISTERS
  logic slot_both_valid;

  assign slot_both_valid = slot_rank[4] ? (rd_valid_in[3] && rd_valid_in[2])
                                        : (rd_valid_in[1] && rd_valid_in[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      rd_underflow <= 1'b0;
    end else begin
      rd_valid     <= slot_req[4] && slot_both_valid;
      rd_underflow <= slot_req[4] && !slot_both_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= slot_rank[4] ? rd_data_in[127:64] : rd_data_in[63:0];
  end

endmodule
