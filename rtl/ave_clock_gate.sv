// Clock gate

module ave_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  logic enable_latched;

  // open the latch while the clock is low so the enable cannot glitch the gated clock
  always_latch begin
    if (!clk) enable_latched = enable | test_en;
  end

  assign gated_clk = clk & enable_latched;

endmodule
