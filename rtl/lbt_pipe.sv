// Two-stage register pipe for the loopback and training bus.
module lbt_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] lbt_in,
  output logic [143:0] lbt_out
);

  logic [143:0] lbt_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbt_stage <= '0;
      lbt_out   <= '0;
    end else begin
      lbt_stage <= lbt_in;
      lbt_out   <= lbt_stage;
    end
  end

endmodule
