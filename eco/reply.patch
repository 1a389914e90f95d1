diff -ruN a/rtl/emt_bridge_core.sv b/rtl/emt_bridge_core.sv
--- a/rtl/emt_bridge_core.sv
+++ b/rtl/emt_bridge_core.sv
@@ -88,9 +88,12 @@
   end
 
   // reply words, loaded only while the acknowledge is low
+  // A core reset marks the reply as not served until the core takes a
+  // request, because the acknowledge that the reset raises reaches the
+  // register side late and must not be read as an answer.
   always_ff @(posedge core_clk) begin
     if (!request_ack) begin
-      reply_served <= core_rst_n;
+      reply_served <= core_rst_n & (reply_served | cmd_start | stat_start);
     end
   end
 
diff -ruN a/tb/emt_tb.sv b/tb/emt_tb.sv
--- a/tb/emt_tb.sv
+++ b/tb/emt_tb.sv
@@ -1971,6 +1971,176 @@
     read_stats(1, 1);
   endtask
 
+  // run: statistics reads and SEARCH writes raised from one reg_clk period
+  // before core_rst_n falls to three after, with a reset of three cycles
+  task automatic test_core_reset_window();
+    key_t key = craft(int'($urandom % SETS));
+    action_t action = random_action();
+    int reg_period_ps = int'(reg_period_ns * 1000.0);
+    int core_period_ps = int'(core_period_ns * 1000.0);
+    int core_high_ps = int'(core_period_ns * 500.0);
+    int first_ps = -reg_period_ps;
+    int last_ps = 3 * reg_period_ps;
+    int step_ps = 200;
+    string read_trace = "";
+    string search_trace = "";
+    int mismatches = 0;
+
+    void'($value$plusargs("window_step_ps=%d", step_ps));
+    // about 0.35 us for each reset, beyond the watchdog of a plain run
+    limit_us += 2 + (last_ps - first_ps) / step_ps * 350 / 1000;
+    fill_valid_pct = 100;
+    fill_miss_pct = 50;
+    fill_mode = FILL_RANDOM;
+    for (int offset_ps = first_ps; offset_ps <= last_ps; offset_ps += step_ps) begin
+      bit is_read = ((offset_ps - first_ps) / step_ps) % 2 == 0;
+      string what = "SEARCH";
+      logic [31:0] previous;
+      logic [31:0] value;
+      logic [31:0] status;
+      outcome_t before_reset;
+      outcome_t taken;
+      outcome_t aborted = '{code: CODE_ABORTED, default: 0};
+      outcome_t not_found = '{code: CODE_NOT_FOUND, default: 0};
+      emt_model rerun;
+      longint start_ps;
+      longint fall_ps;
+      longint low_bound;
+      realtime raised_at;
+      realtime internal_at;
+      bit early;
+      bit acked_ready;
+      int slots_at_reset;
+      int slots_after;
+      int edges;
+      int code;
+
+      // the entry and its hits, and a previous read of another value
+      expect_command(cmd_insert(key, action), CODE_INSERTED, TABLE_MAIN);
+      if (is_read) begin
+        what = "HITS_MAIN read";
+        read_stat(STAT_COMMANDS, 0, 0, previous);
+        for (int wait_cycles = 0; stats.earlier_lo(STAT_HITS_MAIN, cycle, 8) <= longint'(previous); wait_cycles++) begin
+          if (wait_cycles > 100) $fatal(1, "bench: no hits on the stored key");
+          @(negedge core_clk);
+        end
+      end else begin
+        stage(cmd_search(key));
+        before_reset = window_begin(cmd_search(key));
+        rerun = new();
+        void'(rerun.apply(OP_SEARCH, key, 0, 0, 0, 0));
+      end
+
+      // Move the reset pin rather than reg_req, which keeps to the master's
+      // falling edges. Keep the fall off the core_clk edges to avoid a race.
+      reg_tick();
+      low_bound = stats.earlier_lo(STAT_HITS_MAIN, cycle, 8);
+      start_ps = longint'($realtime / 1ps);
+      fall_ps = start_ps + 4 * reg_period_ps - offset_ps;
+      begin
+        int phase = int'((fall_ps - 200) % core_period_ps);
+        if (phase < 10 || phase > core_period_ps - 10 || (phase > core_high_ps - 10 && phase < core_high_ps + 10))
+          fall_ps += 20;
+      end
+      fork
+        begin
+          #((fall_ps - start_ps) * 1ps);
+          core_reset_assert();
+          repeat (3) @(posedge core_clk);
+          internal_at = $realtime;
+          #(core_period_ns * 0.6 * 1ns);
+          core_reset_release();
+          if (!is_read) begin
+            states.push_back(rerun);
+            slots_at_reset = window_slots_seen;
+          end
+        end
+        begin
+          repeat (4) reg_tick();
+          raised_at = $realtime;
+          if (is_read) reg_raise(0, ADDR_STATS + 16'(4 * STAT_HITS_MAIN), 32'h0);
+          else reg_raise(1, ADDR_COMMAND, 32'(OP_SEARCH));
+          edges = 0;
+          do begin
+            reg_tick();
+            edges++;
+            if (edges > 400) begin
+              error($sformatf("no reg_ack for the %s raised %0d ps from core_rst_n falling", what, offset_ps));
+              finish_run();
+            end
+          end while (!reg_ack);
+          acked_ready = core_ready;
+          value = reg_rdata;
+          reg_lower();
+        end
+      join
+
+      // An access raised after the internal reset started cannot have been
+      // taken before it, so it waits for READY and sees the cleared core.
+      early = raised_at < internal_at;
+      if (!early && !acked_ready) begin
+        read_status(status);
+        error($sformatf("%s raised %0d ps after core_rst_n fell, inside the core reset, acknowledged before READY rose (STATUS %h just after)",
+                        what, offset_ps, status));
+      end
+
+      if (is_read) begin
+        bit prior = early && value >= low_bound && value <= stats.before_reset[STAT_HITS_MAIN];
+        bit later = acked_ready && value >= stats.lo[STAT_HITS_MAIN] && value <= stats.hi[STAT_HITS_MAIN];
+        if (low_bound <= longint'(previous) || stats.hi[STAT_HITS_MAIN] >= longint'(previous))
+          $fatal(1, "bench: HITS_MAIN may match the previous read");
+        if (!prior && !later) begin
+          mismatches += int'(value == previous);
+          error($sformatf("HITS_MAIN read raised %0d ps from core_rst_n falling returned %0d%s, expected %s%0d after initialisation",
+                          offset_ps, value, value == previous ? " (the previous read's COMMANDS)" : "",
+                          early ? $sformatf("%0d to %0d from before the reset, or ", low_bound, stats.before_reset[STAT_HITS_MAIN]) : "",
+                          stats.hi[STAT_HITS_MAIN]));
+        end
+        read_trace = {read_trace, later ? "L" : prior ? "P" : "x"};
+      end else begin
+        poll_done(status);
+        code = int'(status[7:4]);
+        slots_after = window_slots_seen - slots_at_reset;
+        if (code == CODE_NOT_FOUND && acked_ready) begin
+          check_status_fields(status, not_found, "SEARCH run after initialisation");
+          if (slots_after != 1)
+            error($sformatf("SEARCH raised %0d ps from core_rst_n falling: key_ready low in %0d cycles after initialisation, not 1",
+                            offset_ps, slots_after));
+          reg_model.record(not_found);
+          stats.count(STAT_COMMANDS, 0, 1);
+          window_end(1, 1, 0);
+          search_trace = {search_trace, "N"};
+        end else if (early && (code == CODE_ABORTED || code == before_reset.code)) begin
+          taken = code == CODE_ABORTED ? aborted : before_reset;
+          check_status_fields(status, taken, "SEARCH taken before the core reset");
+          if (slots_after != 0)
+            error($sformatf("SEARCH raised %0d ps from core_rst_n falling ended %s, and key_ready was low in %0d cycles after initialisation",
+                            offset_ps, code_name(code), slots_after));
+          reg_model.record(taken);
+          window_end(0, 0, 0);
+          search_trace = {search_trace, code == CODE_ABORTED ? "A" : "F"};
+        end else begin
+          error($sformatf("SEARCH raised %0d ps from core_rst_n falling ended %s (STATUS %h, %0d key slots after initialisation), expected NOT_FOUND after initialisation%s",
+                          offset_ps, code_name(code), status, slots_after,
+                          early ? $sformatf(", or ABORTED or %s from before the reset", code_name(before_reset.code)) : ""));
+          taken = '{code: code, table_id: int'(status[9:8]), set: int'(status[23:16]), way: int'(status[15:12]), default: 0};
+          reg_model.record(taken);
+          window_end(0, 0, 0);
+          search_trace = {search_trace, "x"};
+        end
+      end
+      while (!core_ready) @(negedge core_clk);
+    end
+
+    note($sformatf("reads of HITS_MAIN from %0d ps by %0d ps (P before the reset, L after initialisation): %s",
+                   first_ps, 2 * step_ps, read_trace));
+    note($sformatf("SEARCH from %0d ps by %0d ps (F FOUND or A ABORTED before the reset, N NOT_FOUND after initialisation): %s",
+                   first_ps + step_ps, 2 * step_ps, search_trace));
+    if (mismatches != 0) note($sformatf("%0d reads returned the previous read's value", mismatches));
+    drain();
+    read_stats(1, 1);
+  endtask
+
   // run: reg_rst_n alone, in traffic, in a command, and while a COMMAND waits
   task automatic test_reg_reset();
     key_t main_keys[$];
@@ -2868,6 +3038,10 @@
       "filters": test_filters();
       "moves": test_moves();
       "core_reset": test_core_reset();
+      "core_reset_window": begin
+        test_core_reset();
+        test_core_reset_window();
+      end
       "reg_reset": test_reg_reset();
       "workload": test_workload();
       "random": test_random();
