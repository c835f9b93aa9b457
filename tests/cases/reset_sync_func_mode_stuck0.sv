// Reset synchronizer whose func_mode inverter output is stuck at 0, its input held at 1.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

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
  // The output mux is built from kit NAND gates so that each input passes through a gate whose other input is
  // constant in its mode. An inferred mux was mapped with a consensus term that let the raw reset reach the flops
  // past the synchronizer in functional mode.
  logic func_mode;
  logic pin_term_n;
  logic held_term_n;

  INVx1_ASAP7_75t_R u_func_mode (
    .A (1'b1),
    .Y (func_mode)
  );

  NAND2x1_ASAP7_75t_R u_pin_term (
    .A (scan_mode),
    .B (rst_n_in),
    .Y (pin_term_n)
  );

  NAND2x1_ASAP7_75t_R u_held_term (
    .A (func_mode),
    .B (held),
    .Y (held_term_n)
  );

  NAND2x1_ASAP7_75t_R u_out (
    .A (pin_term_n),
    .B (held_term_n),
    .Y (rst_n_out)
  );

endmodule
