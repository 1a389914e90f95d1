module emt_key_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [103:0] key_data,
  input  logic [7:0]   key_tag,
  output logic         key_ready,
  input  logic         slot_free,
  input  logic         op_next,
  input  logic [103:0] op_key,
  input  logic         op_probe,
  input  logic         op_init,
  input  logic         op_write,
  input  logic         op_override,
  input  logic         op_new,
  input  logic         op_entry_valid,
  input  logic [1:0]   op_table,
  input  logic [3:0]   op_way,
  output logic         op_slot,
  output logic         accept,
  output logic         lookup_e0,
  output logic         operation_e0,
  output logic [103:0] key_e0,
  output logic [7:0]   tag_e0,
  output logic         probe_e0,
  output logic         init_e0,
  output logic         write_e0,
  output logic         override_e0,
  output logic         new_e0,
  output logic         entry_valid_e0,
  output logic [1:0]   table_e0,
  output logic [3:0]   way_e0
);

  logic key_clk;

  assign accept = key_valid & key_ready;

  // port and slot control, ungated
  always_ff @(posedge clk) begin
    key_ready <= rst_early_n & slot_free;
    op_slot <= rst_n & op_next;
    lookup_e0 <= rst_n & accept;
    operation_e0 <= rst_n & op_slot;
  end

  // west-edge leaf gate for key and tag
  emt_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept | op_slot),
    .test_enable (scan_en),
    .gclk        (key_clk)
  );

  // an operation takes the slot of a key
  always_ff @(posedge key_clk) begin
    key_e0 <= op_slot ? op_key : key_data;
    tag_e0 <= key_tag;
    probe_e0 <= op_probe;
    init_e0 <= op_init;
    write_e0 <= op_write;
    override_e0 <= op_slot & op_override;
    new_e0 <= op_new;
    entry_valid_e0 <= op_entry_valid;
    table_e0 <= op_table;
    way_e0 <= op_way;
  end

endmodule
