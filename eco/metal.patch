diff -ruN a/model/emt_model.sv b/model/emt_model.sv
--- a/model/emt_model.sv
+++ b/model/emt_model.sv
@@ -37,7 +37,7 @@
   localparam int CODE_FOUND = 10;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h454D_5401;
+  localparam logic [31:0] ID_VALUE = 32'h454D_5402;
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0004;
   localparam logic [15:0] ADDR_KEY0 = 16'h0010;
@@ -499,6 +499,7 @@
         end
       end
       outcome.code = CODE_FULL;
+      outcome.set = set_of(key, TABLE_MAIN);
       outcome.slots = 1;
       return outcome;
     endfunction
diff -ruN a/rtl/emt.sv b/rtl/emt.sv
--- a/rtl/emt.sv
+++ b/rtl/emt.sv
@@ -576,7 +576,7 @@
     .done_code         (done_code),
     .done_table        (done_table),
     .done_way          (done_way),
-    .done_set          (done_set),
+    .reported_set      (done_set),
     .done_entry        (done_entry),
     .core_ready        (core_ready),
     .op_slot           (op_slot),
diff -ruN a/rtl/emt_reg_block.sv b/rtl/emt_reg_block.sv
--- a/rtl/emt_reg_block.sv
+++ b/rtl/emt_reg_block.sv
@@ -29,7 +29,7 @@
   output logic         completion_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h454D_5401;
+  localparam logic [31:0] ID_VALUE = 32'h454D_5402;
 
   localparam logic [13:0] ID_WORD = 14'h00;
   localparam logic [13:0] STATUS_WORD = 14'h01;
diff -ruN a/rtl/emt_update.sv b/rtl/emt_update.sv
--- a/rtl/emt_update.sv
+++ b/rtl/emt_update.sv
@@ -17,7 +17,7 @@
   output logic [3:0]             done_code,
   output logic [1:0]             done_table,
   output logic [3:0]             done_way,
-  output logic [7:0]             done_set,
+  output logic [7:0]             reported_set,
   output logic [127:0]           done_entry,
   output logic                   core_ready,
   input  logic                   op_slot,
@@ -153,6 +153,7 @@
   logic [1:0]               increment_table;
   logic [1:0]               decrement_table;
   logic [7:0]               main_set;
+  logic [7:0]               done_set;
   logic [7:0]               backa_set;
   logic [7:0]               backb_set;
   logic [1:0][7:0]          backa_row;
@@ -440,6 +441,11 @@
   assign done_table = location_table;
   assign done_way = location_way;
 
+  // FULL reports the key's main set
+  // The term sits after the done registers, where the path has room for a
+  // spare gate and its wire in a metal-only change.
+  assign reported_set = done_set | ({8{done_code == FULL}} & main_set);
+
   // the last write reaches its macro three edges after its slot
   always_ff @(posedge update_clk) begin
     drain_count <= (state == DRAIN) ? drain_count + 2'd1 : 2'd0;
diff -ruN a/tb/emt_tb.sv b/tb/emt_tb.sv
--- a/tb/emt_tb.sv
+++ b/tb/emt_tb.sv
@@ -2757,6 +2757,84 @@
     read_stats(1, 1);
   endtask
 
