--- a/rtl/pwc_flush.sv
+++ b/rtl/pwc_flush.sv
@@ -271,6 +271,7 @@
   logic [3:0][1:0]   slot_row_q;
   logic [3:0][127:0] slot_data_q;
   logic              port_block;
+  logic              port_waits;
   logic [3:0]        port_beat_q;
   logic [3:0]        fill_count_q;
   logic [3:0]        offer;
@@ -306,8 +307,10 @@
 
   // Oldest beat among those whose bank is clear, else the oldest. Beats
   // arrive in order, so age runs from the bank of the next beat to arrive.
+  // A beat waiting in the port register for its slot is the newest, but its
+  // slot holds the oldest, so the order then starts at its bank.
   assign offer_set  = |(offer & offer_clear) ? (offer & offer_clear) : offer;
-  assign pick_start = port_block ? port_beat_q[1:0] : fill_count_q[1:0];
+  assign pick_start = port_waits ? port_beat_q[1:0] : fill_count_q[1:0];
   assign pick_twice = {offer_set, offer_set} >> pick_start;
 
   always_comb begin
@@ -517,8 +520,9 @@
   logic [3:0]   slot_push;
   logic [3:0]   slot_pop;
   logic [3:0]   slot_busy;
-  logic         port_next_block;
-  logic [1:0]   port_next_beat;
+  logic         slot_frees;
+  logic         ready_taken;
+  logic         ready_held;
   logic         slot_clk;
 
   assign fill_ready  = fill_ready_q && rst_n;
@@ -528,6 +532,10 @@
   assign port_block   = port_valid_q && !port_kind_q;
   assign p1_fill_data = slot_valid_q[pick_bank] ? slot_data_q[pick_bank] : port_data_q;
 
+  // The ready register is low exactly while the port register holds a block
+  // beat whose slot is taken
+  assign port_waits = port_block && !fill_ready_q;
+
   // The port register moves its beat to the bank's slot, or holds it while
   // the slot is taken
   always_comb begin
@@ -547,11 +555,16 @@
     slot_push[port_beat_q[1:0]] = port_move;
   end
 
-  // Ready only if the port can pass on its next beat, counting every slot
-  // that is taken now as still taken then
-  assign slot_busy       = slot_valid_q | slot_push;
-  assign port_next_block = (fill_accept && !fill_kind_q) || port_hold;
-  assign port_next_beat  = fill_accept ? fill_count_q[1:0] : port_beat_q[1:0];
+  // Ready only if the port can pass on its next beat, the one taken now or
+  // else the one it holds. A slot that pass 1 empties at this edge is free at
+  // the next. Both outcomes are formed without fill_valid, which only selects
+  // between them, because its input path has little slack.
+  assign slot_busy   = slot_valid_q | slot_push;
+  assign slot_frees  = fill_pop && slot_valid_q[pick_bank];
+  assign ready_taken = !((!fill_kind_q || port_hold) && slot_busy[fill_count_q[1:0]])
+                    || (slot_frees && pick_bank == fill_count_q[1:0]);
+  assign ready_held  = !(port_hold && slot_busy[port_beat_q[1:0]])
+                    || (slot_frees && pick_bank == port_beat_q[1:0]);
 
   // A metadata line beat goes straight to the cache
   assign line_fill_valid = port_valid_q && port_kind_q;
@@ -565,7 +578,7 @@
       port_kind_q  <= 1'b0;
       slot_valid_q <= '0;
     end else begin
-      fill_ready_q <= !(port_next_block && slot_busy[port_next_beat]);
+      fill_ready_q <= fill_accept ? ready_taken : ready_held;
       if (block_fill_issue) begin
         fill_count_q <= '0;
       end else if (fill_accept) begin
--- a/rtl/pwc_meta.sv
+++ b/rtl/pwc_meta.sv
@@ -44,11 +44,8 @@
     S_CAPTURE,
     S_COMPARE,
     S_DECIDE,
-    S_VICTIM,
     S_LINE_WAIT,
