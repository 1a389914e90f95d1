diff -ruN a/model/emt_model.sv b/model/emt_model.sv
--- a/model/emt_model.sv
+++ b/model/emt_model.sv
@@ -21,6 +21,7 @@
   localparam int OP_DELETE = 2;
   localparam int OP_MOVE = 3;
   localparam int OP_READ = 4;
+  localparam int OP_SEARCH = 5;
 
   // result codes
   localparam int CODE_NONE = 0;
@@ -33,6 +34,7 @@
   localparam int CODE_FULL = 7;
   localparam int CODE_NO_ROOM = 8;
   localparam int CODE_ABORTED = 9;
+  localparam int CODE_FOUND = 10;
 
   // register map
   localparam logic [31:0] ID_VALUE = 32'h454D_5401;
@@ -96,6 +98,7 @@
         CODE_FULL: return "FULL";
         CODE_NO_ROOM: return "NO_ROOM";
         CODE_ABORTED: return "ABORTED";
+        CODE_FOUND: return "FOUND";
         default: return $sformatf("code%0d", code);
       endcase
     endfunction
@@ -106,6 +109,7 @@
         OP_DELETE: return "DELETE";
         OP_MOVE: return "MOVE";
         OP_READ: return "READ";
+        OP_SEARCH: return "SEARCH";
         default: return $sformatf("op%0d", op);
       endcase
     endfunction
@@ -556,11 +560,28 @@
       return outcome;
     endfunction
 
+    // the probe of INSERT, DELETE and MOVE, with no write
+    function outcome_t search(key_t key);
+      outcome_t outcome = '{default: 0};
+      int t, s, w;
+      outcome.slots = 1;
+      if (!find(key, t, s, w)) begin
+        outcome.code = CODE_NOT_FOUND;
+        return outcome;
+      end
+      outcome.code = CODE_FOUND;
+      outcome.table_id = t;
+      outcome.set = s;
+      outcome.way = w;
+      return outcome;
+    endfunction
+
     function outcome_t apply(int op, key_t key, action_t action, int table_id, int set, int way);
       case (op)
         OP_INSERT: return insert(key, action);
         OP_DELETE: return remove(key);
         OP_MOVE: return move(key);
+        OP_SEARCH: return search(key);
         default: return read(table_id, set, way);
       endcase
     endfunction
@@ -783,7 +804,7 @@
     function bit aborts(int opcode);
       case (opcode)
         OP_INSERT: return !(keys_written() && action_written);
-        OP_DELETE, OP_MOVE: return !keys_written();
+        OP_DELETE, OP_MOVE, OP_SEARCH: return !keys_written();
         OP_READ: return !location_written || staged_table() == 3 || staged_way() >= ways_of(staged_table());
         default: return 1;
       endcase
diff -ruN a/rtl/emt_reg_block.sv b/rtl/emt_reg_block.sv
--- a/rtl/emt_reg_block.sv
+++ b/rtl/emt_reg_block.sv
@@ -49,6 +49,7 @@
   localparam logic [2:0] OP_DELETE = 3'd2;
   localparam logic [2:0] OP_MOVE = 3'd3;
   localparam logic [2:0] OP_READ = 3'd4;
+  localparam logic [2:0] OP_SEARCH = 3'd5;
 
   localparam logic [3:0] CODE_READ_DONE = 4'd5;
   localparam logic [3:0] CODE_ABORTED = 4'd9;
@@ -209,7 +210,8 @@
   assign command_valid = ((opcode == OP_INSERT) & keys_staged & action_written)
                        | ((opcode == OP_DELETE) & keys_staged)
                        | ((opcode == OP_MOVE) & keys_staged)
-                       | ((opcode == OP_READ) & location_written & location_valid);
+                       | ((opcode == OP_READ) & location_written & location_valid)
+                       | ((opcode == OP_SEARCH) & keys_staged);
 
   // request launch
   assign handshakes_idle = ~request & ~request_ack_seen & ~completion_seen;
diff -ruN a/rtl/emt_update.sv b/rtl/emt_update.sv
--- a/rtl/emt_update.sv
+++ b/rtl/emt_update.sv
@@ -80,6 +80,7 @@
   localparam logic [2:0] DELETE = 3'd2;
   localparam logic [2:0] MOVE = 3'd3;
   localparam logic [2:0] READ = 3'd4;
+  localparam logic [2:0] SEARCH = 3'd5;
 
   localparam logic [3:0] INSERTED = 4'd1;
   localparam logic [3:0] UPDATED = 4'd2;
@@ -89,6 +90,7 @@
   localparam logic [3:0] NOT_FOUND = 4'd6;
   localparam logic [3:0] FULL = 4'd7;
   localparam logic [3:0] NO_ROOM = 4'd8;
+  localparam logic [3:0] FOUND = 4'd10;
 
   localparam logic [1:0] NONE = 2'd0;
   localparam logic [1:0] BACKA = 2'd1;
