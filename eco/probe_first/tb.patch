--- a/tb/pwc_tb.sv
+++ b/tb/pwc_tb.sv
@@ -212,6 +212,7 @@
     `include "pwc_tb_cases.sv"
     `include "pwc_tb_sweep.sv"
     `include "pwc_tb_review.sv"
+    `include "pwc_tb_probe_first.sv"
   endclass
 
   pwc_tb_runs runs;
--- a/tb/pwc_tb_apb.sv
+++ b/tb/pwc_tb_apb.sv
@@ -77,7 +77,7 @@
   bit            core_was_running;
 
   // Register model on the APB side
-  bit [2:0]      ctrl_value;
+  bit [3:0]      ctrl_value;
   bit [7:0]      age_value;
   int            config_writes;
   bit            flush_open;
@@ -105,7 +105,7 @@
   end
 
   function automatic void reset_register_model();
-    ctrl_value    = 3'b011;
+    ctrl_value    = CTRL_RESET_VALUE[3:0];
     age_value     = 8'h10;
     config_writes = 0;
     flush_open    = 0;
@@ -162,6 +162,7 @@
     apb_sync_first  = 1'b0;
     apb_sync_second = 1'b0;
     apb_resets++;
+    probe_first_written(1'b0);
     reset_register_model();
     config_event(1'b1);
     apb_release_edge   = -1;
@@ -331,7 +332,8 @@
         REG_CTRL: begin
           if (result.error)
             fail("CTRL write ended with pslverr");
-          ctrl_value = request.data[2:0];
+          probe_first_written(request.data[CTRL_BIT_PROBE_FIRST]);
+          ctrl_value = 4'(request.data & CTRL_DEFINED_BITS);
           config_writes++;
           config_event(request.data[CTRL_COMPRESS_EN]);
         end
@@ -378,7 +380,7 @@
 
     case (request.addr)
       REG_CTRL: begin
-        if (result.error || result.data != {29'd0, ctrl_value})
+        if (result.error || result.data != {28'd0, ctrl_value})
           fail($sformatf("CTRL read %h err %0d, expected %h", result.data, result.error, ctrl_value));
       end
       REG_AGE: begin
@@ -536,6 +538,7 @@
   flush_point  command_late;
   bit [26:0]   command_blocks [$];
   int          command_serial;
+  bit          command_probe_first = 0;
   int          command_other_packets;
   int          command_alternations;
   int          command_probe_hits;
@@ -558,6 +561,7 @@
 
   task automatic command_open();
     command_serial++;
+    command_probe_first   = probe_first_possible();
     command_late          = null;
     command_other_packets = 0;
     command_probe_hits    = 0;
@@ -589,7 +593,8 @@
     command_cycles = cycles;
     if (cycles > command_cycles_max)
       command_cycles_max = cycles;
-    if (command_probe_misses == 0 && command_probe_hits > 0 && cycles > command_cycles_all_hit)
+    if (!command_probe_first && command_probe_misses == 0 && command_probe_hits > 0 &&
+        cycles > command_cycles_all_hit)
       command_cycles_all_hit = cycles;
   endfunction
 
@@ -605,7 +610,7 @@
       return;
     retired = model.retired_of(addr);
     if (flush_at.version.exists(addr) && flush_at.version[addr] > retired) begin
-      if (command_other_packets > 1)
+      if (command_other_packets > 1 && !command_probe_first)
         fail($sformatf("block %h of the flush command left behind %0d packets of blocks written after the command",
                        addr, command_other_packets));
       if (command_other_packets > 0)
@@ -620,7 +625,7 @@
       command_other_packets = 0;
     end else begin
       command_other_packets++;
-      if (probe_wait_own.exists(addr))
+      if (probe_wait_own.exists(addr) && !command_probe_first)
         probe_wait_packet(addr);
     end
     probe_wait_own.delete(addr);
@@ -672,3 +677,23 @@
       probe_wait_slack[addr]   = probe_wait_intake ? INTAKE_BEATS : 0;
     end
   endfunction
+
+  // --------------------------------------------------------------------------
+  // CTRL.PROBE_FIRST in the core
+  // --------------------------------------------------------------------------
+
+  // The core uses a written value within 8 clk_core plus 3 clk_apb cycles.
+  // A command during which the core may hold a 1 keeps no turn and no bound,
+  // so its order and time are left to the cases that expect them.
+  realtime probe_first_off_time = -1.0;
+
+  function automatic void probe_first_written(bit value);
+    if (ctrl_value[CTRL_BIT_PROBE_FIRST] && !value)
+      probe_first_off_time = $realtime + 8 * period_ns + 3 * apb_period_ns;
+    if (value && flush_open)
+      command_probe_first = 1;
+  endfunction
+
+  function automatic bit probe_first_possible();
+    return ctrl_value[CTRL_BIT_PROBE_FIRST] || $realtime < probe_first_off_time;
+  endfunction
--- a/tb/pwc_tb_cases.sv
+++ b/tb/pwc_tb_cases.sv
@@ -1085,6 +1085,7 @@
     end
     write_ctrl(1, 1, 0);
     write_age(8'h10);
+    probe_first_flush_cases();
 
     // Longest command of the run with a probe hit on every probe
     $display("NOTE %0d packets of flush command blocks came after a packet of a later block", command_alternations);
@@ -1768,6 +1769,7 @@
     check_core_config(27'h0720002, 1, 0, "FULL_EN 0");
     write_ctrl(1, 1, 0);
     step(60);
+    probe_first_apb_cases();
   endtask
 
   // ==========================================================================
@@ -1989,6 +1991,7 @@
     end
 
     crossing_sweep(RESET_CORE);
+    probe_first_reset_core_cases();
   endtask
 
   // ==========================================================================
@@ -2065,6 +2068,7 @@
     end
 
     crossing_sweep(RESET_APB);
+    probe_first_reset_apb_cases();
   endtask
 
   // ==========================================================================
--- a/tb/pwc_tb_ports.sv
+++ b/tb/pwc_tb_ports.sv
@@ -81,6 +81,9 @@
   longint      fill_request_cycle;
   int          fill_ready_toggles;
   int          fill_stall_cycles;
+  longint      fill_end_cycle = -1;
+  bit [26:0]   fill_end_addr;
+  longint      fill_last_not_before = -1;
 
   bit          wb_open;
   bit [26:0]   wb_open_addr;
@@ -461,8 +464,11 @@
         fail("fill beat taken with no fill owed");
       end else begin
         fill_index++;
-        if (fill_index >= fill_beats)
-          fill_busy = 0;
+        if (fill_index >= fill_beats) begin
+          fill_busy      = 0;
+          fill_end_cycle = cycle;
+          fill_end_addr  = fill_addr_q;
+        end
       end
     end
     if (fill_req_accept) begin
@@ -548,7 +554,8 @@
     if (fill_busy && fill_index < fill_beats) begin
       if (fill_valid && !fill_accept && !in_reset) begin
         fill_valid <= 1'b1;
-      end else if (cycle + 1 >= fill_start && !(fill_gap_percent > 0 && chance(fill_gap_percent))) begin
+      end else if (cycle + 1 >= fill_start && !(fill_gap_percent > 0 && chance(fill_gap_percent)) &&
+                   !(fill_index == fill_beats - 1 && cycle + 1 < fill_last_not_before)) begin
         fill_valid <= 1'b1;
         fill_data  <= fill_image[128*fill_index +: 128];
         fill_last  <= (fill_index == fill_beats - 1);
--- /dev/null
+++ b/tb/pwc_tb_probe_first.sv
@@ -0,0 +1,378 @@
+// ============================================================================
+// pwc_tb_probe_first.sv  CTRL.PROBE_FIRST cases of release 1.3.1
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Settings
+  // --------------------------------------------------------------------------
+
+  localparam bit [26:0] ORDER_BASE     = 27'h0e00000;
+  localparam int        ORDER_COMMANDS = 4;
+  localparam int        ORDER_PROBES   = 3;
+
+  // PROBE_FIRST changes between two selections
+  localparam int CHANGE_NONE      = 0;
+  localparam int CHANGE_SET       = 1;
+  localparam int CHANGE_CLEAR     = 2;
+  localparam int CHANGE_APB_RESET = 3;
+
+  // The interface gives no time for an APB reset to reach the core's copy.
+  // The reset asserts asynchronously, so 8 clk_core edges are allowed.
+  localparam int APB_RESET_REACH = 8;
+
+  int order_round = 0;
+
+  // COMPRESS_EN and FULL_EN set, PROBE_FIRST as given
+  function automatic bit [31:0] ctrl_word(bit probe_first);
+    return 32'h3 | (32'(probe_first) << CTRL_BIT_PROBE_FIRST);
+  endfunction
+
+  // First clk_core edge at or after the time by which the core uses a
+  // register write that ended at the last clk_apb edge
+  function automatic longint config_effect_cycle();
+    realtime effect;
+    longint  edges;
+    effect = apb_edge_time + 8 * period_ns + 3 * apb_period_ns;
+    edges  = 0;
+    while (core_edge_time + edges * period_ns < effect)
+      edges++;
+    return cycle + edges;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Order of one command
+  // --------------------------------------------------------------------------
+
+  // C1 to C4 are covered by the command, Z1 to Z3 are opened after it and
+  // probed. C1 waits in pass 1 for its fill and C2 is selected behind it
+  // before the probes hit, so the packets after C2 give the selections one by
+  // one. For a change, only C1's fill is let through, so that C2 waits in
+  // pass 1 with Z1 selected behind it, and CTRL is then written or the APB
+  // side reset. C2's last fill beat is held until the core must use the new
+  // value, so that the next selection comes after that time.
+  task automatic probe_first_order(string what, bit probe_first, int change = CHANGE_NONE);
+    bit [26:0] base;
+    bit [26:0] blocks [ORDER_COMMANDS + ORDER_PROBES];
+    bit [26:0] seen [$];
+    bit [26:0] sorted;
+    bit        selections [$];
+    bit        taken;
+    bit        error;
+    longint    start;
+    longint    changed;
+    longint    effect;
+    longint    released;
+    string     order;
+    string     expected;
+
+    base = ORDER_BASE + 27'h100 * order_round;
+    order_round++;
+
+    // Both metadata lines cached first, so that no code update waits for a
+    // line fill while fill requests are held
+    for (int line = 0; line < 2; line++) begin
+      preload_block(base + 16 * line + 15, STYLE_RANDOM);
+      write_beat(base + 16 * line + 15, 0, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    probe_block(base + 15);
+    probe_block(base + 31);
+    wait_probes();
+    wait_retired(base + 15, 500, what);
+    wait_retired(base + 31, 500, what);
+    wait_quiet(30);
+
+    // Command over C1 to C4
+    for (int index = 0; index < ORDER_COMMANDS; index++) begin
+      blocks[index] = base + index;
+      preload_block(blocks[index], STYLE_RANDOM);
+      write_beat(blocks[index], 2 * index + 1, random_beat(), partial_mask(50));
+      write_beat(blocks[index], 2 * index + 2, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    step(40);
+    fill_req_hold = 1;
+    flush_command(taken);
+    if (!taken)
+      fail($sformatf("%s: FLUSH command refused", what));
+    start = flush_at.cycle;
+    step(COMMAND_ARRIVAL + 2);
+
+    // Z1 to Z3 in three banks
+    for (int index = 0; index < ORDER_PROBES; index++) begin
+      blocks[ORDER_COMMANDS + index] = base + 16 + index;
+      preload_block(blocks[ORDER_COMMANDS + index], STYLE_RANDOM);
+      write_beat(blocks[ORDER_COMMANDS + index], index, random_beat(), partial_mask(50));
+    end
+    wait_writes();
+    for (int index = 0; index < ORDER_PROBES; index++)
+      probe_block(blocks[ORDER_COMMANDS + index]);
+    wait_probes();
+    for (int index = 0; index < ORDER_PROBES; index++)
+      if (!(last_probe_hit.exists(blocks[ORDER_COMMANDS + index]) && last_probe_hit[blocks[ORDER_COMMANDS + index]] &&
+            last_probe_cycle[blocks[ORDER_COMMANDS + index]] > start))
+        fail($sformatf("%s: probe of Z%0d (%h) did not hit", what, index + 1, blocks[ORDER_COMMANDS + index]));
+    step(8);
+    if (fill_req_valid !== 1'b1 || fill_req_kind !== 1'b0 || fill_req_addr !== blocks[0])
+      fail($sformatf("%s: stimulus: the fill request of C1 was not waiting while the probes hit", what));
+    selections.push_back(probe_first);
+
+    // New PROBE_FIRST between the selection of Z1 and the next
+    if (change != CHANGE_NONE) begin
+      fill_req_hold = 0;
+      while (!(fill_busy && fill_addr_q == blocks[0]) && cycle < start + 2000)
+        step();
+      fill_req_hold = 1;
+      while (!(packet_start_cycle.exists(blocks[0]) && packet_start_cycle[blocks[0]] > start) && cycle < start + 3000)
+        step();
+      step(2);
+      if (fill_req_valid !== 1'b1 || fill_req_kind !== 1'b0 || fill_req_addr !== blocks[1])
+        fail($sformatf("%s: stimulus: the fill request of C2 was not waiting once C1 had left pass 1", what));
+      if (change == CHANGE_APB_RESET) begin
+        fork
+          apb_reset_pulse();
+        join_none
+        while (rst_apb_n !== 1'b0)
+          step();
+        changed = cycle;
+        effect  = cycle + APB_RESET_REACH;
+      end else begin
+        apb_write(REG_CTRL, ctrl_word(change == CHANGE_SET), error);
+        changed = cycle;
+        effect  = config_effect_cycle();
+      end
+      fill_last_not_before = effect;
+      while (cycle + 24 < effect)
+        step();
+      released      = cycle;
+      fill_req_hold = 0;
+      while (!(fill_end_cycle > released && fill_end_addr == blocks[1]) && cycle < released + 2000)
+        step();
+      fill_last_not_before = -1;
+      $display("NOTE %s: C2's last fill beat taken %0d cycles after the change, %0d after the core must use it",
+               what, fill_end_cycle - changed, fill_end_cycle - effect);
+      if (fill_end_cycle < effect)
+        fail($sformatf("%s: stimulus: C2's last fill beat was taken at cycle %0d, before cycle %0d", what,
+                       fill_end_cycle, effect));
+      selections.push_back(change == CHANGE_SET);
+      wait_apb_running();
+    end
+    fill_req_hold = 0;
+    flush_wait(5000);
+    foreach (blocks[index])
+      wait_packet(blocks[index], start, 2000, what);
+
+    // Packets in the order of their last beats
+    seen.delete();
+    foreach (blocks[index])
+      if (packet_done_cycle.exists(blocks[index]) && packet_done_cycle[blocks[index]] > start)
+        seen.push_back(blocks[index]);
+    for (int pass = 0; pass < seen.size(); pass++)
+      for (int index = 0; index + 1 < seen.size() - pass; index++)
+        if (packet_done_cycle[seen[index]] > packet_done_cycle[seen[index + 1]]) begin
+          sorted          = seen[index];
+          seen[index]     = seen[index + 1];
+          seen[index + 1] = sorted;
+        end
+    order = "";
+    foreach (seen[index])
+      for (int name = 0; name < ORDER_COMMANDS + ORDER_PROBES; name++)
+        if (seen[index] == blocks[name])
+          order = {order, name < ORDER_COMMANDS ? $sformatf(" C%0d", name + 1)
+                                                : $sformatf(" Z%0d", name - ORDER_COMMANDS + 1)};
+    expected = {" C1 C2", pwc_ref::flush_order(3, ORDER_COMMANDS - 2, ORDER_PROBES, selections)};
+    $display("NOTE %s: packets%s", what, order);
+    if (order != expected)
+      fail($sformatf("%s: packets left in the order%s, expected%s", what, order, expected));
+  endtask
+
+  // ==========================================================================
+  // apb
+  // ==========================================================================
+
+  task automatic probe_first_apb_cases();
+    bit [31:0] value;
+    bit        error;
+    bit [31:0] words [7] = '{32'h0000_0008, 32'h0000_000b, 32'h0000_0000, 32'hffff_fff7,
+                             32'hffff_fff8, 32'h0000_0010, 32'h0000_0003};
+
+    // Bit 3 reads back, bits 4 to 31 read 0
+    start_case("apb_probe_first_bit");
+    apb_read(REG_CTRL, value, error);
+    foreach (words[index]) begin
+      apb_write(REG_CTRL, words[index], error);
+      apb_read(REG_CTRL, value, error);
+    end
+
+    // Written with the core at rest, where the core's one-cycle load is the
+    // only chance to take the bit
+    start_case("apb_probe_first_idle");
+    for (int probe_first = 1; probe_first >= 0; probe_first--) begin
+      wait_quiet(100);
+      apb_write(REG_CTRL, ctrl_word(probe_first[0]), error);
+      step(60);
+      probe_first_order($sformatf("PROBE_FIRST %0d written at rest", probe_first), probe_first[0]);
+    end
+
+    // A driver that writes ones to undefined bits gets the strict order
+    start_case("apb_ctrl_all_ones");
+    apb_write(REG_CTRL, 32'hffff_ffff, error);
+    apb_read(REG_CTRL, value, error);
+    step(60);
+    probe_first_order("CTRL all ones", 1);
+    apb_write(REG_CTRL, 32'h3, error);
+  endtask
+
+  // ==========================================================================
+  // flush
+  // ==========================================================================
+
+  task automatic probe_first_flush_cases();
+    bit        error;
+    bit        taken;
+    bit [26:0] block;
+    longint    start;
+
+    // Release 1.0's check: a probe hit waits at every selection, so the
+    // command's block stays until the probes stop
+    start_case("flush_probe_first_behind_probe_hits");
+    apb_write(REG_CTRL, ctrl_word(1), error);
+    probe_hit_stream_on = 1;
+    fork
+      probe_hit_stream(ORDER_BASE + 27'h8100);
+    join_none
+    step(300);
+    block = ORDER_BASE + 27'h8001;
+    write_beat(block, 3, random_beat(), 16'h0f0f);
+    step(40);
+    start = cycle;
+    flush_command(taken);
+    if (!taken)
+      fail("FLUSH command refused");
+    step(2000);
+    if (packet_done_cycle.exists(block) && packet_done_cycle[block] > start)
+      fail($sformatf("block %h of the flush command left %0d cycles after it, ahead of pending probe hits",
+                     block, packet_done_cycle[block] - start));
+    probe_hit_stream_on = 0;
+    step(2);
+    wait_writes();
+    wait_probes();
+    flush_wait(20000);
+
+    start_case("flush_probe_first_order");
+    probe_first_order("PROBE_FIRST 1", 1);
+
+    // The turn set by Z1's selection must not survive the bit
+    start_case("flush_probe_first_after_turn");
+    apb_write(REG_CTRL, ctrl_word(0), error);
+    step(60);
+    probe_first_order("PROBE_FIRST 1 after the turn", 0, CHANGE_SET);
+
+    start_case("flush_probe_first_cleared");
+    step(60);
+    probe_first_order("PROBE_FIRST 0 during the command", 1, CHANGE_CLEAR);
+  endtask
+
+  // ==========================================================================
+  // reset_apb
+  // ==========================================================================
+
+  task automatic probe_first_reset_apb_cases();
+    bit [31:0]   value;
+    bit          error;
+    int          id;
+    apb_result_t result;
+
+    // Set in traffic, then an APB reset with the core at rest must clear
+    // both copies
+    start_case("reset_apb_probe_first_idle");
+    traffic_on = 1;
+    fork
+      random_traffic(ORDER_BASE + 27'h9800, 16, 10, 20);
+    join_none
+    step(100);
+    apb_write(REG_CTRL, ctrl_word(1), error);
+    step(60);
+    stop_traffic();
+    flush_all();
+    probe_first_order("before the APB reset", 1);
+    wait_quiet(100);
+    apb_reset_pulse();
+    wait_apb_running();
+    apb_read(REG_CTRL, value, error);
+    step(60);
+    probe_first_order("after the APB reset", 0);
+
+    // The core takes the reset value at once, also between two selections
+    // of a command
+    start_case("reset_apb_probe_first_in_command");
+    apb_write(REG_CTRL, ctrl_word(1), error);
+    step(60);
+    probe_first_order("APB reset during the command", 1, CHANGE_APB_RESET);
+    apb_read(REG_CTRL, value, error);
+
+    // Reset from the setup phase of a CTRL write that sets the bit until
+    // after the core has loaded it
+    start_case("reset_apb_probe_first_write");
+    for (int offset = 0; offset < 33; offset += 3) begin
+      wait_quiet(30);
+      apb_step();
+      apb_start(1, REG_CTRL, ctrl_word(1), id);
+      while (apb_state == 0)
+        step();
+      step(offset);
+      reset_in_cycle(RESET_APB);
+      wait_apb_running();
+      apb_finish(id, result);
+      if (result.aborted)
+        $display("NOTE APB reset %0d cycles into the CTRL write, which it cut off", offset);
+      else
+        $display("NOTE APB reset %0d cycles into the CTRL write, which had ended", offset);
+      apb_read(REG_CTRL, value, error);
+      step(60);
+      probe_first_order($sformatf("APB reset %0d cycles into the CTRL write", offset), 0);
+    end
+  endtask
+
+  // ==========================================================================
+  // reset_core
+  // ==========================================================================
+
+  task automatic probe_first_reset_core_cases();
+    bit [31:0] value;
+    bit        error;
+    bit        taken;
+
+    // The core's copy clears with the core and takes CTRL again once CTRL is
+    // sent after the reset
+    start_case("reset_core_probe_first");
+    apb_write(REG_CTRL, ctrl_word(1), error);
+    wait_quiet(100);
+    core_reset_pulse();
+    wait_core_running();
+    step(60);
+    apb_read(REG_CTRL, value, error);
+    probe_first_order("core reset at rest", 1);
+
+    traffic_on = 1;
+    fork
+      random_traffic(ORDER_BASE + 27'h9000, 16, 10, 20);
+    join_none
+    step(200);
+    flush_command(taken);
+    if (!taken)
+      fail("FLUSH command refused");
+    step(random_range(5, 60));
+    core_reset_pulse();
+    step(random_range(50, 200));
+    stop_traffic();
+    wait_core_running();
+    flush_all();
+    probe_first_order("core reset in a command", 1);
+
+    apb_write(REG_CTRL, ctrl_word(0), error);
+    core_reset_pulse();
+    wait_core_running();
+    step(60);
+    probe_first_order("core reset with PROBE_FIRST 0", 0);
+  endtask
