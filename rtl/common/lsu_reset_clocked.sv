module lsu_reset_clocked (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assertion and release both taken on the clock
  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // scan modes drive the reset straight from the pin
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