@@ -366,6 +368,13 @@
           end
         end
       end
+      SEARCH: begin
+        if (found) begin
+          decision_code = FOUND;
+          decision_table = found_table;
+          decision_way = found_way;
+        end
+      end
       default: begin
         decision_code = READ_DONE;
         decision_table = command_table;
diff -ruN a/tb/emt_tb.sv b/tb/emt_tb.sv
--- a/tb/emt_tb.sv
+++ b/tb/emt_tb.sv
@@ -86,6 +86,9 @@
   int window_slots_expected = 0;
   int window_slots_seen = 0;
   bit window_acked = 0;
+  key_t window_key = '0;
+  int window_key_lookups = 0;
+  int window_other_lookups = 0;
 
   emt_stats stats;
 
@@ -227,6 +230,10 @@
     if (entry.preds > 8) $fatal(1, "too many states in one command window");
     for (int i = 0; i < entry.preds; i++) entry.pred[i] = states[i].lookup(key);
     stats.lookup(states, key);
+    if (window_active) begin
+      if (key == window_key) window_key_lookups++;
+      else window_other_lookups++;
+    end
     pending.push_back(entry);
     accepted++;
   endfunction
@@ -606,6 +613,11 @@
     return c;
   endfunction
 
+  function automatic command_t cmd_search(key_t key);
+    command_t c = '{op: OP_SEARCH, key: key, default: 0};
+    return c;
+  endfunction
+
   function automatic string command_text(command_t c);
     if (c.op == OP_READ) return $sformatf("READ table %0d set %0d way %0d", c.table_id, c.set, c.way);
     if (c.op == OP_INSERT) return $sformatf("INSERT %h action %h", c.key, c.action);
@@ -613,7 +625,7 @@
   endfunction
 
   task automatic do_stage(command_t c);