+  // a FULL reports the key's main set, with table 0 and way 0
+  task automatic check_full_status(int set, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[7:4] != 4'(CODE_FULL) || status[9:8] != 2'd0 || status[15:12] != 4'd0 || status[23:16] != 8'(set))
+      error($sformatf("%s: STATUS %h, expected FULL with set %h, table 0 and way 0", what, status, 8'(set)));
+  endtask
+
+  task automatic expect_full(key_t key, int set, string what);
+    if (set_of(key, TABLE_MAIN) != set) error($sformatf("bench setup: key %h is not in main set %0d", key, set));
+    expect_command(cmd_insert(key, random_action()), CODE_FULL);
+    check_full_status(set, what);
+  endtask
+
+  // fills a main set and the backup sets of keys crafted for it
+  task automatic fill_for_full(int set, int a_set, int b_set);
+    while (committed.used_ways(TABLE_MAIN, set) < ways_of(TABLE_MAIN))
+      expect_command(cmd_insert(craft(set), random_action()), CODE_INSERTED, TABLE_MAIN);
+    while (committed.used_ways(TABLE_A, a_set) < ways_of(TABLE_A))
+      expect_command(cmd_insert(craft(set, a_set), random_action()), CODE_INSERTED, TABLE_A);
+    while (committed.used_ways(TABLE_B, b_set) < ways_of(TABLE_B))
+      expect_command(cmd_insert(craft(set, a_set, b_set), random_action()), CODE_INSERTED, TABLE_B);
+  endtask
+
+  // run: FULL reports the key's main set, and ID gives the layout revision
+  task automatic test_full_sets();
+    int sets[4] = '{8'h00, 8'hFF, 8'hA5, 0};
+    int freed_tables[4] = '{TABLE_MAIN, TABLE_A, TABLE_B, TABLE_MAIN};
+    int freed_ways[4] = '{5, 1, 0, 11};
+    logic [31:0] status;
+    logic [31:0] value;
+
+    sets[3] = other_set(8'h00, 8'hFF, 8'hA5);
+    fill_valid_pct = 60;
+    fill_miss_pct = 30;
+    fill_mode = FILL_RANDOM;
+    foreach (sets[i]) begin
+      int set = sets[i];
+      int a_set = set ^ 8'hFF;
+      int b_set = set ^ 8'h3C;
+      int freed_set = freed_tables[i] == TABLE_MAIN ? set : freed_tables[i] == TABLE_A ? a_set : b_set;
+      key_t key = craft(set, a_set, b_set);
+      key_t freed;
+
+      // FULL after an INSERTED into B, and after a READ of A
+      fill_for_full(set, a_set, b_set);
+      expect_full(key, set, "INSERT into full sets");
+      expect_read(TABLE_A, a_set, 1);
+      expect_full(key, set, "INSERT after a READ");
+
+      // a freed way takes the same key, and the sets are full again
+      freed = committed.store[freed_tables[i]][freed_set][freed_ways[i]][103:0];
+      expect_command(cmd_delete(freed), CODE_DELETED, freed_tables[i], freed_ways[i]);
+      expect_command(cmd_insert(key, random_action()), CODE_INSERTED, freed_tables[i], freed_ways[i]);
+      read_status(status);
+      if (status[7:4] != 4'(CODE_INSERTED) || status[9:8] != 2'(freed_tables[i]) ||
+          status[15:12] != 4'(freed_ways[i]) || status[23:16] != 8'(freed_set))
+        error($sformatf("INSERT into a freed way: STATUS %h, expected INSERTED with table %0d set %h way %0d",
+                        status, freed_tables[i], 8'(freed_set), freed_ways[i]));
+      expect_command(cmd_insert(key, random_action()), CODE_UPDATED, freed_tables[i], freed_ways[i]);
+      expect_full(craft(set, a_set, b_set), set, "INSERT after an UPDATED");
+    end
+
+    // FULL written while a NO_ROOM is busy, then after the FULL of another set
+    run_pair(cmd_move(committed.store[TABLE_B][sets[2] ^ 8'h3C][0][103:0]),
+             cmd_insert(craft(sets[2], sets[2] ^ 8'hFF, sets[2] ^ 8'h3C), random_action()), 1, CODE_FULL);
+    check_full_status(sets[2], "INSERT written while a MOVE was busy");
+    foreach (sets[i]) expect_full(craft(sets[i], sets[i] ^ 8'hFF, sets[i] ^ 8'h3C), sets[i], "INSERT after a FULL");
+    drain();
+    read_stats(1);
+
+    // layout revision
+    for (int i = 0; i < 4; i++) begin
+      read_reg(ADDR_ID + 16'(i), value);
+      if (value !== 32'h454D_5402) error($sformatf("ID read %h, expected 454d5402", value));
+    end
+  endtask
+
   // watchdog
   initial begin
     #(1us);
@@ -2797,6 +2875,11 @@
       "search_updates": test_search_updates();
       "search_statistics": test_search_statistics();
       "search_resets": test_search_resets();
+      "full_sets": test_full_sets();
+      "spill_full_sets": begin
+        test_spill();
+        test_full_sets();
+      end
       "search": begin
         test_search_tables();
         test_search_updates();