-    S_LINE_REQ,
     S_FILL,
-    S_MERGE,
     S_WRITE,
     S_CLEAN_READ,
     S_CLEAN_CAPTURE,
@@ -233,9 +230,10 @@
 
   logic        hit_found;
   logic [1:0]  chosen_way;
-  logic        victim_writeback;
+  logic        victim_needed;
   logic [2:0]  outstanding;
   logic        victim_accept;
+  logic        victims_taken;
 
   logic [2:0]  plru_table [256];
 
@@ -302,7 +300,6 @@
       set_index        <= '0;
       hit_found        <= 1'b0;
       chosen_way       <= '0;
-      victim_writeback <= 1'b0;
       dirty_left       <= '0;
       dirty_found      <= 1'b0;
       victim_valid     <= 1'b0;
@@ -344,54 +341,36 @@
           end else begin
             chosen_way <= plru_way;
           end
-          victim_writeback <= way_hit == '0 && !any_free && way_dirty[plru_way];
-          state            <= S_DECIDE;
+          victim_valid <= victim_needed;
+          state        <= victim_needed ? S_LINE_WAIT : S_DECIDE;
         end
 
         S_DECIDE: begin
-          if (hit_found) begin
-            state <= S_MERGE;
-          end else if (victim_writeback) begin
-            victim_valid <= 1'b1;
-            state        <= S_VICTIM;
-          end else begin
-            state <= S_LINE_WAIT;
-          end
+          state <= hit_found ? S_WRITE : S_LINE_WAIT;
         end
 
-        S_VICTIM: begin
+        // The line fill waits until every victim beat is accepted at the
+        // writeback port
+        S_LINE_WAIT: begin
           if (victim_accept) begin
             victim_valid <= 1'b0;
-            state        <= S_LINE_WAIT;
           end
-        end
-
-        // The line fill waits until every victim beat is accepted at the
-        // writeback port, so the fill cannot return the line's old data.
-        S_LINE_WAIT: begin
-          if (outstanding == '0) begin
+          if (victims_taken) begin
             line_req_valid <= 1'b1;
-            state          <= S_LINE_REQ;
+            state          <= S_FILL;
           end
         end
 
-        S_LINE_REQ: begin
+        // The line beat comes only after the request is taken
+        S_FILL: begin
           if (line_req_ready) begin
             line_req_valid <= 1'b0;
-            state          <= S_FILL;
           end
-        end
-
-        S_FILL: begin
           if (line_fill_valid) begin
-            state <= S_MERGE;
+            state <= S_WRITE;
           end
         end
 
-        S_MERGE: begin
-          state <= S_WRITE;
-        end
-
         S_WRITE: begin
           state <= S_IDLE;
         end
@@ -470,9 +449,15 @@
   end
 
   // ==========================================================================
-  // Outstanding victims
+  // Victims
   // ==========================================================================
 
+  // The victim is offered from the compare, a cycle before the decision
+  assign victim_needed = way_hit == '0 && !any_free && way_dirty[plru_way];
+
+  // Every victim beat accepted at the port by the last edge
+  assign victims_taken = !victim_valid && (outstanding == '0 || (outstanding == 3'd1 && victim_done));
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       outstanding <= '0;
@@ -529,20 +514,18 @@
       line_word <= code_line[chosen_way];
     end else if (state == S_FILL && line_fill_valid) begin
       line_word <= line_fill_data;
-    end else if (state == S_MERGE) begin
-      line_word <= merged_line;
     end
 
-    if (state == S_MERGE) begin
+    if (state == S_DECIDE || state == S_LINE_WAIT) begin
       write_word[chosen_way[1]] <= owned_word;
     end else if (state == S_CLEAN_SCAN) begin
       write_word[0] <= tag_word[0] & ~34'h100008000;
       write_word[1] <= tag_word[1] & ~34'h100008000;
     end
 
