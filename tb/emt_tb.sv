module emt_tb;

  import emt_model_pkg::*;

  string test_name = "registers";
  int seed = 1;
  real core_period_ns = 0.909;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.37;
  int limit_us = 20;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic [7:0] key_tag = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire key_ready;
  wire result_valid;
  wire result_hit;
  wire [1:0] result_table;
  wire [22:0] result_action;
  wire [7:0] result_tag;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  emt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_table(result_table),
    .result_action(result_action),
    .result_tag(result_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors and verdict
  int errors = 0;
  bit finishing = 0;

  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  // model state: committed tables, and during a command the states that a
  // lookup may see, in order
  emt_model committed;
  emt_model states[$];
  emt_reg_model reg_model;

  bit window_active = 0;
  int window_serial = 0;
  int seen_of[int];
  int window_slots_expected = 0;
  int window_slots_seen = 0;
  bit window_acked = 0;

  emt_stats stats;

  // core side
  longint cycle = 0;
  realtime core_edge_time = 0;
  bit judging = 0;
  bit core_ready = 0;
  bit core_pin_low = 1;
  bit core_initialising = 0;
  bit core_int_reset = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  realtime core_state_time = 0;
  int core_epoch = 0;
  int lost_keys = 0;
  int init_cycles = 0;
  bit ready_seen = 0;
  int core_closing_edge = 3;
  int max_latency = 0;
  longint accepted = 0;
  longint results = 0;
  longint window_lookups = 0;
  longint window_changes = 0;
  bit measuring = 0;
  longint stall_cycles = 0;
  longint measured_commands = 0;

  typedef struct {
    key_t key;
    logic [7:0] tag;
    longint accept_edge;
    int window;
    int preds;
    lookup_t pred[8];
  } expect_t;

  expect_t pending[$];

  // key stimulus
  localparam int FILL_IDLE = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_FOCUS = 2;

  typedef struct {
    key_t key;
    bit valid;
  } stimulus_t;

  stimulus_t stim_q[$];
  int fill_mode = FILL_IDLE;
  int fill_valid_pct = 100;
  int fill_miss_pct = 20;
  key_t fill_pool[$];
  key_t focus_key = '0;
  bit quiet_data = 0;
  logic [7:0] next_tag = 8'h00;

  // register side
  longint reg_cycle = 0;
  realtime reg_edge_time = 0;
  bit reg_judging = 0;
  bit reg_pin_low = 1;
  longint reg_fall_edge = 0;
  int reg_closing_edge = 3;
  bit req_at_edge = 0;
  bit ack_seen = 0;
  realtime reg_task_time = -1;
  bit access_is_write = 0;
  logic [31:0] held_rdata = '0;

  function automatic key_t random_key();
    return emt_hash::random_key();
  endfunction

  function automatic action_t random_action();
    logic [31:0] wide = $urandom;
    return wide[22:0];
  endfunction

  function automatic string lookup_text(lookup_t value);
    return emt_text::lookup_text(value);
  endfunction

  // clocks
  task automatic run_core_clock();
    int high_ps = int'(core_period_ns * 500.0);
    int low_ps = int'(core_period_ns * 1000.0) - high_ps;
    #(200ps);
    forever begin
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  task automatic run_reg_clock();
    int high_ps = int'(reg_period_ns * 500.0);
    int low_ps = int'(reg_period_ns * 1000.0) - high_ps;
    int phase_ps = int'(reg_phase_ns * 1000.0);
    #(phase_ps * 1ps);
    forever begin
      reg_clk = 1'b1;
      #(high_ps * 1ps);
      reg_clk = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_edge_time = $realtime;
    req_at_edge = reg_req;
  end

  // every output is a register: it may change only at its clock's edge
  always @(key_ready or result_valid or result_hit or result_table or result_action or result_tag)
    if (judging && $realtime != core_edge_time)
      error("a core_clk output changed between clock edges");

  always @(reg_ack or reg_rdata)
    if (reg_judging && $realtime != reg_edge_time)
      error("reg_ack or reg_rdata changed between reg_clk edges");

  // lookups
  function automatic void accept(key_t key, logic [7:0] tag, longint edge_number);
    expect_t entry;
    entry.key = key;
    entry.tag = tag;
    entry.accept_edge = edge_number;
    entry.window = window_active ? window_serial : -1;
    entry.preds = states.size();
    if (entry.preds > 8) $fatal(1, "too many states in one command window");
    for (int i = 0; i < entry.preds; i++) entry.pred[i] = states[i].lookup(key);
    stats.lookup(states, key);
    pending.push_back(entry);
    accepted++;
  endfunction

  function automatic void compare(expect_t entry, longint edge_number, lookup_t got, logic [7:0] tag);
    int latency = int'(edge_number - entry.accept_edge);
    bit matched = 0;
    results++;
    if (latency > max_latency) max_latency = latency;
    if (latency != 5)
      error($sformatf("result of key %h (tag %h) accepted at edge %0d came %0d edges later, not 5",
                      entry.key, entry.tag, entry.accept_edge, latency));
    if (tag != entry.tag)
      error($sformatf("result_tag %h, expected %h for key %h accepted at edge %0d",
                      tag, entry.tag, entry.key, entry.accept_edge));
    if (entry.window < 0 || entry.preds == 1) begin
      matched = got == entry.pred[0];
    end else begin
      int from = seen_of.exists(entry.window) ? seen_of[entry.window] : 0;
      window_lookups++;
      for (int i = from; i < entry.preds && !matched; i++)
        if (got == entry.pred[i]) begin
          matched = 1;
          seen_of[entry.window] = i;
          if (got != entry.pred[0]) window_changes++;
        end
    end
    if (!matched) begin
      string allowed = lookup_text(entry.pred[0]);
      for (int i = 1; i < entry.preds; i++) allowed = {allowed, " or ", lookup_text(entry.pred[i])};
      error($sformatf("key %h accepted at edge %0d: got %s, expected %s",
                      entry.key, entry.accept_edge, lookup_text(got), allowed));
    end
    if (got.hit && got.table_id < 3) stats.count(STAT_HITS_MAIN + int'(got.table_id), 1, 1);
  endfunction

  function automatic void drive_next_key();
    bit valid = 0;
    key_t key = '0;
    if (stim_q.size() != 0) begin
      stimulus_t item = stim_q.pop_front();
      valid = item.valid;
      key = item.key;
    end else begin
      case (fill_mode)
        FILL_RANDOM: begin
          int index = int'($urandom % 1000000);
          valid = ($urandom % 100) < fill_valid_pct;
          if (fill_pool.size() == 0 || ($urandom % 100) < fill_miss_pct) key = random_key();
          else key = fill_pool[index % fill_pool.size()];
        end
        FILL_FOCUS: begin
          valid = 1;
          key = focus_key;
        end
        default: valid = 0;
      endcase
    end
    key_valid = valid;
    if (valid) begin
      key_data = key;
      key_tag = next_tag;
      next_tag = next_tag + 1;
    end else if (!quiet_data) begin
      key_data = random_key();
      key_tag = 8'($urandom);
    end
  endfunction

  // results due before the internal reset still leave; from its edge both
  // closing outputs stay low and the tables, filters and counters are gone
  function automatic void core_internal_reset();
    if (core_int_reset) return;
    core_int_reset = 1;
    stats.core_reset(lost_keys, pending.size());
    pending.delete();
    core_epoch++;
    committed = new();
    states.delete();
    states.push_back(committed);
  endfunction

  function automatic void core_reset_step(longint edge_number, logic ready, logic valid, lookup_t got, logic [7:0] tag, bit transfer);
    longint k = edge_number - core_fall_edge;
    if (transfer) lost_keys++;
    if (core_int_reset) begin
      if (ready || valid || got != '0 || tag != '0)
        error($sformatf("core port open %0d edges after core_rst_n fell (key_ready %b result_valid %b)", k, ready, valid));
      return;
    end
    if (valid) begin
      if (pending.size() == 0) error("result_valid with no key in flight");
      else compare(pending.pop_front(), edge_number, got, tag);
      if (!ready && ready_seen && !window_active)
        error("result_valid still high at the edge where key_ready fell after core_rst_n");
    end else begin
      if (got != '0 || tag != '0) error("result fields not 0 while result_valid is low");
      if (pending.size() != 0 && pending[0].accept_edge + 5 <= edge_number) begin
        if (ready) error($sformatf("result of key %h missing while key_ready is still high after core_rst_n fell", pending[0].key));
        core_internal_reset();
        return;
      end
    end
    if (!ready && ready_seen && !window_active) core_internal_reset();
    if (k >= core_closing_edge) begin
      if (ready || valid) error($sformatf("key_ready %b result_valid %b at edge %0d after core_rst_n fell", ready, valid, k));
      core_internal_reset();
    end
  endfunction

  function automatic void core_ready_step(longint edge_number, logic ready, logic valid, lookup_t got, logic [7:0] tag, bit transfer);
    if (transfer) accept(key_data, key_tag, edge_number);
    if (valid) begin
      if (pending.size() == 0) error($sformatf("result_valid at edge %0d with no key in flight", edge_number));
      else compare(pending.pop_front(), edge_number, got, tag);
    end else begin
      if (got != '0 || tag != '0) error("result fields not 0 while result_valid is low");
      if (pending.size() != 0 && pending[0].accept_edge + 5 <= edge_number) begin
        expect_t lost = pending.pop_front();
        error($sformatf("no result at edge %0d for key %h accepted at edge %0d", edge_number, lost.key, lost.accept_edge));
      end
    end
    if (!ready) begin
      if (window_active) window_slots_seen++;
      else error($sformatf("key_ready low at edge %0d with no command running", edge_number));
    end
    if (measuring && key_valid && !ready_seen) stall_cycles++;
  endfunction

  function automatic void core_step();
    longint edge_number = cycle;
    logic ready = key_ready;
    logic valid = result_valid;
    lookup_t got = {result_hit, result_table, result_action};
    logic [7:0] tag = result_tag;
    bit transfer = key_valid && ready_seen;

    // scan_out is 0 only while test_mode is 0: each pin is its chain's last flop
    // through an AND gate with test_mode (interface manual, section Ports)
    if (judging && !test_mode && scan_out !== 8'h00) error("scan_out not 0 in functional mode");

    if (core_pin_low) begin
      if (judging) core_reset_step(edge_number, ready, valid, got, tag, transfer);
    end else if (core_initialising) begin
      if (judging) begin
        if (valid || got != '0 || tag != '0) error("result port not quiet during initialisation");
        if (transfer) error("key taken during initialisation");
      end
      if (ready) begin
        init_cycles = int'(edge_number - core_rise_edge);
        note($sformatf("initialisation took %0d cycles after core_rst_n rose", init_cycles));
        if (init_cycles > 400) error($sformatf("initialisation took %0d cycles", init_cycles));
        core_initialising = 0;
        core_ready = 1;
        core_state_time = $realtime;
        judging = 1;
      end else if (edge_number - core_rise_edge > 800) begin
        error("key_ready never rose after core_rst_n");
        finish_run();
      end
    end else if (core_ready) begin
      core_ready_step(edge_number, ready, valid, got, tag, transfer);
    end

    if (!key_valid || transfer) drive_next_key();
    ready_seen = ready;
    stats.record_edge(edge_number);
  endfunction

  always @(negedge core_clk) core_step();

  // register port monitor
  function automatic void reg_step();
    logic ack = reg_ack;
    logic [31:0] rdata = reg_rdata;
    if (reg_judging) begin
      if (reg_pin_low && reg_cycle - reg_fall_edge >= reg_closing_edge) begin
        if (ack || rdata != '0)
          error($sformatf("reg_ack or reg_rdata not 0 at edge %0d after reg_rst_n fell", reg_cycle - reg_fall_edge));
      end else begin
        if (ack && !ack_seen && !req_at_edge) error("reg_ack rose with no request");
        if (!ack && ack_seen && req_at_edge && !reg_pin_low) error("reg_ack fell while reg_req was held");
      end
      if (!ack && rdata != '0) error($sformatf("reg_rdata %h while reg_ack is low", rdata));
      if (ack && access_is_write && rdata != '0) error($sformatf("reg_rdata %h on a write", rdata));
      if (ack && ack_seen && rdata != held_rdata) error("reg_rdata changed while reg_ack was high");
    end
    ack_seen = ack;
    held_rdata = rdata;
  endfunction

  always @(negedge reg_clk) reg_step();

  // reset control
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_pin_low = 1;
    core_fall_edge = cycle;
    core_ready = 0;
    core_initialising = 0;
    core_int_reset = 0;
    lost_keys = 0;
    core_state_time = $realtime;
    note("core_rst_n asserted");
  endtask

  task automatic core_reset_release();
    if (!core_int_reset) error("bench: core_rst_n released before the reset took effect");
    core_rst_n = 1'b1;
    core_pin_low = 0;
    core_initialising = 1;
    core_rise_edge = cycle;
    core_state_time = $realtime;
    note("core_rst_n released");
  endtask

  // a point inside a core_clk cycle, away from both edges
  task automatic core_mid_cycle();
    int ps = int'(core_period_ns * 1000.0);
    int offset = ps / 5 + int'($urandom % (ps / 5));
    if ($urandom % 2) offset += ps / 2;
    @(posedge core_clk);
    #(offset * 1ps);
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_pin_low = 1;
    reg_fall_edge = reg_cycle;
    note("reg_rst_n asserted");
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    reg_pin_low = 0;
    reg_model.clear();
    note("reg_rst_n released");
  endtask

  // four-phase master, moved at falling edges of reg_clk
  task automatic reg_tick();
    @(negedge reg_clk);
    reg_task_time = $realtime;
  endtask

  task automatic reg_align();
    if ($realtime != reg_task_time) reg_tick();
  endtask

  task automatic reg_raise(bit write, logic [15:0] addr, logic [31:0] data);
    reg_align();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : $urandom;
    access_is_write = write;
  endtask

  task automatic reg_wait_ack(output logic [31:0] rdata, output int edges);
    edges = 0;
    do begin
      reg_tick();
      edges++;
      if (edges > 6000) begin
        error($sformatf("no reg_ack for the access to %h", reg_addr));
        finish_run();
      end
    end while (!reg_ack);
    rdata = reg_rdata;
  endtask

  task automatic reg_lower();
    int edges = 0;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    do begin
      reg_tick();
      edges++;
      if (edges > 100) begin
        error("reg_ack never fell");
        finish_run();
      end
    end while (reg_ack);
  endtask

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata, output int edges);
    reg_raise(write, addr, data);
    reg_wait_ack(rdata, edges);
    reg_lower();
  endtask

  task automatic do_write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int edges;
    reg_access(1, addr, data, rdata, edges);
    reg_model.write(addr, data);
  endtask

  task automatic do_read_reg(logic [15:0] addr, output logic [31:0] data);
    logic [31:0] expected;
    int edges;
    reg_access(0, addr, 32'h0, data, edges);
    if (reg_model.static_read(addr, expected) && data !== expected)
      error($sformatf("register %h read %h, expected %h", addr, data, expected));
  endtask

  function automatic int ready_expected(realtime since);
    if (core_state_time > since - 60ns) return -1;
    return int'(core_ready);
  endfunction

  task automatic do_read_status(output logic [31:0] status);
    int edges;
    int ready;
    realtime start = $realtime;
    reg_access(0, ADDR_STATUS, 32'h0, status, edges);
    if (edges > 4) error($sformatf("STATUS acknowledged after %0d edges", edges));
    if ((status & ~32'h00FF_F3F3) != 0) error($sformatf("STATUS %h has reserved bits set", status));
    ready = ready_expected(start);
    if (ready >= 0 && int'(status[0]) != ready)
      error($sformatf("STATUS.READY %b, expected %0d", status[0], ready));
  endtask

  function automatic void check_status_fields(logic [31:0] status, outcome_t outcome, string what);
    int code = int'(status[7:4]);
    int table_id = int'(status[9:8]);
    int way = int'(status[15:12]);
    int set = int'(status[23:16]);
    if (code != outcome.code || table_id != outcome.table_id || way != outcome.way || set != outcome.set)
      error($sformatf("%s: STATUS %s table %0d set %0d way %0d, expected %s table %0d set %0d way %0d",
                      what, code_name(code), table_id, set, way,
                      code_name(outcome.code), outcome.table_id, outcome.set, outcome.way));
  endfunction

  task automatic do_poll_done(output logic [31:0] status);
    int polls = 0;
    forever begin
      do_read_status(status);
      if (!status[1]) break;
      polls++;
      if (polls > 400) begin
        error("STATUS.BUSY never cleared");
        finish_run();
      end
    end
  endtask

  // commands
  typedef struct {
    int op;
    key_t key;
    action_t action;
    int table_id;
    int set;
    int way;
  } command_t;

  function automatic command_t cmd_insert(key_t key, action_t action);
    command_t c = '{op: OP_INSERT, key: key, action: action, default: 0};
    return c;
  endfunction

  function automatic command_t cmd_delete(key_t key);
    command_t c = '{op: OP_DELETE, key: key, default: 0};
    return c;
  endfunction

  function automatic command_t cmd_move(key_t key);
    command_t c = '{op: OP_MOVE, key: key, default: 0};
    return c;
  endfunction

  function automatic command_t cmd_read(int table_id, int set, int way);
    command_t c = '{op: OP_READ, table_id: table_id, set: set, way: way, default: 0};
    return c;
  endfunction

  function automatic string command_text(command_t c);
    if (c.op == OP_READ) return $sformatf("READ table %0d set %0d way %0d", c.table_id, c.set, c.way);
    if (c.op == OP_INSERT) return $sformatf("INSERT %h action %h", c.key, c.action);
    return $sformatf("%s %h", op_name(c.op), c.key);
  endfunction

  task automatic do_stage(command_t c);
    if (c.op == OP_INSERT || c.op == OP_DELETE || c.op == OP_MOVE) begin
      for (int i = 0; i < 4; i++) begin
        logic [31:0] word = i < 3 ? c.key[32 * i +: 32] : {24'h0, c.key[103:96]};
        if (!reg_model.key_written[i] || reg_model.key_word[i] != word)
          do_write_reg(ADDR_KEY0 + 16'(4 * i), i < 3 ? word : {24'($urandom), c.key[103:96]});
      end
    end
    if (c.op == OP_INSERT && (!reg_model.action_written || reg_model.staged_action() != c.action))
      do_write_reg(ADDR_ACTION, {9'($urandom), c.action});
    if (c.op == OP_READ) begin
      logic [31:0] word = {8'h0, 8'(c.set), 4'(c.way), 2'b00, 2'(c.table_id), 8'h00};
      if (!reg_model.location_written || reg_model.location_word != word)
        do_write_reg(ADDR_LOCATION, word | ($urandom & ~32'h00FF_F300));
    end
  endtask

  function automatic outcome_t window_begin(command_t c);
    emt_model next;
    outcome_t outcome;
    if (!window_active) begin
      window_active = 1;
      window_serial++;
      seen_of[window_serial] = 0;
      states.delete();
      states.push_back(committed);
      window_slots_expected = 0;
      window_slots_seen = 0;
    end
    next = states[states.size() - 1].copy();
    outcome = next.apply(c.op, c.key, c.action, c.table_id, c.set, c.way);
    states.push_back(next);
    window_slots_expected += outcome.slots;
    stats.count(STAT_COMMANDS, 0, 1);
    return outcome;
  endfunction

  // ends a command window in the given state (-1 for the last); completed
  // counts the commands known to have finished in the core
  function automatic void window_end(int chosen, int completed, bit check_slots);
    if (chosen < 0) chosen = states.size() - 1;
    committed = states[chosen];
    states.delete();
    states.push_back(committed);
    window_active = 0;
    stats.count(STAT_COMMANDS, completed, 0);
    if (measuring) measured_commands += completed;
    if (check_slots && window_slots_seen != window_slots_expected)
      error($sformatf("key_ready was low in %0d cycles for commands that take %0d key slots",
                      window_slots_seen, window_slots_expected));
  endfunction

  function automatic int window_seen();
    return seen_of.exists(window_serial) ? seen_of[window_serial] : 0;
  endfunction

  task automatic check_readback(outcome_t outcome);
    entry_t got;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word;
      int edges;
      reg_access(0, ADDR_READBACK0 + 16'(4 * i), 32'h0, word, edges);
      got[32 * i +: 32] = word;
    end
    if (!committed.readback_matches(outcome.table_id, outcome.set, outcome.way, got))
      error($sformatf("READBACK of table %0d set %0d way %0d is %h, expected %h",
                      outcome.table_id, outcome.set, outcome.way, got,
                      committed.store[outcome.table_id][outcome.set][outcome.way]));
    reg_model.readback = got;
  endtask

  task automatic do_command_write(int opcode, output int edges);
    logic [31:0] rdata;
    reg_raise(1, ADDR_COMMAND, 32'(opcode));
    window_acked = 0;
    reg_wait_ack(rdata, edges);
    window_acked = 1;
    reg_lower();
  endtask

  // a COMMAND that the register side must end ABORTED
  task automatic do_command_aborted(int opcode);
    logic [31:0] status;
    outcome_t outcome = '{code: CODE_ABORTED, default: 0};
    int edges;
    if (!reg_model.aborts(opcode)) $fatal(1, "bench: opcode %0d would not abort", opcode);
    do_command_write(opcode, edges);
    if (edges > 4) error($sformatf("COMMAND %0d that ends ABORTED was acknowledged after %0d edges", opcode, edges));
    do_poll_done(status);
    check_status_fields(status, outcome, $sformatf("COMMAND %0d on the register side", opcode));
    reg_model.record(outcome);
  endtask

  task automatic do_run_command(command_t c, output outcome_t outcome);
    logic [31:0] status;
    int edges;
    do_stage(c);
    if (reg_model.aborts(c.op)) begin
      do_command_aborted(c.op);
      outcome = '{code: CODE_ABORTED, default: 0};
      return;
    end
    outcome = window_begin(c);
    do_command_write(c.op, edges);
    do_poll_done(status);
    check_status_fields(status, outcome, command_text(c));
    reg_model.record(outcome);
    window_end(-1, 1, 1);
    if (c.op == OP_READ) check_readback(outcome);
  endtask

  // a second COMMAND written while the first is busy, without polling
  task automatic do_run_pair(command_t first, command_t second, bit restage, int second_code);
    logic [31:0] status;
    outcome_t outcome;
    int edges;
    int first_slots;
    do_stage(first);
    void'(window_begin(first));
    do_command_write(first.op, edges);
    if (restage) do_stage(second);
    first_slots = window_slots_expected;
    outcome = window_begin(second);
    do_command_write(second.op, edges);
    if (window_slots_seen < first_slots)
      error($sformatf("%s acknowledged after %0d of the %0d key slots of the command before it",
                      command_text(second), window_slots_seen, first_slots));
    do_poll_done(status);
    check_status_fields(status, outcome, {command_text(second), " after ", command_text(first)});
    reg_model.record(outcome);
    window_end(-1, 2, 1);
    if (outcome.code != second_code)
      error($sformatf("bench setup: %s gives %s in the model", command_text(second), code_name(outcome.code)));
    refresh_pool();
  endtask

  // statistics reads
  task automatic do_read_stat(int which, bit exact, bit must_be_exact, output logic [31:0] value);
    longint lo_bound;
    longint hi_bound;
    longint req_edge;
    int epoch;
    bit raised_in_reset;
    int edges;
    logic [31:0] rdata;
    if (exact && (pending.size() != 0 || window_active || !core_ready || key_valid || stim_q.size() != 0))
      error("bench: exact statistics read while traffic is in flight");
    reg_raise(0, ADDR_STATS + 16'(4 * which), 32'h0);
    req_edge = cycle;
    epoch = core_epoch;
    raised_in_reset = !core_ready;
    lo_bound = stats.earlier_lo(which, req_edge, 8);
    reg_wait_ack(rdata, edges);
    value = rdata;
    hi_bound = stats.hi[which];
    if (which >= STAT_HITS_MAIN && which <= STAT_HITS_B) hi_bound += pending.size();
    if (epoch != core_epoch || raised_in_reset) begin
      bit prior = !raised_in_reset && epoch + 1 == core_epoch && value >= lo_bound && value <= stats.before_reset[which];
      bit later = core_ready && value <= hi_bound;
      if (!prior && !later)
        error($sformatf("%s read %0d across a core reset: neither %0d to %0d before it, nor up to %0d after initialisation",
                        stat_name(which), value, lo_bound, stats.before_reset[which], hi_bound));
    end else if (exact) begin
      string message = stats.check_quiet(which, value, must_be_exact);
      if (message != "") error(message);
    end else if (value < lo_bound || value > hi_bound) begin
      error($sformatf("%s read %0d while traffic flows, expected %0d to %0d",
                      stat_name(which), value, lo_bound, hi_bound));
    end
    reg_lower();
  endtask

  task automatic do_read_stats(bit exact, bit must_be_exact = 0);
    logic [31:0] value;
    string line = "statistics";
    for (int i = 0; i < STATS; i++) begin
      do_read_stat(i, exact, must_be_exact, value);
      line = {line, $sformatf(" %s %0d", stat_name(i), value)};
    end
    note(line);
  endtask


  // the register-port master: one process serves every access, so that
  // the long tasks above are expanded once
  typedef enum int {
    REQUEST_WRITE,
    REQUEST_READ,
    REQUEST_STATUS,
    REQUEST_POLL,
    REQUEST_STAGE,
    REQUEST_COMMAND_WRITE,
    REQUEST_ABORTED,
    REQUEST_COMMAND,
    REQUEST_PAIR,
    REQUEST_STAT,
    REQUEST_STATS
  } request_e;

  typedef struct {
    request_e kind;
    logic [15:0] addr;
    logic [31:0] data;
    command_t first;
    command_t second;
    bit flag;
    int number;
    bit exact;
    bit must_be_exact;
  } request_t;

  request_t requests[$];
  int requested = 0;
  int served = 0;
  logic [31:0] answer_data = '0;
  int answer_edges = 0;
  outcome_t answer_outcome = '{default: 0};

  task automatic serve();
    forever begin
      request_t r;
      wait (requested > served);
      r = requests.pop_front();
      case (r.kind)
        REQUEST_WRITE: do_write_reg(r.addr, r.data);
        REQUEST_READ: do_read_reg(r.addr, answer_data);
        REQUEST_STATUS: do_read_status(answer_data);
        REQUEST_POLL: do_poll_done(answer_data);
        REQUEST_STAGE: do_stage(r.first);
        REQUEST_COMMAND_WRITE: do_command_write(r.number, answer_edges);
        REQUEST_ABORTED: do_command_aborted(r.number);
        REQUEST_COMMAND: begin
          do_run_command(r.first, answer_outcome);
          check_intent(r, answer_outcome);
          refresh_pool();
        end
        REQUEST_PAIR: do_run_pair(r.first, r.second, r.flag, r.number);
        REQUEST_STAT: do_read_stat(r.number, r.exact, r.must_be_exact, answer_data);
        default: do_read_stats(r.exact, r.must_be_exact);
      endcase
      served++;
    end
  endtask

  function automatic void check_intent(request_t r, outcome_t outcome);
    int table_id = int'($signed(r.addr));
    int way = int'($signed(r.data));
    if (r.number < 0) return;
    if (outcome.code != r.number || (table_id >= 0 && outcome.table_id != table_id) || (way >= 0 && outcome.way != way))
      error($sformatf("bench setup: %s gives %s table %0d way %0d in the model, not %s table %0d way %0d",
                      command_text(r.first), code_name(outcome.code), outcome.table_id, outcome.way,
                      code_name(r.number), table_id, way));
  endfunction

  task automatic call(request_t r);
    int ticket;
    requests.push_back(r);
    requested++;
    ticket = requested;
    wait (served >= ticket);
  endtask

  function automatic request_t request(request_e kind);
    request_t r = '{kind: kind, default: 0};
    return r;
  endfunction

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    request_t r = request(REQUEST_WRITE);
    r.addr = addr;
    r.data = data;
    call(r);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    request_t r = request(REQUEST_READ);
    r.addr = addr;
    call(r);
    data = answer_data;
  endtask

  task automatic read_status(output logic [31:0] status);
    call(request(REQUEST_STATUS));
    status = answer_data;
  endtask

  task automatic poll_done(output logic [31:0] status);
    call(request(REQUEST_POLL));
    status = answer_data;
  endtask

  task automatic stage(command_t c);
    request_t r = request(REQUEST_STAGE);
    r.first = c;
    call(r);
  endtask

  task automatic command_write(int opcode, output int edges);
    request_t r = request(REQUEST_COMMAND_WRITE);
    r.number = opcode;
    call(r);
    edges = answer_edges;
  endtask

  task automatic command_aborted(int opcode);
    request_t r = request(REQUEST_ABORTED);
    r.number = opcode;
    call(r);
  endtask

  task automatic run_command(command_t c, output outcome_t outcome);
    request_t r = request(REQUEST_COMMAND);
    r.first = c;
    r.number = -1;
    call(r);
    outcome = answer_outcome;
  endtask

  task automatic run_pair(command_t first, command_t second, bit restage, int second_code);
    request_t r = request(REQUEST_PAIR);
    r.first = first;
    r.second = second;
    r.flag = restage;
    r.number = second_code;
    call(r);
  endtask

  task automatic read_stat(int which, bit exact, bit must_be_exact, output logic [31:0] value);
    request_t r = request(REQUEST_STAT);
    r.number = which;
    r.exact = exact;
    r.must_be_exact = must_be_exact;
    call(r);
    value = answer_data;
  endtask

  task automatic read_stats(bit exact, bit must_be_exact = 0);
    request_t r = request(REQUEST_STATS);
    r.exact = exact;
    r.must_be_exact = must_be_exact;
    call(r);
  endtask

  // runs a command whose outcome the test relies on
  task automatic expect_command(command_t c, int code, int table_id = -1, int way = -1);
    request_t r = request(REQUEST_COMMAND);
    r.first = c;
    r.number = code;
    r.addr = 16'(table_id);
    r.data = 32'(way);
    call(r);
  endtask

  task automatic expect_read(int table_id, int set, int way);
    outcome_t outcome;
    run_command(cmd_read(table_id, set, way), outcome);
  endtask

  // stimulus helpers
  function automatic void refresh_pool();
    int tables[$];
    if (window_active) return;
    committed.stored_keys(fill_pool, tables);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain();
    fill_mode = FILL_IDLE;
    while (stim_q.size() != 0 || pending.size() != 0 || key_valid) @(negedge core_clk);
    core_cycles(10);
  endtask

  task automatic send_keys(key_t keys[$], int repeats);
    for (int r = 0; r < repeats; r++)
      foreach (keys[i]) stim_q.push_back('{key: keys[i], valid: 1'b1});
  endtask

  task automatic random_traffic(int count, int valid_pct, int miss_pct);
    fill_valid_pct = valid_pct;
    fill_miss_pct = miss_pct;
    refresh_pool();
    fill_mode = FILL_RANDOM;
    core_cycles(count);
  endtask

  // keys crafted through the model's hash functions
  function automatic key_t craft(int main_set, int a_set = -1, int b_set = -1);
    return emt_hash::craft(main_set, a_set, b_set);
  endfunction

  // a key in no filter and in no crafted main set
  function automatic key_t plain_key(int avoid_set);
    key_t key;
    do key = random_key();
    while (set_of(key, TABLE_MAIN) == avoid_set || committed.filter_hit(key, TABLE_A) || committed.filter_hit(key, TABLE_B));
    return key;
  endfunction

  function automatic bit contains(int values[$], int value);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  function automatic int other_set(int avoid0, int avoid1 = -1, int avoid2 = -1);
    int set;
    do set = int'($urandom % SETS);
    while (set == avoid0 || set == avoid1 || set == avoid2);
    return set;
  endfunction

  // another column hash that selects the same filter column, or a
  // neighbouring one
  function automatic int same_column(int hash);
    int other;
    do other = int'($urandom % 32);
    while (other == hash || (other * FILTER_BITS) >> 5 != (hash * FILTER_BITS) >> 5);
    return other;
  endfunction

  function automatic int next_column(int hash);
    int column = ((hash * FILTER_BITS) >> 5) == FILTER_BITS - 1 ? 0 : ((hash * FILTER_BITS) >> 5) + 1;
    int other;
    do other = int'($urandom % 32);
    while ((other * FILTER_BITS) >> 5 != column);
    return other;
  endfunction

  // a key on the filter bits of a stored entry through other column hashes
  function automatic key_t column_probe(int table_id, key_t like, bit neighbour);
    key_t key = force_filter(random_key(), table_id, like);
    for (int segment = 0; segment < 2; segment++) begin
      field_e field = emt_hash::column_field(table_id, segment);
      int hash = field_value(like, field);
      key = force_field(key, field, neighbour && segment == 1 ? next_column(hash) : same_column(hash));
    end
    return key;
  endfunction

  // STATUS keeps the last result through a core reset
  task automatic check_status_kept(string what);
    logic [31:0] status;
    outcome_t kept = '{code: reg_model.code, table_id: reg_model.table_id, set: reg_model.set, way: reg_model.way, default: 0};
    read_status(status);
    check_status_fields(status, kept, what);
  endtask

  task automatic check_staging();
    logic [31:0] value;
    for (int i = 0; i < 6; i++) read_reg(ADDR_KEY0 + 16'(4 * i), value);
    for (int i = 0; i < 4; i++) read_reg(ADDR_READBACK0 + 16'(4 * i), value);
  endtask

  // a statistics read made while a command is busy waits for the
  // handshakes, and counts a prefix of the events
  task automatic command_with_read(command_t c, int which);
    logic [31:0] status;
    logic [31:0] value;
    outcome_t outcome;
    int edges;
    stage(c);
    outcome = window_begin(c);
    command_write(c.op, edges);
    read_stat(which, 0, 0, value);
    poll_done(status);
    check_status_fields(status, outcome, {command_text(c), " with a statistics read"});
    reg_model.record(outcome);
    window_end(-1, 1, 1);
    refresh_pool();
  endtask

  // one lookup on every bit of a filter segment; the other segment points at
  // a bit of a stored entry, so the segment's own bit decides the filter hit
  task automatic filter_sweep(int table_id, int segment, key_t stored);
    field_e row_field = emt_hash::row_field(table_id, segment);
    field_e column_field = emt_hash::column_field(table_id, segment);
    int rows = table_id == TABLE_A ? 256 : 128;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < FILTER_BITS; column++) begin
        int hash;
        key_t key = force_filter(random_key(), table_id, stored);
        do hash = int'($urandom % 32);
        while ((hash * FILTER_BITS) >> 5 != column);
        key = force_field(force_field(key, row_field, row), column_field, hash);
        stim_q.push_back('{key: key, valid: 1'b1});
      end
  endtask

  task automatic fill_main_set(int set, int count, ref key_t keys[$]);
    for (int i = 0; i < count; i++) begin
      key_t key = craft(set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
      keys.push_back(key);
    end
  endtask

  task automatic lookup_expect(key_t key, bit hit, int table_id);
    lookup_t result = committed.lookup(key);
    if (result.hit != hit || (hit && result.table_id != table_id))
      error($sformatf("bench setup: key %h is %s in the model", key, lookup_text(result)));
  endtask

  // startup and end of run
  task automatic startup();
    committed = new();
    states.delete();
    states.push_back(committed);
    reg_model = new();
    stats = new();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(1.1ns);
    reg_rst_n = 1'b1;
    reg_pin_low = 0;
    repeat (7) @(posedge core_clk);
    #(300ps);
    core_rst_n = 1'b1;
    core_pin_low = 0;
    core_int_reset = 1;
    core_initialising = 1;
    core_rise_edge = cycle;
    core_state_time = $realtime;
    while (!judging) @(posedge core_clk);
    reg_judging = 1;
    ack_seen = reg_ack;
  endtask

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && !judging) error("the core never became ready");
    note($sformatf("%0d keys accepted, %0d results checked, %0d of them during commands, %0d of those after a write changed the result",
                   accepted, results, window_lookups, window_changes));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // run: registers, result codes and commands written while busy
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    outcome_t outcome = '{code: CODE_NONE, default: 0};
    key_t keys[$];
    key_t key;
    key_t a_keys[$];
    key_t b_key;
    int set;
    int a_set;
    int b_set;
    logic [15:0] unlisted[8] = '{16'h0008, 16'h000C, 16'h002C, 16'h005C, 16'h0060, 16'h0100, 16'h8000, 16'hFFFC};

    read_status(status);
    check_status_fields(status, outcome, "after reset");
    if (status[1]) error("BUSY after reset");
    for (int i = 0; i < 4; i++) read_reg(ADDR_ID + 16'(i), value);
    for (int i = 0; i < 6; i++) read_reg(ADDR_KEY0 + 16'(4 * i), value);
    for (int i = 0; i < 4; i++) read_reg(ADDR_READBACK0 + 16'(4 * i), value);

    // staging not written since the register reset
    for (int op = OP_INSERT; op <= OP_READ; op++) command_aborted(op);
    write_reg(ADDR_KEY0, $urandom);
    write_reg(ADDR_KEY1, $urandom);
    write_reg(ADDR_KEY2, $urandom);
    command_aborted(OP_DELETE);
    command_aborted(OP_MOVE);
    write_reg(ADDR_KEY3, $urandom);
    command_aborted(OP_INSERT);

    // register file
    for (int i = 0; i < 6; i++) begin
      write_reg(ADDR_KEY0 + 16'(4 * i), $urandom);
      read_reg(ADDR_KEY0 + 16'(4 * i) + 16'($urandom % 4), value);
    end
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], $urandom);
      read_reg(unlisted[i], value);
    end
    write_reg(ADDR_ID, $urandom);
    write_reg(ADDR_STATUS, $urandom);
    write_reg(ADDR_READBACK0 + 16'h0004, $urandom);
    write_reg(ADDR_STATS + 16'h0008, $urandom);
    read_reg(ADDR_ID, value);
    read_reg(ADDR_COMMAND, value);
    read_reg(ADDR_READBACK0 + 16'h0004, value);
    read_status(status);
    check_status_fields(status, '{code: CODE_ABORTED, default: 0}, "after writes to read-only registers");

    // opcodes and locations that end ABORTED
    command_aborted(0);
    command_aborted(5);
    command_aborted(6);
    command_aborted(7);
    write_reg(ADDR_LOCATION, 32'h0005_0300);
    command_aborted(OP_READ);
    write_reg(ADDR_LOCATION, 32'h0005_C000);
    command_aborted(OP_READ);
    write_reg(ADDR_LOCATION, 32'h0005_F000);
    command_aborted(OP_READ);
    write_reg(ADDR_LOCATION, 32'h0007_2100);
    command_aborted(OP_READ);
    write_reg(ADDR_LOCATION, 32'h0007_1200);
    command_aborted(OP_READ);
    read_stats(1, 1);

    // each code from the core, with lookups flowing
    set = int'($urandom % SETS);
    fill_valid_pct = 60;
    fill_miss_pct = 30;
    fill_mode = FILL_RANDOM;
    key = plain_key(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
    expect_command(cmd_insert(key, random_action()), CODE_UPDATED, TABLE_MAIN, 0);
    expect_read(TABLE_MAIN, set_of(key, TABLE_MAIN), 0);
    expect_command(cmd_delete(key), CODE_DELETED, TABLE_MAIN, 0);
    expect_read(TABLE_MAIN, set_of(key, TABLE_MAIN), 0);
    expect_command(cmd_delete(key), CODE_NOT_FOUND);
    expect_command(cmd_move(key), CODE_NOT_FOUND);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
    expect_command(cmd_delete(key), CODE_DELETED, TABLE_MAIN, 0);
    key = plain_key(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
    expect_command(cmd_move(key), CODE_NO_ROOM, TABLE_MAIN);

    // fill one set of each table, then FULL and NO_ROOM
    fill_main_set(set, 12, keys);
    a_set = int'($urandom % SETS);
    b_set = int'($urandom % SETS);
    for (int i = 0; i < 2; i++) begin
      key = craft(set, a_set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, i);
      a_keys.push_back(key);
    end
    b_key = craft(set, a_set, b_set);
    expect_command(cmd_insert(b_key, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_command(cmd_insert(craft(set, a_set, b_set), random_action()), CODE_FULL);
    expect_command(cmd_move(b_key), CODE_NO_ROOM, TABLE_B, 0);
    expect_command(cmd_move(a_keys[1]), CODE_NO_ROOM, TABLE_A, 1);
    expect_command(cmd_delete(a_keys[1]), CODE_DELETED, TABLE_A, 1);
    expect_command(cmd_move(b_key), CODE_MOVED, TABLE_A, 1);
    expect_read(TABLE_B, b_set, 0);
    expect_read(TABLE_A, a_set, 1);

    // a COMMAND written while BUSY waits and gets its own result
    key = plain_key(set);
    run_pair(cmd_insert(key, random_action()), cmd_delete(key), 0, CODE_DELETED);
    key = plain_key(set);
    b_key = plain_key(set);
    run_pair(cmd_insert(key, random_action()), cmd_insert(b_key, random_action()), 1, CODE_INSERTED);
    lookup_expect(key, 1, TABLE_MAIN);
    lookup_expect(b_key, 1, TABLE_MAIN);
    send_keys('{key, b_key}, 4);
    command_with_read(cmd_delete(key), STAT_COMMANDS);
    command_with_read(cmd_insert(key, random_action()), STAT_LOOKUPS);
    check_staging();
    drain();
    read_stats(1);
  endtask

  // run: steady lookups in every table, misses and false filter hits
  task automatic test_lookups();
    key_t main_keys[$];
    key_t a1, a2, a3, a4, b1, b2;
    key_t false_a1, false_a2, false_b1, false_ab, false_set;
    key_t misses[$];
    key_t columns[$];
    key_t pattern[$];
    int set = int'($urandom % SETS);
    int a_set = int'($urandom % SETS);
    int b_set = int'($urandom % SETS);

    fill_main_set(set, 12, main_keys);
    a1 = craft(set, a_set);
    a2 = craft(set, a_set);
    a3 = craft(set, other_set(a_set));
    b1 = craft(set, a_set, b_set);
    b2 = craft(set, a_set, other_set(b_set));
    expect_command(cmd_insert(a1, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_insert(a2, random_action()), CODE_INSERTED, TABLE_A, 1);
    expect_command(cmd_insert(a3, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_insert(b1, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_command(cmd_insert(b2, random_action()), CODE_INSERTED, TABLE_B, 0);

    // an A entry whose key also hits filter B falsely
    a4 = force_filter(craft(set, other_set(a_set, set_of(a3, TABLE_A))), TABLE_B, b1);
    expect_command(cmd_insert(a4, random_action()), CODE_INSERTED, TABLE_A, 0);
    for (int i = 0; i < 3; i++) begin
      key_t key = plain_key(set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
      main_keys.push_back(key);
    end

    // false filter hits and plain misses
    false_a1 = force_filter(random_key(), TABLE_A, a1);
    false_a2 = force_field(force_field(force_filter(random_key(), TABLE_A, a1), FIELD_A1_ROW,
                                       field_value(a3, FIELD_A1_ROW)), FIELD_A1_COL, field_value(a3, FIELD_A1_COL));
    false_b1 = force_filter(random_key(), TABLE_B, b1);
    false_ab = force_filter(force_filter(random_key(), TABLE_A, a2), TABLE_B, b2);
    false_set = force_filter(craft(set), TABLE_A, a3);
    for (int i = 0; i < 4; i++) misses.push_back(plain_key(set));

    // the same filter bits through other column hashes, and a neighbouring column
    for (int i = 0; i < 3; i++) begin
      columns.push_back(column_probe(TABLE_A, i == 0 ? a1 : i == 1 ? a3 : a4, 0));
      columns.push_back(column_probe(TABLE_B, i == 0 ? b1 : b2, 0));
      columns.push_back(column_probe(TABLE_A, i == 0 ? a2 : a3, 1));
      columns.push_back(column_probe(TABLE_B, i == 0 ? b2 : b1, 1));
    end
    lookup_expect(false_a1, 0, 0);
    lookup_expect(false_ab, 0, 0);
    if (!committed.filter_hit(false_a1, TABLE_A) || !committed.filter_hit(false_a2, TABLE_A) ||
        !committed.filter_hit(false_b1, TABLE_B) || !committed.filter_hit(false_ab, TABLE_A) ||
        !committed.filter_hit(false_ab, TABLE_B) || !committed.filter_hit(a4, TABLE_B))
      error("bench setup: a crafted key misses its filter");
    drain();
    read_stats(1, 1);

    // back to back: backup hits, false filter hits and backup misses alternate
    pattern = '{a1, false_a1, b1, misses[0], false_b1, a2, false_a2, b2, main_keys[3], false_ab,
                a4, false_set, a3, misses[1], b1, a1, b2, false_ab, a2, misses[2]};
    send_keys(pattern, 30);
    drain();
    read_stats(1, 1);
    send_keys(columns, 8);
    drain();
    read_stats(1, 1);

    // every filter bit, looked up back to back
    filter_sweep(TABLE_A, 0, a1);
    filter_sweep(TABLE_A, 1, a3);
    filter_sweep(TABLE_B, 0, b1);
    filter_sweep(TABLE_B, 1, b2);
    drain();
    read_stats(1, 1);

    // random mix at full and partial load
    fill_pool = '{a1, a2, a3, a4, b1, b2, false_a1, false_a2, false_b1, false_ab, false_set};
    foreach (main_keys[i]) fill_pool.push_back(main_keys[i]);
    foreach (misses[i]) fill_pool.push_back(misses[i]);
    foreach (columns[i]) fill_pool.push_back(columns[i]);
    fill_valid_pct = 100;
    fill_miss_pct = 10;
    fill_mode = FILL_RANDOM;
    core_cycles(700);
    fill_valid_pct = 55;
    core_cycles(300);
    drain();
    read_stats(1, 1);
    expect_read(TABLE_A, a_set, 0);
    expect_read(TABLE_B, b_set, 0);
  endtask

  // run: spill into A and B, FULL, deletes and the lowest free way
  task automatic test_spill();
    key_t main_keys[$];
    key_t a_keys[$];
    key_t key;
    key_t b_key;
    key_t full_key;
    int set = int'($urandom % SETS);
    int a_set = int'($urandom % SETS);
    int b_set = int'($urandom % SETS);

    fill_valid_pct = 70;
    fill_miss_pct = 20;
    fill_mode = FILL_RANDOM;
    fill_main_set(set, 6, main_keys);
    expect_read(TABLE_MAIN, set, 0);
    expect_read(TABLE_MAIN, set, 5);
    expect_read(TABLE_MAIN, set, 6);
    expect_command(cmd_delete(main_keys[2]), CODE_DELETED, TABLE_MAIN, 2);
    expect_read(TABLE_MAIN, set, 2);
    key = craft(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 2);
    main_keys[2] = key;
    expect_read(TABLE_MAIN, set, 2);
    for (int way = 6; way < 12; way++) begin
      key = craft(set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, way);
      main_keys.push_back(key);
    end
    expect_read(TABLE_MAIN, set, 11);

    for (int way = 0; way < 2; way++) begin
      key = craft(set, a_set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, way);
      a_keys.push_back(key);
    end
    expect_read(TABLE_A, a_set, 0);
    expect_read(TABLE_A, a_set, 1);
    b_key = craft(set, a_set, b_set);
    expect_command(cmd_insert(b_key, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_read(TABLE_B, b_set, 0);
    full_key = craft(set, a_set, b_set);
    expect_command(cmd_insert(full_key, random_action()), CODE_FULL);

    // freed ways are taken again, lowest first
    expect_command(cmd_delete(a_keys[0]), CODE_DELETED, TABLE_A, 0);
    expect_read(TABLE_A, a_set, 0);
    key = craft(set, a_set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_read(TABLE_A, a_set, 0);
    expect_command(cmd_delete(b_key), CODE_DELETED, TABLE_B, 0);
    expect_read(TABLE_B, b_set, 0);
    expect_command(cmd_insert(full_key, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_command(cmd_insert(full_key, random_action()), CODE_UPDATED, TABLE_B, 0);
    expect_read(TABLE_B, b_set, 0);
    expect_command(cmd_delete(main_keys[0]), CODE_DELETED, TABLE_MAIN, 0);
    expect_command(cmd_insert(b_key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
    expect_read(TABLE_MAIN, set, 0);
    key = craft(set, other_set(a_set));
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_delete(key), CODE_DELETED, TABLE_A, 0);
    expect_command(cmd_delete(key), CODE_NOT_FOUND);
    random_traffic(300, 100, 20);
    drain();
    read_stats(1);
  endtask

  // run: sticky counters, in-place rewrites and freed filter bits
  task automatic test_filters();
    key_t main_keys[$];
    key_t sticky[$];
    key_t control[$];
    key_t rewrite;
    key_t live;
    key_t probe_rewrite;
    key_t probe_sticky;
    key_t probe_control;
    key_t probes[$];
    key_t shared_a, shared_b, filler;
    int used_sets[$];
    int set = int'($urandom % SETS);
    int sticky_row = int'($urandom % 256);
    int sticky_column = int'($urandom % 32);
    int control_row = (sticky_row + 1 + int'($urandom % 254)) % 256;
    int control_column = int'($urandom % 32);

    fill_main_set(set, 12, main_keys);

    // rewrites in place leave the counters alone
    rewrite = craft(set, int'($urandom % SETS));
    used_sets.push_back(set_of(rewrite, TABLE_A));
    expect_command(cmd_insert(rewrite, random_action()), CODE_INSERTED, TABLE_A, 0);
    probe_rewrite = force_filter(random_key(), TABLE_A, rewrite);
    send_keys('{rewrite, probe_rewrite}, 5);
    drain();
    for (int i = 0; i < 7; i++) begin
      expect_command(cmd_insert(rewrite, random_action()), CODE_UPDATED, TABLE_A, 0);
      send_keys('{rewrite, probe_rewrite}, 1);
    end
    drain();
    read_stats(1, 1);
    expect_command(cmd_delete(rewrite), CODE_DELETED, TABLE_A, 0);
    if (committed.filter_hit(probe_rewrite, TABLE_A)) error("bench setup: the rewritten key's filter bits are shared");
    send_keys('{probe_rewrite, rewrite, probe_rewrite}, 8);
    drain();
    read_stats(1, 1);

    // eight entries share one bit of segment 0, four share another
    for (int i = 0; i < 8; i++) begin
      key_t key = craft(set, other_set(used_sets.size() > 0 ? used_sets[0] : -1));
      key = force_field(force_field(key, FIELD_A0_ROW, sticky_row), FIELD_A0_COL, sticky_column);
      while (contains(used_sets, set_of(key, TABLE_A))) key = force_field(key, FIELD_A_SET, int'($urandom % SETS));
      used_sets.push_back(set_of(key, TABLE_A));
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, 0);
      sticky.push_back(key);
    end
    for (int i = 0; i < 4; i++) begin
      key_t key = craft(set);
      key = force_field(force_field(key, FIELD_A0_ROW, control_row), FIELD_A0_COL, control_column);
      while (contains(used_sets, set_of(key, TABLE_A))) key = force_field(key, FIELD_A_SET, int'($urandom % SETS));
      used_sets.push_back(set_of(key, TABLE_A));
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, 0);
      control.push_back(key);
    end
    live = craft(set);
    begin
      int live_row = int'($urandom % 256);
      while (live_row == sticky_row || live_row == control_row) live_row = int'($urandom % 256);
      live = force_field(live, FIELD_A0_ROW, live_row);
    end
    while (contains(used_sets, set_of(live, TABLE_A))) live = force_field(live, FIELD_A_SET, int'($urandom % SETS));
    expect_command(cmd_insert(live, random_action()), CODE_INSERTED, TABLE_A, 0);
    if (committed.key_counter(sticky[0], TABLE_A, 0) != 7) error("bench setup: shared counter is not at 7");

    // probes: the shared bit of segment 0 with the live entry's bit of segment 1
    probe_sticky = force_field(force_field(force_filter(random_key(), TABLE_A, live),
                                           FIELD_A0_ROW, sticky_row), FIELD_A0_COL, sticky_column);
    probe_control = force_field(force_field(force_filter(random_key(), TABLE_A, live),
                                            FIELD_A0_ROW, control_row), FIELD_A0_COL, control_column);
    probes = '{probe_sticky, probe_control, live, sticky[3], control[1]};
    send_keys(probes, 6);
    drain();
    read_stats(1, 1);
    // seven of the eight go: a counter that counted down from 7 would
    // clear the bit under the last entry
    for (int i = 0; i < 7; i++) expect_command(cmd_delete(sticky[i]), CODE_DELETED, TABLE_A, 0);
    foreach (control[i]) expect_command(cmd_delete(control[i]), CODE_DELETED, TABLE_A, 0);
    if (!committed.filter_hit(probe_sticky, TABLE_A) || committed.filter_hit(probe_control, TABLE_A))
      error("bench setup: probes do not separate a sticky counter from a cleared one");
    probes.push_back(sticky[7]);
    send_keys(probes, 6);
    drain();
    read_stats(1, 1);
    expect_command(cmd_delete(sticky[7]), CODE_DELETED, TABLE_A, 0);
    send_keys(probes, 4);
    drain();
    read_stats(1, 1);
    expect_read(TABLE_A, set_of(live, TABLE_A), 0);
    expect_read(TABLE_A, set_of(sticky[0], TABLE_A), 0);

    // an A and a B entry on equal rows and columns keep their own counters
    shared_a = craft(set, int'($urandom % SETS));
    while (contains(used_sets, set_of(shared_a, TABLE_A))) shared_a = force_field(shared_a, FIELD_A_SET, int'($urandom % SETS));
    for (int segment = 0; segment < 2; segment++) begin
      field_e row = emt_hash::row_field(TABLE_A, segment);
      field_e column = emt_hash::column_field(TABLE_A, segment);
      shared_a = force_field(shared_a, row, int'($urandom % 128));
      shared_a = force_field(shared_a, column, int'($urandom % 32));
    end
    filler = craft(set, set_of(shared_a, TABLE_A));
    expect_command(cmd_insert(filler, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_insert(shared_a, random_action()), CODE_INSERTED, TABLE_A, 1);
    shared_b = craft(set, set_of(shared_a, TABLE_A));
    for (int segment = 0; segment < 2; segment++) begin
      shared_b = force_field(shared_b, emt_hash::row_field(TABLE_B, segment),
                             field_value(shared_a, emt_hash::row_field(TABLE_A, segment)));
      shared_b = force_field(shared_b, emt_hash::column_field(TABLE_B, segment),
                             field_value(shared_a, emt_hash::column_field(TABLE_A, segment)));
    end
    expect_command(cmd_insert(shared_b, random_action()), CODE_INSERTED, TABLE_B, 0);
    probes = '{shared_a, shared_b,
               force_filter(force_filter(random_key(), TABLE_A, shared_a), TABLE_B, shared_b),
               force_field(force_field(force_filter(random_key(), TABLE_A, shared_a), FIELD_A0_ROW,
                                       field_value(live, FIELD_A0_ROW)), FIELD_A0_COL, field_value(live, FIELD_A0_COL)),
               force_field(force_field(force_filter(random_key(), TABLE_A, shared_a), FIELD_A1_ROW,
                                       field_value(live, FIELD_A1_ROW)), FIELD_A1_COL, field_value(live, FIELD_A1_COL))};
    send_keys(probes, 3);
    drain();
    read_stats(1, 1);
    expect_command(cmd_delete(shared_a), CODE_DELETED, TABLE_A, 1);
    send_keys(probes, 3);
    drain();
    read_stats(1, 1);
    expect_command(cmd_insert(shared_a, random_action()), CODE_INSERTED, TABLE_A, 1);
    expect_command(cmd_delete(shared_b), CODE_DELETED, TABLE_B, 0);
    send_keys(probes, 3);
    drain();
    read_stats(1, 1);
  endtask

  // lookups of one key in every cycle of a command
  task automatic focus_command(command_t c, int code, int table_id, int way = -1);
    focus_key = c.key;
    fill_mode = FILL_FOCUS;
    expect_command(c, code, table_id, way);
    core_cycles(8);
    drain();
  endtask

  // run: moves between tables with the moving key looked up every cycle
  task automatic test_moves();
    key_t main_keys[$];
    key_t a1, a2, a3, moving, sharer, second, stuck;
    int set = int'($urandom % SETS);
    int a_set = int'($urandom % SETS);
    int b_set = int'($urandom % SETS);
    int sharer_set = other_set(a_set);

    fill_main_set(set, 12, main_keys);
    a1 = craft(set, a_set);
    a2 = craft(set, a_set);
    moving = craft(set, a_set, b_set);
    expect_command(cmd_insert(a1, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_insert(a2, random_action()), CODE_INSERTED, TABLE_A, 1);
    expect_command(cmd_insert(moving, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_command(cmd_move(moving), CODE_NO_ROOM, TABLE_B, 0);
    expect_command(cmd_delete(a1), CODE_DELETED, TABLE_A, 0);

    // B to A
    focus_command(cmd_move(moving), CODE_MOVED, TABLE_A, 0);
    read_stats(1);

    // a key sharing the moved entry's A filter bits comes and goes
    sharer = force_filter(craft(set, sharer_set), TABLE_A, moving);
    expect_command(cmd_insert(sharer, random_action()), CODE_INSERTED, TABLE_A, 0);
    send_keys('{moving, sharer}, 3);
    expect_command(cmd_delete(sharer), CODE_DELETED, TABLE_A, 0);
    send_keys('{moving, sharer, moving}, 6);
    drain();
    read_stats(1, 1);
    expect_read(TABLE_A, a_set, 0);
    expect_read(TABLE_B, b_set, 0);

    // A to main
    expect_command(cmd_move(moving), CODE_NO_ROOM, TABLE_A, 0);
    expect_command(cmd_delete(main_keys[5]), CODE_DELETED, TABLE_MAIN, 5);
    focus_command(cmd_move(moving), CODE_MOVED, TABLE_MAIN, 5);
    expect_read(TABLE_MAIN, set, 5);
    expect_read(TABLE_A, a_set, 0);

    // B to main, with A full
    a3 = craft(set, a_set);
    expect_command(cmd_insert(a3, random_action()), CODE_INSERTED, TABLE_A, 0);
    second = craft(set, a_set, b_set);
    expect_command(cmd_insert(second, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_command(cmd_delete(main_keys[7]), CODE_DELETED, TABLE_MAIN, 7);
    focus_command(cmd_move(second), CODE_MOVED, TABLE_MAIN, 7);
    expect_read(TABLE_B, b_set, 0);

    // B to main before A, when both have room
    stuck = craft(set, a_set, b_set);
    expect_command(cmd_insert(stuck, random_action()), CODE_INSERTED, TABLE_B, 0);
    expect_command(cmd_delete(a2), CODE_DELETED, TABLE_A, 1);
    expect_command(cmd_delete(main_keys[0]), CODE_DELETED, TABLE_MAIN, 0);
    focus_command(cmd_move(stuck), CODE_MOVED, TABLE_MAIN, 0);

    // B to A once more, then A to main, with other lookups around
    stuck = craft(set, a_set, b_set);
    expect_command(cmd_insert(stuck, random_action()), CODE_INSERTED, TABLE_A, 1);
    expect_command(cmd_move(main_keys[1]), CODE_NO_ROOM, TABLE_MAIN, 1);
    expect_command(cmd_move(craft(set)), CODE_NOT_FOUND);
    fill_valid_pct = 100;
    fill_miss_pct = 20;
    refresh_pool();
    fill_mode = FILL_RANDOM;
    expect_command(cmd_delete(main_keys[2]), CODE_DELETED, TABLE_MAIN, 2);
    expect_command(cmd_move(stuck), CODE_MOVED, TABLE_MAIN, 2);
    drain();
    read_stats(1);
  endtask

  // mid-command core reset: the command ends ABORTED, or, if its COMMAND
  // write had not been acknowledged, it may run again after initialisation
  task automatic interrupted_command(command_t c, bit at_slot);
    logic [31:0] status;
    outcome_t before_reset;
    outcome_t after_init;
    emt_model empty = new();
    emt_model rerun;
    int edges;
    bit acked_before_reset;
    int code;

    stage(c);
    before_reset = window_begin(c);
    rerun = empty.copy();
    after_init = rerun.apply(c.op, c.key, c.action, c.table_id, c.set, c.way);
    window_acked = 0;
    fork
      command_write(c.op, edges);
      begin
        if (at_slot) begin
          while (key_ready || !window_active) @(negedge core_clk);
          #(0.1ns);
        end else begin
          while (!window_acked) @(negedge core_clk);
          core_mid_cycle();
        end
        acked_before_reset = window_acked;
        core_reset_assert();
        while (!core_int_reset) @(negedge core_clk);
        if (!acked_before_reset) begin
          states.push_back(rerun);
          stats.count(STAT_COMMANDS, 0, 1);
        end
        core_cycles(6 + int'($urandom % 8));
        core_mid_cycle();
        core_reset_release();
      end
    join
    poll_done(status);
    code = int'(status[7:4]);
    while (!core_ready) @(negedge core_clk);
    core_cycles(20);
    note($sformatf("%s cut by core_rst_n (%s) ended %s", command_text(c),
                   acked_before_reset ? "after its acknowledge" : "before its acknowledge", code_name(code)));
    if (code == CODE_ABORTED) begin
      check_status_fields(status, '{code: CODE_ABORTED, default: 0}, "command cut by core_rst_n");
      reg_model.record('{code: CODE_ABORTED, default: 0});
      window_end(0, 0, 0);
    end else if (!acked_before_reset && code == after_init.code && status[23:8] == reg_model_location(after_init)) begin
      note($sformatf("%s ran again after initialisation", command_text(c)));
      reg_model.record(after_init);
      window_end(1, 1, 0);
    end else begin
      check_status_fields(status, before_reset, "command finished before core_rst_n");
      reg_model.record(before_reset);
      window_end(0, 0, 0);
    end
    refresh_pool();
  endtask

  function automatic logic [15:0] reg_model_location(outcome_t outcome);
    return {8'(outcome.set), 4'(outcome.way), 2'b00, 2'(outcome.table_id)};
  endfunction

  // run: core_rst_n alone, in traffic, in a command and in a statistics read
  task automatic test_core_reset();
    key_t main_keys[$];
    key_t old_keys[$];
    key_t a1, a2, b1, key;
    logic [31:0] value;
    logic [31:0] status;
    int tables[$];
    int set = ($urandom % 2) ? 255 : 0;
    int a_set = 255 - set;
    int b_set = set;
    outcome_t outcome;
    int edges;

    // entries in all three tables, in the first and last sets and rows
    fill_valid_pct = 70;
    fill_miss_pct = 20;
    fill_mode = FILL_RANDOM;
    fill_main_set(set, 12, main_keys);
    a1 = force_field(force_field(craft(set, a_set), FIELD_A0_ROW, 255), FIELD_A1_ROW, 0);
    a2 = force_field(force_field(craft(set, a_set), FIELD_A0_ROW, 0), FIELD_A1_ROW, 255);
    b1 = force_field(force_field(craft(set, a_set, b_set), FIELD_B0_ROW, 127), FIELD_B1_ROW, 0);
    expect_command(cmd_insert(a1, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_insert(a2, random_action()), CODE_INSERTED, TABLE_A, 1);
    expect_command(cmd_insert(b1, random_action()), CODE_INSERTED, TABLE_B, 0);
    key = craft(255 - set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
    committed.stored_keys(old_keys, tables);
    old_keys.push_back(force_filter(random_key(), TABLE_A, a1));
    old_keys.push_back(force_filter(random_key(), TABLE_B, b1));
    random_traffic(200, 100, 10);
    drain();
    read_stats(1);

    // quiet reset: tables and statistics clear, a statistics read waits
    core_mid_cycle();
    core_reset_assert();
    core_cycles(12);
    fork
      read_stat(STAT_LOOKUPS, 0, 0, value);
      begin
        core_cycles(30);
        core_mid_cycle();
        core_reset_release();
      end
    join
    if (value != 0) error($sformatf("LOOKUPS read %0d after a core reset", value));
    check_status_kept("after core_rst_n");
    check_staging();
    read_stats(1, 1);
    expect_read(TABLE_MAIN, set, 0);
    expect_read(TABLE_MAIN, 255 - set, 0);
    expect_read(TABLE_A, a_set, 0);
    expect_read(TABLE_A, a_set, 1);
    expect_read(TABLE_B, b_set, 0);
    send_keys(old_keys, 2);
    drain();
    read_stats(1, 1);

    // in traffic: a key offered at the reset edge and from the first ready cycle
    for (int i = 0; i < 4; i++) begin
      key = plain_key(set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
    end
    committed.stored_keys(old_keys, tables);
    fill_valid_pct = 100;
    fill_miss_pct = 10;
    fill_mode = FILL_RANDOM;
    core_cycles(40);
    core_mid_cycle();
    core_reset_assert();
    core_cycles(8);
    core_mid_cycle();
    fork
      core_reset_release();
      begin
        // a COMMAND written while the core initialises waits for READY
        key = plain_key(set);
        stage(cmd_insert(key, random_action()));
        outcome = window_begin(cmd_insert(key, reg_model.staged_action()));
        command_write(OP_INSERT, edges);
        if (!core_ready) error("COMMAND acknowledged before the core was ready");
        poll_done(status);
        check_status_fields(status, outcome, "INSERT written during initialisation");
        reg_model.record(outcome);
        window_end(-1, 1, 1);
      end
    join
    fill_pool = old_keys;
    fill_miss_pct = 0;
    core_cycles(150);
    drain();
    read_stats(1, 1);

    // in a command, at its first key slot and after its acknowledge
    random_traffic(30, 100, 30);
    interrupted_command(cmd_insert(plain_key(set), random_action()), 1);
    key = plain_key(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
    random_traffic(30, 100, 30);
    interrupted_command(cmd_delete(key), 0);
    random_traffic(100, 100, 30);
    drain();
    read_stats(1);

    // in a statistics read
    key = plain_key(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
    random_traffic(100, 100, 0);
    fork
      read_stat(STAT_LOOKUPS, 0, 0, value);
      begin
        repeat (1 + $urandom % 3) reg_tick();
        core_mid_cycle();
        core_reset_assert();
        core_cycles(10);
        core_mid_cycle();
        core_reset_release();
      end
    join
    note($sformatf("LOOKUPS read across core_rst_n: %0d", value));
    while (!core_ready) @(negedge core_clk);
    core_cycles(50);
    drain();
    send_keys('{key}, 3);
    drain();
    read_stats(1, 1);

    // test_mode takes the reset straight from the pin
    key = plain_key(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
    random_traffic(40, 100, 20);
    core_mid_cycle();
    test_mode = 1'b1;
    core_closing_edge = 1;
    random_traffic(20, 100, 20);
    core_mid_cycle();
    core_reset_assert();
    core_cycles(6);
    core_mid_cycle();
    core_reset_release();
    while (!core_ready) @(negedge core_clk);
    fill_pool = '{key};
    core_cycles(30);
    drain();
    core_mid_cycle();
    test_mode = 1'b0;
    core_closing_edge = 3;
    read_stats(1, 1);
  endtask

  // run: reg_rst_n alone, in traffic, in a command, and while a COMMAND waits
  task automatic test_reg_reset();
    key_t main_keys[$];
    key_t moving, key, held;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] written;
    outcome_t outcome;
    outcome_t update;
    int edges;
    int acked_edge;
    int set = int'($urandom % SETS);
    int a_set = int'($urandom % SETS);

    fill_valid_pct = 80;
    fill_miss_pct = 20;
    fill_mode = FILL_RANDOM;
    key = plain_key(set);
    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
    random_traffic(100, 100, 20);
    read_stats(0);

    // in traffic, with a write offered in the reset cycle and a read in the
    // first cycle after release
    written = $urandom;
    reg_raise(1, ADDR_KEY0, written);
    #(0.7ns);
    reg_reset_assert();
    acked_edge = -1;
    for (int i = 0; i < 6; i++) begin
      reg_tick();
      if (reg_ack && acked_edge < 0) acked_edge = int'(reg_cycle - reg_fall_edge);
    end
    if (acked_edge >= 0) begin
      note($sformatf("KEY0 write acknowledged %0d edges after reg_rst_n fell", acked_edge));
      reg_req = 1'b0;
    end
    #(1.3ns);
    reg_reset_release();
    if (acked_edge < 0) begin
      reg_wait_ack(value, edges);
      reg_lower();
      reg_model.write(ADDR_KEY0, written);
    end else begin
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
      access_is_write = 0;
      reg_wait_ack(value, edges);
      reg_lower();
      if (value != ID_VALUE) error($sformatf("ID read %h in the first cycle after reg_rst_n", value));
    end
    read_status(status);
    check_status_fields(status, '{code: CODE_NONE, default: 0}, "after reg_rst_n");
    if (status[1]) error("BUSY after reg_rst_n with no command");
    for (int i = 0; i < 6; i++) read_reg(ADDR_KEY0 + 16'(4 * i), value);
    for (int i = 0; i < 4; i++) read_reg(ADDR_READBACK0 + 16'(4 * i), value);
    write_reg(ADDR_KEY1, $urandom);
    write_reg(ADDR_KEY2, $urandom);
    command_aborted(OP_DELETE);
    drain();
    read_stats(1, 1);

    // in a command the core has taken: it completes, and its result is dropped
    fill_mode = FILL_RANDOM;
    key = plain_key(set);
    stage(cmd_insert(key, random_action()));
    outcome = window_begin(cmd_insert(key, reg_model.staged_action()));
    command_write(OP_INSERT, edges);
    #(1.1ns);
    reg_reset_assert();
    repeat (5) reg_tick();
    #(2.2ns);
    reg_reset_release();
    poll_done(status);
    check_status_fields(status, '{code: CODE_NONE, default: 0}, "command taken before reg_rst_n");
    window_end(-1, 1, 1);
    refresh_pool();
    send_keys('{key}, 3);
    drain();
    read_stats(1, 1);

    // an INSERT waits behind a MOVE when reg_rst_n falls
    fill_main_set(set, 12, main_keys);
    moving = craft(set, a_set);
    expect_command(cmd_insert(moving, random_action()), CODE_INSERTED, TABLE_A, 0);
    expect_command(cmd_delete(main_keys[4]), CODE_DELETED, TABLE_MAIN);
    stage(cmd_insert(moving, random_action()));
    fill_mode = FILL_FOCUS;
    focus_key = moving;
    outcome = window_begin(cmd_move(moving));
    command_write(OP_MOVE, edges);
    update = window_begin(cmd_insert(moving, reg_model.staged_action()));
    reg_raise(1, ADDR_COMMAND, 32'(OP_INSERT));
    #(0.9ns);
    reg_reset_assert();
    acked_edge = -1;
    for (int i = 0; i < 6; i++) begin
      reg_tick();
      if (reg_ack && acked_edge < 0) acked_edge = int'(reg_cycle - reg_fall_edge);
    end
    if (acked_edge >= 0) begin
      note($sformatf("INSERT behind the MOVE acknowledged %0d edges after reg_rst_n fell", acked_edge));
      reg_req = 1'b0;
    end
    #(1.9ns);
    reg_reset_release();
    if (acked_edge < 0) begin
      // the held COMMAND now meets cleared staging
      reg_wait_ack(value, edges);
      reg_lower();
    end
    poll_done(status);
    if (acked_edge < 0) check_status_fields(status, '{code: CODE_ABORTED, default: 0}, "INSERT held across reg_rst_n");
    else check_status_fields(status, '{code: CODE_NONE, default: 0}, "INSERT taken before reg_rst_n");
    reg_model.record('{code: int'(status[7:4]), default: 0});
    core_cycles(10);
    drain();
    if (acked_edge >= 0) begin
      window_end(-1, 2, 1);
    end else begin
      // the INSERT may have reached the core just before the reset
      send_keys('{moving}, 2);
      drain();
      if (window_seen() >= 2) note("the waiting INSERT reached the core before reg_rst_n");
      window_end(window_seen() >= 2 ? 2 : 1, window_seen() >= 2 ? 2 : 1, 0);
    end
    expect_read(TABLE_MAIN, set, 4);
    expect_read(TABLE_A, a_set, 0);
    send_keys('{moving, 104'h0}, 2);
    drain();
    read_stats(1);

    // a COMMAND held across reg_rst_n ends ABORTED and changes nothing
    held = plain_key(set);
    stage(cmd_insert(held, random_action()));
    reg_tick();
    #(0.6ns);
    reg_reset_assert();
    repeat (4) reg_tick();
    reg_raise(1, ADDR_COMMAND, 32'(OP_INSERT));
    repeat (3) reg_tick();
    #(1.7ns);
    reg_reset_release();
    reg_wait_ack(value, edges);
    if (edges > 6) error($sformatf("COMMAND held across reg_rst_n acknowledged %0d edges after release", edges));
    reg_lower();
    read_status(status);
    check_status_fields(status, '{code: CODE_ABORTED, default: 0}, "COMMAND held across reg_rst_n");
    reg_model.record('{code: CODE_ABORTED, default: 0});
    expect_read(TABLE_MAIN, set_of(held, TABLE_MAIN), committed.free_way(held, TABLE_MAIN) >= 0 ? committed.free_way(held, TABLE_MAIN) : 0);
    send_keys('{held, 104'h0, moving}, 3);
    drain();
    read_stats(1, 1);

    // test_mode takes the reset straight from the pin
    write_reg(ADDR_KEY2, $urandom);
    reg_tick();
    #(0.8ns);
    test_mode = 1'b1;
    reg_closing_edge = 1;
    reg_raise(0, ADDR_KEY2, 32'h0);
    #(1.2ns);
    reg_reset_assert();
    acked_edge = -1;
    for (int i = 0; i < 4; i++) begin
      reg_tick();
      if (reg_ack && acked_edge < 0) acked_edge = int'(reg_cycle - reg_fall_edge);
    end
    if (acked_edge >= 0) error($sformatf("read acknowledged %0d edges after reg_rst_n fell in test mode", acked_edge));
    #(1.9ns);
    reg_reset_release();
    reg_wait_ack(value, edges);
    reg_lower();
    if (value != 0) error($sformatf("KEY2 read %h after reg_rst_n in test mode", value));
    reg_tick();
    #(0.8ns);
    test_mode = 1'b0;
    reg_closing_edge = 3;
    command_aborted(OP_DELETE);
    read_stats(1, 1);
  endtask

  // run: random commands on keys crowded into a few sets, under lookups
  task automatic test_random();
    key_t universe[$];
    int main_sets[2];
    int a_sets[3];
    int b_sets[2];
    outcome_t outcome;
    int tables[$];
    key_t stored[$];
    int codes[10] = '{default: 0};
    string line = "outcomes";

    foreach (main_sets[i]) main_sets[i] = int'($urandom % SETS);
    foreach (a_sets[i]) a_sets[i] = int'($urandom % SETS);
    foreach (b_sets[i]) b_sets[i] = int'($urandom % SETS);
    for (int i = 0; i < 36; i++) begin
      int pick = int'($urandom % 6);
      universe.push_back(craft(main_sets[i < 26 ? 0 : 1], a_sets[pick % 3], b_sets[pick / 3]));
    end

    fill_pool = universe;
    fill_miss_pct = 10;
    fill_valid_pct = 100;
    fill_mode = FILL_RANDOM;
    for (int n = 0; n < 60; n++) begin
      int pick = int'($urandom % 100);
      int index = int'($urandom % 1000000);
      bit use_stored = ($urandom % 4) != 0;
      int table_id = int'($urandom % 3);
      int way = int'($urandom % 12);
      key_t key;
      command_t c;
      committed.stored_keys(stored, tables);
      if (n < 24) key = universe[n];
      else if (use_stored && stored.size() != 0) key = stored[index % stored.size()];
      else key = universe[index % universe.size()];
      if (pick < 45 || n < 24) c = cmd_insert(key, random_action());
      else if (pick < 65) c = cmd_delete(key);
      else if (pick < 85) c = cmd_move(key);
      else begin
        int set;
        if (table_id == TABLE_MAIN) set = main_sets[index % 2];
        else if (table_id == TABLE_A) set = a_sets[index % 3];
        else set = b_sets[index % 2];
        c = cmd_read(table_id, set, way % ways_of(table_id));
      end
      run_command(c, outcome);
      codes[outcome.code]++;
      fill_valid_pct = 40 + int'($urandom % 61);
      fill_pool = universe;
      if (n % 15 == 14) begin
        drain();
        read_stats(1);
        fill_mode = FILL_RANDOM;
      end
    end
    drain();
    read_stats(1);
    for (int i = 1; i < 10; i++) line = {line, $sformatf(" %s %0d", code_name(i), codes[i])};
    note(line);
  endtask

  // run: sustained lookups, one per cycle, with inserts and deletes
  task automatic test_workload();
    key_t main_keys[$];
    key_t plain[$];
    key_t key;
    realtime load_start, load_end, idle_start, idle_end;
    longint load_cycles;
    int set = int'($urandom % SETS);
    int a_set = int'($urandom % SETS);
    int b_set = int'($urandom % SETS);
    outcome_t outcome;

    fill_valid_pct = 100;
    fill_miss_pct = 25;
    refresh_pool();
    fill_mode = FILL_RANDOM;
    core_cycles(20);
    load_start = $realtime;
    load_cycles = cycle;
    measuring = 1;
    stall_cycles = 0;
    measured_commands = 0;

    for (int i = 0; i < 20; i++) begin
      if (i < 14) begin
        key = craft(set, i >= 12 ? a_set : -1, -1);
        expect_command(cmd_insert(key, random_action()), CODE_INSERTED, i < 12 ? TABLE_MAIN : TABLE_A);
        main_keys.push_back(key);
        if (i == 13) begin
          key = craft(set, a_set, b_set);
          expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_B);
        end
      end
      key = plain_key(set);
      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN);
      plain.push_back(key);
      if (i % 3 == 2) begin
        expect_command(cmd_delete(plain[0]), CODE_DELETED, TABLE_MAIN);
        void'(plain.pop_front());
      end
    end
    measuring = 0;
    load_end = $realtime;
    load_cycles = cycle - load_cycles;
    drain();
    read_stats(1);

    // idle: clocks only
    quiet_data = 1;
    key_data = '0;
    key_tag = '0;
    core_cycles(50);
    idle_start = $realtime;
    core_cycles(1200);
    idle_end = $realtime;
    quiet_data = 0;
    read_stats(1);

    $display("FIGURE load_start_ns %0.3f", load_start / 1ns);
    $display("FIGURE load_end_ns %0.3f", load_end / 1ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start / 1ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end / 1ns);
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE stall_cycles_per_update %0.3f", measured_commands == 0 ? 0.0 : real'(stall_cycles) / real'(measured_commands));
    $display("FIGURE max_latency_cycles %0d", max_latency);
    note($sformatf("%0d stall cycles over %0d commands", stall_cycles, measured_commands));
  endtask

  // watchdog
  initial begin
    #(1us);
    while ($realtime < limit_us * 1us) #(1us);
    error($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    reg_phase_ns = 0.5 + real'($urandom % 4000) / 1000.0;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    $display("run %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns", test_name, seed, core_period_ns, reg_period_ns, reg_phase_ns);
    fork
      run_core_clock();
      run_reg_clock();
    join_none
    startup();
    fork
      serve();
    join_none
    case (test_name)
      "registers": test_registers();
      "lookups": test_lookups();
      "spill": test_spill();
      "filters": test_filters();
      "moves": test_moves();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "workload": test_workload();
      "random": test_random();
      default: error({"unknown test ", test_name});
    endcase
    drain();
    finish_run();
  end

endmodule
