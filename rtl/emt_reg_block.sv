module emt_reg_block (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_rst_early_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         core_ready,
  output logic         request,
  output logic         request_stat,
  output logic [2:0]   request_code,
  output logic [103:0] request_key,
  output logic [22:0]  request_action,
  output logic [1:0]   request_table,
  output logic [3:0]   request_way,
  output logic [7:0]   request_set,
  input  logic         request_ack,
  input  logic         reply_served,
  input  logic [31:0]  reply_value,
  input  logic         completion,
  input  logic [3:0]   completion_code,
  input  logic [1:0]   completion_table,
  input  logic [3:0]   completion_way,
  input  logic [7:0]   completion_set,
  input  logic [127:0] completion_entry,
  output logic         completion_ack
);

  localparam logic [31:0] ID_VALUE = 32'h454D_5401;

  localparam logic [13:0] ID_WORD = 14'h00;
  localparam logic [13:0] STATUS_WORD = 14'h01;
  localparam logic [13:0] KEY0_WORD = 14'h04;
  localparam logic [13:0] KEY1_WORD = 14'h05;
  localparam logic [13:0] KEY2_WORD = 14'h06;
  localparam logic [13:0] KEY3_WORD = 14'h07;
  localparam logic [13:0] ACTION_WORD = 14'h08;
  localparam logic [13:0] LOCATION_WORD = 14'h09;
  localparam logic [13:0] COMMAND_WORD = 14'h0A;
  localparam logic [13:0] READBACK0_WORD = 14'h0C;
  localparam logic [13:0] READBACK1_WORD = 14'h0D;
  localparam logic [13:0] READBACK2_WORD = 14'h0E;
  localparam logic [13:0] READBACK3_WORD = 14'h0F;

  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_DELETE = 3'd2;
  localparam logic [2:0] OP_MOVE = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [3:0] CODE_READ_DONE = 4'd5;
  localparam logic [3:0] CODE_ABORTED = 4'd9;

  logic         ready_seen;
  logic         request_ack_seen;
  logic         completion_seen;

  logic [13:0]  word;
  logic         select_id;
  logic         select_status;
  logic         select_key0;
  logic         select_key1;
  logic         select_key2;
  logic         select_key3;
  logic         select_action;
  logic         select_location;
  logic         select_command;
  logic         select_readback0;
  logic         select_readback1;
  logic         select_readback2;
  logic         select_readback3;
  logic         select_stat;

  logic         access;
  logic         write_access;
  logic         command_write;
  logic         stat_read;
  logic         through_core;

  logic [103:0] key;
  logic [22:0]  action;
  logic [1:0]   location_table;
  logic [3:0]   location_way;
  logic [7:0]   location_set;
  logic [3:0]   key_written;
  logic         action_written;
  logic         location_written;

  logic [2:0]   opcode;
  logic         keys_staged;
  logic         location_valid;
  logic         command_valid;

  logic         handshakes_idle;
  logic         launch_ready;
  logic         command_ready;
  logic         command_abort;
  logic         raise;
  logic         waiting;
  logic         served_now;
  logic         respond;

  logic         record;
  logic         expecting;
  logic         settled;
  logic         busy;
  logic [3:0]   status_code;
  logic [1:0]   status_table;
  logic [3:0]   status_way;
  logic [7:0]   status_set;
  logic [127:0] readback;

  logic [31:0]  status_value;
  logic [31:0]  register_value;
  logic [31:0]  read_value;

  // levels from the core side
  emt_sync u_ready_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (ready_seen)
  );

  emt_sync u_request_ack_sync (
    .clk (reg_clk),
    .d   (request_ack),
    .q   (request_ack_seen)
  );

  emt_sync u_completion_sync (
    .clk (reg_clk),
    .d   (completion),
    .q   (completion_seen)
  );

  // address decode
  assign word = reg_addr[15:2];
  assign select_id = word == ID_WORD;
  assign select_status = word == STATUS_WORD;
  assign select_key0 = word == KEY0_WORD;
  assign select_key1 = word == KEY1_WORD;
  assign select_key2 = word == KEY2_WORD;
  assign select_key3 = word == KEY3_WORD;
  assign select_action = word == ACTION_WORD;
  assign select_location = word == LOCATION_WORD;
  assign select_command = word == COMMAND_WORD;
  assign select_readback0 = word == READBACK0_WORD;
  assign select_readback1 = word == READBACK1_WORD;
  assign select_readback2 = word == READBACK2_WORD;
  assign select_readback3 = word == READBACK3_WORD;
  assign select_stat = (word[13:3] == 11'd2) & (word[2:0] != 3'd7);

  // nothing starts on the edge where the internal reset begins or ends
  assign access = reg_rst_n & reg_rst_early_n & reg_req & ~reg_ack;
  assign write_access = access & reg_write;
  assign command_write = write_access & select_command;
  assign stat_read = access & ~reg_write & select_stat;
  assign through_core = reg_write ? select_command : select_stat;

  // staging
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      key <= '0;
      action <= '0;
      location_table <= '0;
      location_way <= '0;
      location_set <= '0;
      key_written <= '0;
      action_written <= 1'b0;
      location_written <= 1'b0;
    end else begin
      if (write_access & select_key0) begin
        key[31:0] <= reg_wdata;
        key_written[0] <= 1'b1;
      end
      if (write_access & select_key1) begin
        key[63:32] <= reg_wdata;
        key_written[1] <= 1'b1;
      end
      if (write_access & select_key2) begin
        key[95:64] <= reg_wdata;
        key_written[2] <= 1'b1;
      end
      if (write_access & select_key3) begin
        key[103:96] <= reg_wdata[7:0];
        key_written[3] <= 1'b1;
      end
      if (write_access & select_action) begin
        action <= reg_wdata[22:0];
        action_written <= 1'b1;
      end
      if (write_access & select_location) begin
        location_table <= reg_wdata[9:8];
        location_way <= reg_wdata[15:12];
        location_set <= reg_wdata[23:16];
        location_written <= 1'b1;
      end
    end
  end

  // register-side command checks
  assign opcode = reg_wdata[2:0];
  assign keys_staged = &key_written;
  assign location_valid = ((location_table == 2'd0) & (location_way <= 4'd11))
                        | ((location_table == 2'd1) & (location_way <= 4'd1))
                        | ((location_table == 2'd2) & (location_way == 4'd0));
  assign command_valid = ((opcode == OP_INSERT) & keys_staged & action_written)
                       | ((opcode == OP_DELETE) & keys_staged)
                       | ((opcode == OP_MOVE) & keys_staged)
                       | ((opcode == OP_READ) & location_written & location_valid);

  // request launch
  assign handshakes_idle = ~request & ~request_ack_seen & ~completion_seen;
  assign launch_ready = handshakes_idle & ready_seen;
  assign command_ready = launch_ready & ~expecting;
  assign command_abort = command_write & command_ready & ~command_valid;
  assign raise = (command_write & command_ready & command_valid) | (stat_read & launch_ready);

  // The request level and its words have no reset. A register reset leaves a
  // raised request up until the core answers, so the core never sees a pulse
  // or copies a word that is changing. The words load only when idle.
  always_ff @(posedge reg_clk) begin
    request <= raise | (request & ~request_ack_seen);
  end

  always_ff @(posedge reg_clk) begin
    if (raise) begin
      request_stat <= ~reg_write;
      request_code <= reg_write ? opcode : reg_addr[4:2];
      request_key <= key;
      request_action <= action;
      request_table <= location_table;
      request_way <= location_way;
      request_set <= location_set;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      waiting <= 1'b0;
    end else if (raise) begin
      waiting <= 1'b1;
    end else if (request_ack_seen) begin
      waiting <= 1'b0;
    end
  end

  // an answer made while the core was in reset is not served, so the access retries
  assign served_now = access & waiting & request_ack_seen & reply_served;

  // completion
  // Reset to 1, so a completion that arrives during a register reset is
  // answered and dropped, and the level from the core always falls cleanly.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      completion_ack <= 1'b1;
    end else begin
      completion_ack <= completion_seen;
    end
  end

  assign record = completion_seen & ~completion_ack;

  // status
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      expecting <= 1'b0;
      status_code <= '0;
      status_table <= '0;
      status_way <= '0;
      status_set <= '0;
    end else if (record & expecting) begin
      expecting <= 1'b0;
      status_code <= completion_code;
      status_table <= completion_table;
      status_way <= completion_way;
      status_set <= completion_set;
    end else if (expecting & ~ready_seen) begin
      expecting <= 1'b0;
      status_code <= CODE_ABORTED;
      status_table <= '0;
      status_way <= '0;
      status_set <= '0;
    end else if (command_abort) begin
      status_code <= CODE_ABORTED;
      status_table <= '0;
      status_way <= '0;
      status_set <= '0;
    end else if (served_now & reg_write) begin
      expecting <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      readback <= '0;
    end else if (record & expecting & (completion_code == CODE_READ_DONE)) begin
      readback <= completion_entry;
    end
  end

  // After a register reset BUSY stays up until both handshakes have been idle,
  // unless READY is low, since a core reset has then ended any command.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settled <= 1'b0;
    end else if (handshakes_idle) begin
      settled <= 1'b1;
    end
  end

  assign busy = expecting | (ready_seen & ~settled & ~handshakes_idle);

  // read data
  assign status_value = {8'd0, status_set, status_way, 2'd0, status_table, status_code, 2'd0, busy, ready_seen};

  assign register_value = ({32{select_id}} & ID_VALUE)
                        | ({32{select_status}} & status_value)
                        | ({32{select_key0}} & key[31:0])
                        | ({32{select_key1}} & key[63:32])
                        | ({32{select_key2}} & key[95:64])
                        | ({32{select_key3}} & {24'd0, key[103:96]})
                        | ({32{select_action}} & {9'd0, action})
                        | ({32{select_location}} & {8'd0, location_set, location_way, 2'd0, location_table, 8'd0})
                        | ({32{select_readback0}} & readback[31:0])
                        | ({32{select_readback1}} & readback[63:32])
                        | ({32{select_readback2}} & readback[95:64])
                        | ({32{select_readback3}} & readback[127:96]);

  assign read_value = reg_write ? 32'd0 : (select_stat ? reply_value : register_value);

  // port
  assign respond = (access & ~through_core) | command_abort | served_now;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_early_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (respond) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_value;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
