--- a/rtl/pwc.sv
+++ b/rtl/pwc.sv
@@ -134,6 +134,7 @@
   logic [3:0]   bank_reserved;
   logic [3:0]   p1_merge;
   logic [3:0]   p1_banks;
+  logic [3:0]   p1_due;
   logic         p2_pending;
   logic         full_valid;
   logic [5:0]   full_entry;
@@ -148,6 +149,7 @@
   logic [15:0]  sel_full;
   logic         sel_drained;
   logic         sel_take;
+  logic         entry_wait;
 
   // Passes at the banks
   logic [3:0]        p1_request;
@@ -293,6 +295,7 @@
     .sel_full             (sel_full),
     .sel_drained          (sel_drained),
     .sel_take             (sel_take),
+    .entry_wait           (entry_wait),
     .free_valid           (free_valid),
     .free_entry           (free_entry),
     .count_probe          (count_probe),
@@ -323,6 +326,7 @@
     .p1_mode       (p1_mode),
     .p1_merge      (p1_merge),
     .p1_banks      (p1_banks),
+    .p1_due        (p1_due),
     .p1_tag        (p1_tag),
     .p1_fill_data  (p1_fill_data),
     .p1_grant      (p1_grant),
@@ -356,6 +360,8 @@
     .sel_full        (sel_full),
     .sel_drained     (sel_drained),
     .sel_take        (sel_take),
+    .entry_wait      (entry_wait),
+    .wb_stall        (wb_valid && !wb_ready),
     .p1_request      (p1_request),
     .p1_prefer       (p1_prefer),
     .p1_entry        (p1_entry),
@@ -363,6 +369,7 @@
     .p1_mode         (p1_mode),
     .p1_merge        (p1_merge),
     .p1_banks        (p1_banks),
+    .p1_due          (p1_due),
     .p1_tag          (p1_tag),
     .p1_fill_data    (p1_fill_data),
     .p1_grant        (p1_grant),
--- a/rtl/pwc_flush.sv
+++ b/rtl/pwc_flush.sv
@@ -15,6 +15,8 @@
   input  logic [15:0]       sel_full,
   input  logic              sel_drained,
   output logic              sel_take,
+  input  logic              entry_wait,
+  input  logic              wb_stall,
 
   // Pass 1 at the banks
   output logic [3:0]        p1_request,
@@ -24,6 +26,7 @@
   output logic [1:0]        p1_mode,
   output logic [3:0]        p1_merge,
   output logic [3:0]        p1_banks,
+  output logic [3:0]        p1_due,
   output logic [1:0]        p1_tag,
   output logic [127:0]      p1_fill_data,
   input  logic [3:0]        p1_grant,
@@ -253,12 +256,16 @@
   // of pass 2, so that its beats are taken without waiting for pass 2. It
   // also waits for the block's writes in I2 and I3, since a write landing
   // after the request could make the block full and leave the beats unused.
+  // A metadata line fill that has waited behind one block fill goes ahead of
+  // the next, because its code update holds up pass 2 and with it the load of
+  // every later block.
   logic fill_free;
+  logic line_waited_q;
   logic early_window;
   logic sel_fill_issue;
   logic a_fill_issue;
 
-  assign fill_free      = !fill_busy_q && !fill_req_valid_q;
+  assign fill_free      = !fill_busy_q && !fill_req_valid_q && !(line_req_valid && line_waited_q);
   assign early_window   = a_valid_q && (!a_fill_q || a_requested_q) && queue_count == 2'd1 && !line_req_valid;
   assign sel_fill_issue = sel_valid && sel_drained && sel_needs_fill && !sel_older_copy && !next_requested_q && (a_load || early_window);
   assign a_fill_issue   = a_valid_q && a_fill_q && !a_requested_q && !a_older_copy;
@@ -299,9 +306,10 @@
         offer_mode[bank] = MODE_WRITE;
       end
       // Clear of held writes and pass 2, and for a read-merge-write, of the