-    if (c.op == OP_INSERT || c.op == OP_DELETE || c.op == OP_MOVE) begin
+    if (c.op == OP_INSERT || c.op == OP_DELETE || c.op == OP_MOVE || c.op == OP_SEARCH) begin
       for (int i = 0; i < 4; i++) begin
         logic [31:0] word = i < 3 ? c.key[32 * i +: 32] : {24'h0, c.key[103:96]};
         if (!reg_model.key_written[i] || reg_model.key_word[i] != word)
@@ -640,6 +652,9 @@
       states.push_back(committed);
       window_slots_expected = 0;
       window_slots_seen = 0;
+      window_key_lookups = 0;
+      window_other_lookups = 0;
+      window_key = c.key;
     end
     next = states[states.size() - 1].copy();
     outcome = next.apply(c.op, c.key, c.action, c.table_id, c.set, c.way);
@@ -1053,6 +1068,47 @@
     return key;
   endfunction
 
+  // a key that shares no set, filter row or filter column with the given
+  // keys, and hits no filter
+  function automatic key_t unrelated_key(key_t keys[$]);
+    key_t key;
+    bit shared;
+    do begin
+      key = random_key();
+      shared = committed.filter_hit(key, TABLE_A) || committed.filter_hit(key, TABLE_B);
+      foreach (keys[i])
+        for (int table_id = TABLE_MAIN; table_id <= TABLE_B; table_id++) begin
+          if (set_of(key, table_id) == set_of(keys[i], table_id)) shared = 1;
+          if (table_id != TABLE_MAIN)
+            for (int segment = 0; segment < 2; segment++)
+              if (emt_hash::filter_row(key, table_id, segment) == emt_hash::filter_row(keys[i], table_id, segment) ||
+                  emt_hash::filter_column(key, table_id, segment) == emt_hash::filter_column(keys[i], table_id, segment))
+                shared = 1;
+        end
+    end while (shared);
+    return key;
+  endfunction
+
+  // a key on one filter bit of a key, and on the other segment's bit of a
+  // stored entry
+  function automatic key_t bit_probe(int table_id, int segment, key_t key, key_t stored);
+    field_e row = emt_hash::row_field(table_id, segment);
+    field_e column = emt_hash::column_field(table_id, segment);
+    key_t probe = force_filter(random_key(), table_id, stored);
+    probe = force_field(probe, row, field_value(key, row));
+    return force_field(probe, column, field_value(key, column));
+  endfunction
+
+  // a command with lookups of the given keys in every other key slot
+  task automatic command_among(command_t c, key_t others[$], int code, int table_id, int way = -1);
+    fill_pool = others;
+    fill_valid_pct = 100;
+    fill_miss_pct = 0;
+    fill_mode = FILL_RANDOM;
+    core_cycles(4);
+    expect_command(c, code, table_id, way);
+  endtask
+
   // STATUS keeps the last result through a core reset
   task automatic check_status_kept(string what);
     logic [31:0] status;
@@ -1176,12 +1232,13 @@
     for (int i = 0; i < 4; i++) read_reg(ADDR_READBACK0 + 16'(4 * i), value);
 
     // staging not written since the register reset
-    for (int op = OP_INSERT; op <= OP_READ; op++) command_aborted(op);
+    for (int op = OP_INSERT; op <= OP_SEARCH; op++) command_aborted(op);
     write_reg(ADDR_KEY0, $urandom);
     write_reg(ADDR_KEY1, $urandom);
     write_reg(ADDR_KEY2, $urandom);
     command_aborted(OP_DELETE);
     command_aborted(OP_MOVE);
+    command_aborted(OP_SEARCH);
     write_reg(ADDR_KEY3, $urandom);
     command_aborted(OP_INSERT);
 
@@ -1206,9 +1263,9 @@
 
     // opcodes and locations that end ABORTED
     command_aborted(0);
-    command_aborted(5);
     command_aborted(6);
     command_aborted(7);
+    expect_command(cmd_search(reg_model.staged_key()), CODE_NOT_FOUND);
     write_reg(ADDR_LOCATION, 32'h0005_0300);
     command_aborted(OP_READ);
     write_reg(ADDR_LOCATION, 32'h0005_C000);
@@ -1447,6 +1504,9 @@
     key_t probe_control;
     key_t probes[$];
     key_t shared_a, shared_b, filler;
+    key_t anchor_b, spill_a, spill_b;
+    key_t spilled[$];
+    key_t unrelated[$];
     int used_sets[$];
     int set = int'($urandom % SETS);
     int sticky_row = int'($urandom % 256);
@@ -1566,6 +1626,52 @@
     send_keys(probes, 3);
     drain();
     read_stats(1, 1);
+
+    // Backup entries are written, moved and deleted while lookups of keys
+    // on other sets, rows and columns take every other key slot. Their
+    // counters must follow the command's own key, so every bit clears after.
+    do anchor_b = craft(set, set_of(shared_a, TABLE_A));
+    while (committed.free_way(anchor_b, TABLE_B) != 0);
+    expect_command(cmd_insert(anchor_b, random_action()), CODE_INSERTED, TABLE_B, 0);
+    do spill_a = craft(set, int'($urandom % SETS));
+    while (committed.free_way(spill_a, TABLE_A) != 0 || committed.key_counter(spill_a, TABLE_A, 0) != 0 ||
+           committed.key_counter(spill_a, TABLE_A, 1) != 0);
+    do spill_b = craft(set, set_of(shared_a, TABLE_A));
+    while (committed.free_way(spill_b, TABLE_B) != 0 || committed.key_counter(spill_b, TABLE_B, 0) != 0 ||
+           committed.key_counter(spill_b, TABLE_B, 1) != 0 || committed.key_counter(spill_b, TABLE_A, 0) != 0 ||
+           committed.key_counter(spill_b, TABLE_A, 1) != 0);
+    spilled = '{spill_a, spill_b, filler, anchor_b};
+    repeat (8) unrelated.push_back(unrelated_key(spilled));
+
+    // each probe finds one bit of a moving entry beside a set bit of a stored one
+    probes = '{spill_a, spill_b};
+    for (int segment = 0; segment < 2; segment++) begin
+      probes.push_back(bit_probe(TABLE_A, segment, spill_a, shared_a));
+      probes.push_back(bit_probe(TABLE_A, segment, spill_b, shared_a));
+      probes.push_back(bit_probe(TABLE_B, segment, spill_b, anchor_b));
+    end
+
+    command_among(cmd_insert(spill_a, random_action()), unrelated, CODE_INSERTED, TABLE_A, 0);
+    command_among(cmd_insert(spill_b, random_action()), unrelated, CODE_INSERTED, TABLE_B, 0);
+    command_among(cmd_delete(spill_b), unrelated, CODE_DELETED, TABLE_B, 0);
+    drain();
+    read_stats(1);
+    send_keys(probes, 2);
+    drain();
+    read_stats(1, 1);
+    command_among(cmd_insert(spill_b, random_action()), unrelated, CODE_INSERTED, TABLE_B, 0);
+    command_among(cmd_delete(filler), unrelated, CODE_DELETED, TABLE_A, 0);
+    command_among(cmd_move(spill_b), unrelated, CODE_MOVED, TABLE_A, 0);
+    command_among(cmd_delete(spill_b), unrelated, CODE_DELETED, TABLE_A, 0);
+    command_among(cmd_delete(spill_a), unrelated, CODE_DELETED, TABLE_A, 0);
+    drain();
+    read_stats(1);
+    foreach (probes[i])
+      if (committed.filter_hit(probes[i], TABLE_A) || committed.filter_hit(probes[i], TABLE_B))
+        error("bench setup: a probe hits a filter after the entries have gone");
+    send_keys(probes, 2);
+    drain();
+    read_stats(1, 1);
   endtask
 
   // lookups of one key in every cycle of a command
@@ -2178,6 +2284,479 @@
     note($sformatf("%0d stall cycles over %0d commands", stall_cycles, measured_commands));
   endtask
 
+  // SEARCH takes one key slot, whatever the model says
+  task automatic expect_search(key_t key, int code, int table_id = -1, int way = -1);
+    expect_command(cmd_search(key), code, table_id, way);
+    if (window_slots_seen != 1)
+      error($sformatf("SEARCH %h: key_ready low in %0d cycles, not 1", key, window_slots_seen));
+  endtask
+
+  // half of the lookups are of the searched key
+  function automatic void search_pool(key_t key, key_t others[$]);
+    fill_pool = others;
+    foreach (others[i]) fill_pool.push_back(key);
+    fill_valid_pct = 100;
+    fill_miss_pct = 10;
+    fill_mode = FILL_RANDOM;
+  endfunction
+
+  // a SEARCH under lookups of its own key and of others
+  task automatic search_in_traffic(key_t key, key_t others[$], int code, int table_id = -1, int way = -1);
+    search_pool(key, others);
+    core_cycles(8);
+    expect_search(key, code, table_id, way);
+    if (window_key_lookups == 0 || window_other_lookups == 0)
+      error($sformatf("bench setup: %0d lookups of the key and %0d of others during SEARCH %h",
+                      window_key_lookups, window_other_lookups, key));
+    // each command leaves the stored keys in the pool
+    search_pool(key, others);
+    core_cycles(20);
+  endtask
+
+  // a command and the SEARCH of its key written while it is busy
+  task automatic search_after(command_t first, int code, int table_id = -1, int way = -1);
+    focus_key = first.key;
+    fill_mode = FILL_FOCUS;
+    run_pair(first, cmd_search(first.key), 0, code);
+    if (code == CODE_FOUND && (reg_model.table_id != table_id || (way >= 0 && reg_model.way != way)))
+      error($sformatf("bench setup: SEARCH after %s finds table %0d way %0d in the model, not table %0d way %0d",
+                      command_text(first), reg_model.table_id, reg_model.way, table_id, way));
+    core_cycles(8);
+    drain();
+  endtask
+
+  // every statistic read before and after one SEARCH with no lookups
+  task automatic search_statistics(key_t key, int code, int table_id = -1, int way = -1);
+    logic [31:0] earlier[STATS];
+    logic [31:0] later[STATS];
+    drain();
+    for (int i = 0; i < STATS; i++) read_stat(i, 1, 1, earlier[i]);
+    expect_search(key, code, table_id, way);
+    for (int i = 0; i < STATS; i++) read_stat(i, 1, 1, later[i]);
+    for (int i = 0; i < STATS; i++)
+      if (later[i] - earlier[i] != 32'(i == STAT_COMMANDS))
+        error($sformatf("SEARCH %h ending %s: %s went from %0d to %0d, expected +%0d",
+                        key, code_name(code), stat_name(i), earlier[i], later[i], int'(i == STAT_COMMANDS)));
+  endtask
+
+  // a register reset with nothing in flight
+  task automatic reg_reset_pulse();
+    reg_tick();
+    #(0.6ns);
+    reg_reset_assert();
+    repeat (4) reg_tick();
+    #(1.7ns);
+    reg_reset_release();
+  endtask
+
+  // run: SEARCH of entries in every table and way, and of keys not stored, under lookups
+  task automatic test_search_tables();
+    key_t main_keys[$];
+    key_t others[$];
+    key_t far[$];
+    key_t a0, a1, b0, lone, miss, false_a, false_b, false_ab;
+    logic [31:0] status;
+    logic [31:0] again;
+    entry_t readback;
+    int set = int'($urandom % SETS);
+    int a_set = int'($urandom % SETS);
+    int b_set = int'($urandom % SETS);
+
+    fill_valid_pct = 70;
+    fill_miss_pct = 20;
+    fill_mode = FILL_RANDOM;
+    fill_main_set(set, 12, main_keys);
+    a0 = craft(set, a_set);
+    a1 = craft(set, a_set);
+    b0 = craft(set, a_set, b_set);
+    expect_command(cmd_insert(a0, random_action()), CODE_INSERTED, TABLE_A, 0);
+    expect_command(cmd_insert(a1, random_action()), CODE_INSERTED, TABLE_A, 1);
+    expect_command(cmd_insert(b0, random_action()), CODE_INSERTED, TABLE_B, 0);
+    lone = plain_key(set);
+    expect_command(cmd_insert(lone, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
+
+    // keys not stored: a plain miss, and keys on the filter bits and sets of stored entries
+    miss = plain_key(set);
+    false_a = force_filter(craft(set, a_set), TABLE_A, a1);
+    false_b = force_filter(craft(set, a_set, b_set), TABLE_B, b0);
+    false_ab = force_filter(force_filter(craft(set, a_set, b_set), TABLE_A, a0), TABLE_B, b0);
+    if (!committed.filter_hit(false_a, TABLE_A) || !committed.filter_hit(false_b, TABLE_B) ||
+        !committed.filter_hit(false_ab, TABLE_A) || !committed.filter_hit(false_ab, TABLE_B))
+      error("bench setup: a crafted key misses its filter");
+    lookup_expect(false_ab, 0, 0);
+
+    // READBACK and staging that no SEARCH may touch
+    expect_read(TABLE_A, a_set, 1);
+    readback = reg_model.readback;
+    write_reg(ADDR_ACTION, $urandom);
+    write_reg(ADDR_LOCATION, $urandom);
+
+    others = '{a0, a1, b0, lone, miss, false_a, false_b, false_ab, main_keys[0], main_keys[11]};
+    search_in_traffic(main_keys[0], others, CODE_FOUND, TABLE_MAIN, 0);
+    search_in_traffic(main_keys[11], others, CODE_FOUND, TABLE_MAIN, 11);
+    search_in_traffic(lone, others, CODE_FOUND, TABLE_MAIN, 0);
+    search_in_traffic(a0, others, CODE_FOUND, TABLE_A, 0);
+    search_in_traffic(a1, others, CODE_FOUND, TABLE_A, 1);
+    search_in_traffic(b0, others, CODE_FOUND, TABLE_B, 0);
+    search_in_traffic(miss, others, CODE_NOT_FOUND);
+    search_in_traffic(false_a, others, CODE_NOT_FOUND);
+    search_in_traffic(false_b, others, CODE_NOT_FOUND);
+    search_in_traffic(false_ab, others, CODE_NOT_FOUND);
+    search_in_traffic(b0, others, CODE_FOUND, TABLE_B, 0);
+
+    // lookups of keys of other sets only, in every key slot after the SEARCH:
+    // a location taken from a later key slot than the SEARCH's own shows here
+    repeat (8) far.push_back(plain_key(set));
+    fill_pool = far;
+    fill_valid_pct = 100;
+    fill_miss_pct = 0;
+    fill_mode = FILL_RANDOM;
+    core_cycles(8);
+    expect_search(main_keys[11], CODE_FOUND, TABLE_MAIN, 11);
+    expect_search(a1, CODE_FOUND, TABLE_A, 1);
+    expect_search(b0, CODE_FOUND, TABLE_B, 0);
+    drain();
+
+    if (reg_model.readback != readback) error("bench setup: READBACK changed in the model");
+    check_staging();
+    read_status(status);
+    read_status(again);
+    if (status != again) error($sformatf("STATUS read %h, then %h with nothing running", status, again));
+    read_stats(1, 1);
+
+    // the tables are as they were
+    expect_read(TABLE_A, a_set, 0);
+    expect_read(TABLE_B, b_set, 0);
+    expect_read(TABLE_MAIN, set, 11);
+    send_keys('{a0, a1, b0, false_a, false_b, false_ab, miss}, 3);
+    drain();
+    read_stats(1, 1);
+  endtask
+
+  // run: SEARCH right after INSERT, DELETE and MOVE of its key, and beside a saturated counter
+  task automatic test_search_updates();
+    key_t main_keys[$];
+    key_t sticky[$];
+    key_t others[$];
+    key_t key, a1, a2, moving, probe;
+    int used_sets[$];
+    int set = int'($urandom % SETS);
+    int a_set = int'($urandom % SETS);
+    int b_set = int'($urandom % SETS);
+    int sticky_row = int'($urandom % 256);
+    int sticky_column = int'($urandom % 32);
+
+    // main table
+    key = plain_key(set);
+    search_after(cmd_insert(key, random_action()), CODE_FOUND, TABLE_MAIN, 0);
+    search_after(cmd_insert(key, random_action()), CODE_FOUND, TABLE_MAIN, 0);
+    search_after(cmd_delete(key), CODE_NOT_FOUND);
+    search_after(cmd_move(key), CODE_NOT_FOUND);
+
+    // backup tables, and moves up from them
+    fill_main_set(set, 12, main_keys);
+    a1 = craft(set, a_set);
+    a2 = craft(set, a_set);
+    moving = craft(set, a_set, b_set);
+    search_after(cmd_insert(a1, random_action()), CODE_FOUND, TABLE_A, 0);
+    search_after(cmd_insert(a2, random_action()), CODE_FOUND, TABLE_A, 1);
+    search_after(cmd_insert(moving, random_action()), CODE_FOUND, TABLE_B, 0);
+    search_after(cmd_move(moving), CODE_FOUND, TABLE_B, 0);
+    expect_command(cmd_delete(a1), CODE_DELETED, TABLE_A, 0);
+    search_after(cmd_move(moving), CODE_FOUND, TABLE_A, 0);
+    expect_command(cmd_delete(main_keys[5]), CODE_DELETED, TABLE_MAIN, 5);
+    search_after(cmd_move(moving), CODE_FOUND, TABLE_MAIN, 5);
+    search_after(cmd_delete(a2), CODE_NOT_FOUND);
+    search_after(cmd_delete(moving), CODE_NOT_FOUND);
+    expect_read(TABLE_A, a_set, 1);
+    key = craft(set);
+    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 5);
+    main_keys[5] = key;
+    read_stats(1);
+
+    // eight A entries share one bit of segment 0, so its counter sticks at 7
+    used_sets.push_back(a_set);
+    for (int i = 0; i < 8; i++) begin
+      key = craft(set);
+      key = force_field(force_field(key, FIELD_A0_ROW, sticky_row), FIELD_A0_COL, sticky_column);
+      while (contains(used_sets, set_of(key, TABLE_A))) key = force_field(key, FIELD_A_SET, int'($urandom % SETS));
+      used_sets.push_back(set_of(key, TABLE_A));
+      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_A, 0);
+      sticky.push_back(key);
+    end
+    for (int i = 0; i < 7; i++) expect_command(cmd_delete(sticky[i]), CODE_DELETED, TABLE_A, 0);
+    if (committed.key_counter(sticky[7], TABLE_A, 0) != 7) error("bench setup: shared counter is not at 7");
+    probe = force_filter(craft(set, a_set), TABLE_A, sticky[7]);
+    if (!committed.filter_hit(probe, TABLE_A)) error("bench setup: the probe misses filter A");
+    drain();
+    read_stats(1);
+
+    others = '{sticky[0], sticky[3], sticky[7], probe, main_keys[0]};
+    search_in_traffic(sticky[7], others, CODE_FOUND, TABLE_A, 0);
+    search_in_traffic(sticky[0], others, CODE_NOT_FOUND);
+    search_in_traffic(probe, others, CODE_NOT_FOUND);
+    drain();
+    read_stats(1, 1);
+    search_after(cmd_delete(sticky[7]), CODE_NOT_FOUND);
+    if (committed.key_counter(sticky[7], TABLE_A, 0) != 7) error("bench setup: shared counter left 7");
+    search_in_traffic(sticky[7], others, CODE_NOT_FOUND);
+    search_after(cmd_insert(sticky[2], random_action()), CODE_FOUND, TABLE_A, 0);
+    search_in_traffic(sticky[2], others, CODE_FOUND, TABLE_A, 0);
+    drain();
+    read_stats(1);
+    send_keys(others, 4);
+    drain();
+    read_stats(1, 1);
+  endtask
+
+  // run: statistics around SEARCH, and the commands that end ABORTED on the register side
+  task automatic test_search_statistics();
+    key_t main_keys[$];
+    key_t a0, a1, b0, miss, false_ab;
+    int set = int'($urandom % SETS);
+    int a_set = int'($urandom % SETS);
+    int b_set = int'($urandom % SETS);
+
+    // KEY0 to KEY3 must all be written since the register reset
+    command_aborted(OP_SEARCH);
+    for (int missing = 0; missing < 4; missing++) begin
+      reg_reset_pulse();
+      write_reg(ADDR_ACTION, $urandom);
+      write_reg(ADDR_LOCATION, 32'h0000_0000);
+      for (int i = 0; i < 4; i++)
+        if (i != missing) write_reg(ADDR_KEY0 + 16'(4 * i), $urandom);
+      command_aborted(OP_SEARCH);
+      write_reg(ADDR_KEY0 + 16'(4 * missing), $urandom);
+      expect_search(reg_model.staged_key(), CODE_NOT_FOUND);
+    end
+
+    // opcodes 0, 6 and 7 with every staging register written
+    command_aborted(0);
+    command_aborted(6);
+    command_aborted(7);
+    expect_search(reg_model.staged_key(), CODE_NOT_FOUND);
+    read_stats(1, 1);
+
+    // one entry in each table and way
+    fill_main_set(set, 12, main_keys);
+    a0 = craft(set, a_set);
+    a1 = craft(set, a_set);
+    b0 = craft(set, a_set, b_set);
+    expect_command(cmd_insert(a0, random_action()), CODE_INSERTED, TABLE_A, 0);
+    expect_command(cmd_insert(a1, random_action()), CODE_INSERTED, TABLE_A, 1);
+    expect_command(cmd_insert(b0, random_action()), CODE_INSERTED, TABLE_B, 0);
+    miss = plain_key(set);
+    false_ab = force_filter(force_filter(craft(set, a_set, b_set), TABLE_A, a1), TABLE_B, b0);
+    read_stats(1, 1);
+
+    // no lookups: only COMMANDS moves, by one for each SEARCH
+    search_statistics(main_keys[7], CODE_FOUND, TABLE_MAIN, 7);
+    search_statistics(a0, CODE_FOUND, TABLE_A, 0);
+    search_statistics(a1, CODE_FOUND, TABLE_A, 1);
+    search_statistics(b0, CODE_FOUND, TABLE_B, 0);
+    search_statistics(miss, CODE_NOT_FOUND);
+    search_statistics(false_ab, CODE_NOT_FOUND);
+    command_aborted(6);
+    read_stats(1, 1);
+
+    // the counters still count lookups
+    send_keys('{a0, a1, b0, false_ab, miss, main_keys[7]}, 4);
+    drain();
+    read_stats(1, 1);
+  endtask
+
+  // run: SEARCH cut by each reset, and in the first cycle after each reset
+  task automatic test_search_resets();
+    key_t main_keys[$];
+    key_t a0, key;
+    logic [31:0] value;
+    logic [31:0] status;
+    outcome_t outcome;
+    int edges;
+    int acked_edge;
+    int taken;
+    longint ready_edge;
+    int set = int'($urandom % SETS);
+    int a_set = int'($urandom % SETS);
+
+    fill_valid_pct = 80;
+    fill_miss_pct = 20;
+    fill_mode = FILL_RANDOM;
+    fill_main_set(set, 12, main_keys);
+    a0 = craft(set, a_set);
+    expect_command(cmd_insert(a0, random_action()), CODE_INSERTED, TABLE_A, 0);
+    expect_read(TABLE_A, a_set, 0);
+    drain();
+    read_stats(1);
+
+    // register reset at the SEARCH's key slot: the core completes it and the
+    // result is dropped, and a COMMAND still held meets cleared staging
+    fill_mode = FILL_RANDOM;
+    stage(cmd_search(a0));
+    outcome = window_begin(cmd_search(a0));
+    reg_raise(1, ADDR_COMMAND, 32'(OP_SEARCH));
+    for (int wait_cycles = 0; key_ready; wait_cycles++) begin
+      if (wait_cycles > 200) begin
+        error("no key slot for a SEARCH");
+        finish_run();
+      end
+      @(negedge core_clk);
+    end
+    #(0.3ns);
+    reg_reset_assert();
+    acked_edge = -1;
+    for (int i = 0; i < 6; i++) begin
+      reg_tick();
+      if (reg_ack && acked_edge < 0) acked_edge = int'(reg_cycle - reg_fall_edge);
+    end
+    if (acked_edge >= 0) reg_req = 1'b0;
+    #(1.3ns);
+    reg_reset_release();
+    if (acked_edge < 0) begin
+      reg_wait_ack(value, edges);
+      reg_lower();
+    end
+    poll_done(status);
+    if (acked_edge < 0) note($sformatf("SEARCH cut by reg_rst_n at its key slot and held across it: STATUS %s", code_name(int'(status[7:4]))));
+    else note($sformatf("SEARCH cut by reg_rst_n at its key slot and acknowledged %0d edges into it: STATUS %s", acked_edge, code_name(int'(status[7:4]))));
+    check_status_fields(status, '{code: acked_edge < 0 ? CODE_ABORTED : CODE_NONE, default: 0},
+                        "SEARCH cut by reg_rst_n");
+    reg_model.record('{code: int'(status[7:4]), default: 0});
+    window_end(-1, 1, 1);
+    check_staging();
+    drain();
+    read_stats(1, 1);
+
+    // register reset at the SEARCH's acknowledge: the result is dropped
+    fill_mode = FILL_RANDOM;
+    stage(cmd_search(main_keys[3]));
+    outcome = window_begin(cmd_search(main_keys[3]));
+    reg_raise(1, ADDR_COMMAND, 32'(OP_SEARCH));
+    reg_wait_ack(value, edges);
+    #(0.4ns);
+    reg_reset_assert();
+    repeat (3) reg_tick();
+    reg_req = 1'b0;
+    repeat (2) reg_tick();
+    #(1.9ns);
+    reg_reset_release();
+    read_status(status);
+    if (!status[1]) error("bench setup: the SEARCH had finished before reg_rst_n fell");
+    poll_done(status);
+    check_status_fields(status, '{code: CODE_NONE, default: 0}, "SEARCH acknowledged before reg_rst_n");
+    window_end(-1, 1, 1);
+    check_staging();
+
+    // a SEARCH held through reg_rst_n is served in the first cycle after it
+    // and ends ABORTED, since the staging has cleared
+    reg_tick();
+    #(0.6ns);
+    reg_reset_assert();
+    repeat (3) reg_tick();
+    reg_raise(1, ADDR_COMMAND, 32'(OP_SEARCH));
+    repeat (2) reg_tick();
+    #(1.7ns);
+    reg_reset_release();
+    reg_wait_ack(value, edges);
+    if (edges > 4) error($sformatf("SEARCH held across reg_rst_n acknowledged %0d edges after release", edges));
+    reg_lower();
+    read_status(status);
+    check_status_fields(status, '{code: CODE_ABORTED, default: 0}, "SEARCH held across reg_rst_n");
+    reg_model.record('{code: CODE_ABORTED, default: 0});
+    expect_search(a0, CODE_FOUND, TABLE_A, 0);
+    drain();
+    read_stats(1, 1);
+
+    // core reset at the SEARCH's key slot, and after its acknowledge
+    random_traffic(30, 100, 30);
+    interrupted_command(cmd_search(a0), 1);
+    if (reg_model.code != CODE_ABORTED)
+      error($sformatf("SEARCH cut by core_rst_n at its key slot ended %s, not ABORTED", code_name(reg_model.code)));
+    key = plain_key(set);
+    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
+    random_traffic(30, 100, 30);
+    interrupted_command(cmd_search(key), 0);
+    random_traffic(50, 100, 30);
+    drain();
+    read_stats(1);
+
+    // a SEARCH written while the core is in reset waits for READY, then
+    // runs on the cleared tables
+    key = plain_key(set);
+    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
+    stage(cmd_search(key));
+    fill_pool = '{key};
+    fill_miss_pct = 20;
+    fill_mode = FILL_RANDOM;
+    core_mid_cycle();
+    core_reset_assert();
+    core_cycles(8);
+    core_mid_cycle();
+    fork
+      core_reset_release();
+      begin
+        while (!core_int_reset) @(negedge core_clk);
+        outcome = window_begin(cmd_search(key));
+        command_write(OP_SEARCH, edges);
+        if (!core_ready) error("SEARCH acknowledged before the core was ready");
+        poll_done(status);
+        check_status_fields(status, outcome, "SEARCH written during the core reset");
+        reg_model.record(outcome);
+        window_end(-1, 1, 1);
+      end
+      begin
+        while (!core_ready) @(negedge core_clk);
+        ready_edge = cycle;
+        while (key_ready) @(negedge core_clk);
+        note($sformatf("key slot of the waiting SEARCH %0d edges after key_ready rose", cycle - ready_edge));
+      end
+    join
+    if (outcome.code != CODE_NOT_FOUND) error("bench setup: the key survived the core reset in the model");
+    expect_command(cmd_insert(key, random_action()), CODE_INSERTED, TABLE_MAIN, 0);
+    expect_search(key, CODE_FOUND, TABLE_MAIN, 0);
+    drain();
+    read_stats(1, 1);
+
+    // A core reset of three edges falls between two reg_clk edges, so the
+    // register side still shows READY and raises the INSERT written next.
+    // The request then waits for the initialisation, and a register reset in
+    // that wait clears the staging. The core must run the INSERT on the key
+    // copied when it was raised, or not at all.
+    key = plain_key(set);
+    stage(cmd_insert(key, random_action()));
+    reg_tick();
+    #(0.05ns);
+    core_reset_assert();
+    repeat (3) @(posedge core_clk);
+    #(core_period_ns * 0.6 * 1ns);
+    core_reset_release();
+    outcome = window_begin(cmd_insert(key, reg_model.staged_action()));
+    reg_raise(1, ADDR_COMMAND, 32'(OP_INSERT));
+    repeat (2) reg_tick();
+    #(0.4ns);
+    reg_reset_assert();
+    repeat (4) reg_tick();
+    #(1.3ns);
+    reg_reset_release();
+    reg_wait_ack(value, edges);
+    reg_lower();
+    poll_done(status);
+    check_status_fields(status, '{code: CODE_ABORTED, default: 0}, "INSERT held across reg_rst_n after a short core reset");
+    reg_model.record('{code: CODE_ABORTED, default: 0});
+    send_keys('{key, key_t'(0)}, 3);
+    drain();
+    taken = window_seen();
+    if (taken) note("INSERT raised after a short core reset ran after the initialisation");
+    else note("INSERT raised after a short core reset did not reach the core");
+    if (window_slots_seen != 2 * taken)
+      error($sformatf("key_ready was low in %0d cycles for an INSERT that took %0d key slots", window_slots_seen, 2 * taken));
+    window_end(taken, taken, 0);
+    read_stats(1, 1);
+    expect_search(key_t'(0), CODE_NOT_FOUND);
+    drain();
+    read_stats(1, 1);
+  endtask
+
   // watchdog
   initial begin
     #(1us);
@@ -2214,6 +2793,17 @@
       "reg_reset": test_reg_reset();
       "workload": test_workload();
       "random": test_random();
+      "search_tables": test_search_tables();
+      "search_updates": test_search_updates();
+      "search_statistics": test_search_statistics();
+      "search_resets": test_search_resets();
+      "search": begin
+        test_search_tables();
+        test_search_updates();
+        // the abort checks need staging that is empty since a register reset
+        reg_reset_pulse();
+        test_search_statistics();
+      end
       default: error({"unknown test ", test_name});
     endcase
     drain();
