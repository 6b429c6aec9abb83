--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,7 +72,7 @@
                                                              meta_update_during_fill, meta_fill_after_victim,
                                                              meta_victim_wb_held,
                                                              murphi_fill_before_packet_start, meta_many_sets,
-                                                             meta_partial_with_fills
+                                                             meta_partial_with_fills, meta_miss_count_fill_held
    apb           Register access, errors, STATUS and         apb_reset_values, apb_read_write, apb_unmapped,
                  counters                                    status_after_flush_write, apb_counters,
                                                              apb_compress_off, apb_full_en_off
@@ -93,8 +93,8 @@
                                                              reset_both_sweep_counter, reset_both_sweep_done
    random        Random traffic, settings, flushes and       random_traffic
                  resets
-   rates         Sustained streams held to their rates and   overdraw_stream_empty_tracker,
-                 fill spacing                                overdraw_stream_held_blocks, partial_once_stream,
+   rates         Sustained streams held to their rates,      overdraw_stream_empty_tracker,
+                 fill spacing and packet lag                 overdraw_stream_held_blocks, partial_once_stream,
                                                              partial_bank0_stream, one_bank_fill_spacing,
                                                              dirty_sets_raw_stream, dirty_set_packed_stream,
                                                              dirty_set_eight_beat_stream,
@@ -106,7 +106,23 @@
                                                              reused_bank0_stream, reused_rotating_bank_stream,
                                                              reused_bank_pair_stream,
                                                              reused_rotating_pair_stream,
-                                                             reused_pair_after_backpressure
+                                                             reused_pair_after_backpressure,
+                                                             reused_overdrawn_bank0_stream,
+                                                             reused_overdrawn_bank1_stream,
+                                                             reused_overdrawn_bank2_stream,
+                                                             reused_overdrawn_bank3_stream,
+                                                             reused_repeated_beat_bank0_stream,
+                                                             reused_repeated_beat_bank1_stream,
+                                                             reused_repeated_beat_bank2_stream,
+                                                             reused_repeated_beat_bank3_stream,
+                                                             reused_bank_then_next_bank0_stream,
+                                                             reused_bank_then_next_bank3_stream,
+                                                             reused_bank_then_next_rotating_stream,
+                                                             dirty_sets_three_raw_eight_beat_stream,
+                                                             dirty_sets_four_raw_eight_beat_stream,
+                                                             dirty_sets_five_raw_packed_stream,
+                                                             dirty_sets_seven_raw_packed_stream,
+                                                             dirty_sets_four_raw_packed_stream
    ============  ==========================================  ==================================================
 
 Every run ends with ``final_flush``, which checks memory and the metadata
@@ -190,6 +206,15 @@
 shared address and data pins while its macros are not enabled, and the block
 must be written back intact.
 
+meta_miss_count_fill_held resets the core and then writes 1,500 full blocks
+in sets 0x31 and 0x56 in turn, with tags drawn from six, while the slice
+takes a fill request on one cycle in ten. Most updates miss with a dirty
+victim, and META_MISS is read throughout, 1 to 10 cycles after each read
+ends. Every value is held to the range of section 4, so a miss that is
+counted while the line fill request before it still waits at the port
+fails the run. The line fills and line writebacks of both sets must also
+come in the order of the reference model's pseudo-LRU bits.
+
 3 Measurements
 ==============
 
@@ -376,36 +401,57 @@
 block cut by the window's edge).
 
 The table gives the bound and warm-up of each case. A bound marked "fills
-21" also holds the case's block fills to the spacing above.
+21" also holds the case's block fills to the spacing above, and one marked
+"lag" also holds the lag of the block packets, as described below.
 
 .. table:: Rate cases
 
