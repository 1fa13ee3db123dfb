// Clock gate, synthesis view

// Replaces rtl/ave_clock_gate.sv in synthesis, so that every gate is the kit's
// integrated clock-gating cell with its test enable on scan_en.
module ave_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gated_clk)
  );

endmodule
