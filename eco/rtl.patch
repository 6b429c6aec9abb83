--- a/rtl/pwc_tracker.sv
+++ b/rtl/pwc_tracker.sv
@@ -315,11 +315,25 @@
     end
   end
 
+  // A probe-hit block outside the flush command, taken while command blocks
+  // collect, gives the next selection to the command. Command blocks are
+  // older than any other, so a probe hit on one of them serves the command.
+  logic probe_any;
+  logic command_any;
+  logic probe_command_any;
+  logic probe_first;
+  logic command_turn_q;
+
+  assign probe_any         = |(collecting & probe_request_q);
+  assign command_any       = |(collecting & command_request_q);
+  assign probe_command_any = |(collecting & command_request_q & probe_request_q);
+  assign probe_first       = probe_any && !command_turn_q;
+
   // Reasons by priority: probe, command, full, capacity, age, cover
   always_comb begin
-    if (|(collecting & probe_request_q)) begin
+    if (probe_first) begin
       candidates = collecting & probe_request_q;
-    end else if (|(collecting & command_request_q)) begin
+    end else if (command_any) begin
       candidates = collecting & command_request_q;
     end else if (full_wait_q || capacity_q) begin
       candidates = collecting;
@@ -353,6 +367,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      command_turn_q <= 1'b0;
+    end else if (sel_load) begin
+      command_turn_q <= probe_first && command_any && !probe_command_any;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (sel_load) begin
       sel_onehot_q <= oldest;
--- a/rtl/pwc_flush.sv
+++ b/rtl/pwc_flush.sv
@@ -645,12 +645,16 @@
   typedef enum logic [1:0] {
     COMMAND_IDLE,
     COMMAND_BLOCKS,
-    COMMAND_CLEAN
+    COMMAND_CLEAN,
+    COMMAND_UPDATES
   } command_state_t;
 
   command_state_t command_state_q;
+  logic [2:0]     command_owed_q;
 
-  // Marked blocks leave first, then the metadata cache cleans every dirty line
+  // Marked blocks leave first, then the metadata cache cleans every dirty line.
+  // The clean waits only for the code updates queued when the last marked
+  // block has left, because probe-hit blocks can keep the queue from emptying.
   always_ff @(posedge clk) begin
     if (reset_q) begin
       command_state_q <= COMMAND_IDLE;
@@ -664,9 +668,17 @@
       end else begin
         case (command_state_q)
           COMMAND_BLOCKS: begin
-            if (!entry_commands && !queue_commands && upd_count_q == 3'd0 && !sweep_busy && !clean_start) begin
+            if (!entry_commands && !queue_commands) begin
+              command_owed_q  <= upd_count_q - 3'(upd_take);
+              command_state_q <= COMMAND_UPDATES;
+            end
+          end
+          COMMAND_UPDATES: begin
+            if (command_owed_q == 3'd0 && !sweep_busy && !clean_start) begin
               clean_start     <= 1'b1;
               command_state_q <= COMMAND_CLEAN;
+            end else if (upd_take && command_owed_q != 3'd0) begin
+              command_owed_q <= command_owed_q - 3'd1;
             end
           end
           COMMAND_CLEAN: begin