-   ================================  ===========================================  ================  ========
-   Case                              Stream                                       Bound (beats      Warm-up
-                                                                                  per kcycle)       (cycles)
-   ================================  ===========================================  ================  ========
-   overdraw_stream_empty_tracker     Every beat written twice, mask 0x00FF and    1,000             1,500
-                                     then 0x0FF0
-   overdraw_stream_held_blocks       The same behind four collecting blocks       1,000             1,500
-   partial_once_stream               Partly covered blocks written once           744, fills 21     1,500
-   partial_bank0_stream              Partial beats in bank 0 only                 744, fills 21     1,500
-   one_bank_fill_spacing             One pass of 100 blocks of four bank 0 beats  Fills 21          None
-   dirty_sets_raw_stream             Raw blocks over dirty sets                   941               24,000
-   dirty_set_packed_stream           4-beat packets in one dirty set              1,000             24,000
-   dirty_set_eight_beat_stream       8-beat packets in one dirty set              1,000             24,000
-   dirty_sets_half_packed_stream     Every other block packed, the rest raw       1,000             30,000
-   dirty_sets_quarter_packed_stream  One block in four packed, the rest raw       1,000             24,000
-   dirty_sets_raw_eight_beat_stream  Raw blocks alternating with 8-beat packets   1,000             24,000
-   dirty_sets_partial_stream         Partly covered new blocks over dirty sets    591.5, fills 21   24,000
-   dirty_sets_even_beat_stream       The even beats of new blocks over dirty      295.5, fills 21   24,000
-                                     sets, random partial masks
-   reused_bank0_stream               100 blocks in turn, bank 0                   189.5, fills 21   4,000
-   reused_rotating_bank_stream       100 blocks in turn, one bank rotating        189.5, fills 21   4,000
-   reused_bank_pair_stream           100 blocks in turn, banks 0 and 1            378, fills 21     4,000
-   reused_rotating_pair_stream       100 blocks in turn, bank pair rotating       378, fills 21     4,000
-   reused_pair_after_backpressure    Banks 0 and 1 again, after 200 blocks with   378, fills 21     4,000
-                                     wb_ready high on half the cycles
-   ================================  ===========================================  ================  ========
+   ======================================  ===========================================  ================  ========
+   Case                                    Stream                                       Bound (beats      Warm-up
+                                                                                        per kcycle)       (cycles)
+   ======================================  ===========================================  ================  ========
+   overdraw_stream_empty_tracker           Every beat written twice, mask 0x00FF and    1,000             1,500
+                                           then 0x0FF0
+   overdraw_stream_held_blocks             The same behind four collecting blocks       1,000             1,500
+   partial_once_stream                     Partly covered blocks written once           744, fills 21     1,500
+   partial_bank0_stream                    Partial beats in bank 0 only                 744, fills 21     1,500
+   one_bank_fill_spacing                   One pass of 100 blocks of four bank 0 beats  Fills 21          None
+   dirty_sets_raw_stream                   Raw blocks over dirty sets                   941               24,000
+   dirty_set_packed_stream                 4-beat packets in one dirty set              1,000             24,000
+   dirty_set_eight_beat_stream             8-beat packets in one dirty set              1,000             24,000
+   dirty_sets_half_packed_stream           Every other block packed, the rest raw       1,000             30,000
+   dirty_sets_quarter_packed_stream        One block in four packed, the rest raw       1,000             24,000
+   dirty_sets_raw_eight_beat_stream        Raw blocks alternating with 8-beat packets   1,000             24,000
+   dirty_sets_partial_stream               Partly covered new blocks over dirty sets    591.5, fills 21   24,000
+   dirty_sets_even_beat_stream             The even beats of new blocks over dirty      295.5, fills 21   24,000
+                                           sets, random partial masks
+   reused_bank0_stream                     100 blocks in turn, bank 0                   189.5, fills 21   4,000
+   reused_rotating_bank_stream             100 blocks in turn, one bank rotating        189.5, fills 21   4,000
+   reused_bank_pair_stream                 100 blocks in turn, banks 0 and 1            378, fills 21     4,000
+   reused_rotating_pair_stream             100 blocks in turn, bank pair rotating       378, fills 21     4,000
+   reused_pair_after_backpressure          Banks 0 and 1 again, after 200 blocks with   378, fills 21     4,000
+                                           wb_ready high on half the cycles
+   reused_overdrawn_bank0_stream           100 blocks in turn, the four beats of bank   330.6             4,000
+                                           0, mask 0x00FF, then again with 0x0FF0
+   reused_overdrawn_bank1_stream           The same in bank 1                           330.6             4,000
+   reused_overdrawn_bank2_stream           The same in bank 2                           330.6             4,000
+   reused_overdrawn_bank3_stream           The same in bank 3                           330.6             4,000
+   reused_repeated_beat_bank0_stream       The same in bank 0 with each beat twice in   330.6             4,000
+                                           a row
+   reused_repeated_beat_bank1_stream       The same in bank 1                           330.6             4,000
+   reused_repeated_beat_bank2_stream       The same in bank 2                           330.6             4,000
+   reused_repeated_beat_bank3_stream       The same in bank 3                           330.6             4,000
+   reused_bank_then_next_bank0_stream      100 blocks in turn, the four beats of bank   378.3, fills 21   4,000
+                                           0 and then those of bank 1, mask 0x0FF0
+   reused_bank_then_next_bank3_stream      The same with banks 3 and 0                  378.3, fills 21   4,000
+   reused_bank_then_next_rotating_stream   The same with the bank pair rotating         378.3, fills 21   4,000
+   dirty_sets_three_raw_eight_beat_stream  Three raw blocks, then an 8-beat packet,     1,000, lag        3,000
+                                           repeated over dirty sets
+   dirty_sets_four_raw_eight_beat_stream   Four raw blocks, then an 8-beat packet       1,000, lag        3,000
+   dirty_sets_five_raw_packed_stream       Five raw blocks, then a 4-beat packet        1,000, lag        3,000
+   dirty_sets_seven_raw_packed_stream      Seven raw blocks, then a 4-beat packet       1,000, lag        3,000
+   dirty_sets_four_raw_packed_stream       Four raw blocks, then a 4-beat packet        1,000, lag        3,000
+   ======================================  ===========================================  ================  ========
 
 The reused cases write blocks B to B + 99 in turn, again and again, each
 block once a pass with mask 0x0FF0. Every block then needs a fill on every