-      // intake's next beat, since the merge also holds the next edge
-      offer_clear[bank] = !bank_reserved[bank] && !(c_valid_q && !c_done_q && c_next_q[1:0] == 2'(bank))
-                       && !(offer_mode[bank] == MODE_MERGE && i2_next_banks[bank]);
+      // intake's next beat, since the merge also holds the next edge. A due
+      // beat takes its bank ahead of both.
+      offer_clear[bank] = !bank_reserved[bank] && (p1_due[bank] || (!(c_valid_q && !c_done_q && c_next_q[1:0] == 2'(bank))
+                       && !(offer_mode[bank] == MODE_MERGE && i2_next_banks[bank])));
     end
   end
 
@@ -470,6 +478,16 @@
 
   always_ff @(posedge clk) begin
     if (reset_q) begin
+      line_waited_q <= 1'b0;
+    end else if (line_issue) begin
+      line_waited_q <= 1'b0;
+    end else if (block_fill_issue && line_req_valid) begin
+      line_waited_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
       fill_req_valid_q <= 1'b0;
       fill_busy_q      <= 1'b0;
       fill_kind_q      <= 1'b0;
@@ -615,6 +633,89 @@
     end
   end
 
+  // ==========================================================================
+  // Due slot
+  // ==========================================================================
+
+  // The slot at the head of the age order is due while the port is taking
+  // or holds a block beat, because the next beat of its bank stops the port
+  // if the slot is still taken. The intake and pass 2 then leave the bank to
+  // pass 1, but only once the intake has waited for a free tracker entry
+  // since the fill before this one was requested, so that the fill port is
+  // the bound. Pass 2 keeps its bank while a block that has left pass 1
+  // waits for it, because pass 2 is then the bound. Every term comes from
+  // registers, since the due banks reach the intake grant.
+  //
+  // A full tracker can also come from a slow writeback port, which then
+  // gives the fill port time to spare, and a due beat only costs the intake.
+  // The rule is therefore kept only while the writeback port was refused on
+  // no edge over this fill and the one before, or on at least 6 edges fewer
+  // than the fill link kept a block fill waiting (request refused or data
+  // not yet valid).
+  logic       entry_waited_q;
+  logic       waited_before_q;
+  logic [4:0] wb_stalls_q;
+  logic [4:0] wb_stalls_before_q;
+  logic [4:0] fill_waits_q;
+  logic [4:0] fill_waits_before_q;
+  logic       fill_wait;
+  logic       fill_bound_q;
+  logic       due_window;
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      entry_waited_q  <= 1'b0;
+      waited_before_q <= 1'b0;
+    end else if (block_fill_issue) begin
+      entry_waited_q  <= entry_wait;
+      waited_before_q <= entry_waited_q || entry_wait;
+    end else if (entry_wait) begin
+      entry_waited_q <= 1'b1;
+    end
+  end
+
+  // Writeback refusals against fill link waits
+  assign fill_wait = (fill_busy_q && !fill_kind_q && !fill_valid) || (fill_req_valid_q && !fill_req_kind_q && !fill_req_ready);
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      wb_stalls_q         <= '0;
+      wb_stalls_before_q  <= '0;
+      fill_waits_q        <= '0;
+      fill_waits_before_q <= '0;
+    end else if (block_fill_issue) begin
+      wb_stalls_q         <= 5'(wb_stall);
+      wb_stalls_before_q  <= wb_stalls_q;
+      fill_waits_q        <= '0;
+      fill_waits_before_q <= fill_waits_q;
+    end else begin
+      if (wb_stall && wb_stalls_q != '1) begin
+        wb_stalls_q <= wb_stalls_q + 5'd1;
+      end
+      if (fill_wait && fill_waits_q != '1) begin
+        fill_waits_q <= fill_waits_q + 5'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      fill_bound_q <= 1'b1;
+    end else begin
+      fill_bound_q <= (wb_stalls_q == '0 && wb_stalls_before_q == '0)
+                   || 7'(wb_stalls_q) + 7'(wb_stalls_before_q) + 7'd6 <= 7'(fill_waits_q) + 7'(fill_waits_before_q);
+    end
+  end
+
+  assign due_window = (entry_waited_q || waited_before_q) && fill_bound_q && (port_waits || (fill_busy_q && !fill_kind_q));
+
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      p1_due[bank] = due_window && pick_start == 2'(bank) && slot_valid_q[bank] && offer[bank]
+                  && !(finals_q != 2'd0 && c_valid_q && !c_done_q && c_next_q[1:0] == 2'(bank));
+    end
+  end
+
   // ==========================================================================
   // Code updates
   // ==========================================================================
--- a/rtl/pwc_staging.sv
+++ b/rtl/pwc_staging.sv
@@ -32,6 +32,7 @@
   input  logic [1:0]           p1_mode,
   input  logic [3:0]           p1_merge,
   input  logic [3:0]           p1_banks,
+  input  logic [3:0]           p1_due,
   input  logic [1:0]           p1_tag,
   input  logic [127:0]         p1_fill_data,
   output logic [3:0]           p1_grant,
@@ -103,7 +104,7 @@
   always_comb begin
     intake_use = '0;
     for (int bank = 0; bank < 4; bank++) begin
-      intake_use[bank] = i2_request && i2_bank == 2'(bank) && !reserved[bank] && !intake_yield;
+      intake_use[bank] = i2_request && i2_bank == 2'(bank) && !reserved[bank] && !intake_yield && !p1_due[bank];
     end
   end
 
@@ -112,7 +113,7 @@
   always_comb begin
     p2_use = '0;
     for (int bank = 0; bank < 4; bank++) begin
-      p2_use[bank] = p2_request && p2_bank == 2'(bank) && !reserved[bank] && !intake_use[bank];
+      p2_use[bank] = p2_request && p2_bank == 2'(bank) && !reserved[bank] && !intake_use[bank] && !p1_due[bank];
     end
   end
 
@@ -120,11 +121,12 @@
 
   // Pass 1 takes a preferred bank left over, else any. Its read-merge-write
   // also holds the next edge, so it leaves alone a bank that the intake can
-  // claim then, unless a refused flush forces the intake to yield.
+  // claim then, unless a refused flush forces the intake to yield or the
+  // beat is due.
   logic [3:0] p1_choice;
   logic [3:0] p1_held;
 
-  assign p1_held   = force_q ? '0 : (p1_merge & i2_next_banks);
+  assign p1_held   = force_q ? '0 : (p1_merge & i2_next_banks & ~p1_due);
   assign p1_free   = p1_request & ~reserved & ~intake_use & ~p2_use & ~p1_held;
   assign p1_choice = |(p1_free & p1_prefer) ? (p1_free & p1_prefer) : p1_free;
   assign p1_grant  = p1_choice & (~p1_choice + 4'd1);
--- a/rtl/pwc_tracker.sv
+++ b/rtl/pwc_tracker.sv
@@ -65,6 +65,7 @@
   output logic [15:0]  sel_full,
   output logic         sel_drained,
   input  logic         sel_take,
+  output logic         entry_wait,
 
   // Last writeback beat accepted
   input  logic         free_valid,
@@ -226,6 +227,8 @@
     end
   end
 
+  assign entry_wait = full_wait_q;
+
   always_ff @(posedge clk) begin
     if (head_take) begin
       i1_addr_q <= head_addr;
--- a/rtl/pwc_meta.sv
+++ b/rtl/pwc_meta.sv
@@ -234,6 +234,9 @@
   logic [2:0]  outstanding;
   logic        victim_accept;
   logic        victims_taken;
+  logic        line_req_valid_q;
+  logic        line_req_early;
+  logic        clean_due;
 
   logic [2:0]  plru_table [256];
 
@@ -254,9 +257,11 @@
     end
   end
 
+  // The next update is taken at the write of the one before
   assign victim_accept = victim_valid && victim_ready;
-  assign queue_pop     = state == S_IDLE && !reset_q && !clean_begin && queue_count != '0;
-  assign clean_begin   = state == S_IDLE && clean_busy_q && !clean_started && clean_owed == '0;
+  assign clean_due     = clean_busy_q && !clean_started && clean_owed == '0;
+  assign queue_pop     = (state == S_IDLE || state == S_WRITE) && !reset_q && !clean_due && queue_count != '0;
+  assign clean_begin   = state == S_IDLE && clean_due;
   assign clean_end     = state == S_CLEAN_DRAIN && outstanding == '0;
 
   // ==========================================================================
@@ -303,7 +308,7 @@
       dirty_left       <= '0;
       dirty_found      <= 1'b0;
       victim_valid     <= 1'b0;
-      line_req_valid   <= 1'b0;
+      line_req_valid_q <= 1'b0;
       sweep_busy       <= 1'b1;
     end else begin
       case (state)
@@ -356,15 +361,15 @@
             victim_valid <= 1'b0;
           end
           if (victims_taken) begin
-            line_req_valid <= 1'b1;
-            state          <= S_FILL;
+            line_req_valid_q <= !(line_req_early && line_req_ready);
+            state            <= S_FILL;
           end
         end
 
         // The line beat comes only after the request is taken
         S_FILL: begin
           if (line_req_ready) begin
-            line_req_valid <= 1'b0;
+            line_req_valid_q <= 1'b0;
           end
           if (line_fill_valid) begin
             state <= S_WRITE;
@@ -372,7 +377,7 @@
         end
 
         S_WRITE: begin
-          state <= S_IDLE;
+          state <= queue_pop ? S_READ : S_IDLE;
         end
 
         S_CLEAN_READ: begin
@@ -433,7 +438,11 @@
     end
   end
 
-  assign line_req_addr = {work_tag, work_set};
+  // The line of a dirty victim is requested in the cycle of victim_done,
+  // the first after its beat left the port, from registers only
+  assign line_req_early = state == S_LINE_WAIT && !victim_valid && outstanding == 3'd1 && victim_done;
+  assign line_req_valid = line_req_valid_q || line_req_early;
+  assign line_req_addr  = {work_tag, work_set};
 
   // ==========================================================================
   // Work address
--- a/rtl/pwc_wb.sv
+++ b/rtl/pwc_wb.sv
@@ -63,28 +63,57 @@
   // Packet mux
   // ==========================================================================
 
+  // Five slots hold the four beats that a zero beat and three lines push
+  // back in a run of three raw packets, and one for a waiting line, so the
+  // encoder never waits for a line
+  localparam int SKID_DEPTH = 5;
+
+  beat_t       skid_q [SKID_DEPTH];
+  beat_t       out_q;
+  logic        out_valid_q;
   logic        open_q;
-  logic [1:0]  skid_count_q;
-  logic        skid_head_q;
+  logic [2:0]  skid_count_q;
+  logic [2:0]  skid_head_q;
+  logic [3:0]  tail_sum;
+  logic [2:0]  skid_tail;
+  logic [2:0]  skid_front;
+  logic [2:0]  head_next;
+  logic        load;
+  logic        tail_due;
   logic        in_ready;
-  logic        in_valid;
-  beat_t       in_beat;
-  beat_t       block_beat;
-  beat_t       victim_beat;
+  logic        line_room;
   logic        take_victim;
   logic        take_block;
-  logic        take_pair;
+  beat_t       block_beat;
+  beat_t       victim_beat;
+  beat_t       head_beat;
+
+  assign tail_sum   = {1'b0, skid_head_q} + {1'b0, skid_count_q};
+  assign skid_tail  = tail_sum >= 4'(SKID_DEPTH) ? 3'(tail_sum - 4'(SKID_DEPTH)) : tail_sum[2:0];
+  assign skid_front = skid_head_q == 3'd0 ? 3'(SKID_DEPTH - 1) : skid_head_q - 3'd1;
+  assign head_next  = skid_head_q == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_head_q + 3'd1;
+
+  // The head slot is decoded, so the unused head values read no slot
+  always_comb begin
+    head_beat = skid_q[0];
+    for (int slot = 1; slot < SKID_DEPTH; slot++) begin
+      if (skid_head_q == 3'(slot)) begin
+        head_beat = skid_q[slot];
+      end
+    end
+  end
 
-  // A line waits for the end of an open block packet. Into an empty skid
-  // buffer the line and the first beat of the next packet go together, so
-  // the line costs the encoder no cycle.
-  assign in_ready     = skid_count_q != 2'd2;
-  assign blk_ready    = in_ready && (open_q || !victim_valid || skid_count_q == 2'd0);
-  assign victim_ready = in_ready && !open_q;
+  // A line enters only while no packet is open at the port and goes ahead of
+  // the next packet, past its beats already held. It needs a free slot in
+  // case the output register is held, and never passes a line. A waiting
+  // line keeps the last free slot, so that a full buffer never holds it
+  // behind the next packet.
+  assign in_ready     = skid_count_q != 3'(SKID_DEPTH);
+  assign line_room    = in_ready && !open_q && !tail_due && !(skid_count_q != '0 && head_beat.kind);
+  assign victim_ready = line_room;
+  assign blk_ready    = in_ready && !(victim_valid && skid_count_q == 3'(SKID_DEPTH - 1));
   assign take_victim  = victim_valid && victim_ready;
   assign take_block   = blk_valid && blk_ready;
-  assign take_pair    = take_victim && take_block;
-  assign in_valid     = take_victim || take_block;
 
   always_comb begin
     block_beat.kind  = 1'b0;
@@ -106,65 +135,68 @@
     victim_beat.entry = '0;
   end
 
-  assign in_beat = take_victim ? victim_beat : block_beat;
-
-  always_ff @(posedge clk) begin
-    if (reset_q) begin
-      open_q <= 1'b0;
-    end else if (take_block) begin
-      open_q <= !(blk_last || blk_tail);
-    end
-  end
-
   // ==========================================================================
   // Skid buffer and output register
   // ==========================================================================
 
-  beat_t       skid_q [2];
-  beat_t       out_q;
-  logic        out_valid_q;
-  logic        load;
-  logic        tail_due;
   logic        skid_pop;
-  logic        skid_push;
-  logic        pair_skip;
   logic        bypass;
   logic        transfer;
   logic        skid_clk;
   logic        skid_write;
-  logic [1:0]  slot_write;
-  logic [1:0]  slot_victim;
+  logic [2:0]  count_loaded;
+  logic [2:0]  count_held;
+  logic [SKID_DEPTH-1:0] slot_write;
+  logic [SKID_DEPTH-1:0] slot_victim;
 
-  // wb_ready is the output register's load enable
+  // wb_ready is the output register's load enable. The next count is formed
+  // for a load and for a hold, so wb_ready only chooses between them.
   assign wb_valid = out_valid_q && rst_n;
   assign transfer = wb_valid && wb_ready;
   assign load     = !out_valid_q || wb_ready;
   assign tail_due = out_valid_q && out_q.tail;
-  assign skid_pop = load && !tail_due && skid_count_q != 2'd0;
-  assign bypass   = load && !tail_due && skid_count_q == 2'd0 && in_valid;
-  assign skid_push = in_valid && !bypass;
-
-  // A pair fills both slots of the empty buffer, the line at the head. A
-  // line that bypasses to the output register leaves its slot behind.
-  assign pair_skip  = take_pair && bypass;
-  assign skid_write = skid_push || take_pair;
+
+  // Output register loading
+  assign skid_pop     = !tail_due && !take_victim && skid_count_q != '0;
+  assign bypass       = !tail_due && !take_victim && skid_count_q == '0 && take_block;
+  assign count_loaded = skid_count_q + 3'(take_block && !bypass) - 3'(skid_pop);
+
+  // Output register held, a line going in front of the head
+  assign count_held = skid_count_q + 3'(take_block) + 3'(take_victim);
 
   always_ff @(posedge clk) begin
     if (reset_q) begin
       out_valid_q  <= 1'b0;
+      open_q       <= 1'b0;
       skid_count_q <= '0;
-      skid_head_q  <= 1'b0;
-    end else begin
-      if (load) begin
-        out_valid_q <= tail_due || skid_count_q != 2'd0 || in_valid;
+      skid_head_q  <= '0;
+    end else if (load) begin
+      out_valid_q  <= tail_due || take_victim || skid_count_q != '0 || take_block;
+      skid_count_q <= count_loaded;
+      if (skid_pop) begin
+        skid_head_q <= head_next;
       end
-      skid_count_q <= skid_count_q + 2'(skid_push) + 2'(take_pair) - 2'(skid_pop);
-      if (skid_pop || pair_skip) begin
-        skid_head_q <= !skid_head_q;
+
+      // Open from a block beat without last until the beat with last
+      if (tail_due || take_victim) begin
+        open_q <= 1'b0;
+      end else if (skid_pop) begin
+        open_q <= !head_beat.last;
+      end else if (bypass) begin
+        open_q <= !blk_last;
+      end
+    end else begin
+      skid_count_q <= count_held;
+      if (take_victim) begin
+        skid_head_q <= skid_front;
       end
     end
   end
 
+  // Every beat taken is written to its slot, which is free, even when it
+  // goes on to the output register, so wb_ready reaches no slot enable
+  assign skid_write = take_block || take_victim;
+
   pwc_icg u_icg (
     .clk         (clk),
     .enable      (skid_write),
@@ -172,16 +204,18 @@
     .gated_clk   (skid_clk)
   );
 
-  // Slot enables and data select
+  // Block beats join at the tail, a line goes in front of the head. No
+  // block beat is written to the slot in front while a line is offered, so
+  // its data select needs no handshake.
   always_comb begin
-    for (int slot = 0; slot < 2; slot++) begin
-      slot_write[slot]  = take_pair || (skid_push && (skid_head_q ^ skid_count_q[0]) == 1'(slot));
-      slot_victim[slot] = take_victim && !(take_pair && skid_head_q != 1'(slot));
+    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
+      slot_victim[slot] = victim_valid && skid_front == 3'(slot);
+      slot_write[slot]  = (take_victim && skid_front == 3'(slot)) || (take_block && skid_tail == 3'(slot));
     end
   end
 
   always_ff @(posedge skid_clk) begin
-    for (int slot = 0; slot < 2; slot++) begin
+    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
       if (slot_write[slot]) begin
         skid_q[slot] <= slot_victim[slot] ? victim_beat : block_beat;
       end
@@ -195,10 +229,12 @@
         out_q.data <= '0;
         out_q.last <= 1'b1;
         out_q.tail <= 1'b0;
-      end else if (skid_count_q != 2'd0) begin
-        out_q <= skid_q[skid_head_q];
+      end else if (take_victim) begin
+        out_q <= victim_beat;
+      end else if (skid_count_q != '0) begin
+        out_q <= head_beat;
       end else begin
-        out_q <= in_beat;
+        out_q <= block_beat;
       end
     end
   end
--- a/rtl/pwc_encoder.sv
+++ b/rtl/pwc_encoder.sv
@@ -289,8 +289,14 @@
   assign raw        = code == CODE_RAW;
   assign head_emits = raw || emit_full || head_last;
 
-  // Last row of a 3-bit block completes two beats, the second waits here
+  // Last row of a 3-bit block completes two beats, the second waits here.
+  // A raw row that meets a waiting beat passes through this register, which
+  // keeps the encoder taking one row a cycle after a 3-bit block.
   logic         pending_q;
+  logic         pending_enter;
+  logic         pending_load;
+  logic         pending_last_q;
+  logic         pending_tail_q;
   logic [127:0] pending_data_q;
   logic [3:0]   pending_code_q;
   logic [26:0]  pending_addr_q;
@@ -307,7 +313,8 @@
     if (pending_q) begin
       blk_valid = 1'b1;
       blk_data  = pending_data_q;
-      blk_tail  = 1'b1;
+      blk_last  = pending_last_q;
+      blk_tail  = pending_tail_q;
       blk_addr  = pending_addr_q;
       blk_code  = pending_code_q;
       blk_entry = pending_entry_q;
@@ -324,12 +331,14 @@
     end
   end
 
-  assign row_take = head_valid && (head_emits ? (!pending_q && blk_ready) : 1'b1);
-  
+  assign row_take      = head_valid && (head_emits ? ((!pending_q || raw) && blk_ready) : 1'b1);
+  assign pending_enter = row_take && (raw ? pending_q : head_last && emit_full);
+  assign pending_load  = row_take && (head_last || (raw && pending_q));
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       pending_q <= 1'b0;
-    end else if (row_take && head_last && !raw && emit_full) begin
+    end else if (pending_enter) begin
       pending_q <= 1'b1;
     end else if (pending_q && blk_ready) begin
       pending_q <= 1'b0;
@@ -344,12 +353,14 @@
       block_entry_q <= entry;
       packed_q      <= remainder;
       position_q    <= remainder_position;
-      if (head_last) begin
-        pending_data_q  <= remainder;
-        pending_code_q  <= code;
-        pending_addr_q  <= addr;
-        pending_entry_q <= entry;
-      end
+    end
+    if (pending_load) begin
+      pending_data_q  <= raw ? head_data : remainder;
+      pending_last_q  <= raw && head_last;
+      pending_tail_q  <= !raw;
+      pending_code_q  <= code;
+      pending_addr_q  <= addr;
+      pending_entry_q <= entry;
     end
   end
 
--- a/rtl/pwc_flush.sv
+++ b/rtl/pwc_flush.sv
@@ -101,6 +101,15 @@
 
   logic reset_q;
 
+  typedef enum logic [1:0] {
+    COMMAND_IDLE,
+    COMMAND_BLOCKS,
+    COMMAND_CLEAN,
+    COMMAND_UPDATES
+  } command_state_t;
+
+  command_state_t command_state_q;
+
   always_ff @(posedge clk) begin
     reset_q <= !rst_n;
   end
@@ -139,6 +148,7 @@
   logic        d_clear;
   logic        c_to_d;
   logic        upd_full;
+  logic        upd_take;
 
   assign d_clear = d_valid_q && free_valid && free_entry == d_entry_q;
 
@@ -259,15 +269,27 @@
   // A metadata line fill that has waited behind one block fill goes ahead of
   // the next, because its code update holds up pass 2 and with it the load of
   // every later block.
+  //
+  // With two blocks short of pass 2 and every update place taken, the fill
+  // is also requested once the metadata cache has had its line fill, because
+  // the cache then takes the next update at its write and frees a place
+  // without the fill link. Pass 2 must be idle with room, so that the head
+  // block starts at that place, and no flush command may be open, because
+  // its clean sweep can hold the cache for a thousand cycles. The beats then
+  // wait in the fill slots for the few edges until pass 1 loads the block.
   logic fill_free;
   logic line_waited_q;
+  logic line_filled_q;
   logic early_window;
+  logic place_window;
   logic sel_fill_issue;
   logic a_fill_issue;
 
   assign fill_free      = !fill_busy_q && !fill_req_valid_q && !(line_req_valid && line_waited_q);
   assign early_window   = a_valid_q && (!a_fill_q || a_requested_q) && queue_count == 2'd1 && !line_req_valid;
-  assign sel_fill_issue = sel_valid && sel_drained && sel_needs_fill && !sel_older_copy && !next_requested_q && (a_load || early_window);
+  assign place_window   = (!a_valid_q || !a_fill_q || a_requested_q) && queue_count == 2'd2 && !line_req_valid
+                       && !c_valid_q && p2_room && upd_full && line_filled_q && command_state_q == COMMAND_IDLE;
+  assign sel_fill_issue = sel_valid && sel_drained && sel_needs_fill && !sel_older_copy && !next_requested_q && (a_load || early_window || place_window);
   assign a_fill_issue   = a_valid_q && a_fill_q && !a_requested_q && !a_older_copy;
 
   assign block_fill_issue = fill_free && (sel_fill_issue || a_fill_issue);
@@ -486,6 +508,17 @@
     end
   end
 
+  // Set once a line fill has ended, cleared when the next update is taken
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      line_filled_q <= 1'b0;
+    end else if (fill_end && fill_kind_q) begin
+      line_filled_q <= 1'b1;
+    end else if (upd_take) begin
+      line_filled_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset_q) begin
       fill_req_valid_q <= 1'b0;
@@ -725,7 +758,6 @@
   logic [UPDATES-1:0][30:0] upd_queue_q;
   logic [2:0]               upd_count_q;
   logic [1:0]               upd_head_q;
-  logic                     upd_take;
 
   assign upd_full = upd_count_q == 3'(UPDATES);
   assign upd_take = upd_valid && upd_ready;
@@ -756,14 +788,6 @@
   // Flush command
   // ==========================================================================
 
-  typedef enum logic [1:0] {
-    COMMAND_IDLE,
-    COMMAND_BLOCKS,
-    COMMAND_CLEAN,
-    COMMAND_UPDATES
-  } command_state_t;
-
-  command_state_t command_state_q;
   logic [2:0]     command_owed_q;
 
   // Marked blocks leave first, then the metadata cache cleans every dirty line.
