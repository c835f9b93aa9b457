// Reset synchronizer with asynchronous assertion and a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;
  logic func_mode;
  logic bypass_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // SCAN BYPASS
  // Kit cells keep the raw reset behind a gate whose output is constant in functional mode. An inferred mux was
  // mapped with a consensus term that let the raw reset reach the flops past the synchronizer.
  INVx1_ASAP7_75t_R u_func_mode (
    .A (scan_mode),
    .Y (func_mode)
  );

  OR2x2_ASAP7_75t_R u_bypass (
    .A (rst_n_in),
    .B (func_mode),
    .Y (bypass_n)
  );

  AND2x2_ASAP7_75t_R u_out (
    .A (held),
    .B (bypass_n),
    .Y (rst_n_out)
  );

endmodule