-    if (state == S_DECIDE) begin
-      victim_addr <= {way_tag[chosen_way], work_set};
-      victim_data <= code_line[chosen_way];
+    if (state == S_COMPARE) begin
+      victim_addr <= {way_tag[plru_way], work_set};
+      victim_data <= code_line[plru_way];
     end else if (state == S_CLEAN_NEXT && dirty_left != '0) begin
       victim_addr <= {way_tag[first_dirty], set_index};
       victim_data <= code_line[first_dirty];
@@ -610,7 +593,8 @@
     assign code_we[way] = writing;
   end
 
-  assign code_wdata = line_word;
+  // The new code goes into the line on its way to the macros
+  assign code_wdata = merged_line;
 
   // ==========================================================================
   // Count pulses
@@ -621,7 +605,7 @@
       count_miss  <= 1'b0;
       count_evict <= 1'b0;
     end else begin
-      count_miss  <= state == S_DECIDE && !hit_found;
+      count_miss  <= state == S_COMPARE && way_hit == '0;
       count_evict <= victim_done && outstanding != '0;
     end
   end
--- a/rtl/pwc_staging.sv
+++ b/rtl/pwc_staging.sv
@@ -129,32 +129,39 @@
   assign p1_choice = |(p1_free & p1_prefer) ? (p1_free & p1_prefer) : p1_free;
   assign p1_grant  = p1_choice & (~p1_choice + 4'd1);
 
-  // Refusal counters of pass 1 and pass 2
+  // Refusal counters of pass 1 and pass 2. An edge at which pass 2 was
+  // granted ends the count of pass 1, since the flush engine used a bank
+  // then, so pass 1 waiting behind pass 2 never forces the intake to yield.
+  logic       p1_refused;
+  logic       p2_refused;
   logic [3:0] p1_refusals_q;
   logic [3:0] p2_refusals_q;
 
+  assign p1_refused = |p1_request && !(|p1_grant) && !p2_grant;
+  assign p2_refused = p2_request && !p2_grant;
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       p1_refusals_q <= '0;
       p2_refusals_q <= '0;
       force_q       <= 1'b0;
     end else begin
-      if (|p1_request && !(|p1_grant)) begin
+      if (p1_refused) begin
         if (p1_refusals_q != 4'(REFUSAL_LIMIT)) begin
           p1_refusals_q <= p1_refusals_q + 4'd1;
         end
       end else begin
         p1_refusals_q <= '0;
       end
-      if (p2_request && !p2_grant) begin
+      if (p2_refused) begin
         if (p2_refusals_q != 4'(REFUSAL_LIMIT)) begin
           p2_refusals_q <= p2_refusals_q + 4'd1;
         end
       end else begin
         p2_refusals_q <= '0;
       end
-      force_q <= (p1_refusals_q >= 4'(REFUSAL_LIMIT - 1) && |p1_request && !(|p1_grant))
-              || (p2_refusals_q >= 4'(REFUSAL_LIMIT - 1) && p2_request && !p2_grant);
+      force_q <= (p1_refusals_q >= 4'(REFUSAL_LIMIT - 1) && p1_refused)
+              || (p2_refusals_q >= 4'(REFUSAL_LIMIT - 1) && p2_refused);
     end
   end
 
--- a/rtl/pwc_wb.sv
+++ b/rtl/pwc_wb.sv
@@ -69,37 +69,45 @@
   logic        in_ready;
   logic        in_valid;
   beat_t       in_beat;
+  beat_t       block_beat;
+  beat_t       victim_beat;
   logic        take_victim;
   logic        take_block;
+  logic        take_pair;
 
-  // A line waits for the end of an open block packet
+  // A line waits for the end of an open block packet. Into an empty skid
+  // buffer the line and the first beat of the next packet go together, so
+  // the line costs the encoder no cycle.
   assign in_ready     = skid_count_q != 2'd2;
-  assign blk_ready    = in_ready && (open_q || !victim_valid);
+  assign blk_ready    = in_ready && (open_q || !victim_valid || skid_count_q == 2'd0);
   assign victim_ready = in_ready && !open_q;
   assign take_victim  = victim_valid && victim_ready;
   assign take_block   = blk_valid && blk_ready;
+  assign take_pair    = take_victim && take_block;
   assign in_valid     = take_victim || take_block;
 
   always_comb begin
-    if (take_victim) begin
-      in_beat.kind  = 1'b1;
-      in_beat.addr  = {victim_addr, 4'd0};
-      in_beat.code  = 4'd0;
-      in_beat.data  = {64'd0, victim_data};
-      in_beat.last  = 1'b1;
-      in_beat.tail  = 1'b0;
-      in_beat.entry = '0;
-    end else begin
-      in_beat.kind  = 1'b0;
-      in_beat.addr  = blk_addr;
-      in_beat.code  = blk_code;
-      in_beat.data  = blk_data;
-      in_beat.last  = blk_last;
-      in_beat.tail  = blk_tail;
-      in_beat.entry = blk_entry;
-    end
+    block_beat.kind  = 1'b0;
+    block_beat.addr  = blk_addr;
+    block_beat.code  = blk_code;
+    block_beat.data  = blk_data;
+    block_beat.last  = blk_last;
+    block_beat.tail  = blk_tail;
+    block_beat.entry = blk_entry;
+  end
+
+  always_comb begin
+    victim_beat.kind  = 1'b1;
+    victim_beat.addr  = {victim_addr, 4'd0};
+    victim_beat.code  = 4'd0;
+    victim_beat.data  = {64'd0, victim_data};
+    victim_beat.last  = 1'b1;
+    victim_beat.tail  = 1'b0;
+    victim_beat.entry = '0;
   end
 
+  assign in_beat = take_victim ? victim_beat : block_beat;
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       open_q <= 1'b0;
@@ -119,9 +127,13 @@
   logic        tail_due;
   logic        skid_pop;
   logic        skid_push;
+  logic        pair_skip;
   logic        bypass;
   logic        transfer;
   logic        skid_clk;
+  logic        skid_write;
+  logic [1:0]  slot_write;
+  logic [1:0]  slot_victim;
 
   // wb_ready is the output register's load enable
   assign wb_valid = out_valid_q && rst_n;
@@ -132,6 +144,11 @@
   assign bypass   = load && !tail_due && skid_count_q == 2'd0 && in_valid;
   assign skid_push = in_valid && !bypass;
 
+  // A pair fills both slots of the empty buffer, the line at the head. A
+  // line that bypasses to the output register leaves its slot behind.
+  assign pair_skip  = take_pair && bypass;
+  assign skid_write = skid_push || take_pair;
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       out_valid_q  <= 1'b0;
@@ -141,8 +158,8 @@
       if (load) begin
         out_valid_q <= tail_due || skid_count_q != 2'd0 || in_valid;
       end
-      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
-      if (skid_pop) begin
+      skid_count_q <= skid_count_q + 2'(skid_push) + 2'(take_pair) - 2'(skid_pop);
+      if (skid_pop || pair_skip) begin
         skid_head_q <= !skid_head_q;
       end
     end
@@ -150,14 +167,24 @@
 
   pwc_icg u_icg (
     .clk         (clk),
-    .enable      (skid_push),
+    .enable      (skid_write),
     .test_enable (scan_en),
     .gated_clk   (skid_clk)
   );
 
+  // Slot enables and data select
+  always_comb begin
+    for (int slot = 0; slot < 2; slot++) begin
+      slot_write[slot]  = take_pair || (skid_push && (skid_head_q ^ skid_count_q[0]) == 1'(slot));
+      slot_victim[slot] = take_victim && !(take_pair && skid_head_q != 1'(slot));
+    end
+  end
+
   always_ff @(posedge skid_clk) begin
-    if (skid_push) begin
-      skid_q[skid_head_q ^ skid_count_q[0]] <= in_beat;
+    for (int slot = 0; slot < 2; slot++) begin
+      if (slot_write[slot]) begin
+        skid_q[slot] <= slot_victim[slot] ? victim_beat : block_beat;
+      end
     end
   end
 
