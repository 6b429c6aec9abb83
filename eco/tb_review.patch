--- a/tb/pwc_tb.sv
+++ b/tb/pwc_tb.sv
@@ -211,6 +211,7 @@
     `include "pwc_tb_lib.sv"
     `include "pwc_tb_cases.sv"
     `include "pwc_tb_sweep.sv"
+    `include "pwc_tb_review.sv"
   endclass
 
   pwc_tb_runs runs;
@@ -260,6 +261,7 @@
       "reset_apb":    runs.run_reset_apb();
       "reset_both":   runs.run_reset_both();
       "random":       runs.run_random();
+      "review":       runs.run_review();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/pwc_tb_review.sv
@@ -0,0 +1,474 @@
+// ============================================================================
+// pwc_tb_review.sv  Flush command cases of the release 1.1 review
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Settings
+  // --------------------------------------------------------------------------
+
+  // BUSY bound of the specification, from the core taking the command
+  localparam int REVIEW_COMMAND_BOUND = 8936;
+
+  localparam int REVIEW_SETS = 30;
+
+  // Set of a block is address bits 11:4, the tag bits 26:12
+  function automatic bit [26:0] review_block(int tag, int set, int slot);
+    return {tag[14:0], set[7:0], slot[3:0]};
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Metadata line log with cycles
+  // --------------------------------------------------------------------------
+
+  bit          review_watch_on;
+  longint      review_fill_cycle [int unsigned];
+  longint      review_wb_cycles  [int unsigned][$];
+
+  task automatic review_line_watch();
+    int fills_seen;
+    int writebacks_seen;
+    fills_seen      = line_fill_log.size();
+    writebacks_seen = line_wb_log.size();
+    while (review_watch_on) begin
+      step();
+      while (fills_seen < line_fill_log.size()) begin
+        review_fill_cycle[line_fill_log[fills_seen]] = cycle;
+        fills_seen++;
+      end
+      while (writebacks_seen < line_wb_log.size()) begin
+        review_wb_cycles[line_wb_log[writebacks_seen]].push_back(cycle);
+        writebacks_seen++;
+      end
+    end
+  endtask
+
+  // First writeback of a line inside a window, or -1
+  function automatic longint review_line_written(int unsigned line, longint after, longint limit);
+    if (!review_wb_cycles.exists(line))
+      return -1;
+    for (int index = 0; index < review_wb_cycles[line].size(); index++)
+      if (review_wb_cycles[line][index] > after && review_wb_cycles[line][index] <= limit)
+        return review_wb_cycles[line][index];
+    return -1;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Dirty sets and covered blocks
+  // --------------------------------------------------------------------------
+
+  // Four dirty lines in each of the sets, from full blocks that leave by cover
+  task automatic review_dirty_sets(int first_tag, int first_set, ref int unsigned lines [$]);
+    int        writebacks_before;
+    bit [26:0] blocks [$];
+    write_ctrl(1, 1, 0);
+    step(60);
+    writebacks_before = line_wb_log.size();
+    lines.delete();
+    for (int set = first_set; set < first_set + REVIEW_SETS; set++) begin
+      for (int way = 0; way < 4; way++) begin
+        blocks.push_back(review_block(first_tag + way, set, way));
+        lines.push_back(review_block(first_tag + way, set, way) >> 4);
+        write_full_block(blocks[$], random_block(STYLE_FLAT));
+      end
+    end
+    wait_writes(20000);
+    wait_quiet(100);
+    foreach (blocks[index])
+      if (model.retired_of(blocks[index]) < model.version_of(blocks[index]))
+        fail($sformatf("setup: block %h did not leave by full cover", blocks[index]));
+    if (line_wb_log.size() != writebacks_before)
+      fail($sformatf("setup: %0d metadata lines were written back while the sets were made dirty",
+                     line_wb_log.size() - writebacks_before));
+  endtask
+
+  // One fully covered block in each set, with a fifth tag, held by FULL_EN 0
+  task automatic review_covered_blocks(int tag, int first_set, ref bit [26:0] blocks [$]);
+    write_ctrl(1, 0, 0);
+    step(60);
+    blocks.delete();
+    for (int set = first_set; set < first_set + REVIEW_SETS; set++) begin
+      blocks.push_back(review_block(tag, set, 5));
+      write_full_block(review_block(tag, set, 5), random_block(STYLE_RANGE1));
+    end
+    wait_writes();
+    step(40);
+    foreach (blocks[index])
+      if (packet_done_cycle.exists(blocks[index]))
+        fail($sformatf("setup: block %h left before the flush command", blocks[index]));
+  endtask
+
+  // Checks of a command over dirty sets once BUSY has cleared
+  task automatic review_check_lines(string what, int unsigned lines [$], bit [26:0] blocks [$],
+                                    longint start, longint cleared);
+    int          missing;
+    int          evicted;
+    int          set;
+    int unsigned line;
+    longint      written;
+    longint      first_old;
+    bit [3:0]    code;
+
+    // Every line dirty before the command written back during it
+    missing = 0;
+    foreach (lines[index]) begin
+      if (review_line_written(lines[index], start, cleared) < 0) begin
+        missing++;
+        if (missing <= 3)
+          fail($sformatf("%s: metadata line %h, dirty before the command, not written back before BUSY cleared",
+                         what, lines[index]));
+      end
+    end
+
+    // Every covered block's code in memory, after a miss that evicted a dirty line
+    evicted = 0;
+    foreach (blocks[index]) begin
+      line = blocks[index] >> 4;
+      set  = line % 256;
+      if (!packet_done_cycle.exists(blocks[index]) || packet_done_cycle[blocks[index]] <= start ||
+          packet_done_cycle[blocks[index]] > cleared) begin
+        fail($sformatf("%s: covered block %h not written back before BUSY cleared", what, blocks[index]));
+        continue;
+      end
+      written = review_line_written(line, packet_done_cycle[blocks[index]], cleared);
+      code    = model.memory_line(line) >> (4 * (blocks[index] % 16));
+      if (written < 0)
+        fail($sformatf("%s: line %h of covered block %h not written back after its packet and before BUSY cleared",
+                       what, line, blocks[index]));
+      else if (code != last_code[blocks[index]])
+        fail($sformatf("%s: memory's line %h holds code %0d for block %h, its packet had %0d",
+                       what, line, code, blocks[index], last_code[blocks[index]]));
+      if (!review_fill_cycle.exists(line) || review_fill_cycle[line] <= start) begin
+        fail($sformatf("%s: code update of block %h did not miss", what, blocks[index]));
+        continue;
+      end
+      first_old = -1;
+      foreach (lines[other])
+        if (lines[other] % 256 == set) begin
+          written = review_line_written(lines[other], start, review_fill_cycle[line]);
+          if (written >= 0 && (first_old < 0 || written < first_old))
+            first_old = written;
+        end
+      if (first_old >= 0)
+        evicted++;
+      else
+        fail($sformatf("%s: line fill of block %h came before any dirty line of set %0d was written back",
+                       what, blocks[index], set));
+    end
+    $display("NOTE %s: %0d of %0d dirty lines written back, %0d covered blocks each evicted a dirty line",
+             what, lines.size() - missing, lines.size(), evicted);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Probe-hit blocks outside the command
+  // --------------------------------------------------------------------------
+
+  // A new block opened by one partial beat whenever the last is accepted,
+  // and the newest accepted one probed in every cycle
+  bit         review_stream_on;
+  bit [26:0]  review_stream_blocks [$];
+
+  task automatic review_probe_stream(bit [26:0] base);
+    int        count;
+    bit [26:0] newest;
+    bit        opened;
+    count  = 0;
+    opened = 0;
+    while (review_stream_on) begin
+      if (write_queue.size() == 0 && !write_active) begin
+        if (count > 0) begin
+          newest = base + 16 * (count - 1);
+          opened = 1;
+        end
+        preload_block(base + 16 * count, STYLE_RANDOM);
+        write_beat(base + 16 * count, count % 16, random_beat(), partial_mask(50));
+        review_stream_blocks.push_back(base + 16 * count);
+        count++;
+      end
+      if (opened && probe_queue.size() == 0)
+        probe_block(newest);
+      step();
+    end
+  endtask
+
+  task automatic review_stream_stop();
+    review_stream_on = 0;
+    step(2);
+    wait_writes();
+    wait_probes();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Command waits
+  // --------------------------------------------------------------------------
+
+  // Poll STATUS until BUSY clears; returns the cycle of the read that shows it
+  task automatic review_wait_clear(string what, int limit, output longint cleared);
+    bit [31:0] status;
+    while (flush_open && cycle <= flush_at.cycle + limit)
+      read_status(status);
+    cleared = cycle;
+    if (flush_open) begin
+      fail($sformatf("%s: STATUS.BUSY still set %0d cycles after the flush command", what, limit));
+      cleared = -1;
+    end
+  endtask
+
+  task automatic review_flush(string what, output longint start, output int done_before);
+    bit taken;
+    done_before = flush_done_count;
+    flush_command(taken);
+    if (!taken)
+      fail($sformatf("%s: FLUSH command refused", what));
+    start = flush_at.cycle;
+  endtask
+
+  task automatic review_check_done(string what, int done_before);
+    if (flush_done_count != done_before + 1)
+      fail($sformatf("%s: the end-of-command check ran %0d times", what, flush_done_count - done_before));
+  endtask
+
+  // ==========================================================================
+  // review
+  // ==========================================================================
+
+  task automatic run_review();
+    bit [26:0]   order_blocks [7];
+    bit [26:0]   order_seen [$];
+    bit [26:0]   covered [$];
+    bit [26:0]   block;
+    bit [26:0]   sorted;
+    int unsigned lines [$];
+    longint      start;
+    longint      cleared;
+    longint      left;
+    longint      sweep_seen;
+    longint      reset_at;
+    int          done_before;
+    int          late_updates;
+    int          saved_bound;
+    string       order_text;
+
+    review_watch_on = 1;
+    fork
+      review_line_watch();
+    join_none
+
+    // ------------------------------------------------------------------------
+    // Order with several probe-hit blocks waiting
+    // ------------------------------------------------------------------------
+
+    // C1 to C4 partly covered. Fill requests are held from the command on,
+    // so that C1 waits in pass 1 and C2 is selected when the probes hit.
+    start_case("review_order_probe_hits");
+    write_ctrl(1, 1, 0);
+    step(60);
+    for (int index = 0; index < 4; index++) begin
+      order_blocks[index] = review_block(16'h0710, 220 + index, 0);
+      preload_block(order_blocks[index], STYLE_RANDOM);
+      write_beat(order_blocks[index], 2 * index + 1, random_beat(), partial_mask(50));
+      write_beat(order_blocks[index], 2 * index + 2, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    step(40);
+    fill_req_hold = 1;
+    review_flush("order", start, done_before);
+    step(COMMAND_ARRIVAL + 2);
+
+    // Z1 to Z3 opened after the core has taken the command, in three banks
+    for (int index = 0; index < 3; index++) begin
+      order_blocks[4 + index] = review_block(16'h0711, 220 + index, 0);
+      preload_block(order_blocks[4 + index], STYLE_RANDOM);
+      write_beat(order_blocks[4 + index], index, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    for (int index = 0; index < 3; index++)
+      probe_block(order_blocks[4 + index]);
+    wait_probes();
+    for (int index = 0; index < 3; index++)
+      if (!(last_probe_hit.exists(order_blocks[4 + index]) && last_probe_hit[order_blocks[4 + index]] &&
+            last_probe_cycle[order_blocks[4 + index]] > start))
+        fail($sformatf("probe of Z%0d (%h) did not hit", index + 1, order_blocks[4 + index]));
+    step(8);
+    if (fill_req_valid !== 1'b1 || fill_req_kind !== 1'b0 || fill_req_addr !== order_blocks[0])
+      fail("stimulus: the fill request of C1 was not waiting while the probes hit");
+    fill_req_hold = 0;
+    review_wait_clear("order", REVIEW_COMMAND_BOUND, cleared);
+    review_check_done("order", done_before);
+    foreach (order_blocks[index])
+      wait_packet(order_blocks[index], start, 2000, "order");
+
+    // Packets in the order of their last beats
+    order_seen.delete();
+    foreach (order_blocks[index])
+      if (packet_done_cycle.exists(order_blocks[index]) && packet_done_cycle[order_blocks[index]] > start)
+        order_seen.push_back(order_blocks[index]);
+    for (int pass = 0; pass < order_seen.size(); pass++)
+      for (int index = 0; index + 1 < order_seen.size() - pass; index++)
+        if (packet_done_cycle[order_seen[index]] > packet_done_cycle[order_seen[index + 1]]) begin
+          sorted                = order_seen[index];
+          order_seen[index]     = order_seen[index + 1];
+          order_seen[index + 1] = sorted;
+        end
+    order_text = "";
+    foreach (order_seen[index])
+      for (int name = 0; name < 7; name++)
+        if (order_seen[index] == order_blocks[name])
+          order_text = {order_text, name < 4 ? $sformatf(" C%0d", name + 1) : $sformatf(" Z%0d", name - 3)};
+    $display("NOTE order of packets:%s", order_text);
+    if (order_text != " C1 C2 Z1 C3 Z2 C4 Z3")
+      fail($sformatf("packets left in the order%s, expected C1 C2 Z1 C3 Z2 C4 Z3", order_text));
+    flush_all();
+
+    // ------------------------------------------------------------------------
+    // Updates queued when the last covered block leaves
+    // ------------------------------------------------------------------------
+
+    start_case("review_updates_at_last_block");
+    review_dirty_sets(16'h0720, 0, lines);
+    review_covered_blocks(16'h0724, 0, covered);
+    review_flush("updates", start, done_before);
+    review_wait_clear("updates", REVIEW_COMMAND_BOUND, cleared);
+    review_check_done("updates", done_before);
+    if (cleared >= 0)
+      review_check_lines("updates", lines, covered, start, cleared);
+    $display("NOTE updates: BUSY clear after %0d cycles", command_cycles);
+    write_ctrl(1, 1, 0);
+    flush_all();
+
+    // ------------------------------------------------------------------------
+    // An outside update arriving in the countdown window
+    // ------------------------------------------------------------------------
+
+    // Probe-hit blocks outside the command leave between the covered blocks
+    // and go on for 150 to 400 cycles after the last covered block has left,
+    // so that their code updates meet the countdown and the sweep.
+    start_case("review_outside_update");
+    saved_bound       = probe_flush_bound;
+    probe_flush_bound = REVIEW_COMMAND_BOUND;
+    review_dirty_sets(16'h0730, 100, lines);
+    review_covered_blocks(16'h0734, 100, covered);
+    review_flush("outside update", start, done_before);
+    step(COMMAND_ARRIVAL + random_range(2, 20));
+    review_stream_blocks.delete();
+    review_stream_on = 1;
+    fork
+      review_probe_stream(review_block(16'h0738, 140, 0));
+    join_none
+    left = -1;
+    while (left < 0 && cycle <= start + REVIEW_COMMAND_BOUND) begin
+      step();
+      if (!command_covered_pending())
+        left = cycle;
+    end
+    step(random_range(150, 400));
+    review_stream_stop();
+    late_updates = 0;
+    foreach (review_stream_blocks[index])
+      if (last_beat_cycle.exists(review_stream_blocks[index]) && last_beat_cycle[review_stream_blocks[index]] > left)
+        late_updates++;
+    if (left < 0)
+      fail("outside update: the covered blocks had not left within the bound");
+    else if (late_updates == 0)
+      fail("no probe-hit block outside the command was opened after the last covered block had left");
+    else
+      $display("NOTE outside update: last covered block left %0d cycles after the command, %0d outside blocks opened after it",
+               left - start, late_updates);
+    review_wait_clear("outside update", REVIEW_COMMAND_BOUND, cleared);
+    review_check_done("outside update", done_before);
+    if (cleared >= 0)
+      review_check_lines("outside update", lines, covered, start, cleared);
+    $display("NOTE outside update: BUSY clear after %0d cycles", command_cycles);
+    probe_flush_bound = saved_bound;
+    write_ctrl(1, 1, 0);
+    flush_all();
+
+    // ------------------------------------------------------------------------
+    // Worst case for the bound
+    // ------------------------------------------------------------------------
+
+    start_case("review_command_bound");
+    probe_flush_bound = REVIEW_COMMAND_BOUND;
+    review_dirty_sets(16'h0740, 30, lines);
+    review_covered_blocks(16'h0744, 30, covered);
+    review_flush("bound", start, done_before);
+    step(COMMAND_ARRIVAL + random_range(0, 20));
+    review_stream_blocks.delete();
+    review_stream_on = 1;
+    fork
+      review_probe_stream(review_block(16'h0748, 64, 0));
+    join_none
+    review_wait_clear("bound", REVIEW_COMMAND_BOUND, cleared);
+    review_stream_stop();
+    if (cleared < 0)
+      flush_wait(20000);
+    review_check_done("bound", done_before);
+    $display("NOTE bound: %0d outside blocks opened, %0d probes hit and %0d missed during the command",
+             review_stream_blocks.size(), command_probe_hits, command_probe_misses);
+    $display("FIGURE review_command_cycles %0d", command_cycles);
+    if (command_cycles < 0 || command_cycles > REVIEW_COMMAND_BOUND)
+      fail($sformatf("BUSY cleared %0d cycles after the flush command, beyond %0d",
+                     command_cycles, REVIEW_COMMAND_BOUND));
+    if (cleared >= 0)
+      review_check_lines("bound", lines, covered, start, cleared);
+    probe_flush_bound = saved_bound;
+    write_ctrl(1, 1, 0);
+    flush_all();
+
+    // ------------------------------------------------------------------------
+    // FLUSH taken while the core still runs an earlier command
+    // ------------------------------------------------------------------------
+
+    // Command 1 leaves dirty lines in sets 2 and 250, so that its sweep
+    // writes back soon after it starts and again near its end.
+    start_case("review_flush_during_sweep");
+    write_ctrl(1, 1, 0);
+    step(60);
+    write_full_block(review_block(16'h0750, 2, 0), random_block(STYLE_FLAT));
+    write_full_block(review_block(16'h0750, 250, 0), random_block(STYLE_FLAT));
+    for (int index = 0; index < 4; index++) begin
+      block = review_block(16'h0751, 10 + index, 0);
+      preload_block(block, STYLE_RANDOM);
+      write_beat(block, index, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    wait_quiet(60);
+    review_flush("sweep", start, done_before);
+    left = -1;
+    while (left < 0 && cycle <= start + REVIEW_COMMAND_BOUND) begin
+      step();
+      if (!command_covered_pending())
+        left = cycle;
+    end
+    sweep_seen = -1;
+    while (sweep_seen < 0 && cycle <= start + REVIEW_COMMAND_BOUND) begin
+      step();
+      if (review_line_written(review_block(16'h0750, 2, 0) >> 4, left, cycle) >= 0)
+        sweep_seen = cycle;
+    end
+    if (sweep_seen < 0)
+      fail("sweep: command 1 never wrote back the dirty line of set 2");
+    step(random_range(20, 600));
+    reset_at = cycle;
+    apb_reset_pulse();
+    wait_apb_running();
+    check_status(0, 0, 0, "sweep: after the APB reset");
+    if (review_line_written(review_block(16'h0750, 250, 0) >> 4, start, reset_at) >= 0)
+      fail("sweep: command 1 had ended its sweep before the APB reset");
+
+    block = review_block(16'h0752, 20, 0);
+    preload_block(block, STYLE_RANDOM);
+    write_beat(block, 7, random_beat(), partial_mask(50));
+    wait_writes();
+    review_flush("sweep", start, done_before);
+    review_wait_clear("sweep", REVIEW_COMMAND_BOUND, cleared);
+    review_check_done("sweep", done_before);
+    if (!(packet_done_cycle.exists(block) && packet_done_cycle[block] > last_beat_cycle[block] &&
+          (cleared < 0 || packet_done_cycle[block] <= cleared)))
+      fail($sformatf("sweep: block %h of the second FLUSH was not written back before BUSY cleared", block));
+    if (review_line_written(review_block(16'h0750, 250, 0) >> 4, reset_at, cleared < 0 ? cycle : cleared) < 0)
+      fail("sweep: the dirty line of set 250 was not written back before BUSY cleared");
+    $display("NOTE sweep: APB reset %0d cycles into the sweep, second command BUSY clear after %0d cycles",
+             reset_at - sweep_seen, command_cycles);
+
+    review_watch_on = 0;
+  endtask
