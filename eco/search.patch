diff -ruN a/rtl/emt_reg_block.sv b/rtl/emt_reg_block.sv
--- a/rtl/emt_reg_block.sv	2026-12-21 10:03:43.649034676 +0000
+++ b/rtl/emt_reg_block.sv	2026-12-21 10:03:43.934975135 +0000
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
--- a/rtl/emt_update.sv	2026-12-21 10:03:43.649386619 +0000
+++ b/rtl/emt_update.sv	2026-12-21 10:03:43.935459104 +0000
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
