// Reset synchronizer

module ave_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assert and release on the clock, since the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_out = stage3;

endmodule
