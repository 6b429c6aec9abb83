--- a/tb/pwc_tb.sv
+++ b/tb/pwc_tb.sv
@@ -213,6 +213,7 @@
     `include "pwc_tb_sweep.sv"
     `include "pwc_tb_review.sv"
     `include "pwc_tb_probe_first.sv"
+    `include "pwc_tb_e64.sv"
   endclass
 
   pwc_tb_runs runs;
--- a/tb/pwc_tb_cases.sv
+++ b/tb/pwc_tb_cases.sv
@@ -2,6 +2,14 @@
 // pwc_tb_cases.sv  Runs and their named cases
 // ============================================================================
 
+  // --------------------------------------------------------------------------
+  // Tracker size
+  // --------------------------------------------------------------------------
+
+  // Entries of this level, and the capacity threshold ENTRIES - 5
+  localparam int TRACKER_ENTRIES = 64;
+  localparam int CAPACITY_LIMIT  = 59;
+
   bit        traffic_on;
   bit        background_probes_on;
   bit [26:0] probe_pool [$];
@@ -268,7 +276,7 @@
     wait_writes();
 
     // Sustained partly covered streams, started on the blocks that the
-    // tracker still holds. Past its 35 entries every new block waits for a
+    // tracker still holds. Past its entries every new block waits for a
     // tracker-full flush with a fill, which sets the rate.
     start_case("overdraw_partial_stream");
     for (int index = 0; index < 200; index++) begin
@@ -592,6 +600,7 @@
     join_none
     step(2500);
     stop_traffic();
+    e64_probe_cases();
   endtask
 
   // Block A at base, B after it, C taking the writes queued ahead of B's
@@ -723,7 +732,7 @@
   // for N covered blocks, the block period P with the link's gap G, the last
   // block L, the updates C queued when it has left, the clean sweep S, the
   // packets W ahead of the sweep's victim beats and the crossing A of BUSY
-  localparam int BOUND_N = 43;
+  localparam int BOUND_N = TRACKER_ENTRIES + 8;
   localparam int BOUND_G = 5;
   localparam int BOUND_P = 16 + BOUND_G + (1 + BOUND_G) + 17 + 2;
   localparam int BOUND_L = 48 + 44;
@@ -923,7 +932,7 @@
     wait_quiet(100);
     write_ctrl(1, 0, 0);
     fill_req_hold = 1;
-    for (int index = 0; index < 35; index++) begin
+    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
       block = WORST_COVERED + 16 * index;
       preload_block(block, STYLE_RANDOM);
       write_beat(block, index % 16, random_beat(), partial_mask(50));
@@ -932,7 +941,7 @@
 
     // New blocks in the write queue and the lookup stages, as many as the
     // intake takes with every entry held
-    for (int index = 35; index < 35 + 8; index++) begin
+    for (int index = TRACKER_ENTRIES; index < BOUND_N; index++) begin
       block = WORST_COVERED + 16 * index;
       preload_block(block, STYLE_RANDOM);
       write_beat(block, index % 16, random_beat(), partial_mask(50));
@@ -1098,9 +1107,7 @@
   // tracker_full
   // ==========================================================================
 
-  // ENTRIES - 5 with ENTRIES at 35
-  localparam int        CAPACITY_LIMIT = 30;
-  localparam bit [26:0] CAPACITY_BASE  = 27'h0530000;
+  localparam bit [26:0] CAPACITY_BASE = 27'h0530000;
 
   task automatic capacity_block(int index);
     preload_block(CAPACITY_BASE + index, STYLE_RANDOM);
@@ -1214,6 +1221,7 @@
         fail($sformatf("capacity flush took block %0d of the run as well", index));
     expect_no_blocks(300, "back at the threshold after the capacity flush");
     flush_all();
+    e64_tracker_cases();
   endtask
 
   // ==========================================================================
