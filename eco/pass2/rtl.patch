--- a/rtl/pwc.sv
+++ b/rtl/pwc.sv
@@ -132,6 +132,7 @@
   logic         i2_grant;
   logic [3:0]   i2_next_banks;
   logic [3:0]   bank_reserved;
+  logic [3:0]   flush_turn;
   logic [3:0]   p1_merge;
   logic [3:0]   p1_banks;
   logic [3:0]   p1_due;
@@ -196,6 +197,7 @@
   logic [3:0]   upd_code;
   logic         line_req_valid;
   logic         line_req_ready;
+  logic         line_req_held;
   logic [22:0]  line_req_addr;
   logic         line_fill_valid;
   logic [63:0]  line_fill_data;
@@ -331,6 +333,7 @@
     .p1_fill_data  (p1_fill_data),
     .p1_grant      (p1_grant),
     .bank_reserved (bank_reserved),
+    .flush_turn    (flush_turn),
     .p1_row_valid  (p1_row_valid),
     .p1_row_tag    (p1_row_tag),
     .p1_row_data   (p1_row_data),
@@ -374,6 +377,7 @@
     .p1_fill_data    (p1_fill_data),
     .p1_grant        (p1_grant),
     .bank_reserved   (bank_reserved),
+    .flush_turn      (flush_turn),
     .i2_next_banks   (i2_next_banks),
     .p1_row_valid    (p1_row_valid),
     .p1_row_last     (p1_row_tag[1]),
@@ -472,29 +476,33 @@
     .count_block  (count_block)
   );
 
+  // Line fill request still in the fill request port's register
+  assign line_req_held = fill_req_valid && fill_req_kind;
+
   pwc_meta u_meta (
-    .clk             (clk_core),
-    .rst_n           (core_rst_n),
-    .scan_en         (scan_en),
-    .upd_valid       (upd_valid),
-    .upd_ready       (upd_ready),
-    .upd_addr        (upd_addr),
-    .upd_code        (upd_code),
-    .line_req_valid  (line_req_valid),
-    .line_req_ready  (line_req_ready),
-    .line_req_addr   (line_req_addr),
-    .line_fill_valid (line_fill_valid),
-    .line_fill_data  (line_fill_data),
-    .victim_valid    (victim_valid),
-    .victim_ready    (victim_ready),
-    .victim_addr     (victim_addr),
-    .victim_data     (victim_data),
-    .victim_done     (victim_done),
-    .clean_start     (clean_start),
-    .clean_busy      (clean_busy),
-    .sweep_busy      (sweep_busy),
-    .count_miss      (count_meta_miss),
-    .count_evict     (count_meta_evict)
+    .clk               (clk_core),
+    .rst_n             (core_rst_n),
+    .scan_en           (scan_en),
+    .upd_valid         (upd_valid),
+    .upd_ready         (upd_ready),
+    .upd_addr          (upd_addr),
+    .upd_code          (upd_code),
+    .line_req_valid    (line_req_valid),
+    .line_req_ready    (line_req_ready),
+    .line_req_held     (line_req_held),
+    .line_req_addr     (line_req_addr),
+    .line_fill_valid   (line_fill_valid),
+    .line_fill_data    (line_fill_data),
+    .victim_valid      (victim_valid),
+    .victim_ready      (victim_ready),
+    .victim_addr       (victim_addr),
+    .victim_data       (victim_data),
+    .victim_done       (victim_done),
+    .clean_start       (clean_start),
+    .clean_busy        (clean_busy),
+    .sweep_busy        (sweep_busy),
+    .count_miss        (count_meta_miss),
+    .count_evict       (count_meta_evict)
   );
 
   // ==========================================================================
--- a/rtl/pwc_flush.sv
+++ b/rtl/pwc_flush.sv
@@ -31,6 +31,7 @@
   output logic [127:0]      p1_fill_data,
   input  logic [3:0]        p1_grant,
   input  logic [3:0]        bank_reserved,
