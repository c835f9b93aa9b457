// Reset synchronizer whose output never asserts, as if its reset input were cut, so the flops behind it start unknown.
// expect bad host_dly_code
// expect bad dram0_wr_valid
// expect bad ahb_irq
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
