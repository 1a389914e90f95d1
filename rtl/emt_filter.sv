module emt_filter #(
  parameter int ROW_BITS = 8,
  parameter int FILTER_BITS = 6,
  parameter int COLUMN_BITS = $clog2(FILTER_BITS)
) (
  input  logic                   pipeline_clk,
  input  logic                   filter_clk,
  input  logic                   scan_en,
  input  logic [ROW_BITS-1:0]    row0_e1,
  input  logic [4:0]             column0_e1,
  input  logic [ROW_BITS-1:0]    row1_e1,
  input  logic [4:0]             column1_e1,
  input  logic                   set_e1,
  input  logic [1:0]             clear,
  input  logic [ROW_BITS-1:0]    clear_row,
  input  logic [COLUMN_BITS-1:0] clear_column,
  input  logic                   clear_all,
  output logic                   hit_e2
);

  logic [FILTER_BITS-1:0] column0_select;
  logic [FILTER_BITS-1:0] column1_select;
  logic [FILTER_BITS-1:0] clear_mask;
  logic                   bit0;
  logic                   bit1;

  // column (c x FILTER_BITS) >> 5, one-hot
  function automatic logic [FILTER_BITS-1:0] column_select(input logic [4:0] hash);
    return FILTER_BITS'(1) << ((10'(hash) * 10'(FILTER_BITS)) >> 5);
  endfunction

  assign column0_select = column_select(column0_e1);
  assign column1_select = column_select(column1_e1);
  assign clear_mask = clear_all ? '1 : FILTER_BITS'(1) << clear_column;

  // a new entry sets its bits as it passes, counter work clears them
  emt_filter_segment #(
    .ROW_BITS    (ROW_BITS),
    .FILTER_BITS (FILTER_BITS)
  ) u_segment0 (
    .clk          (filter_clk),
    .scan_en      (scan_en),
    .read_row     (row0_e1),
    .read_column  (column0_select),
    .read_bit     (bit0),
    .write_enable (set_e1 | clear[0]),
    .write_row    (set_e1 ? row0_e1 : clear_row),
    .write_mask   (set_e1 ? column0_select : clear_mask),
    .write_value  (set_e1)
  );

  emt_filter_segment #(
    .ROW_BITS    (ROW_BITS),
    .FILTER_BITS (FILTER_BITS)
  ) u_segment1 (
    .clk          (filter_clk),
    .scan_en      (scan_en),
    .read_row     (row1_e1),
    .read_column  (column1_select),
    .read_bit     (bit1),
    .write_enable (set_e1 | clear[1]),
    .write_row    (set_e1 ? row1_e1 : clear_row),
    .write_mask   (set_e1 ? column1_select : clear_mask),
    .write_value  (set_e1)
  );

  always_ff @(posedge pipeline_clk) begin
    hit_e2 <= bit0 & bit1;
  end

endmodule