@@ -461,3 +507,58 @@
 while the writeback port refuses beats, so the case shows that the rule
 comes back once the port is ready again.
 
+The overdrawn and repeated-beat cases write the 100 blocks in turn in the
+same way, each block as the four beats of bank k with mask 0x00FF and then
+the same four with mask 0x0FF0, or as each of those beats written twice in a
+row with the two masks, for k from 0 to 3. Bank k then takes 24 edges a
+block (4 first writes, 4 read-merge-writes of the intake, 4 fill merges and 4
+packet reads), so the bank bounds the stream at 8 / 24 beats a cycle, 333.3
+per kcycle, below the fill port's 381. The bound of 330.6 leaves room for two
+blocks in the window. The block fill spacing of these cases is printed but
+not held, because the fill port does not set their rate.
+
+In the bank-then-next cases a block takes the four beats of bank k and then
+the four of bank k + 1, each once with mask 0x0FF0. Bank 3 pairs with bank 0,
+so that block's last beat is beat 0. The bank k is 0 or 3 for every block, or
+the block's place in the 100 modulo 4, so that the rotating case covers every
+pair. Each bank in use takes 16 edges a block in the 21 cycles of its fill,
+so the fill port sets the rate at 8 / 21 beats a cycle, 381 per kcycle, and
+the bound of 378.3 leaves room for two blocks in the window.
+
+The run cases come last. Before them, 1,024 new fully covered blocks in tags
+0x5800 to 0x5803 leave every way of every set holding a dirty line again, so
+that every block evicts one. Each case writes new fully covered blocks at
+random addresses, beats 0 to 15 in order with mask 0xFFFF, in a repeating run
+of r random blocks, which leave raw, and one block with a range of at most 7
+(an 8-beat packet) or at most 1 (a 4-beat packet). With its line beat a raw
+block takes 17 cycles of the writeback port, an 8-beat block 9 and a 4-beat
+block 5. The table gives the port cycles of each run. The port has room in
+every one, so each stream must run at one beat a cycle.
+
+.. table:: Runs of raw blocks
+
+   ======================================  ===  ============  ===========
+   Case                                    r    Packed block  Port cycles
+   ======================================  ===  ============  ===========
+   dirty_sets_three_raw_eight_beat_stream  3    8 beats       60 in 64
+   dirty_sets_four_raw_eight_beat_stream   4    8 beats       77 in 80
+   dirty_sets_five_raw_packed_stream       5    4 beats       90 in 96
+   dirty_sets_seven_raw_packed_stream      7    4 beats       124 in 128
+   dirty_sets_four_raw_packed_stream       4    4 beats       73 in 80
+   ======================================  ===  ============  ===========
+
+The rate alone does not hold these streams in a short window. A design that
+loses an edge in each run still takes a beat every cycle while its tracker
+takes up the lag, and at 64 entries that lasts far beyond the window. The
+cases therefore also hold the lag from the last accepted beat of each block
+to the last beat of its packet. A stream that is carried repeats its runs,
+so the mean lag over whole runs is the same at both ends of the window. The
+blocks whose last beat falls in the window are taken in the order of those
+beats, and each ``r + 1`` of them in a row hold one whole run. The mean lag
+of the last 10 whole runs may exceed that of the first 10 by at most 16
+cycles, the time of one more block held in the tracker, and the growth is
+printed as
+``CASE name lag_growth_cycles N``. The lag of a carried stream settles within
+a few runs, so a warm-up of 3,000 cycles is enough. The block packets and
+line writebacks are counted as in the other dirty-set cases.
+
--- a/tb/pwc_tb_cases.sv
+++ b/tb/pwc_tb_cases.sv
@@ -1407,6 +1407,25 @@
   // Four rounds fill every set, the rest update it
   localparam int META_ROUNDS = 8;
 
