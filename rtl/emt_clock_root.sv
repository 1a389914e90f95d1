module emt_clock_root (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic scan_en,
  input  logic pipeline_next,
  input  logic update_next,
  input  logic filter_next,
  input  logic statistics_next,
  output logic pipeline_clk,
  output logic update_clk,
  output logic filter_clk,
  output logic statistics_clk
);

  logic pipeline_active;
  logic update_active;
  logic filter_active;
  logic statistics_active;
  logic in_reset;

  // enable registers, placed beside the gates
  always_ff @(posedge clk) begin
    pipeline_active <= rst_n & pipeline_next;
    update_active <= rst_n & update_next;
    filter_active <= rst_n & filter_next;
    statistics_active <= rst_n & statistics_next;
  end

  // every root gate stays open while the core is in reset
  assign in_reset = ~(rst_n & rst_early_n);

  emt_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_active | in_reset),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  emt_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_active | in_reset),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  emt_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_active | in_reset),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  emt_clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (statistics_active | in_reset),
    .test_enable (scan_en),
    .gclk        (statistics_clk)
  );

endmodule
