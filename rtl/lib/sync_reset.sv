module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assertion is synchronized too, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // held deasserted in test mode so that shifting never resets a register
  assign rst_n = stage2 | test_mode;

endmodule