+  input  logic [3:0]        flush_turn,
   input  logic [3:0]        i2_next_banks,
   input  logic              p1_row_valid,
   input  logic              p1_row_last,
@@ -328,10 +329,11 @@
         offer_mode[bank] = MODE_WRITE;
       end
       // Clear of held writes and pass 2, and for a read-merge-write, of the
-      // intake's next beat, since the merge also holds the next edge. A due
-      // beat takes its bank ahead of both.
+      // intake's next beat, since the merge also holds the next edge, unless
+      // the intake gives the bank its turn. A due beat takes its bank ahead
+      // of both.
       offer_clear[bank] = !bank_reserved[bank] && (p1_due[bank] || (!(c_valid_q && !c_done_q && c_next_q[1:0] == 2'(bank))
-                       && !(offer_mode[bank] == MODE_MERGE && i2_next_banks[bank])));
+                       && !(offer_mode[bank] == MODE_MERGE && i2_next_banks[bank] && !flush_turn[bank])));
     end
   end
 
--- a/rtl/pwc_meta.sv
+++ b/rtl/pwc_meta.sv
@@ -14,6 +14,7 @@
 
   output logic        line_req_valid,
   input  logic        line_req_ready,
+  input  logic        line_req_held,
   output logic [22:0] line_req_addr,
   input  logic        line_fill_valid,
   input  logic [63:0] line_fill_data,
@@ -240,12 +241,25 @@
 
   logic [2:0]  plru_table [256];
 
+  // Look-ahead of the next update during a line fill
+  logic [2:0]  ahead_q;
+  logic        ahead_hit;
+  logic [1:0]  ahead_way;
+  logic [2:0]  ahead_plru;
+  logic        ahead_start;
+  logic        ahead_used;
+  logic        ahead_compare;
+  logic [14:0] head_tag;
+  logic [7:0]  head_set;
+  logic [14:0] compare_tag;
+  logic [2:0]  compare_plru;
+
   // Fields of the four ways
   for (genvar way = 0; way < 4; way++) begin : g_fields
     assign way_valid[way] = tag_word[way / 2][17 * (way % 2) + 16];
     assign way_dirty[way] = tag_word[way / 2][17 * (way % 2) + 15];
     assign way_tag[way]   = tag_word[way / 2][17 * (way % 2) +: 15];
-    assign way_hit[way]   = way_valid[way] && way_tag[way] == work_tag;
+    assign way_hit[way]   = way_valid[way] && way_tag[way] == compare_tag;
   end
 
   always_comb begin
@@ -293,7 +307,68 @@
   end
 
   assign any_free = way_valid != 4'hf;
