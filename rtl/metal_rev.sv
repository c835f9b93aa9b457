// Metal revision byte, one pair of tie cells for each bit.
module metal_rev (
  output logic [7:0] revision
);

  // Each bit is wired to one cell of its pair, and the other cell stays in the layout unconnected beside it, so a
  // new revision is a change of metal and vias alone. Both cells are kept through synthesis and layout.
  localparam logic [7:0] REVISION = 8'h31;

  logic [7:0] high;
  logic [7:0] low;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high[b])
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low[b])
    );

    assign revision[b] = REVISION[b] ? high[b] : low[b];
  end

endmodule
