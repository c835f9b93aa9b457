// Host port input and output registers.
module host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] host_wr_data,
  input  logic [63:0] host_wr_shadow,
  input  logic        host_wr_valid,
  input  logic        host_wr_rank,
  input  logic        host_rd_req,
  input  logic        host_rd_rank,
  output logic [63:0] host_rd_data,
  output logic        host_rd_valid,
  output logic [63:0] wr_data,
  output logic [63:0] wr_shadow,
  output logic        wr_valid,
  output logic        wr_rank,
  output logic        rd_req,
  output logic        rd_rank,
  input  logic [63:0] rd_data,
  input  logic        rd_valid
);

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      rd_req   <= 1'b0;
    end else begin
      wr_valid <= host_wr_valid;
      rd_req   <= host_rd_req;
    end
  end

  always_ff @(posedge clk) begin
    wr_data   <= host_wr_data;
    wr_shadow <= host_wr_shadow;
    wr_rank   <= host_wr_rank;
    rd_rank   <= host_rd_rank;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rd_valid <= 1'b0;
      host_rd_data  <= '0;
    end else begin
      host_rd_valid <= rd_valid;
      host_rd_data  <= rd_valid ? rd_data : '0;
    end
  end

endmodule