-  assign plru_way = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};
+  assign plru_way = compare_plru[0] ? {1'b1, compare_plru[2]} : {1'b0, compare_plru[1]};
+
+  // ==========================================================================
+  // Look-ahead
+  // ==========================================================================
+
+  // While a line fill is outstanding the macros are idle, so the next update
+  // reads its set, compares and offers its victim, whose line fill still
+  // waits for the beat at the port. It starts only once the present line
+  // request has left the fill request port's register, accepted by the
+  // slice, not merely taken by the fill unit, so that at most one counted
+  // miss waits for its request and META_MISS stays within one of the line
+  // requests accepted. Both terms are registers. An update
+  // of the set being filled, or one behind a clean request, takes the normal
+  // sequence. The read is issued from a register to keep the queue compare
+  // off the macro address.
+  localparam logic [2:0] AHEAD_IDLE    = 3'd0;
+  localparam logic [2:0] AHEAD_READ    = 3'd1;
+  localparam logic [2:0] AHEAD_CAPTURE = 3'd2;
+  localparam logic [2:0] AHEAD_COMPARE = 3'd3;
+  localparam logic [2:0] AHEAD_DONE    = 3'd4;
+
+  assign head_tag      = queue_addr[queue_head][26:12];
+  assign head_set      = queue_addr[queue_head][11:4];
+  assign ahead_start   = state == S_FILL && ahead_q == AHEAD_IDLE && !line_req_valid_q && !line_req_held
+                      && !line_fill_valid && queue_count != '0 && !clean_busy_q && head_set != work_set;
+  assign ahead_compare = ahead_q == AHEAD_COMPARE;
+  assign ahead_used    = state == S_WRITE && ahead_q == AHEAD_DONE && queue_pop;
+  assign compare_tag   = ahead_compare ? head_tag : work_tag;
+  assign compare_plru  = ahead_compare ? ahead_plru : plru_bits;
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      ahead_q <= AHEAD_IDLE;
+    end else if (state != S_FILL) begin
+      ahead_q <= AHEAD_IDLE;
+    end else if (ahead_start) begin
+      ahead_q <= AHEAD_READ;
+    end else if (ahead_q == AHEAD_READ) begin
+      ahead_q <= AHEAD_CAPTURE;
+    end else if (ahead_q == AHEAD_CAPTURE) begin
+      ahead_q <= AHEAD_COMPARE;
+    end else if (ahead_q == AHEAD_COMPARE) begin
+      ahead_q <= AHEAD_DONE;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (ahead_q == AHEAD_CAPTURE) begin
+      ahead_plru <= plru_table[head_set];
+    end
+    if (ahead_compare) begin
+      ahead_hit <= way_hit != '0;
+      if (way_hit != '0) begin
+        ahead_way <= hit_way;
+      end else if (any_free) begin
+        ahead_way <= free_way;
+      end else begin
+        ahead_way <= plru_way;
+      end
+    end
+  end
 
   // ==========================================================================
   // Sequencer
@@ -374,10 +449,24 @@
           if (line_fill_valid) begin
             state <= S_WRITE;
           end
+          if (ahead_compare) begin
+            victim_valid <= victim_needed;
+          end else if (victim_accept) begin
+            victim_valid <= 1'b0;
+          end
         end
 
         S_WRITE: begin
-          state <= queue_pop ? S_READ : S_IDLE;
+          if (victim_accept) begin
+            victim_valid <= 1'b0;
+          end
+          if (ahead_used) begin
+            hit_found  <= ahead_hit;
+            chosen_way <= ahead_way;
+            state      <= ahead_hit ? S_DECIDE : S_LINE_WAIT;
+          end else begin
+            state <= queue_pop ? S_READ : S_IDLE;
+          end
         end
 
         S_CLEAN_READ: begin
@@ -506,7 +595,7 @@
   end
 
   always_ff @(posedge gated_clk) begin
-    if (state == S_CAPTURE || state == S_CLEAN_CAPTURE) begin
+    if (state == S_CAPTURE || state == S_CLEAN_CAPTURE || ahead_q == AHEAD_CAPTURE) begin
       tag_word[0]  <= tag_rdata[0];
       tag_word[1]  <= tag_rdata[1];
       code_line[0] <= code_rdata[0];
@@ -517,6 +606,8 @@
 
     if (state == S_READ) begin
       plru_bits <= plru_table[work_set];
+    end else if (ahead_used) begin
+      plru_bits <= ahead_plru;
     end
 
     if (state == S_DECIDE && hit_found) begin
@@ -535,6 +626,9 @@
     if (state == S_COMPARE) begin
       victim_addr <= {way_tag[plru_way], work_set};
       victim_data <= code_line[plru_way];
+    end else if (ahead_compare && state == S_FILL) begin
+      victim_addr <= {way_tag[plru_way], head_set};
+      victim_data <= code_line[plru_way];
     end else if (state == S_CLEAN_NEXT && dirty_left != '0) begin
       victim_addr <= {way_tag[first_dirty], set_index};
       victim_data <= code_line[first_dirty];
@@ -579,7 +673,7 @@
   logic clean_writing;
 
   assign sweeping      = state == S_SWEEP && !reset_q;
-  assign reading       = state == S_READ || state == S_CLEAN_READ;
+  assign reading       = state == S_READ || state == S_CLEAN_READ || ahead_q == AHEAD_READ;
   assign writing       = state == S_WRITE;
   assign clean_writing = state == S_CLEAN_WRITE;
 
@@ -587,6 +681,8 @@
     tag_addr = work_set;
     if (sweeping || state == S_CLEAN_READ || clean_writing) begin
       tag_addr = set_index;
+    end else if (ahead_q == AHEAD_READ) begin
+      tag_addr = head_set;
     end
     code_addr = tag_addr;
   end
@@ -614,7 +710,7 @@
       count_miss  <= 1'b0;
       count_evict <= 1'b0;
     end else begin
-      count_miss  <= state == S_COMPARE && way_hit == '0;
+      count_miss  <= (state == S_COMPARE || (state == S_FILL && ahead_compare)) && way_hit == '0;
       count_evict <= victim_done && outstanding != '0;
     end
   end
--- a/rtl/pwc_staging.sv
+++ b/rtl/pwc_staging.sv
@@ -37,6 +37,7 @@
   input  logic [127:0]         p1_fill_data,
   output logic [3:0]           p1_grant,
   output logic [3:0]           bank_reserved,
+  output logic [3:0]           flush_turn,
   output logic                 p1_row_valid,
   output logic [1:0]           p1_row_tag,
   output logic [127:0]         p1_row_data,
@@ -79,8 +80,12 @@
   logic [3:0]  flush_reserved_q;
   logic [3:0]  reserved;
   logic        force_q;
+  logic [3:0]  flush_waits;
   logic [3:0]  force_bank_free;
   logic        intake_yield;
+  logic [3:0]  intake_last_q;
+  logic [3:0]  intake_turn;
+  logic [3:0]  intake_stays;
   logic [3:0]  intake_use;
   logic [3:0]  p2_use;
   logic [3:0]  p1_free;
@@ -93,18 +98,46 @@
   // banks come from registers, so that neither the pass 1 choice nor the
   // writeback room reaches the intake's grant.
   always_comb begin
-    force_bank_free = '0;
     for (int bank = 0; bank < 4; bank++) begin
-      force_bank_free[bank] = !reserved[bank] && ((p2_pending && p2_bank == 2'(bank)) || p1_banks[bank]);
+      flush_waits[bank]     = (p2_pending && p2_bank == 2'(bank)) || p1_banks[bank];
+      force_bank_free[bank] = !reserved[bank] && flush_waits[bank];
     end
   end
 
   assign intake_yield = force_q && |force_bank_free;
 
+  // Turn of the flush engine in a bank that the intake stays in. While the
+  // intake can claim no other bank at the next edge (the beat in I1 falls in
+  // the bank of I2, or I1 is empty), it takes that bank on no two edges in a
+  // row, counting the write of its read-merge-write, if a flush access waits
+  // there. Pass 2 and the fill beats in their slots are held to their banks,
+  // so such a burst would otherwise stop both, and with them the fill link,
+  // until a forced turn. An intake that moves between banks leaves edges to
+  // the flush engine anyway, and a turn there would only part a beat's write
+  // from its merge.
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      intake_last_q <= '0;
+    end else begin
+      intake_last_q <= intake_use | intake_reserved_q;
+    end
+  end
+
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      intake_stays[bank] = i2_next_banks == 4'(1 << bank);
+    end
+  end
+
+  assign intake_turn = intake_last_q & flush_waits & intake_stays;
+
   always_comb begin
     intake_use = '0;
+    flush_turn = '0;
     for (int bank = 0; bank < 4; bank++) begin
-      intake_use[bank] = i2_request && i2_bank == 2'(bank) && !reserved[bank] && !intake_yield && !p1_due[bank];
+      intake_use[bank] = i2_request && i2_bank == 2'(bank) && !reserved[bank] && !intake_yield && !p1_due[bank]
+                      && !intake_turn[bank];
+      flush_turn[bank] = i2_request && i2_bank == 2'(bank) && intake_turn[bank];
     end
   end
 
@@ -121,12 +154,12 @@
 
   // Pass 1 takes a preferred bank left over, else any. Its read-merge-write
   // also holds the next edge, so it leaves alone a bank that the intake can
-  // claim then, unless a refused flush forces the intake to yield or the
-  // beat is due.
+  // claim then, unless a refused flush forces the intake to yield, the
+  // intake gives the bank its turn or the beat is due.
   logic [3:0] p1_choice;
   logic [3:0] p1_held;
 
-  assign p1_held   = force_q ? '0 : (p1_merge & i2_next_banks & ~p1_due);
+  assign p1_held   = force_q ? '0 : (p1_merge & i2_next_banks & ~p1_due & ~flush_turn);
   assign p1_free   = p1_request & ~reserved & ~intake_use & ~p2_use & ~p1_held;
   assign p1_choice = |(p1_free & p1_prefer) ? (p1_free & p1_prefer) : p1_free;
   assign p1_grant  = p1_choice & (~p1_choice + 4'd1);
--- a/rtl/pwc_wb.sv
+++ b/rtl/pwc_wb.sv
@@ -63,41 +63,47 @@
   // Packet mux
   // ==========================================================================
 
-  // Five slots hold the four beats that a zero beat and three lines push
-  // back in a run of three raw packets, and one for a waiting line, so the
-  // encoder never waits for a line
-  localparam int SKID_DEPTH = 5;
-
-  beat_t       skid_q [SKID_DEPTH];
-  beat_t       out_q;
-  logic        out_valid_q;
-  logic        open_q;
-  logic [2:0]  skid_count_q;
-  logic [2:0]  skid_head_q;
-  logic [3:0]  tail_sum;
-  logic [2:0]  skid_tail;
-  logic [2:0]  skid_front;
-  logic [2:0]  head_next;
-  logic        load;
-  logic        tail_due;
-  logic        in_ready;
-  logic        line_room;
-  logic        take_victim;
-  logic        take_block;
-  beat_t       block_beat;
-  beat_t       victim_beat;
-  beat_t       head_beat;
-
-  assign tail_sum   = {1'b0, skid_head_q} + {1'b0, skid_count_q};
-  assign skid_tail  = tail_sum >= 4'(SKID_DEPTH) ? 3'(tail_sum - 4'(SKID_DEPTH)) : tail_sum[2:0];
-  assign skid_front = skid_head_q == 3'd0 ? 3'(SKID_DEPTH - 1) : skid_head_q - 3'd1;
-  assign head_next  = skid_head_q == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_head_q + 3'd1;
+  // A run of raw packets starts behind the zero beat and the line of the
+  // packed block before it, and each raw block adds its own line, so the
+  // last block of a run of seven is held back by eight beats. Ten slots take
+  // those eight, the beat arriving and the slot kept for a waiting line, so
+  // the encoder does not wait in such a run.
+  localparam int SKID_DEPTH = 10;
+  localparam int SLOT_BITS  = $clog2(SKID_DEPTH);
+  localparam int SUM_BITS   = SLOT_BITS + 1;
+  localparam int COUNT_BITS = $clog2(SKID_DEPTH + 1);
+
+  beat_t                 skid_q [SKID_DEPTH];
+  beat_t                 out_q;
+  logic                  out_valid_q;
+  logic                  open_q;
+  logic [COUNT_BITS-1:0] skid_count_q;
+  logic [SLOT_BITS-1:0]  skid_head_q;
+  logic [SUM_BITS-1:0]   tail_sum;
+  logic [SLOT_BITS-1:0]  skid_tail;
+  logic [SLOT_BITS-1:0]  skid_front;
+  logic [SLOT_BITS-1:0]  head_next;
+  logic                  load;
+  logic                  tail_due;
+  logic                  in_ready;
+  logic                  line_room;
+  logic                  take_victim;
+  logic                  take_block;
+  beat_t                 block_beat;
+  beat_t                 victim_beat;
+  beat_t                 head_beat;
+
+  assign tail_sum   = SUM_BITS'(skid_head_q) + SUM_BITS'(skid_count_q);
+  assign skid_tail  = tail_sum >= SUM_BITS'(SKID_DEPTH) ? SLOT_BITS'(tail_sum - SUM_BITS'(SKID_DEPTH))
+                                                     : SLOT_BITS'(tail_sum);
+  assign skid_front = skid_head_q == '0 ? SLOT_BITS'(SKID_DEPTH - 1) : skid_head_q - SLOT_BITS'(1);
+  assign head_next  = skid_head_q == SLOT_BITS'(SKID_DEPTH - 1) ? '0 : skid_head_q + SLOT_BITS'(1);
 
   // The head slot is decoded, so the unused head values read no slot
   always_comb begin
     head_beat = skid_q[0];
     for (int slot = 1; slot < SKID_DEPTH; slot++) begin
-      if (skid_head_q == 3'(slot)) begin
+      if (skid_head_q == SLOT_BITS'(slot)) begin
         head_beat = skid_q[slot];
       end
     end
@@ -108,10 +114,10 @@
   // case the output register is held, and never passes a line. A waiting
   // line keeps the last free slot, so that a full buffer never holds it
   // behind the next packet.
-  assign in_ready     = skid_count_q != 3'(SKID_DEPTH);
+  assign in_ready     = skid_count_q != COUNT_BITS'(SKID_DEPTH);
   assign line_room    = in_ready && !open_q && !tail_due && !(skid_count_q != '0 && head_beat.kind);
   assign victim_ready = line_room;
-  assign blk_ready    = in_ready && !(victim_valid && skid_count_q == 3'(SKID_DEPTH - 1));
+  assign blk_ready    = in_ready && !(victim_valid && skid_count_q == COUNT_BITS'(SKID_DEPTH - 1));
   assign take_victim  = victim_valid && victim_ready;
   assign take_block   = blk_valid && blk_ready;
 
@@ -139,13 +145,13 @@
   // Skid buffer and output register
   // ==========================================================================
 
-  logic        skid_pop;
-  logic        bypass;
-  logic        transfer;
-  logic        skid_clk;
-  logic        skid_write;
-  logic [2:0]  count_loaded;
-  logic [2:0]  count_held;
+  logic                  skid_pop;
+  logic                  bypass;
+  logic                  transfer;
+  logic                  skid_clk;
+  logic                  skid_write;
+  logic [COUNT_BITS-1:0] count_loaded;
+  logic [COUNT_BITS-1:0] count_held;
   logic [SKID_DEPTH-1:0] slot_write;
   logic [SKID_DEPTH-1:0] slot_victim;
 
@@ -159,10 +165,10 @@
   // Output register loading
   assign skid_pop     = !tail_due && !take_victim && skid_count_q != '0;
   assign bypass       = !tail_due && !take_victim && skid_count_q == '0 && take_block;
-  assign count_loaded = skid_count_q + 3'(take_block && !bypass) - 3'(skid_pop);
+  assign count_loaded = skid_count_q + COUNT_BITS'(take_block && !bypass) - COUNT_BITS'(skid_pop);
 
   // Output register held, a line going in front of the head
-  assign count_held = skid_count_q + 3'(take_block) + 3'(take_victim);
+  assign count_held = skid_count_q + COUNT_BITS'(take_block) + COUNT_BITS'(take_victim);
 
   always_ff @(posedge clk) begin
     if (reset_q) begin
@@ -209,8 +215,8 @@
   // its data select needs no handshake.
   always_comb begin
     for (int slot = 0; slot < SKID_DEPTH; slot++) begin
-      slot_victim[slot] = victim_valid && skid_front == 3'(slot);
-      slot_write[slot]  = (take_victim && skid_front == 3'(slot)) || (take_block && skid_tail == 3'(slot));
+      slot_victim[slot] = victim_valid && skid_front == SLOT_BITS'(slot);
+      slot_write[slot]  = (take_victim && skid_front == SLOT_BITS'(slot)) || (take_block && skid_tail == SLOT_BITS'(slot));
     end
   end
 
