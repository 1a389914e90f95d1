module emt_filter_segment #(
  parameter int ROW_BITS = 8,
  parameter int FILTER_BITS = 6
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [ROW_BITS-1:0]    read_row,
  input  logic [FILTER_BITS-1:0] read_column,
  output logic                   read_bit,
  input  logic                   write_enable,
  input  logic [ROW_BITS-1:0]    write_row,
  input  logic [FILTER_BITS-1:0] write_mask,
  input  logic                   write_value
);

  localparam int ROWS = 1 << ROW_BITS;

  logic [FILTER_BITS-1:0] stored [ROWS];
  logic [FILTER_BITS-1:0] written;
  logic [FILTER_BITS-1:0] selected_row;

  assign written = {FILTER_BITS{write_value}} & write_mask;

  // one leaf gate per row, so a write clocks a single row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                   row_clk;
    logic [FILTER_BITS-1:0] row_bits;

    emt_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_enable & (write_row == ROW_BITS'(r))),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_bits <= (row_bits & ~write_mask) | written;
    end

    assign stored[r] = row_bits;
  end

  // row then column
  assign selected_row = stored[read_row];
  assign read_bit = |(selected_row & read_column);

endmodule