--- /dev/null
+++ b/tb/pwc_tb_e64.sv
@@ -0,0 +1,293 @@
+// ============================================================================
+// pwc_tb_e64.sv  Tracker cases of the 64-entry derivative
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Settings
+  // --------------------------------------------------------------------------
+
+  localparam bit [26:0] ENTRY_BASE   = 27'h0540000;
+  localparam bit [26:0] STREAM_BASE  = 27'h0548000;
+  localparam bit [26:0] WINDOW_BASE  = 27'h0370000;
+  localparam bit [26:0] WINDOW_BELOW = 27'h0378000;
+
+  // Tracker size of release 1.3.1
+  localparam int RELEASED_ENTRIES = 35;
+
+  // No write of the probed block around its last beat
+  localparam int NO_WRITE = 99;
+
+  // Stream of new fully covered blocks at one beat a cycle. Besides the one
+  // being written, at most 4 are flushing at once (the specification's
+  // capacity table), so at most 5 hold beats that are not yet in memory.
+  localparam int STREAM_BLOCKS = 120;
+  localparam int STREAM_HELD   = 5;
+
+  // ==========================================================================
+  // tracker_full: every entry in use, and the blocks a stream holds
+  // ==========================================================================
+
+  task automatic e64_tracker_cases();
+    bit [26:0] block;
+    longint    blocks_before;
+    longint    beats_before;
+    longint    limit;
+    bit        hit;
+
+    // New blocks of one partial beat each, with fill requests refused so that
+    // no entry is freed. The capacity flush must wait for the 60th collecting
+    // block and take the oldest, and every entry must then take a block.
+    start_case("tracker_all_entries");
+    wait_quiet(100);
+    fill_req_hold = 1;
+    blocks_before = cnt_blocks;
+    for (int index = 0; index < CAPACITY_LIMIT; index++) begin
+      preload_block(ENTRY_BASE + index, STYLE_RANDOM);
+      write_beat(ENTRY_BASE + index, index % 16, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
+      step();
+      if (fill_req_valid === 1'b1) begin
+        fail($sformatf("fill request of %h kind %0d with %0d blocks collecting", fill_req_addr, fill_req_kind,
+                       CAPACITY_LIMIT));
+        break;
+      end
+    end
+
+    preload_block(ENTRY_BASE + CAPACITY_LIMIT, STYLE_RANDOM);
+    write_beat(ENTRY_BASE + CAPACITY_LIMIT, CAPACITY_LIMIT % 16, random_beat(), partial_mask(50));
+    wait_writes();
+    limit = cycle + 100;
+    while (fill_req_valid !== 1'b1 && cycle < limit)
+      step();
+    if (fill_req_valid !== 1'b1)
+      fail($sformatf("no fill request within 100 cycles of the block that made %0d collect", CAPACITY_LIMIT + 1));
+    else if (fill_req_kind !== 1'b0 || fill_req_addr !== ENTRY_BASE)
+      fail($sformatf("capacity flush asked for %h kind %0d, not the oldest block %h", fill_req_addr, fill_req_kind,
+                     ENTRY_BASE));
+
+    for (int index = CAPACITY_LIMIT + 1; index < TRACKER_ENTRIES; index++) begin
+      preload_block(ENTRY_BASE + index, STYLE_RANDOM);
+      write_beat(ENTRY_BASE + index, index % 16, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+
+    // Write hits on the blocks of the entries above the released size. They
+    // outnumber the queue's slots, so each must find its entry.
+    for (int index = RELEASED_ENTRIES + 1; index < TRACKER_ENTRIES; index++)
+      write_beat(ENTRY_BASE + index, (index + 5) % 16, random_beat(), partial_mask(50));
+    wait_writes(100);
+
+    // Probe hits on the same entries, and misses one address bit away
+    for (int index = RELEASED_ENTRIES + 1; index < TRACKER_ENTRIES; index++)
+      probe_block(ENTRY_BASE + index);
+    for (int index = RELEASED_ENTRIES + 1; index < TRACKER_ENTRIES; index++)
+      probe_block((ENTRY_BASE + index) ^ (27'd1 << (7 + index % 20)));
+    wait_probes();
+    for (int index = RELEASED_ENTRIES + 1; index < TRACKER_ENTRIES; index++) begin
+      block = ENTRY_BASE + index;
+      if (!(last_probe_hit.exists(block) && last_probe_hit[block]))
+        fail($sformatf("probe of block %h in entry %0d missed", block, index));
+      block = block ^ (27'd1 << (7 + index % 20));
+      if (!last_probe_hit.exists(block) || last_probe_hit[block])
+        fail($sformatf("probe of block %h, one address bit from entry %0d, did not miss", block, index));
+    end
+    if (cnt_blocks != blocks_before)
+      fail($sformatf("%0d blocks written back while every fill request was refused", cnt_blocks - blocks_before));
+
+    // A new block finds every entry taken, so the beats behind it must stall
+    block        = ENTRY_BASE + TRACKER_ENTRIES;
+    beats_before = cnt_beats;
+    preload_block(block, STYLE_RANDOM);
+    write_beat(block, 3, random_beat(), partial_mask(50));
+    for (int index = 0; index < 12; index++)
+      write_beat(ENTRY_BASE + RELEASED_ENTRIES + 1 + index, (index + 9) % 16, random_beat(), partial_mask(50));
+    step(150);
+    if (write_queue.size() == 0)
+      fail($sformatf("all 13 beats behind %0d blocks taken with every fill request refused", TRACKER_ENTRIES));
+    $display("NOTE %0d of 13 beats taken with %0d blocks held", cnt_beats - beats_before, TRACKER_ENTRIES);
+    probe_now(block, hit);
+    if (!hit)
+      fail($sformatf("probe of block %h, queued behind a full tracker, missed", block));
+
+    // The hit blocks leave within the probe's bound once fills are answered
+    fill_req_hold = 0;
+    wait_writes(5000);
+    limit = cycle + probe_flush_bound;
+    while (deadlines.size() > 0 && cycle <= limit)
+      step();
+    wait_retired(block, 100, "block queued behind a full tracker");
+    flush_all();
+
+    // Raw blocks at one beat a cycle leave as fast as they arrive. A larger
+    // tracker would hide a slower flush from the stream's rate for hundreds
+    // of blocks, so the blocks held at once are counted instead.
+    start_case("full_stream_held_blocks");
+    wait_quiet(50);
+    for (int index = 0; index < STREAM_BLOCKS; index++)
+      write_full_block(STREAM_BASE + index, random_block(STYLE_RANDOM));
+    stream_held_check();
+    wait_quiet(50);
+  endtask
+
+  task automatic stream_held_check();
+    int     oldest;
+    int     newest;
+    int     held;
+    int     most;
+    longint limit;
+    oldest = 0;
+    most   = 0;
+    limit  = cycle + 16 * STREAM_BLOCKS + 1000;
+    while (oldest < STREAM_BLOCKS && cycle < limit) begin
+      step();
+      while (oldest < STREAM_BLOCKS && model.version_of(STREAM_BASE + oldest) > 0 &&
+             model.retired_of(STREAM_BASE + oldest) >= model.version_of(STREAM_BASE + oldest))
+        oldest++;
+      newest = oldest;
+      while (newest < STREAM_BLOCKS && model.version_of(STREAM_BASE + newest) > 0)
+        newest++;
+      held = 0;
+      for (int index = oldest; index < newest; index++)
+        if (model.retired_of(STREAM_BASE + index) < model.version_of(STREAM_BASE + index))
+          held++;
+      if (held > most)
+        most = held;
+    end
+    $display("NOTE full block stream: at most %0d of %0d blocks held at once", most, STREAM_BLOCKS);
+    if (oldest < STREAM_BLOCKS)
+      fail($sformatf("%0d of %0d fully covered blocks not written back", STREAM_BLOCKS - oldest, STREAM_BLOCKS));
+    if (most > STREAM_HELD)
+      fail($sformatf("a stream of fully covered blocks held %0d blocks at once, more than %0d", most, STREAM_HELD));
+  endtask
+
+  // ==========================================================================
+  // probe: probes around a writeback's last beat
+  // ==========================================================================
+
+  // Answer to each probe of the watched block, by the edge that took it
+  bit window_answer [longint];
+
+  // Block written, then probed in every cycle until its packet's last beat
+  // (edge L) and beyond. With hold > 0 the last beat waits that many cycles
+  // and is then taken at a known edge, so that a second write of the block
+  // can be taken at L + write_offset. A probe hits exactly when some beat
+  // taken before its edge is not in a packet whose last beat came at or
+  // before that edge.
+  task automatic probe_window(bit [26:0] block, int style, bit by_probe, int hold, int write_offset,
+                              string what);
+    longint start;
+    longint limit;
+    longint seen;
+    longint last_edge;
+    longint release_tick;
+    bit     expect_hit;
+    string  place;
+
+    window_answer.delete();
+    preload_block(block, style);
+    if (by_probe) begin
+      for (int beat = 0; beat < 16; beat += 5)
+        write_beat(block, beat, styled_beat(block, beat, style), partial_mask(50));
+    end else begin
+      write_full_block(block, random_block(style));
+    end
+    wait_writes();
+    start         = cycle;
+    seen          = last_probe_cycle.exists(block) ? last_probe_cycle[block] : -1;
+    last_edge     = -1;
+    release_tick  = -1;
+    wb_hold_block = block;
+    wb_hold_last  = (hold > 0);
+    limit         = cycle + 1500;
+    while (cycle < limit && !(last_edge >= 0 && cycle >= last_edge + 6)) begin
+      while (probe_queue.size() < 2)
+        probe_block(block);
+      step();
+      if (last_probe_cycle.exists(block) && last_probe_cycle[block] != seen) begin
+        seen = last_probe_cycle[block];
+        window_answer[seen] = last_probe_hit[block];
+      end
+      if (last_edge < 0 && packet_done_cycle.exists(block) && packet_done_cycle[block] > start)
+        last_edge = packet_done_cycle[block];
+
+      // The last beat waits from the edge after the one before it was taken.
+      // Ready rises at the edge after the release tick, and the beat is taken
+      // at the next one.
+      if (hold > 0 && release_tick < 0 && wb_open && wb_open_addr == block && wb_open_kind == 1'b0 &&
+          wb_beats == pwc_ref::code_beats(wb_open_code) - 1)
+        release_tick = cycle + hold;
+      if (release_tick >= 0 && write_offset != NO_WRITE && cycle == release_tick + write_offset)
+        write_beat(block, 6, random_beat(), partial_mask(50));
+      if (release_tick >= 0 && cycle == release_tick)
+        wb_hold_last = 0;
+    end
+    wb_hold_last = 0;
+    probe_queue.delete();
+    wait_probes();
+
+    if (last_edge < 0) begin
+      fail($sformatf("%s: no writeback of block %h within 1500 cycles", what, block));
+      return;
+    end
+    if (release_tick >= 0 && last_edge != release_tick + 2)
+      fail($sformatf("bench: %s: last beat taken at cycle %0d, expected %0d", what, last_edge, release_tick + 2));
+    if (write_offset != NO_WRITE && last_beat_cycle[block] != last_edge + write_offset)
+      fail($sformatf("bench: %s: second write taken at cycle %0d, expected %0d", what, last_beat_cycle[block],
+                     last_edge + write_offset));
+
+    $display("NOTE %s: last beat of %h at cycle %0d, probes before, at and after it answered %0d %0d %0d",
+             what, block, last_edge, window_answer.exists(last_edge - 1) ? int'(window_answer[last_edge - 1]) : -1,
+             window_answer.exists(last_edge) ? int'(window_answer[last_edge]) : -1,
+             window_answer.exists(last_edge + 1) ? int'(window_answer[last_edge + 1]) : -1);
+    for (int offset = -1; offset <= 1; offset++) begin
+      place = (offset < 0) ? "before" : ((offset == 0) ? "at" : "after");
+      expect_hit = (offset < 0) || (write_offset != NO_WRITE && write_offset < offset);
+      if (!window_answer.exists(last_edge + offset))
+        fail($sformatf("bench: %s: no probe taken at the edge %s the last beat", what, place));
+      else if (window_answer[last_edge + offset] != expect_hit)
+        fail($sformatf("%s: probe of %h taken at the edge %s the last writeback beat (cycle %0d) %s",
+                       what, block, place, last_edge, expect_hit ? "missed" : "hit"));
+    end
+    if (write_offset != NO_WRITE)
+      wait_retired(block, 1000, {what, ": second copy after its probe hits"});
+    wait_quiet(20);
+  endtask
+
+  // Packets of 16, 8 and 4 beats, flushed by full cover or by a probe hit,
+  // with the last beat taken in flow or held, and a second write of the
+  // block taken one edge before, at or after that beat. The second round
+  // places the block in entries 36 to 44, above the released tracker.
+  task automatic e64_probe_cases();
+    int style    [9] = '{STYLE_RANDOM, STYLE_RANGE7, STYLE_FLAT, STYLE_RANDOM, STYLE_RANGE1,
+                         STYLE_RANDOM, STYLE_RANDOM, STYLE_RANDOM, STYLE_RANGE7};
+    bit by_probe [9] = '{0, 0, 0, 1, 1, 0, 0, 0, 1};
+    int hold     [9] = '{0, 0, 0, 0, 3, 3, 3, 3, 1};
+    int offset   [9] = '{NO_WRITE, NO_WRITE, NO_WRITE, NO_WRITE, NO_WRITE, -1, 0, 1, NO_WRITE};
+    int below;
+
+    start_case("probe_around_last_beat");
+    flush_all();
+    wait_quiet(50);
+    below = 0;
+    for (int round = 0; round < 2; round++) begin
+      for (int variant = 0; variant < 9; variant++) begin
+        while (round == 1 && below < RELEASED_ENTRIES + 1 + variant) begin
+          write_beat(WINDOW_BELOW + below, below % 16, random_beat(), partial_mask(50));
+          below++;
+        end
+        wait_writes();
+        probe_window(WINDOW_BASE + 16 * (9 * round + variant), style[variant], by_probe[variant],
+                     hold[variant], offset[variant],
+                     $sformatf("round %0d variant %0d", round, variant));
+      end
+    end
+
+    // The blocks beneath must still hold their entries
+    for (int index = 0; index < below; index++)
+      if (packet_done_cycle.exists(WINDOW_BELOW + index))
+        fail($sformatf("block %h, one of %0d collecting beneath the probed blocks, was written back",
+                       WINDOW_BELOW + index, below));
+    flush_all();
+  endtask
--- a/tb/pwc_tb_lib.sv
+++ b/tb/pwc_tb_lib.sv
@@ -280,6 +280,7 @@
   task automatic end_of_test();
     start_case("final_flush");
     wb_hold       = 0;
+    wb_hold_last  = 0;
     wb_drop_after = -1;
     fill_req_hold = 0;
     wait_writes();
--- a/tb/pwc_tb_ports.sv
+++ b/tb/pwc_tb_ports.sv
@@ -12,6 +12,8 @@
   bit  fill_req_hold          = 0;
   int  wb_ready_percent       = 100;
   bit  wb_hold                = 0;
+  bit  wb_hold_last           = 0;
+  int  wb_hold_block          = 0;
   int  wb_drop_after          = -1;
   int  probe_flush_bound      = 3000;
   int  fill_stall_bound       = 500;
@@ -580,6 +582,10 @@
       next_wb_ready = 1'b0;
     else if (wb_ready_percent < 100)
       next_wb_ready = chance(wb_ready_percent);
+    // Last beat of one block's packet held
+    if (wb_hold_last && wb_open && wb_open_kind == 1'b0 && wb_open_addr == wb_hold_block &&
+        wb_beats == pwc_ref::code_beats(wb_open_code) - 1)
+      next_wb_ready = 1'b0;
     if (wb_drop_after >= 0 && wb_accept && wb_open && wb_open_kind == 1'b0 && wb_beats == wb_drop_after) begin
       next_wb_ready = 1'b0;
       wb_drop_after = -1;
--- a/tb/pwc_tb_review.sv
+++ b/tb/pwc_tb_review.sv
@@ -6,8 +6,9 @@
   // Settings
   // --------------------------------------------------------------------------
 
-  // BUSY bound of the specification, from the core taking the command
-  localparam int REVIEW_COMMAND_BOUND = 8936;
+  // BUSY bound of the specification at 64 entries, from the core taking the
+  // command
+  localparam int REVIEW_COMMAND_BOUND = 11604;
 
   localparam int REVIEW_SETS = 30;
 
