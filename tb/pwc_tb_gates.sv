// ============================================================================
// pwc_tb_gates.sv  Idle units for the clock gate checkers
// ============================================================================

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Core edges after rst_core_n rises before the units' reset registers
  // have cleared, and before the metadata tag sweep has ended
  localparam int GATE_RESET_EDGES = 8;
  localparam int GATE_SWEEP_EDGES = 256 + 16;

  // Cycles without a transfer after which no flush is in progress. A fully
  // covered block runs about 22 cycles from its selection to its first
  // writeback beat with no transfer on any link.
  localparam int GATE_QUIET = 64;

  // A code update may still wait in the metadata cache for this many cycles
  // after the last block packet: four queued, one in the flush engine and
  // one in progress, seven cycles each when they hit.
  localparam int GATE_META_LAG = 64;

  // CTRL.AGE_EN reaches the core within 8 clk_core and 3 clk_apb cycles
  localparam int GATE_AGE_LAG = 100;

  // A counter read loads the snapshot while it is selected
  localparam int GATE_COUNT_LAG = 16;

  // clk_apb edges after rst_apb_n rises before the register unit's reset
  // register has cleared
  localparam int GATE_APB_EDGES = 4;

  // --------------------------------------------------------------------------
  // Work seen at the ports
  // --------------------------------------------------------------------------

  // The checkers are bound in only by tb/pwc_gates.f, because the sign-off
  // bench may not reach into the design. Runs with them give +gate_checks.
  bit          gate_checks;

  initial gate_checks = $test$plusargs("gate_checks");

  bit          gate_held [int unsigned];
  bit          gate_reset_seen;
  bit          gate_meta_known = 1;
  bit          gate_write_last;
  longint      gate_cycle;
  longint      gate_core_running;
  longint      gate_apb_running;
  longint      gate_link_cycle  = -1000;
  longint      gate_block_cycle = -1000;
  longint      gate_line_cycle  = -1000;
  longint      gate_count_cycle = -1000;
  longint      gate_age_cycle   = -1000;
  int          gate_flushes_seen;

  always @(negedge rst_core_n) begin
    gate_reset_seen = 1;
    gate_held.delete();
    gate_meta_known = 1;
  end

  // A flush command that an APB reset leaves running still cleans the
  // metadata cache, which the register side no longer reports, so the
  // cache counts as busy until a command ends or the core resets.
  always @(negedge rst_apb_n) begin
    gate_meta_known = 0;
  end

  always @(posedge clk_core) begin : gate_core_edge
    bit running;
    bit link;

    gate_cycle++;
    running = (rst_core_n === 1'b1);
    gate_core_running = running ? gate_core_running + 1 : 0;

    // Idle edges that the checkers held to the flags
    for (int gate = 0; gate < pwc_gate_pkg::GATE_BANK0; gate++)
      if (gate != pwc_gate_pkg::GATE_APB && pwc_gate_pkg::armed && pwc_gate_pkg::idle[gate])
        pwc_gate_pkg::idle_edges[gate]++;

    gate_write_last = running && wr_valid === 1'b1 && wr_ready === 1'b1;
    if (gate_write_last)
      gate_held[wr_addr[30:4]] = 1;

    // A beat in the link registers or a fill owed is work in progress
    link = gate_write_last
        || wb_valid === 1'b1
        || fill_req_valid === 1'b1
        || fill_busy
        || (probe_valid === 1'b1 && probe_ready === 1'b1)
        || (fill_valid === 1'b1 && fill_ready === 1'b1)
        || probe_rsp_valid === 1'b1;
    if (link)
      gate_link_cycle = gate_cycle;
    if (wb_valid === 1'b1 && wb_ready === 1'b1 && wb_kind === 1'b0 && wb_last === 1'b1)
      gate_block_cycle = gate_cycle;
    if ((wb_valid === 1'b1 && wb_ready === 1'b1 && wb_kind === 1'b1) ||
        (fill_req_valid === 1'b1 && fill_req_ready === 1'b1 && fill_req_kind === 1'b1) ||
        (fill_valid === 1'b1 && fill_ready === 1'b1))
      gate_line_cycle = gate_cycle;
    if (apb_psel === 1'b1 && apb_pwrite === 1'b0 && is_register(apb_paddr) && apb_paddr >= REG_BEATS)
      gate_count_cycle = gate_cycle;
  end

  // --------------------------------------------------------------------------
  // Idle flags for the coming edge
  // --------------------------------------------------------------------------

  // Set between edges, after the bench has applied the last edge's
  // transfers to the model
  always @(negedge clk_core) begin : gate_core_flags
    int unsigned written [$];
    bit          running;
    bit          drained;
    bit          meta_idle;

    if (!pwc_gate_pkg::armed && gate_reset_seen && gate_core_running > GATE_RESET_EDGES &&
        gate_apb_running > GATE_APB_EDGES)
      pwc_gate_pkg::armed = 1;

    if (flush_done_count != gate_flushes_seen) begin
      gate_flushes_seen = flush_done_count;
      gate_meta_known   = 1;
    end

    if (ctrl_value[CTRL_AGE_EN])
      gate_age_cycle = gate_cycle;

    // A block stays held while the model is unsure whether a later copy of
    // it is still to leave, as after a beat that changed no byte
    foreach (gate_held[addr])
      if (model.must_miss(addr))
        written.push_back(addr);
    foreach (written[index])
      gate_held.delete(written[index]);

    running   = gate_core_running > GATE_RESET_EDGES;
    drained   = running && !flush_open && gate_cycle - gate_link_cycle >= GATE_QUIET
             && (gate_held.size() == 0 || gate_cycle - gate_age_cycle >= GATE_AGE_LAG);
    meta_idle = drained && gate_meta_known
             && gate_core_running > GATE_SWEEP_EDGES
             && gate_cycle - gate_block_cycle >= GATE_META_LAG
             && gate_cycle - gate_line_cycle >= 8;

    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_INTAKE]  = running && !gate_write_last;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_TRACKER] = drained;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_STAGING] = drained;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_ENCODER] = drained;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_WB]      = drained;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_FLUSH]   = drained;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_META]    = meta_idle;
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_CDC]     = meta_idle && gate_cycle - gate_link_cycle >= 4
                                                   && gate_cycle - gate_count_cycle >= GATE_COUNT_LAG;

    gate_take_faults();
  end

  // The register unit works while an access is selected and while its
  // reset register is set, up to the third clk_apb edge after release
  always @(posedge clk_apb) begin : gate_apb_edge
    if (pwc_gate_pkg::armed && pwc_gate_pkg::idle[pwc_gate_pkg::GATE_APB])
      pwc_gate_pkg::idle_edges[pwc_gate_pkg::GATE_APB]++;
    gate_apb_running = (rst_apb_n === 1'b1) ? gate_apb_running + 1 : 0;
  end

  always @(negedge clk_apb) begin : gate_apb_flags
    pwc_gate_pkg::idle[pwc_gate_pkg::GATE_APB] = gate_apb_running >= GATE_APB_EDGES && apb_psel === 1'b0;
  end

  // --------------------------------------------------------------------------
  // Faults and the end of a run
  // --------------------------------------------------------------------------

  // After the final flush every unit must come to rest for a while, so that
  // each run checks every unit's gate while it is idle
  localparam int GATE_REST_CORE  = 16;
  localparam int GATE_REST_APB   = 2;
  localparam int GATE_REST_LIMIT = 2000;

  task automatic gate_rest();
    longint start [pwc_gate_pkg::GATE_BANK0];
    bit     rested;
    string  busy;
    int     waited;

    if (!gate_checks)
      return;
    for (int gate = 0; gate < pwc_gate_pkg::GATE_BANK0; gate++)
      start[gate] = pwc_gate_pkg::idle_edges[gate];
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      rested = 1;
      busy   = "";
      for (int gate = 0; gate < pwc_gate_pkg::GATE_BANK0; gate++) begin
        if (pwc_gate_pkg::idle_edges[gate] - start[gate] <
            ((gate == pwc_gate_pkg::GATE_APB) ? GATE_REST_APB : GATE_REST_CORE)) begin
          rested = 0;
          busy   = {busy, " ", pwc_gate_pkg::gate_path(gate)};
        end
      end
    end while (!rested && waited < GATE_REST_LIMIT);
    if (!rested)
      fail($sformatf("units not at rest %0d cycles after the final flush:%s", GATE_REST_LIMIT, busy));
  endtask

  function automatic void gate_take_faults();
    while (pwc_gate_pkg::faults.size() > 0)
      fail(pwc_gate_pkg::faults.pop_front());
  endfunction

  // Every gate and staging macro must have a checker, and every unit must
  // have been idle at some edge, or its gate went unchecked
  function automatic void gate_summary();
    string line;
    gate_take_faults();
    if (!gate_checks)
      return;
    for (int gate = 0; gate < pwc_gate_pkg::GATES; gate++)
      if (pwc_gate_pkg::gate_attached[gate] != 1)
        fail($sformatf("bench: clock gate %s found %0d times in the design", pwc_gate_pkg::gate_path(gate),
                       pwc_gate_pkg::gate_attached[gate]));
    for (int bank = 0; bank < pwc_gate_pkg::BANKS; bank++) begin
      if (pwc_gate_pkg::macro_attached[bank] != 2)
        fail($sformatf("bench: %0d staging data macros of bank %0d found, expected 2", pwc_gate_pkg::macro_attached[bank],
                       bank));
      else if (pwc_gate_pkg::macro_edges[bank] == 0)
        fail($sformatf("bench: bank %0d clock never rose", bank));
    end
    line = "NOTE gated clock idle edges checked:";
    for (int gate = 0; gate < pwc_gate_pkg::GATE_BANK0; gate++) begin
      line = {line, $sformatf(" %s %0d", pwc_gate_pkg::gate_path(gate), pwc_gate_pkg::idle_edges[gate])};
      if (pwc_gate_pkg::idle_edges[gate] == 0)
        fail($sformatf("bench: the unit of %s was never idle, so its clock gate went unchecked",
                       pwc_gate_pkg::gate_path(gate)));
    end
    $display("%s", line);
    if (pwc_gate_pkg::fault_total > 30)
      $display("NOTE %0d clock gate faults, the first 30 reported", pwc_gate_pkg::fault_total);
  endfunction
