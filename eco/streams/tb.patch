--- a/tb/README.rst
+++ b/tb/README.rst
@@ -93,6 +93,20 @@
                                                              reset_both_sweep_counter, reset_both_sweep_done
    random        Random traffic, settings, flushes and       random_traffic
                  resets
+   rates         Sustained streams held to their rates and   overdraw_stream_empty_tracker,
+                 fill spacing                                overdraw_stream_held_blocks, partial_once_stream,
+                                                             partial_bank0_stream, one_bank_fill_spacing,
+                                                             dirty_sets_raw_stream, dirty_set_packed_stream,
+                                                             dirty_set_eight_beat_stream,
+                                                             dirty_sets_half_packed_stream,
+                                                             dirty_sets_quarter_packed_stream,
+                                                             dirty_sets_raw_eight_beat_stream,
+                                                             dirty_sets_partial_stream,
+                                                             dirty_sets_even_beat_stream,
+                                                             reused_bank0_stream, reused_rotating_bank_stream,
+                                                             reused_bank_pair_stream,
+                                                             reused_rotating_pair_stream,
+                                                             reused_pair_after_backpressure
    ============  ==========================================  ==================================================
 
 Every run ends with ``final_flush``, which checks memory and the metadata
@@ -322,7 +336,8 @@
    Staging     u_staging.u_unit_icg    The core is at rest
    Flush       u_flush.u_icg           The core is at rest
    Encoder     u_encoder.u_icg         The core is at rest
-   Writeback   u_wb.u_icg              The core is at rest
+   Writeback   u_wb.u_icg              The metadata cache is idle, since its lines pass through the unit's
+                                       skid buffer
    Metadata    u_meta.u_icg            The core is at rest, 272 edges have passed since the core reset,
                                        64 cycles since the last block packet ended and 8 since the last
                                        line transfer, and no APB reset came after the last command that
@@ -340,3 +355,109 @@
 giving the count for each unit. Without the plus argument the bench skips
 that wait and those checks. With the enable of bank 0's gate or of any one
 unit's gate held at 1, each of the 12 runs fails.
