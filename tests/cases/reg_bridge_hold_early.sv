// Register bridge whose hold-off after an hclk reset ends one hclk early.
module reg_bridge (
  // FCLK SIDE
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [15:2] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,
  output logic        hclk_down,  // hclk domain in reset as seen in fclk

  // HCLK SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        bus_valid,
  output logic        bus_write,  // held from bus_valid until the next access
  output logic [15:2] bus_addr,   // held from bus_valid until the next access
  output logic [31:0] bus_wdata,  // held from bus_valid until the next access
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  // CROSSING SIGNALS
  logic        request;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // FCLK VIEW OF THE HCLK SIDE
  logic       ack_seen;
  logic       hclk_up_seen;
  logic [1:0] fclk_settle;   // both synchronizers hold their reset value for two edges
  logic       fclk_up;
  logic       hclk_ready;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  sync_2ff #(.WIDTH(1)) u_hclk_reset_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (hrst_n),
    .q     (hclk_up_seen)
  );

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      fclk_settle <= '0;
    end else begin
      fclk_settle <= {fclk_settle[0], 1'b1};
    end
  end

  assign fclk_up    = fclk_settle[0];
  assign hclk_down  = fclk_settle[1] && !hclk_up_seen;
  assign hclk_ready = fclk_settle[1] && hclk_up_seen;

  // FCLK REQUEST
  logic pending;

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (cmd_valid) begin
        pending <= 1'b1;
        request <= hclk_ready && !ack_seen;
      end else if (rsp_valid) begin
        pending <= 1'b0;
        request <= 1'b0;
      end else if (pending && !request && hclk_ready && !ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  // The request fields cross as held data and are never reset, so an fclk reset cannot change them under a
  // sampling hclk edge.
  always_ff @(posedge fclk) begin
    if (cmd_valid) begin
      request_write <= cmd_write;
      request_addr  <= cmd_addr;
      request_wdata <= cmd_wdata;
    end
  end

  // An hclk reset ends a waiting transfer with an error.
  assign rsp_valid = pending && (hclk_down || (request && ack_seen));
  assign rsp_error = hclk_down || answer_error;
  assign rsp_rdata = answer_rdata;

  // HCLK VIEW OF THE FCLK SIDE
  logic request_seen;
  logic fclk_up_seen;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff #(.WIDTH(1)) u_fclk_up_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (fclk_up),
    .q     (fclk_up_seen)
  );

  // HOLD-OFF AFTER AN HCLK RESET
  // A request raised just before the fclk side saw the reset is refused and dropped there within four fclk
  // edges of the reset. No request is served for 40 hclk cycles after the reset, so such a request is gone by
  // then, while one whose reset was too short for the fclk side to see is still up and is served.
  logic [5:0] hold_count;
  logic       serve_ok;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hold_count <= 6'd1;
      serve_ok   <= 1'b0;
    end else if (!serve_ok) begin
      hold_count <= hold_count + 6'd1;
      serve_ok   <= (hold_count == 6'd39);
    end
  end

  // HCLK ACCESS
  logic busy;
  logic drop;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bus_valid   <= 1'b0;
      bus_write   <= 1'b0;
      bus_addr    <= '0;
      bus_wdata   <= '0;
      busy        <= 1'b0;
      drop        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      bus_valid <= 1'b0;

      if (!busy && !acknowledge && serve_ok && fclk_up_seen && request_seen) begin
        bus_valid <= 1'b1;
        bus_write <= request_write;
        bus_addr  <= request_addr;
        bus_wdata <= request_wdata;
        busy      <= 1'b1;
        drop      <= 1'b0;
      end else if (busy && bus_done) begin
        busy        <= 1'b0;
        acknowledge <= fclk_up_seen && !drop;
      end else if (busy && !fclk_up_seen) begin
        drop <= 1'b1;
      end

      if (acknowledge && (!request_seen || !fclk_up_seen)) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The answer is held until the next access ends and is not reset, so an hclk reset cannot change it
  // while the fclk side samples it.
  always_ff @(posedge hclk) begin
    if (busy && bus_done) begin
      answer_error <= bus_error;
      answer_rdata <= bus_rdata;
    end
  end

endmodule
