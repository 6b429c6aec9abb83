--- a/tb/pwc_tb_apb.sv
+++ b/tb/pwc_tb_apb.sv
@@ -360,6 +360,7 @@
             flush_at       = model.snapshot(cycle);
             flush_end_edge = apb_cycle;
             aborted_known  = 0;
+            command_open();
 
             // A core reset during the access aborts the command it issues
             if (core_reset_time > apb_start_time) begin
@@ -405,8 +406,10 @@
           aborted_known = 1;
           aborted_value = result.data[2];
         end
-        if (flush_open && result.data[0] == 1'b0 && core_state == 0)
+        if (flush_open && result.data[0] == 1'b0 && core_state == 0) begin
+          command_timed(int'(cycle - flush_at.cycle));
           complete_flush();
+        end
       end
       REG_FLUSH: ;
       default: check_counter_read(request.addr, result);
@@ -521,3 +524,151 @@
       fail($sformatf("flush command from cycle %0d ended with %0d faults, first: %s",
                      flush_at.cycle, faults, first));
   endfunction
+
+  // --------------------------------------------------------------------------
+  // Command order and time
+  // --------------------------------------------------------------------------
+
+  // The core takes the command within 16 clk_core edges of the end of the
+  // FLUSH access, so beats accepted in that window may or may not be covered.
+  localparam int COMMAND_ARRIVAL = 16;
+
+  flush_point  command_late;
+  bit [26:0]   command_blocks [$];
+  int          command_serial;
+  int          command_other_packets;
+  int          command_alternations;
+  int          command_probe_hits;
+  int          command_probe_misses;
+  int          command_cycles = -1;
+  int          command_cycles_all_hit = -1;
+  int          command_cycles_max = -1;
+
+  // Packets of the open command's blocks and of other blocks, and the counts
+  // at the first hit on each probe-hit block outside the command
+  bit          probe_wait_check_on;
+  bit          probe_wait_intake = 1;
+  int          command_own_packets;
+  int          command_outside_packets;
+  int          probe_wait_own [bit [26:0]];
+  int          probe_wait_outside [bit [26:0]];
+  int          probe_wait_slack [bit [26:0]];
+  int          probe_wait_checked;
+  int          probe_wait_most = -1;
+
+  task automatic command_open();
+    command_serial++;
+    command_late          = null;
+    command_other_packets = 0;
+    command_probe_hits    = 0;
+    command_probe_misses  = 0;
+    command_cycles        = -1;
+    command_own_packets     = 0;
+    command_outside_packets = 0;
+    probe_wait_own.delete();
+    probe_wait_outside.delete();
+    probe_wait_slack.delete();
+    command_blocks.delete();
+    foreach (flush_at.version[addr])
+      if (flush_at.version[addr] > flush_at.retired[addr])
+        command_blocks.push_back(addr);
+    fork
+      command_late_snapshot(command_serial);
+    join_none
+  endtask
+
+  task automatic command_late_snapshot(int serial);
+    repeat (COMMAND_ARRIVAL) @(tick);
+    if (serial == command_serial && flush_open)
+      command_late = model.snapshot(cycle);
+  endtask
+
+  // Time from the end of the FLUSH access to the end of the STATUS read that
+  // shows BUSY clear, which can only overstate the command's own time
+  function automatic void command_timed(int cycles);
+    command_cycles = cycles;
+    if (cycles > command_cycles_max)
+      command_cycles_max = cycles;
+    if (command_probe_misses == 0 && command_probe_hits > 0 && cycles > command_cycles_all_hit)
+      command_cycles_all_hit = cycles;
+  endfunction
+
+  // A block packet while the command is open. Between two packets that carry
+  // covered beats, and before the first, at most one packet may leave whose
+  // beats all came after the command. A block whose image some beat left
+  // unchanged may have beats in memory that the model cannot place, and a
+  // packet with beats from the arrival window proves nothing either way, so
+  // such packets restart the count.
+  function automatic void command_packet(bit [26:0] addr);
+    int unsigned retired;
+    if (!flush_open)
+      return;
+    retired = model.retired_of(addr);
+    if (flush_at.version.exists(addr) && flush_at.version[addr] > retired) begin
+      if (command_other_packets > 1)
+        fail($sformatf("block %h of the flush command left behind %0d packets of blocks written after the command",
+                       addr, command_other_packets));
+      if (command_other_packets > 0)
+        command_alternations++;
+      command_other_packets = 0;
+      command_own_packets++;
+      return;
+    end
+
+    if (command_late == null || !model.blocks.exists(addr) || model.blocks[addr].unsure ||
+        (command_late.version.exists(addr) && command_late.version[addr] > retired)) begin
+      command_other_packets = 0;
+    end else begin
+      command_other_packets++;
+      if (probe_wait_own.exists(addr))
+        probe_wait_packet(addr);
+    end
+    probe_wait_own.delete(addr);
+    probe_wait_outside.delete(addr);
+    probe_wait_slack.delete(addr);
+    command_outside_packets++;
+  endfunction
+
+  // A probe-hit block outside the command is selected behind at most one
+  // block of the command for each outside block selected ahead of it. The
+  // blocks already selected at the hit can leave first. A block whose beat
+  // may still be in the intake takes its request only in the tracker, after
+  // as many entries have been freed as the intake holds beats.
+  localparam int ENGINE_BLOCKS = 4;
+  localparam int INTAKE_BEATS  = 8;
+
+  function automatic void probe_wait_packet(bit [26:0] addr);
+    int own;
+    int outside;
+    own     = command_own_packets - probe_wait_own[addr];
+    outside = command_outside_packets - probe_wait_outside[addr];
+    probe_wait_checked++;
+    if (own - outside > probe_wait_most)
+      probe_wait_most = own - outside;
+    if (own > ENGINE_BLOCKS + probe_wait_slack[addr] + 1 + outside)
+      fail($sformatf("probe-hit block %h left behind %0d packets of the flush command and %0d of other blocks",
+                     addr, own, outside));
+  endfunction
+
+  // Whether beats that the open command covers are still not in memory
+  function automatic bit command_covered_pending();
+    foreach (command_blocks[index])
+      if (model.retired_of(command_blocks[index]) < flush_at.version[command_blocks[index]])
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void command_probe(bit [26:0] addr, bit hit);
+    if (!flush_open)
+      return;
+    if (hit)
+      command_probe_hits++;
+    else
+      command_probe_misses++;
+    if (hit && probe_wait_check_on && !probe_wait_own.exists(addr) &&
+        !(flush_at.version.exists(addr) && flush_at.version[addr] > model.retired_of(addr))) begin
+      probe_wait_own[addr]     = command_own_packets;
+      probe_wait_outside[addr] = command_outside_packets;
+      probe_wait_slack[addr]   = probe_wait_intake ? INTAKE_BEATS : 0;
+    end
+  endfunction
--- a/tb/pwc_tb_cases.sv
+++ b/tb/pwc_tb_cases.sv
@@ -3,7 +3,6 @@
 // ============================================================================
 
   bit        traffic_on;
-  bit        random_probes_on = 1;
   bit        background_probes_on;
   bit [26:0] probe_pool [$];
   int        new_block_count;
@@ -35,7 +34,7 @@
         data = chance(50) ? near_beat(block, beat, random_range(0, 3)) : random_beat();
         write_beat(block, beat, data, mask, chance(60) ? 0 : random_range(1, 3));
       end
-      if (chance(probe_percent) && random_probes_on)
+      if (chance(probe_percent))
         probe_block(base + random_range(0, pool_size + 3));
       step();
     end
@@ -720,6 +719,67 @@
     end
   endtask
 
+  // Flush command bound T = 2 N P + L + C + S + W + A of the specification,
+  // for N covered blocks, the block period P with the link's gap G, the last
+  // block L, the updates C queued when it has left, the clean sweep S, the
+  // packets W ahead of the sweep's victim beats and the crossing A of BUSY
+  localparam int BOUND_N = 43;
+  localparam int BOUND_G = 5;
+  localparam int BOUND_P = 16 + BOUND_G + (1 + BOUND_G) + 17 + 2;
+  localparam int BOUND_L = 48 + 44;
+  localparam int BOUND_C = 8 * 44;
+  localparam int BOUND_S = 256 * 5 + 3 * 1024;
+  localparam int BOUND_W = 9 * 16;
+  localparam int BOUND_A = 40;
+  localparam int COMMAND_FLUSH_BOUND = 2 * BOUND_N * BOUND_P + BOUND_L + BOUND_C + BOUND_S + BOUND_W + BOUND_A;
+
+  // Tags that fill every metadata set, and lines that none of them holds
+  localparam bit [26:0] WORST_LINES   = 27'h0600000;
+  localparam bit [26:0] WORST_COVERED = 27'h0608000;
+  localparam bit [26:0] WORST_PROBED  = 27'h0609000;
+  localparam bit [26:0] HELD_PROBED   = 27'h060e000;
+
+  // Poll STATUS until BUSY clears or the bound has passed
+  task automatic command_wait_bound(string what, output bit ended);
+    bit [31:0] status;
+    while (flush_open && cycle <= flush_at.cycle + COMMAND_FLUSH_BOUND)
+      read_status(status);
+    ended = !flush_open;
+    if (ended)
+      check_command_bound(what);
+    else
+      fail($sformatf("%s: STATUS.BUSY still set %0d cycles after the flush command", what, COMMAND_FLUSH_BOUND));
+  endtask
+
+  task automatic check_command_bound(string what);
+    if (command_cycles < 0)
+      fail($sformatf("%s: the flush command ended without a STATUS read that shows BUSY clear", what));
+    else if (command_cycles > COMMAND_FLUSH_BOUND)
+      fail($sformatf("%s: STATUS.BUSY cleared %0d cycles after the flush command, beyond %0d",
+                     what, command_cycles, COMMAND_FLUSH_BOUND));
+  endtask
+
+  // One partial beat of a new block at a time, each probed until the next
+  // is accepted, so that every probe hits a block written after the command
+  bit new_block_stream_on;
+
+  task automatic new_block_probe_stream(bit [26:0] base);
+    int count;
+    count = 0;
+    while (new_block_stream_on) begin
+      if (write_queue.size() == 0 && !write_active) begin
+        if (count > 0 && probe_queue.size() < 2)
+          probe_block(base + 16 * (count - 1));
+        preload_block(base + 16 * count, STYLE_RANDOM);
+        write_beat(base + 16 * count, count % 16, random_beat(), partial_mask(50));
+        count++;
+      end else if (count > 1 && probe_queue.size() < 2) begin
+        probe_block(base + 16 * (count - 2));
+      end
+      step();
+    end
+  endtask
+
   task automatic run_flush();
     int        id_flush;
     int        id_status;
@@ -733,6 +793,11 @@
     bit        taken;
     int        threshold;
     int        elapsed;
+    bit        ended;
+    longint    covered_left;
+    longint    stopped;
+    int        covered_count;
+    int        probe_flush_bound_saved;
 
     start_case("flush_empty");
     apb_start(1, REG_FLUSH, 1, id_flush);
@@ -822,6 +887,8 @@
     flush_all();
     stop_traffic();
 
+    // The command's blocks alternate with the probe hits, so the command
+    // ends within the bound while the stream goes on
     start_case("flush_command_behind_probe_hits");
     probe_hit_stream_on = 1;
     fork
@@ -835,15 +902,131 @@
     flush_command(taken);
     if (!taken)
       fail("FLUSH command refused");
-    step(2000);
-    if (packet_done_cycle.exists(block) && packet_done_cycle[block] > start)
-      fail($sformatf("block %h of the flush command left %0d cycles after it, ahead of pending probe hits",
-                     block, packet_done_cycle[block] - start));
+    command_wait_bound("probe hit stream", ended);
+    $display("NOTE command behind the probe hit stream: BUSY clear after %0d cycles", command_cycles);
+    if (!(packet_done_cycle.exists(block) && packet_done_cycle[block] > start))
+      fail($sformatf("block %h of the flush command was not written back while probe hits continued", block));
     probe_hit_stream_on = 0;
     step(2);
     wait_writes();
     wait_probes();
+    if (!ended)
+      flush_wait(20000);
+
+    // Every metadata line dirty and every tracker entry covered, with a probe
+    // hit on every probe until BUSY clears
+    flush_all();
+    write_ctrl(1, 1, 0);
+    for (int index = 0; index < 1024; index++)
+      write_full_block(WORST_LINES + 4096 * (index / 256) + 16 * (index % 256), random_block(STYLE_FLAT));
+    wait_writes(20000);
+    wait_quiet(100);
+    write_ctrl(1, 0, 0);
+    fill_req_hold = 1;
+    for (int index = 0; index < 35; index++) begin
+      block = WORST_COVERED + 16 * index;
+      preload_block(block, STYLE_RANDOM);
+      write_beat(block, index % 16, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+
+    // New blocks in the write queue and the lookup stages, as many as the
+    // intake takes with every entry held
+    for (int index = 35; index < 35 + 8; index++) begin
+      block = WORST_COVERED + 16 * index;
+      preload_block(block, STYLE_RANDOM);
+      write_beat(block, index % 16, random_beat(), partial_mask(50));
+      for (int wait_cycle = 0; wait_cycle < 20 && (write_queue.size() > 0 || write_active); wait_cycle++)
+        step();
+      if (write_queue.size() > 0 || write_active)
+        break;
+    end
+    step(60);
+    flush_command(taken);
+    if (!taken)
+      fail("FLUSH command refused");
+    start = flush_at.cycle;
+    covered_count = command_blocks.size();
+    covered_left = -1;
+    fork
+      begin
+        while (flush_open && command_covered_pending())
+          step();
+        covered_left = cycle;
+      end
+    join_none
+    step(COMMAND_ARRIVAL);
+    fill_req_hold = 0;
+
+    // A probe-hit block can wait behind the clean sweep, so its writeback
+    // is held to the command's bound here
+    probe_flush_bound_saved = probe_flush_bound;
+    probe_flush_bound       = COMMAND_FLUSH_BOUND;
+    probe_wait_check_on     = 1;
+    new_block_stream_on     = 1;
+    fork
+      new_block_probe_stream(WORST_PROBED);
+    join_none
+    command_wait_bound("every entry covered", ended);
+    if (command_probe_misses > 0 || command_probe_hits == 0)
+      fail($sformatf("%0d of the probes during the covering command missed, %0d hit",
+                     command_probe_misses, command_probe_hits));
+    new_block_stream_on = 0;
+    stopped = cycle;
+    step(2);
+    wait_writes();
+    wait_probes();
+    if (!ended)
+      flush_wait(20000);
+    $display("NOTE covering command: %0d blocks covered, written back after %0d cycles, probes stopped after %0d, BUSY clear after %0d",
+             covered_count, covered_left - start, stopped - start, command_cycles);
+    $display("NOTE covering command: %0d probe-hit blocks checked, at most %0d more command packets than other packets ahead of one",
+             probe_wait_checked, probe_wait_most);
+    if (probe_wait_checked == 0)
+      fail("no probe-hit block outside the covering command was checked for its wait");
+    probe_wait_check_on = 0;
+    probe_flush_bound   = probe_flush_bound_saved;
+    flush_all();
+
+    // Probe-hit blocks that hold tracker entries before their probes, with
+    // the engine stopped on the command's fills, so that each is checked
+    // from its first hit without the allowance for the intake
+    write_ctrl(1, 0, 0);
+    fill_req_hold = 1;
+    for (int index = 0; index < 20; index++) begin
+      block = WORST_COVERED + 16 * index;
+      preload_block(block, STYLE_RANDOM);
+      write_beat(block, index % 16, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    step(60);
+    flush_command(taken);
+    if (!taken)
+      fail("FLUSH command refused");
+    step(COMMAND_ARRIVAL);
+    for (int index = 0; index < 8; index++) begin
+      preload_block(HELD_PROBED + 16 * index, STYLE_RANDOM);
+      write_beat(HELD_PROBED + 16 * index, index % 16, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    step(20);
+    probe_wait_checked  = 0;
+    probe_wait_most     = -1;
+    probe_wait_intake   = 0;
+    probe_wait_check_on = 1;
+    for (int index = 0; index < 8; index++)
+      probe_block(HELD_PROBED + 16 * index);
+    wait_probes();
+    fill_req_hold = 0;
     flush_wait(20000);
+    $display("NOTE held probe-hit blocks: %0d checked, at most %0d more command packets than other packets ahead of one",
+             probe_wait_checked, probe_wait_most);
+    if (probe_wait_checked != 8)
+      fail($sformatf("%0d of the 8 held probe-hit blocks were checked for their wait", probe_wait_checked));
+    probe_wait_check_on = 0;
+    probe_wait_intake   = 1;
+    wait_quiet(60);
+    write_ctrl(1, 1, 0);
 
     start_case("flush_full_en_off");
     write_ctrl(1, 0, 0);
@@ -902,6 +1085,12 @@
     end
     write_ctrl(1, 1, 0);
     write_age(8'h10);
+
+    // Longest command of the run with a probe hit on every probe
+    $display("NOTE %0d packets of flush command blocks came after a packet of a later block", command_alternations);
+    $display("FIGURE command_flush_cycles %0d", command_cycles_all_hit);
+    if (command_cycles_all_hit < 0)
+      fail("no flush command of the run had a probe hit on every probe");
   endtask
 
   // ==========================================================================
@@ -1950,6 +2139,9 @@
     bit        error;
     bit        taken;
     int        choice;
+    int        wb_ready_saved;
+    int        fill_req_ready_saved;
+    int        fill_gap_saved;
 
     start_case("random_traffic");
     traffic_on = 1;
@@ -1963,20 +2155,27 @@
         choice = 7;
       if (round == 18)
         choice = 8;
-      // Probe hits come before the command, so at this probe rate a command
-      // can wait far longer than without contention
       case (choice)
         0, 1: write_ctrl(chance(70), chance(70), chance(30));
         2:    write_age(random_range(1, 6));
-        // Probe hits rank above the flush command, so the wait is bounded
-        // only once the probes stop.
+        // The slice answers at full rate during a command, as the bound
+        // assumes. Other writes can still stretch the command beyond the
+        // bound's conditions, and the run holds it to the bound regardless.
         3, 4: begin
+          wb_ready_saved         = wb_ready_percent;
+          fill_req_ready_saved   = fill_req_ready_percent;
+          fill_gap_saved         = fill_gap_percent;
+          wb_ready_percent       = 100;
+          fill_req_ready_percent = 100;
+          fill_gap_percent       = 0;
           flush_command(taken);
           if (!taken)
             fail("FLUSH command refused");
-          random_probes_on = 0;
           flush_wait(20000);
-          random_probes_on = 1;
+          check_command_bound("random command");
+          wb_ready_percent       = wb_ready_saved;
+          fill_req_ready_percent = fill_req_ready_saved;
+          fill_gap_percent       = fill_gap_saved;
         end
         5:    begin
           wb_ready_percent       = random_range(20, 100);
@@ -2003,4 +2202,6 @@
     wb_ready_percent       = 100;
     fill_req_ready_percent = 100;
     fill_gap_percent       = 0;
+    $display("NOTE %0d packets of flush command blocks came after a packet of a later block; longest command %0d cycles",
+             command_alternations, command_cycles_max);
   endtask
--- a/tb/pwc_tb_ports.sv
+++ b/tb/pwc_tb_ports.sv
@@ -341,6 +341,7 @@
         wb_open = 0;
       end else if (wb_last) begin
         allowed_compress(allow_off, allow_on);
+        command_packet(wb_open_addr);
         message = model.take_packet(wb_open_addr, wb_open_code, wb_stream, wb_beats, allow_off, allow_on);
         if (message != "")
           fail(message);
@@ -392,6 +393,7 @@
                          waiting.addr, waiting.cycle, waiting.version, model.retired_of(waiting.addr)));
         if (show_stalls)
           $display("NOTE probe of %h at cycle %0d hit %0d", waiting.addr, waiting.cycle, probe_rsp_hit);
+        command_probe(waiting.addr, probe_rsp_hit === 1'b1);
         last_probe_hit[waiting.addr]   = (probe_rsp_hit === 1'b1);
         last_probe_cycle[waiting.addr] = waiting.cycle;
         if (probe_rsp_hit === 1'b1) begin
--- a/model/pwc_ref_pkg.sv
+++ b/model/pwc_ref_pkg.sv
@@ -384,6 +384,12 @@
         entry.unsure = 1;
         return 0;
       end
+
+      // Beats that bring back an earlier pending image leave a packet of
+      // that image matching both states, so the block is unsure as well
+      for (int earlier = 0; earlier < entry.history.size() - 2; earlier++)
+        if (image == entry.history[earlier])
+          entry.unsure = 1;
       return 1;
     endfunction
 