+
+7 Stream rates
+==============
+
+The rates run offers a write beat on every cycle and counts the beats
+taken in a window of 6,000 cycles after a warm-up. The slice takes every
+fill request at once and returns fill data 4 cycles after the request, then
+one beat a cycle. It holds ``wb_ready`` high, and CTRL keeps its reset
+value. Each case prints ``CASE name beats_per_kcycle N`` with the rate cut to
+whole beats. A bound that is not a whole number is held against the beats of
+the window instead, so a rate just below it fails. Where the fill port sets
+the rate, two block fill requests may be at most 21 cycles apart (16 fill
+beats and the link's gap of 5 cycles), plus 6 cycles for each metadata line
+fill between them, and the worst spacing is printed as
+``CASE name fill_spacing_cycles N``. The streams over dirty sets also count
+the block packets and line writebacks that end in the window. Each count
+must reach the larger of the blocks taken in the window and the blocks that
+the bound takes, less 9 (the eight places of the update queues and one
+block cut by the window's edge).
+
+The table gives the bound and warm-up of each case. A bound marked "fills
+21" also holds the case's block fills to the spacing above.
+
+.. table:: Rate cases
+
+   ================================  ===========================================  ================  ========
+   Case                              Stream                                       Bound (beats      Warm-up
+                                                                                  per kcycle)       (cycles)
+   ================================  ===========================================  ================  ========
+   overdraw_stream_empty_tracker     Every beat written twice, mask 0x00FF and    1,000             1,500
+                                     then 0x0FF0
+   overdraw_stream_held_blocks       The same behind four collecting blocks       1,000             1,500
+   partial_once_stream               Partly covered blocks written once           744, fills 21     1,500
+   partial_bank0_stream              Partial beats in bank 0 only                 744, fills 21     1,500
+   one_bank_fill_spacing             One pass of 100 blocks of four bank 0 beats  Fills 21          None
+   dirty_sets_raw_stream             Raw blocks over dirty sets                   941               24,000
+   dirty_set_packed_stream           4-beat packets in one dirty set              1,000             24,000
+   dirty_set_eight_beat_stream       8-beat packets in one dirty set              1,000             24,000
+   dirty_sets_half_packed_stream     Every other block packed, the rest raw       1,000             30,000
+   dirty_sets_quarter_packed_stream  One block in four packed, the rest raw       1,000             24,000
+   dirty_sets_raw_eight_beat_stream  Raw blocks alternating with 8-beat packets   1,000             24,000
+   dirty_sets_partial_stream         Partly covered new blocks over dirty sets    591.5, fills 21   24,000
+   dirty_sets_even_beat_stream       The even beats of new blocks over dirty      295.5, fills 21   24,000
+                                     sets, random partial masks
+   reused_bank0_stream               100 blocks in turn, bank 0                   189.5, fills 21   4,000
+   reused_rotating_bank_stream       100 blocks in turn, one bank rotating        189.5, fills 21   4,000
+   reused_bank_pair_stream           100 blocks in turn, banks 0 and 1            378, fills 21     4,000
+   reused_rotating_pair_stream       100 blocks in turn, bank pair rotating       378, fills 21     4,000
+   reused_pair_after_backpressure    Banks 0 and 1 again, after 200 blocks with   378, fills 21     4,000
+                                     wb_ready high on half the cycles
+   ================================  ===========================================  ================  ========
+
+The reused cases write blocks B to B + 99 in turn, again and again, each
+block once a pass with mask 0x0FF0. Every block then needs a fill on every
+pass, while its metadata line stays cached after the first. A block takes
+the four beats of bank k (beats k, k + 4, k + 8 and k + 12), or in the pair
+cases the eight beats of banks k and k + 1 in the order k, k + 1, k + 4,
+k + 5, k + 8, k + 9, k + 12 and k + 13. The bank k is 0 for every block in
+reused_bank0_stream and reused_bank_pair_stream, and in the rotating cases
+it is the block's place in the 100 modulo 4. Bank 3 pairs with bank 0, so
+that pair's last beat is beat 0. Each bank in use takes 16 edges a block (4
+first writes, 4 fill merges of two edges and 4 pass 2 reads) in the 21
+cycles of its fill, so the fill port sets the rate at 4 / 21 and 8 / 21
+beats a cycle, 190.5 and 381 per kcycle. The bounds of 189.5 and 378 leave
+room for one block cut by the window's edge. The first pass takes the seven
+metadata lines of the blocks, and its last line fill comes within 2,900
+cycles at 64 entries, so the warm-up of 4,000 cycles leaves the window
+without line fills.
+
+The three mixed cases write new fully covered blocks at random addresses,
+beats 0 to 15 in order with mask 0xFFFF. In dirty_sets_half_packed_stream
+every other block has a range of at most 1 in each channel and leaves as a
+4-beat packet, and the others are random and leave raw. In
+dirty_sets_quarter_packed_stream one block in four is packed. In
+dirty_sets_raw_eight_beat_stream every other block has a range of at most 7
+and leaves as an 8-beat packet, whose last row completes two beats. The cases
+follow the other dirty-set cases, which leave every way of every set
+holding a dirty line as the preload does, so every block evicts a dirty
+line. A raw block takes 17 cycles of the writeback port (16 packet beats
+and the line beat), a 4-beat packet at most 6 and an 8-beat packet 9. The
+streams therefore need 23 port cycles in every 32, 57 in every 64 and 26 in
+every 32, and must run at one beat a cycle. A design whose updates keep only the raw stream's pace still takes a
+beat every cycle for about 25,000 cycles of the half packed stream at 64
+entries before its queues and tracker are full, so that case warms up for
+30,000 cycles. The other two fill them as fast as the raw stream does and
+keep the 24,000 cycles of the other dirty-set cases.
+
+The two partly covered cases over dirty sets follow the mixed cases. Each
+new block needs a block fill and evicts a dirty metadata line, so every
+block fill brings one line fill, and the fill port bounds the stream at
+b / 27 beats a cycle (16 fill beats, the link's gap of 5 cycles and the
+line fill's 6). In dirty_sets_partial_stream each block is written once as
+its 16 beats with mask 0xFFFE, 592.6 beats per kcycle, and in
+dirty_sets_even_beat_stream as its eight even beats with random partial
+masks, 296.3. The bounds of 591.5 and 295.5 leave room for one block cut by
+the window's edge, and the block fills are held 21 cycles apart once the
+line fill's 6 are taken off. These blocks are never fully covered and leave
+by the capacity flush, so the second case starts behind the first one's
+collecting blocks, and the flush command after it ends both.
+
+The last case writes 200 blocks of the pair stream at other addresses with
+``wb_ready`` high on half the cycles, lets them leave, and then measures the
+pair stream again with ``wb_ready`` high. The due fill beat is kept off
+while the writeback port refuses beats, so the case shows that the rule
+comes back once the port is ready again.
+
--- a/tb/pwc_tb_gates.sv
+++ b/tb/pwc_tb_gates.sv
@@ -149,7 +149,11 @@
     pwc_gate_pkg::idle[pwc_gate_pkg::GATE_TRACKER] = drained;
     pwc_gate_pkg::idle[pwc_gate_pkg::GATE_STAGING] = drained;
     pwc_gate_pkg::idle[pwc_gate_pkg::GATE_ENCODER] = drained;
-    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_WB]      = drained;
+
+    // Metadata lines leave through the writeback unit, which takes each into
+    // its skid buffer, so that unit is idle only with the metadata cache
+    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_WB]      = meta_idle;
+
     pwc_gate_pkg::idle[pwc_gate_pkg::GATE_FLUSH]   = drained;
     pwc_gate_pkg::idle[pwc_gate_pkg::GATE_META]    = meta_idle;
     pwc_gate_pkg::idle[pwc_gate_pkg::GATE_CDC]     = meta_idle && gate_cycle - gate_link_cycle >= 4
