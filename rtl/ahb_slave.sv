// AHB-Lite slave of the register port, one word transfer at a time.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,     // NONSEQ and SEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // INTERRUPT
  input  logic        irq_in,
  output logic        irq,

  // REQUEST TO THE BRIDGE
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        hclk_down
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        take;
  logic        refuse;

  assign take   = hsel && hready && htrans[1] && ready_q;
  assign refuse = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || hclk_down;

  // DATA PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      ready_q   <= 1'b1;
      resp_q    <= 1'b0;
      rdata_q   <= '0;
      cmd_write <= 1'b0;
      cmd_addr  <= '0;
    end else begin
      rdata_q <= '0;
      case (state)
        DATA: begin
          state <= WAIT;
        end

        WAIT: begin
          if (rsp_valid && rsp_error) begin
            state  <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (rsp_valid) begin
            state   <= IDLE;
            ready_q <= 1'b1;
            if (!cmd_write) begin
              rdata_q <= rsp_rdata;
            end
          end
        end

        ERROR_FIRST: begin
          state   <= ERROR_LAST;
          ready_q <= 1'b1;
        end

        default: begin
          resp_q <= 1'b0;
          if (take && refuse) begin
            state     <= ERROR_FIRST;
            ready_q   <= 1'b0;
            resp_q    <= 1'b1;
          end else if (take) begin
            state     <= DATA;
            ready_q   <= 1'b0;
            cmd_write <= hwrite;
            cmd_addr  <= haddr[15:2];
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The reset also forces the outputs idle, because the bus expects HREADYOUT high as soon as HRESETn is low,
  // before an fclk edge has sampled it.
  assign hreadyout = ready_q || !rst_n;
  assign hresp     = resp_q && rst_n;
  assign hrdata    = rst_n ? rdata_q : 32'h0;

  // Write data is only on the bus in the first data cycle, so the bridge takes it from the pins.
  assign cmd_valid = (state == DATA);
  assign cmd_wdata = hwdata;

  // INTERRUPT RETIMING
  sync_2ff #(.WIDTH(1)) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_in),
    .q     (irq)
  );

endmodule
