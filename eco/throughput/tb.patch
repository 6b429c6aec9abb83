--- a/tb/pwc_tb.sv
+++ b/tb/pwc_tb.sv
@@ -210,6 +210,7 @@
   class pwc_tb_runs;
     `include "pwc_tb_lib.sv"
     `include "pwc_tb_cases.sv"
+    `include "pwc_tb_rates.sv"
     `include "pwc_tb_sweep.sv"
     `include "pwc_tb_review.sv"
     `include "pwc_tb_probe_first.sv"
@@ -263,6 +264,7 @@
       "reset_both":   runs.run_reset_both();
       "random":       runs.run_random();
       "review":       runs.run_review();
+      "rates":        runs.run_rates();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/pwc_tb_rates.sv
+++ b/tb/pwc_tb_rates.sv
@@ -0,0 +1,396 @@
+// ============================================================================
+// pwc_tb_rates.sv  Sustained rates of legal write streams
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Settings
+  // --------------------------------------------------------------------------
+
+  localparam int RATE_WARMUP = 1500;
+  localparam int RATE_WINDOW = 6000;
+  localparam int RATE_QUEUE  = 48;
+
+  // The streams over dirty sets settle only once the code update queues and
+  // then every tracker entry have filled. A raw stream that leaves at the
+  // port's 17 cycles a block fills 64 entries after about 16,500 cycles, so
+  // the window starts after that.
+  localparam int DIRTY_WARMUP = 24000;
+
+  // Block fills of a partly covered stream follow each other at the fill
+  // port's 16 beats plus the link's gap of 5 cycles, and each metadata line
+  // fill between two of them adds its own 6 cycles of the link
+  localparam int FILL_SPACING      = 21;
+  localparam int LINE_FILL_SPACING = 6;
+
+  // Blocks leaving a dirty-set stream may trail it by the eight places of
+  // the two update queues and one block cut by the window's edge. Updates at
+  // 17 cycles instead of 16 leave 22 blocks behind in the window.
+  localparam int UPDATE_SLACK = 9;
+
+  // Stream kinds
+  localparam int RATE_OVERDRAW     = 0;
+  localparam int RATE_PARTIAL_ONCE = 1;
+  localparam int RATE_PARTIAL_BANK = 2;
+  localparam int RATE_ONE_BANK     = 3;
+  localparam int RATE_RAW_RANDOM   = 4;
+  localparam int RATE_PACKED_SET   = 5;
+  localparam int RATE_EIGHT_SET    = 6;
+
+  // Addresses, each stream in lines of its own. The random blocks keep
+  // address bit 26 at 0, below every tag used here.
+  localparam bit [26:0] RATE_CONTROL_BASE  = 27'h4200000;
+  localparam bit [26:0] RATE_OVERDRAW_BASE = 27'h4300000;
+  localparam bit [26:0] RATE_HELD_BASE     = 27'h4380000;
+  localparam bit [26:0] RATE_ONCE_BASE     = 27'h4400000;
+  localparam bit [26:0] RATE_BANK_BASE     = 27'h4500000;
+  localparam bit [26:0] RATE_ONE_BANK_BASE = 27'h4600000;
+  localparam int        DIRTY_TAG          = 'h4700;
+  localparam int        PACKED_TAG         = 'h4800;
+  localparam int        PACKED_SET         = 'ha5;
+  localparam int        EIGHT_TAG          = 'h5000;
+
+  localparam int ONE_BANK_BLOCKS = 100;
+  localparam int ONE_BANK_SKIP   = 4;
+
+  // --------------------------------------------------------------------------
+  // Stream state
+  // --------------------------------------------------------------------------
+
+  bit [26:0] rate_blocks      [$];
+  longint    rate_block_fills [$];
+  longint    rate_line_fills  [$];
+
+  // Window totals
+  longint    rate_beats;
+  longint    rate_packets;
+  longint    rate_line_writebacks;
+
+  // --------------------------------------------------------------------------
+  // Stimulus
+  // --------------------------------------------------------------------------
+
+  task automatic rate_queue_block(int stream, bit [26:0] base, int index);
+    bit [26:0] block;
+    case (stream)
+      RATE_OVERDRAW: begin
+        block = base + index;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = 0; beat < 16; beat++)
+          write_beat(block, beat, random_beat(), 16'h00ff);
+        for (int beat = 0; beat < 16; beat++)
+          write_beat(block, beat, random_beat(), 16'h0ff0);
+      end
+      RATE_PARTIAL_ONCE: begin
+        block = base + index;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = 0; beat < 16; beat++)
+          write_beat(block, beat, random_beat(), chance(50) ? 16'h7fff : 16'hfffe);
+      end
+      RATE_PARTIAL_BANK: begin
+        block = base + index;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = 0; beat < 16; beat++)
+          write_beat(block, beat, random_beat(), (beat % 4 == 0) ? 16'h7fff : 16'hffff);
+      end
+      RATE_ONE_BANK: begin
+        block = base + index;
+        preload_block(block, STYLE_RANDOM);
+        for (int beat = 0; beat < 16; beat += 4)
+          write_beat(block, beat, random_beat(), 16'h0ff0);
+      end
+      RATE_RAW_RANDOM: begin
+        do
+          block = 27'(random32()) & 27'h3ffffff;
+        while (model.blocks.exists(block));
+        write_full_block(block, random_block(STYLE_RANDOM));
+      end
+      RATE_EIGHT_SET: begin
+        block = review_block(EIGHT_TAG + index, PACKED_SET, 3);
+        write_full_block(block, random_block(STYLE_RANGE7));
+      end
+      default: begin
+        block = review_block(PACKED_TAG + index, PACKED_SET, 3);
+        write_full_block(block, random_block(STYLE_RANGE1));
+      end
+    endcase
+    rate_blocks.push_back(block);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Measurement
+  // --------------------------------------------------------------------------
+
+  function automatic void rate_log_fill();
+    if (fill_request_cycle != cycle)
+      return;
+    if (fill_kind_q)
+      rate_line_fills.push_back(cycle);
+    else
+      rate_block_fills.push_back(cycle);
+  endfunction
+
+  // The queue is kept full, so a beat is offered on every cycle. Beats, block
+  // packets and fill requests are counted over the window after the warm-up.
+  task automatic rate_measure(int stream, bit [26:0] base, int warmup, output int rate);
+    longint beats_before;
+    longint blocks_before;
+    longint lines_before;
+    longint beats_kcycle;
+    string  profile;
+    int     index;
+    int     idle;
+    index   = 0;
+    idle    = 0;
+    profile = "";
+    rate_blocks.delete();
+    rate_block_fills.delete();
+    rate_line_fills.delete();
+    while (write_queue.size() < RATE_QUEUE) begin
+      rate_queue_block(stream, base, index);
+      index++;
+    end
+    step();
+
+    beats_kcycle = cnt_beats;
+    for (int offset = 1; offset <= warmup + RATE_WINDOW; offset++) begin
+      step();
+      if (offset % 1000 == 0) begin
+        profile      = {profile, $sformatf(" %0d", cnt_beats - beats_kcycle)};
+        beats_kcycle = cnt_beats;
+      end
+      if (offset == warmup) begin
+        beats_before  = cnt_beats;
+        blocks_before = cnt_blocks;
+        lines_before  = cnt_line_wb;
+      end
+      if (offset > warmup) begin
+        if (wr_valid !== 1'b1)
+          idle++;
+        rate_log_fill();
+      end
+      while (write_queue.size() < RATE_QUEUE) begin
+        rate_queue_block(stream, base, index);
+        index++;
+      end
+    end
+
+    rate_beats           = cnt_beats - beats_before;
+    rate_packets         = cnt_blocks - blocks_before;
+    rate_line_writebacks = cnt_line_wb - lines_before;
+    rate = int'(rate_beats * 1000 / RATE_WINDOW);
+    $display("NOTE %0d beats taken, %0d block packets ended and %0d metadata lines written back in %0d cycles",
+             rate_beats, rate_packets, rate_line_writebacks, RATE_WINDOW);
+    $display("NOTE window after %0d cycles of warm-up", warmup);
+    $display("NOTE beats taken in each kcycle:%s", profile);
+    if (idle > 0)
+      fail($sformatf("bench: no write beat offered on %0d cycles of the window", idle));
+    wait_writes(20000);
+  endtask
+
+  task automatic rate_check(int rate, int required);
+    $display("CASE %s beats_per_kcycle %0d", current_case, rate);
+    if (rate < required)
+      fail($sformatf("%0d beats per kcycle, below %0d", rate, required));
+  endtask
+
+  // Every block of a dirty-set stream leaves as one packet and evicts one
+  // dirty line. Both must keep pace with the blocks taken in the window, and
+  // with the blocks that the stream's rate bound takes, because a design
+  // that holds wr_ready low takes only as many blocks as it lets out.
+  task automatic update_pace_check(int required);
+    longint taken;
+    longint expected;
+    taken    = rate_beats / 16;
+    expected = longint'(RATE_WINDOW) * required / 16000;
+    if (taken > expected)
+      expected = taken;
+    $display("NOTE %0d blocks taken in the window, %0d at %0d beats per kcycle", taken,
+             longint'(RATE_WINDOW) * required / 16000, required);
+    $display("CASE %s block_packets %0d", current_case, rate_packets);
+    $display("CASE %s line_writebacks %0d", current_case, rate_line_writebacks);
+    if (rate_packets < expected - UPDATE_SLACK)
+      fail($sformatf("%0d block packets ended in the window, more than %0d short of %0d blocks", rate_packets,
+                     UPDATE_SLACK, expected));
+    if (rate_line_writebacks < expected - UPDATE_SLACK)
+      fail($sformatf("%0d metadata lines written back in the window, more than %0d short of %0d blocks",
+                     rate_line_writebacks, UPDATE_SLACK, expected));
+  endtask
+
+  // Spacing of the block fill requests after the first ones skipped. Each
+  // line fill between two of them is taken off the worst, and the counts
+  // are printed as spacing:count.
+  task automatic fill_spacing(int skip, output int worst, output int measured);
+    int    plain [int];
+    int    lined [int];
+    int    lines;
+    int    spacing;
+    string plain_text;
+    string lined_text;
+    worst    = 0;
+    measured = 0;
+    for (int index = skip + 1; index < rate_block_fills.size(); index++) begin
+      lines = 0;
+      foreach (rate_line_fills[line_index])
+        if (rate_line_fills[line_index] > rate_block_fills[index - 1] &&
+            rate_line_fills[line_index] < rate_block_fills[index])
+          lines++;
+      spacing = int'(rate_block_fills[index] - rate_block_fills[index - 1]);
+      if (lines == 0)
+        plain[spacing]++;
+      else
+        lined[spacing]++;
+      spacing -= LINE_FILL_SPACING * lines;
+      if (spacing > worst)
+        worst = spacing;
+      measured++;
+    end
+
+    plain_text = "";
+    lined_text = "";
+    foreach (plain[spacing])
+      plain_text = {plain_text, $sformatf(" %0d:%0d", spacing, plain[spacing])};
+    foreach (lined[spacing])
+      lined_text = {lined_text, $sformatf(" %0d:%0d", spacing, lined[spacing])};
+    $display("NOTE %0d block fill spacings in cycles, with no line fill between%s, with one%s", measured,
+             plain_text, lined_text);
+    $display("CASE %s fill_spacing_cycles %0d", current_case, worst);
+  endtask
+
+  task automatic fill_spacing_check(int skip);
+    int worst;
+    int measured;
+    fill_spacing(skip, worst, measured);
+    if (measured < 10)
+      fail($sformatf("bench: only %0d block fill spacings measured", measured));
+    else if (worst > FILL_SPACING)
+      fail($sformatf("block fill requests %0d cycles apart, line fills taken off, above %0d", worst,
+                     FILL_SPACING));
+  endtask
+
+  // Every block of the stream written back, with no flush command
+  task automatic rate_wait_blocks(int timeout, string what);
+    longint limit;
+    limit = cycle + timeout;
+    foreach (rate_blocks[index]) begin
+      while (model.retired_of(rate_blocks[index]) < model.version_of(rate_blocks[index]) && cycle < limit)
+        step();
+      if (model.retired_of(rate_blocks[index]) < model.version_of(rate_blocks[index])) begin
+        fail($sformatf("%s: block %h not written back within %0d cycles", what, rate_blocks[index], timeout));
+        return;
+      end
+    end
+    wait_quiet(100);
+  endtask
+
+  task automatic rate_drain();
+    wait_writes(20000);
+    flush_all();
+    wait_quiet(100);
+  endtask
+
+  // Four lines of new fully covered blocks in every set, left to leave by
+  // cover, so that every way holds a dirty line. The sets are clean after a
+  // flush command, so each block must take a line fill of its own.
+  task automatic dirty_sets_preload();
+    longint fills_before;
+    fills_before = cnt_line_fills;
+    rate_blocks.delete();
+    for (int way = 0; way < 4; way++) begin
+      for (int set = 0; set < 256; set++) begin
+        rate_blocks.push_back(review_block(DIRTY_TAG + way, set, (set + way) % 16));
+        write_full_block(rate_blocks[$], random_block(STYLE_RANDOM));
+      end
+    end
+    wait_writes(20000);
+    rate_wait_blocks(20000, "dirty sets");
+    $display("NOTE %0d blocks written back over every set, %0d line fills", rate_blocks.size(),
+             cnt_line_fills - fills_before);
+    if (cnt_line_fills - fills_before != 1024)
+      fail($sformatf("setup: %0d line fills for 1024 new lines", cnt_line_fills - fills_before));
+  endtask
+
+  // ==========================================================================
+  // rates
+  // ==========================================================================
+
+  task automatic run_rates();
+    int     rate;
+    longint limit;
+
+    // Overdrawn blocks, bytes 12 to 15 of every beat left to the fill
+    start_case("overdraw_stream_empty_tracker");
+    rate_measure(RATE_OVERDRAW, RATE_CONTROL_BASE, RATE_WARMUP, rate);
+    rate_check(rate, 1000);
+    rate_drain();
+
+    // The same stream behind four collecting blocks of one beat each
+    start_case("overdraw_stream_held_blocks");
+    for (int index = 0; index < 4; index++)
+      write_beat(RATE_HELD_BASE + 27'h1111 * index, 5 * index + 2, random_beat(), 16'h00ff);
+    wait_writes();
+    rate_measure(RATE_OVERDRAW, RATE_OVERDRAW_BASE, RATE_WARMUP, rate);
+    rate_check(rate, 1000);
+    rate_drain();
+
+    // Partly covered blocks written once, which need a fill each, so that
+    // the fill port sets the rate
+    start_case("partial_once_stream");
+    rate_measure(RATE_PARTIAL_ONCE, RATE_ONCE_BASE, RATE_WARMUP, rate);
+    rate_check(rate, 744);
+    fill_spacing_check(0);
+    rate_drain();
+
+    start_case("partial_bank0_stream");
+    rate_measure(RATE_PARTIAL_BANK, RATE_BANK_BASE, RATE_WARMUP, rate);
+    rate_check(rate, 744);
+    fill_spacing_check(0);
+    rate_drain();
+
+    // Four beats of bank 0 in each block. Past the capacity threshold every
+    // new block waits for a fill, and the fills requested while beats are
+    // still offered are held to the fill port's spacing.
+    start_case("one_bank_fill_spacing");
+    rate_blocks.delete();
+    rate_block_fills.delete();
+    rate_line_fills.delete();
+    for (int index = 0; index < ONE_BANK_BLOCKS; index++)
+      rate_queue_block(RATE_ONE_BANK, RATE_ONE_BANK_BASE, index);
+    limit = cycle + 60 * ONE_BANK_BLOCKS + 2000;
+    while ((write_queue.size() > 0 || write_active) && cycle < limit) begin
+      step();
+      if (write_queue.size() > 0 || write_active)
+        rate_log_fill();
+    end
+    if (write_queue.size() > 0 || write_active)
+      fail($sformatf("%0d beats still waiting at the end of the stream", write_queue.size()));
+    $display("NOTE %0d block fills and %0d line fills while the stream was offered", rate_block_fills.size(),
+             rate_line_fills.size());
+    fill_spacing_check(ONE_BANK_SKIP);
+    rate_drain();
+
+    // Raw blocks at random addresses over sets whose four ways are dirty.
+    // Each block leaves as 16 packet beats and evicts one line beat.
+    start_case("dirty_sets_raw_stream");
+    dirty_sets_preload();
+    rate_measure(RATE_RAW_RANDOM, 0, DIRTY_WARMUP, rate);
+    rate_check(rate, 941);
+    update_pace_check(941);
+    rate_wait_blocks(20000, "raw blocks");
+
+    // Packed blocks of 4 beats, each a new line of one set. The raw stream
+    // left every way dirty, so every block evicts a dirty line.
+    start_case("dirty_set_packed_stream");
+    rate_measure(RATE_PACKED_SET, 0, DIRTY_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "packed blocks");
+
+    // Packed blocks of 8 beats, each a new line of the same set. Every way
+    // still holds a dirty line, so every block evicts one. The line beats
+    // fall between packets that follow each other without a gap.
+    start_case("dirty_set_eight_beat_stream");
+    rate_measure(RATE_EIGHT_SET, 0, DIRTY_WARMUP, rate);
+    rate_check(rate, 1000);
+    update_pace_check(1000);
+    rate_wait_blocks(20000, "eight-beat blocks");
+  endtask