--- a/tb/pwc_tb_rates.sv
+++ b/tb/pwc_tb_rates.sv
@@ -16,6 +16,17 @@
   // the window starts after that.
   localparam int DIRTY_WARMUP = 24000;
 
+  // A design that holds the stream with every other block packed to the raw
+  // stream's 941 still takes a beat every cycle for its first 25,000 cycles
+  // at 64 entries, so that stream warms up for longer
+  localparam int MIX_WARMUP = 30000;
+
+  // The reused blocks take their seven metadata lines in the first pass. The
+  // last line fill comes within 2,900 cycles at 64 entries even with the
+  // block fills 25 cycles apart, so the window holds no line fill, as the
+  // bounds of these streams assume.
+  localparam int REUSED_WARMUP = 4000;
+
   // Block fills of a partly covered stream follow each other at the fill
   // port's 16 beats plus the link's gap of 5 cycles, and each metadata line
   // fill between two of them adds its own 6 cycles of the link
@@ -35,6 +46,15 @@
   localparam int RATE_RAW_RANDOM   = 4;
   localparam int RATE_PACKED_SET   = 5;
   localparam int RATE_EIGHT_SET    = 6;
+  localparam int RATE_REUSED_BANK  = 7;
+  localparam int RATE_REUSED_BANKS = 8;
+  localparam int RATE_REUSED_PAIR  = 9;
+  localparam int RATE_REUSED_PAIRS = 10;
+  localparam int RATE_MIX_HALF     = 11;
+  localparam int RATE_MIX_QUARTER  = 12;
+  localparam int RATE_MIX_EIGHT    = 13;
+  localparam int RATE_DIRTY_ONCE   = 14;
+  localparam int RATE_DIRTY_EVEN   = 15;
 
   // Addresses, each stream in lines of its own. The random blocks keep
   // address bit 26 at 0, below every tag used here.
@@ -48,9 +68,11 @@
   localparam int        PACKED_TAG         = 'h4800;
   localparam int        PACKED_SET         = 'ha5;
   localparam int        EIGHT_TAG          = 'h5000;
