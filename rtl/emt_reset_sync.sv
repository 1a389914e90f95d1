module emt_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_early_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assertion and release both wait for clk
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_n = test_mode ? rst_pin_n : stage3;
  assign rst_early_n = test_mode ? rst_pin_n : stage2;

endmodule
