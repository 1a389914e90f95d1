module emt_bridge_core (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  input  logic         request,
  input  logic         request_stat,
  output logic         request_ack,
  output logic         reply_served,
  output logic [31:0]  reply_value,
  output logic         cmd_start,
  output logic         stat_start,
  input  logic [31:0]  stat_value,
  input  logic         cmd_done,
  input  logic [3:0]   done_code,
  input  logic [1:0]   done_table,
  input  logic [3:0]   done_way,
  input  logic [7:0]   done_set,
  input  logic [127:0] done_entry,
  output logic         completion,
  output logic [3:0]   completion_code,
  output logic [1:0]   completion_table,
  output logic [3:0]   completion_way,
  output logic [7:0]   completion_set,
  output logic [127:0] completion_entry,
  input  logic         completion_ack
);

  logic request_seen;
  logic completion_ack_seen;
  logic take;
  logic stat_pending;
  logic running;
  logic result_held;
  logic result_load;
  logic result_raise;
  logic command_busy;

  // levels from the register side
  emt_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  emt_sync u_completion_ack_sync (
    .clk (core_clk),
    .d   (completion_ack),
    .q   (completion_ack_seen)
  );

  // take a command or a statistics read
  assign take = request_seen & ~request_ack & ~stat_pending & ~completion_ack_seen & core_ready & core_rst_n;
  assign cmd_start = take & ~request_stat;
  assign stat_start = take & request_stat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_pending <= 1'b0;
    end else begin
      stat_pending <= stat_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else if (cmd_start) begin
      running <= 1'b1;
    end else if (cmd_done) begin
      running <= 1'b0;
    end
  end

  // The acknowledge stays up while the command runs and its completion is
  // open, so a register side that was reset meanwhile sees the core busy.
  // It resets to 1: a request met during a core reset is answered as not
  // served, and the register side lowers it and tries again once READY is up.
  assign command_busy = running | result_held | completion | completion_ack_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_ack <= 1'b1;
    end else if (cmd_start | stat_pending) begin
      request_ack <= 1'b1;
    end else if (~request_seen & ~command_busy) begin
      request_ack <= 1'b0;
    end
  end

  // reply words, loaded only while the acknowledge is low
  always_ff @(posedge core_clk) begin
    if (!request_ack) begin
      reply_served <= core_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stat_pending) begin
      reply_value <= stat_value;
    end
  end

  // result, held until the register side has lowered the request
  // A result met while a register reset holds completion_ack up is dropped.
  assign result_load = cmd_done & ~completion_ack_seen;
  assign result_raise = result_held & ~request_seen & ~completion_ack_seen & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_held <= 1'b0;
    end else if (result_load) begin
      result_held <= 1'b1;
    end else if (result_raise) begin
      result_held <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_load) begin
      completion_code <= done_code;
      completion_table <= done_table;
      completion_way <= done_way;
      completion_set <= done_set;
      completion_entry <= done_entry;
    end
  end

  // The completion level has no reset. A raised completion stays up through a
  // core reset until the register side answers, so it never shows a pulse.
  always_ff @(posedge core_clk) begin
    completion <= result_raise | (completion & ~completion_ack_seen);
  end

endmodule