+  localparam bit [26:0] RATE_REUSED_BASE   = 27'h6000000;
 
   localparam int ONE_BANK_BLOCKS = 100;
   localparam int ONE_BANK_SKIP   = 4;
+  localparam int REUSED_BLOCKS   = 100;
 
   // --------------------------------------------------------------------------
   // Stream state
@@ -71,6 +93,8 @@
 
   task automatic rate_queue_block(int stream, bit [26:0] base, int index);
     bit [26:0] block;
+    int        bank;
+    bit        small_range;
     case (stream)
       RATE_OVERDRAW: begin
         block = base + index;
@@ -104,6 +128,52 @@
         while (model.blocks.exists(block));
         write_full_block(block, random_block(STYLE_RANDOM));
       end
+      RATE_REUSED_BANK, RATE_REUSED_BANKS: begin
+        block = base + index % REUSED_BLOCKS;
+        bank  = (stream == RATE_REUSED_BANKS) ? index % 4 : 0;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = bank; beat < 16; beat += 4)
+          write_beat(block, beat, random_beat(), 16'h0ff0);
+      end
+
+      // Bank 3 pairs with bank 0, so its last beat wraps to beat 0
+      RATE_REUSED_PAIR, RATE_REUSED_PAIRS: begin
+        block = base + index % REUSED_BLOCKS;
+        bank  = (stream == RATE_REUSED_PAIRS) ? index % 4 : 0;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = bank; beat < bank + 16; beat += 4) begin
+          write_beat(block, beat % 16, random_beat(), 16'h0ff0);
+          write_beat(block, (beat + 1) % 16, random_beat(), 16'h0ff0);
+        end
+      end
+      RATE_MIX_HALF, RATE_MIX_QUARTER: begin
+        do
+          block = 27'(random32()) & 27'h3ffffff;
+        while (model.blocks.exists(block));
+        small_range = (stream == RATE_MIX_HALF) ? (index % 2 == 0) : (index % 4 == 0);
+        write_full_block(block, random_block(small_range ? STYLE_RANGE1 : STYLE_RANDOM));
+      end
+      RATE_MIX_EIGHT: begin
+        do
+          block = 27'(random32()) & 27'h3ffffff;
+        while (model.blocks.exists(block));
+        write_full_block(block, random_block((index % 2 == 0) ? STYLE_RANGE7 : STYLE_RANDOM));
+      end
+
+      // Partly covered new blocks, each needing a block fill and a line fill
+      RATE_DIRTY_ONCE, RATE_DIRTY_EVEN: begin
+        do
+          block = 27'(random32()) & 27'h3ffffff;
+        while (model.blocks.exists(block));
+        preload_block(block, STYLE_RANDOM);
+        if (stream == RATE_DIRTY_ONCE) begin
+          for (int beat = 0; beat < 16; beat++)
+            write_beat(block, beat, random_beat(), 16'hfffe);
+        end else begin
+          for (int beat = 0; beat < 16; beat += 2)
+            write_beat(block, beat, random_beat(), (16'(random32()) & 16'h7fff) | 16'h0100);
+        end
+      end
       RATE_EIGHT_SET: begin
         block = review_block(EIGHT_TAG + index, PACKED_SET, 3);
         write_full_block(block, random_block(STYLE_RANGE7));
@@ -193,6 +263,16 @@
       fail($sformatf("%0d beats per kcycle, below %0d", rate, required));
   endtask
 
+  // A bound in tenths of a beat per kcycle, held against the beats of the
+  // window rather than the printed rate, because the rate is cut to whole
+  // beats and 189 would pass a bound of 189.5.
+  task automatic rate_check_tenths(int rate, int required_tenths);
+    $display("CASE %s beats_per_kcycle %0d", current_case, rate);
+    if (rate_beats * 10000 < longint'(required_tenths) * RATE_WINDOW)
+      fail($sformatf("%0d beats in %0d cycles, below %0d.%0d beats per kcycle", rate_beats, RATE_WINDOW,
+                     required_tenths / 10, required_tenths % 10));
+  endtask
+
   // Every block of a dirty-set stream leaves as one packet and evicts one
   // dirty line. Both must keep pace with the blocks taken in the window, and
   // with the blocks that the stream's rate bound takes, because a design
@@ -393,4 +473,88 @@
     rate_check(rate, 1000);
     update_pace_check(1000);
     rate_wait_blocks(20000, "eight-beat blocks");
+
+    // New blocks at random addresses, every other one packed in 4 beats and
+    // the rest raw. Every way is still dirty from the streams above, as the
+    // preload leaves it, so every block evicts a dirty line.
+    start_case("dirty_sets_half_packed_stream");
+    rate_measure(RATE_MIX_HALF, 0, MIX_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "half packed blocks");
+
+    start_case("dirty_sets_quarter_packed_stream");
+    rate_measure(RATE_MIX_QUARTER, 0, DIRTY_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "quarter packed blocks");
+
+    // Raw blocks alternating with 8-beat packets, 26 port cycles in 32. The
+    // last row of an 8-beat block completes two beats, which must not hold
+    // up the first row of the raw block after it.
+    start_case("dirty_sets_raw_eight_beat_stream");
+    rate_measure(RATE_MIX_EIGHT, 0, DIRTY_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "raw and eight-beat blocks");
+
+    // Partly covered new blocks over the dirty sets, each taking a block
+    // fill and a line fill: 16 beats, then the even beats alone, against
+    // b / 27 beats a cycle less one block cut by the window's edge. Such
+    // blocks leave by the capacity flush, so the second case starts behind
+    // the first one's collecting blocks and the flush command ends both.
+    start_case("dirty_sets_partial_stream");
+    rate_measure(RATE_DIRTY_ONCE, 0, DIRTY_WARMUP, rate);
+    rate_check_tenths(rate, 5915);
+    fill_spacing_check(0);
+
+    start_case("dirty_sets_even_beat_stream");
+    rate_measure(RATE_DIRTY_EVEN, 0, DIRTY_WARMUP, rate);
+    rate_check_tenths(rate, 2955);
+    fill_spacing_check(0);
+    rate_drain();
+
+    // The same 100 partly covered blocks in turn, each needing a fill on
+    // every pass while its metadata line stays cached. Four beats of one
+    // bank a block, bank 0 for all and then rotating with the block.
+    start_case("reused_bank0_stream");
+    rate_measure(RATE_REUSED_BANK, RATE_REUSED_BASE, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 1895);
+    fill_spacing_check(0);
+    rate_drain();
+
+    start_case("reused_rotating_bank_stream");
+    rate_measure(RATE_REUSED_BANKS, RATE_REUSED_BASE + 27'h080, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 1895);
+    fill_spacing_check(0);
+    rate_drain();
+
+    // Eight beats of a bank pair a block, banks 0 and 1 for all and then
+    // pairs rotating with the block
+    start_case("reused_bank_pair_stream");
+    rate_measure(RATE_REUSED_PAIR, RATE_REUSED_BASE + 27'h100, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 3780);
+    fill_spacing_check(0);
+    rate_drain();
+
+    start_case("reused_rotating_pair_stream");
+    rate_measure(RATE_REUSED_PAIRS, RATE_REUSED_BASE + 27'h180, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 3780);
+    fill_spacing_check(0);
+    rate_drain();
+
+    // The pair stream once more after blocks have left with wb_ready low on
+    // half the cycles. The due beat's back-pressure counts start again at
+    // each block fill, so they must not keep it off once the port is ready.
+    start_case("reused_pair_after_backpressure");
+    wb_ready_percent = 50;
+    for (int index = 0; index < 2 * REUSED_BLOCKS; index++)
+      rate_queue_block(RATE_REUSED_PAIR, RATE_REUSED_BASE + 27'h300, index);
+    wait_writes(20000);
+    wb_ready_percent = 100;
+    rate_drain();
+    rate_measure(RATE_REUSED_PAIR, RATE_REUSED_BASE + 27'h200, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 3780);
+    fill_spacing_check(0);
+    rate_drain();
   endtask
