module emt_host (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_rst_early_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  output logic         cmd_start,
  output logic [2:0]   cmd_opcode,
  output logic [103:0] cmd_key,
  output logic [22:0]  cmd_action,
  output logic [1:0]   cmd_table,
  output logic [3:0]   cmd_way,
  output logic [7:0]   cmd_set,
  input  logic         cmd_done,
  input  logic [3:0]   done_code,
  input  logic [1:0]   done_table,
  input  logic [3:0]   done_way,
  input  logic [7:0]   done_set,
  input  logic [127:0] done_entry,
  output logic         stat_start,
  output logic [2:0]   stat_index,
  input  logic [31:0]  stat_value
);

  // request handshake
  logic         request;
  logic         request_stat;
  logic [2:0]   request_code;
  logic [103:0] request_key;
  logic [22:0]  request_action;
  logic [1:0]   request_table;
  logic [3:0]   request_way;
  logic [7:0]   request_set;
  logic         request_ack;
  logic         reply_served;
  logic [31:0]  reply_value;

  // completion handshake
  logic         completion;
  logic [3:0]   completion_code;
  logic [1:0]   completion_table;
  logic [3:0]   completion_way;
  logic [7:0]   completion_set;
  logic [127:0] completion_entry;
  logic         completion_ack;

  emt_reg_block u_reg_block (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_rst_early_n  (reg_rst_early_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_ready       (core_ready),
    .request          (request),
    .request_stat     (request_stat),
    .request_code     (request_code),
    .request_key      (request_key),
    .request_action   (request_action),
    .request_table    (request_table),
    .request_way      (request_way),
    .request_set      (request_set),
    .request_ack      (request_ack),
    .reply_served     (reply_served),
    .reply_value      (reply_value),
    .completion       (completion),
    .completion_code  (completion_code),
    .completion_table (completion_table),
    .completion_way   (completion_way),
    .completion_set   (completion_set),
    .completion_entry (completion_entry),
    .completion_ack   (completion_ack)
  );

  emt_bridge_core u_bridge_core (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .request          (request),
    .request_stat     (request_stat),
    .request_ack      (request_ack),
    .reply_served     (reply_served),
    .reply_value      (reply_value),
    .cmd_start        (cmd_start),
    .stat_start       (stat_start),
    .stat_value       (stat_value),
    .cmd_done         (cmd_done),
    .done_code        (done_code),
    .done_table       (done_table),
    .done_way         (done_way),
    .done_set         (done_set),
    .done_entry       (done_entry),
    .completion       (completion),
    .completion_code  (completion_code),
    .completion_table (completion_table),
    .completion_way   (completion_way),
    .completion_set   (completion_set),
    .completion_entry (completion_entry),
    .completion_ack   (completion_ack)
  );

  // request words reach the core unregistered, held while the request is up
  assign cmd_opcode = request_code;
  assign stat_index = request_code;
  assign cmd_key = request_key;
  assign cmd_action = request_action;
  assign cmd_table = request_table;
  assign cmd_way = request_way;
  assign cmd_set = request_set;

endmodule