+  // Updates of the held fill request case
+  localparam int META_HELD_UPDATES = 1500;
+
+  bit meta_miss_reads_on;
+  bit meta_miss_reads_done;
+  int meta_miss_reads;
+
+  // META_MISS reads, each held to its range by the counter check
+  task automatic read_meta_miss_loop();
+    bit [31:0] value;
+    bit        error;
+    while (meta_miss_reads_on) begin
+      apb_read(REG_META_MISS, value, error);
+      meta_miss_reads++;
+      step(random_range(1, 10));
+    end
+    meta_miss_reads_done = 1;
+  endtask
+
   task automatic run_meta();
     bit [26:0]       block;
     bit [31:0]       value;
@@ -1674,6 +1693,53 @@
     wait_writes();
     fill_gap_percent = 0;
     flush_all();
+
+    // Updates over two sets in turn from six tags, so most miss with a dirty
+    // victim, while the slice takes a fill request on one cycle in ten.
+    // META_MISS may run at most one ahead of the line fill requests
+    // accepted, so a second miss decided while the first line request still
+    // waits at the port fails the counter check.
+    start_case("meta_miss_count_fill_held");
+    core_reset_pulse();
+    wait_core_running();
+    step(300);
+    cache = new();
+    expected_fills.delete();
+    expected_wbs.delete();
+    first_fill             = line_fill_log.size();
+    first_wb               = line_wb_log.size();
+    fill_req_ready_percent = 10;
+    meta_miss_reads        = 0;
+    meta_miss_reads_done   = 0;
+    meta_miss_reads_on     = 1;
+    fork
+      read_meta_miss_loop();
+    join_none
+    for (int index = 0; index < META_HELD_UPDATES; index++) begin
+      set     = (index % 2 == 0) ? 8'h31 : 8'h56;
+      block   = meta_block(8'hb0 + random_range(0, 5), set, random_range(0, 15));
+      outcome = cache.update(block[26:4]);
+      if (!outcome.hit)
+        expected_fills[set].push_back(block[26:4]);
+      if (outcome.evicts)
+        expected_wbs[set].push_back(outcome.victim);
+      write_full_block(block, random_block(index % 4));
+      while (write_queue.size() > 24)
+        step();
+    end
+    wait_writes(40000);
+    wait_quiet(100);
+    meta_miss_reads_on = 0;
+    while (!meta_miss_reads_done)
+      step();
+    fill_req_ready_percent = 100;
+    check_line_order(line_fill_log, first_fill, expected_fills, "line fill");
+    check_line_order(line_wb_log, first_wb, expected_wbs, "line writeback");
+    $display("CASE %s updates %0d line_fills %0d counter_reads %0d", current_case, META_HELD_UPDATES,
+             line_fill_log.size() - first_fill, meta_miss_reads);
+    if (meta_miss_reads < 200)
+      fail($sformatf("only %0d META_MISS reads during the stream", meta_miss_reads));
+    flush_all();
   endtask
 
   // ==========================================================================
--- a/tb/pwc_tb_rates.sv
+++ b/tb/pwc_tb_rates.sv
@@ -55,6 +55,11 @@
   localparam int RATE_MIX_EIGHT    = 13;
   localparam int RATE_DIRTY_ONCE   = 14;
   localparam int RATE_DIRTY_EVEN   = 15;
+  localparam int RATE_REUSED_OVER  = 16;
+  localparam int RATE_REUSED_TWICE = 17;
+  localparam int RATE_REUSED_STEP  = 18;
+  localparam int RATE_REUSED_STEPS = 19;
+  localparam int RATE_RUN_PACKED   = 20;
 
   // Addresses, each stream in lines of its own. The random blocks keep
   // address bit 26 at 0, below every tag used here.
@@ -68,7 +73,19 @@
   localparam int        PACKED_TAG         = 'h4800;
   localparam int        PACKED_SET         = 'ha5;
   localparam int        EIGHT_TAG          = 'h5000;
+  localparam int        RUN_DIRTY_TAG      = 'h5800;
   localparam bit [26:0] RATE_REUSED_BASE   = 27'h6000000;
+  localparam bit [26:0] RATE_BANKED_BASE   = 27'h6400000;
+
+  // Runs of raw blocks over dirty sets settle within a few runs, and the lag
+  // check below sees a lost edge long before the tracker fills, so these
+  // streams need no warm-up of the length above
+  localparam int RUN_WARMUP = 3000;
+
+  // Whole runs averaged at each end of the window, and the growth of the
+  // mean lag allowed between them, one block's 16 cycles
+  localparam int LAG_RUNS   = 10;
+  localparam int LAG_GROWTH = 16;
 
   localparam int ONE_BANK_BLOCKS = 100;
   localparam int ONE_BANK_SKIP   = 4;
@@ -82,7 +99,15 @@
   longint    rate_block_fills [$];
   longint    rate_line_fills  [$];
 
+  // Bank of the reused streams, and the raw run and packed style of the
+  // run streams
+  int        rate_bank;
+  int        rate_run;
+  int        rate_small_style;
+
   // Window totals
+  longint    rate_window_start;
+  longint    rate_window_end;
   longint    rate_beats;
   longint    rate_packets;
   longint    rate_line_writebacks;
@@ -146,6 +171,47 @@
           write_beat(block, (beat + 1) % 16, random_beat(), 16'h0ff0);
         end
       end
+
+      // Four beats of one bank, each overdrawn, as the four beats and then
+      // the same four again or as each beat twice in a row
+      RATE_REUSED_OVER: begin
+        block = base + index % REUSED_BLOCKS;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = rate_bank; beat < 16; beat += 4)
+          write_beat(block, beat, random_beat(), 16'h00ff);
+        for (int beat = rate_bank; beat < 16; beat += 4)
+          write_beat(block, beat, random_beat(), 16'h0ff0);
+      end
+      RATE_REUSED_TWICE: begin
+        block = base + index % REUSED_BLOCKS;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = rate_bank; beat < 16; beat += 4) begin
+          write_beat(block, beat, random_beat(), 16'h00ff);
+          write_beat(block, beat, random_beat(), 16'h0ff0);
+        end
+      end
+
+      // The four beats of one bank and then those of the next, wrapping to
+      // beat 0 after bank 3
+      RATE_REUSED_STEP, RATE_REUSED_STEPS: begin
+        block = base + index % REUSED_BLOCKS;
+        bank  = (stream == RATE_REUSED_STEPS) ? index % 4 : rate_bank;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = bank; beat < 16; beat += 4)
+          write_beat(block, beat, random_beat(), 16'h0ff0);
+        for (int beat = bank + 1; beat < 17; beat += 4)
+          write_beat(block, beat % 16, random_beat(), 16'h0ff0);
+      end
+
+      // Runs of raw blocks, each run followed by one packed block
+      RATE_RUN_PACKED: begin
+        do
+          block = 27'(random32()) & 27'h3ffffff;
+        while (model.blocks.exists(block));
+        small_range = (index % (rate_run + 1) == rate_run);
+        write_full_block(block, random_block(small_range ? rate_small_style : STYLE_RANDOM));
+      end
+
       RATE_MIX_HALF, RATE_MIX_QUARTER: begin
         do
           block = 27'(random32()) & 27'h3ffffff;
@@ -229,9 +295,10 @@
         beats_kcycle = cnt_beats;
       end
       if (offset == warmup) begin
-        beats_before  = cnt_beats;
-        blocks_before = cnt_blocks;
-        lines_before  = cnt_line_wb;
+        beats_before      = cnt_beats;
+        blocks_before     = cnt_blocks;
+        lines_before      = cnt_line_wb;
+        rate_window_start = cycle;
       end
       if (offset > warmup) begin
         if (wr_valid !== 1'b1)
@@ -244,6 +311,7 @@
       end
     end
 
+    rate_window_end      = cycle;
     rate_beats           = cnt_beats - beats_before;
     rate_packets         = cnt_blocks - blocks_before;
     rate_line_writebacks = cnt_line_wb - lines_before;
@@ -347,6 +415,72 @@
                      FILL_SPACING));
   endtask
 
+  // A stream carried at one beat a cycle ends each block's packet a fixed
+  // time after the block's last beat, for each place in a run, so the mean
+  // lag over whole runs is the same at both ends of the window. Every cycle
+  // lost between the intake and the port adds a cycle to the lag of each
+  // later block, and the tracker takes up that lag until it is full, which
+  // at 64 entries comes long after the window. A growth of 16 cycles is one
+  // more block held in the tracker at the end of the window than at its
+  // start.
+  task automatic packet_lag_check();
+    longint lags [longint];
+    longint run_lags [$];
+    longint lag;
+    longint first;
+    longint last;
+    longint growth;
+    int     period;
+    int     count;
+    int     missing;
+
+    // Blocks of the window by the cycle of their last beat, which is the
+    // order of the stream
+    missing = 0;
+    foreach (last_beat_cycle[address])
+      if (last_beat_cycle[address] > rate_window_start && last_beat_cycle[address] <= rate_window_end) begin
+        if (packet_done_cycle.exists(address) && packet_done_cycle[address] > last_beat_cycle[address])
+          lags[last_beat_cycle[address]] = packet_done_cycle[address] - last_beat_cycle[address];
+        else
+          missing++;
+      end
+    if (missing > 0)
+      fail($sformatf("bench: %0d blocks of the window have no packet after their last beat", missing));
+
+    // Any r + 1 blocks in a row hold one whole run
+    period = rate_run + 1;
+    count  = 0;
+    lag    = 0;
+    foreach (lags[beat_cycle]) begin
+      lag += lags[beat_cycle];
+      count++;
+      if (count == period) begin
+        run_lags.push_back(lag);
+        count = 0;
+        lag   = 0;
+      end
+    end
+    if (run_lags.size() < 2 * LAG_RUNS) begin
+      fail($sformatf("bench: only %0d whole runs in the window", run_lags.size()));
+      return;
+    end
+
+    first = 0;
+    last  = 0;
+    for (int index = 0; index < LAG_RUNS; index++) begin
+      first += run_lags[index];
+      last  += run_lags[run_lags.size() - LAG_RUNS + index];
+    end
+    first  = first / (LAG_RUNS * period);
+    last   = last / (LAG_RUNS * period);
+    growth = last - first;
+    $display("NOTE mean packet lag %0d cycles over the first %0d whole runs, %0d over the last %0d of %0d",
+             first, LAG_RUNS, last, LAG_RUNS, run_lags.size());
+    $display("CASE %s lag_growth_cycles %0d", current_case, growth);
+    if (growth > LAG_GROWTH)
+      fail($sformatf("packet lag grew by %0d cycles across the window, above %0d", growth, LAG_GROWTH));
+  endtask
+
   // Every block of the stream written back, with no flush command
   task automatic rate_wait_blocks(int timeout, string what);
     longint limit;
@@ -371,13 +505,13 @@
   // Four lines of new fully covered blocks in every set, left to leave by
   // cover, so that every way holds a dirty line. The sets are clean after a
   // flush command, so each block must take a line fill of its own.
-  task automatic dirty_sets_preload();
+  task automatic dirty_sets_preload(int tag = DIRTY_TAG);
     longint fills_before;
     fills_before = cnt_line_fills;
     rate_blocks.delete();
     for (int way = 0; way < 4; way++) begin
       for (int set = 0; set < 256; set++) begin
-        rate_blocks.push_back(review_block(DIRTY_TAG + way, set, (set + way) % 16));
+        rate_blocks.push_back(review_block(tag + way, set, (set + way) % 16));
         write_full_block(rate_blocks[$], random_block(STYLE_RANDOM));
       end
     end
@@ -396,6 +530,8 @@
   task automatic run_rates();
     int     rate;
     longint limit;
+    int     worst;
+    int     measured;
 
     // Overdrawn blocks, bytes 12 to 15 of every beat left to the fill
     start_case("overdraw_stream_empty_tracker");
@@ -557,4 +693,111 @@
     rate_check_tenths(rate, 3780);
     fill_spacing_check(0);
     rate_drain();
+
+    // Four beats of one bank a block, overdrawn with masks 0x00FF and then
+    // 0x0FF0, as the four beats and then the same four again or as each beat
+    // twice in a row. Bank k takes 24 edges a block (4 first writes, 4
+    // read-merge-writes of the intake, 4 fill merges and 4 packet reads), so
+    // the bank bounds the stream at 8 / 24 beats a cycle, below the fill
+    // port. The bound of 330.6 takes two blocks off the window's 2,000 beats.
+    // The fill spacing is printed only, because the fill port is not the bound.
+    for (int bank = 0; bank < 4; bank++) begin
+      rate_bank = bank;
+      start_case($sformatf("reused_overdrawn_bank%0d_stream", bank));
+      rate_measure(RATE_REUSED_OVER, RATE_BANKED_BASE + 27'h080 * bank, REUSED_WARMUP, rate);
+      rate_check_tenths(rate, 3306);
+      fill_spacing(0, worst, measured);
+      rate_drain();
+    end
+    for (int bank = 0; bank < 4; bank++) begin
+      rate_bank = bank;
+      start_case($sformatf("reused_repeated_beat_bank%0d_stream", bank));
+      rate_measure(RATE_REUSED_TWICE, RATE_BANKED_BASE + 27'h200 + 27'h080 * bank, REUSED_WARMUP, rate);
+      rate_check_tenths(rate, 3306);
+      fill_spacing(0, worst, measured);
+      rate_drain();
+    end
+
+    // The four beats of bank k and then the four of bank k + 1, once each.
+    // Each bank takes 16 edges in the 21 cycles of a fill, so the fill port
+    // bounds the stream at 8 / 21 beats a cycle, and 378.3 takes two blocks
+    // off the window's 2,285.7 beats. Banks 0 and 1, banks 3 and 0, and
+    // then k rotating with the block, which covers every pair.
+    start_case("reused_bank_then_next_bank0_stream");
+    rate_bank = 0;
+    rate_measure(RATE_REUSED_STEP, RATE_BANKED_BASE + 27'h400, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 3783);
+    fill_spacing_check(0);
+    rate_drain();
+
+    start_case("reused_bank_then_next_bank3_stream");
+    rate_bank = 3;
+    rate_measure(RATE_REUSED_STEP, RATE_BANKED_BASE + 27'h480, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 3783);
+    fill_spacing_check(0);
+    rate_drain();
+
+    start_case("reused_bank_then_next_rotating_stream");
+    rate_measure(RATE_REUSED_STEPS, RATE_BANKED_BASE + 27'h500, REUSED_WARMUP, rate);
+    rate_check_tenths(rate, 3783);
+    fill_spacing_check(0);
+    rate_drain();
+
+    // Runs of r raw blocks, each run followed by one packed block, all new at
+    // random addresses over sets whose four ways are dirty again after a
+    // preload in tags of its own. A raw block takes 17 cycles of the
+    // writeback port with its line beat, an 8-beat block 9 and a 4-beat block
+    // 5, so the port has room in each stream and every one must take a beat
+    // every cycle, with its packets keeping pace and their lag not growing.
+    dirty_sets_preload(RUN_DIRTY_TAG);
+
+    // 60 port cycles in 64
+    start_case("dirty_sets_three_raw_eight_beat_stream");
+    rate_run         = 3;
+    rate_small_style = STYLE_RANGE7;
+    rate_measure(RATE_RUN_PACKED, 0, RUN_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "three raw and eight-beat blocks");
+    packet_lag_check();
+
+    // 77 port cycles in 80
+    start_case("dirty_sets_four_raw_eight_beat_stream");
+    rate_run         = 4;
+    rate_small_style = STYLE_RANGE7;
+    rate_measure(RATE_RUN_PACKED, 0, RUN_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "four raw and eight-beat blocks");
+    packet_lag_check();
+
+    // 90 port cycles in 96
+    start_case("dirty_sets_five_raw_packed_stream");
+    rate_run         = 5;
+    rate_small_style = STYLE_RANGE1;
+    rate_measure(RATE_RUN_PACKED, 0, RUN_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "five raw and packed blocks");
+    packet_lag_check();
+
+    // 124 port cycles in 128
+    start_case("dirty_sets_seven_raw_packed_stream");
+    rate_run         = 7;
+    rate_small_style = STYLE_RANGE1;
+    rate_measure(RATE_RUN_PACKED, 0, RUN_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "seven raw and packed blocks");
+    packet_lag_check();
+
+    // 73 port cycles in 80
+    start_case("dirty_sets_four_raw_packed_stream");
+    rate_run         = 4;
+    rate_small_style = STYLE_RANGE1;
+    rate_measure(RATE_RUN_PACKED, 0, RUN_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "four raw and packed blocks");
+    packet_lag_check();
   endtask
