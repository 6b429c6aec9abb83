// ============================================================================
// xprop_tb.sv  Control outputs known after each reset, four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 0.5;
  localparam real APB_HALF  = 5.0;
  localparam int  RESET_NS  = 50;

  // Ports of the design
  logic         clk_core = 1'b0;
  logic         clk_apb  = 1'b0;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [30:0]  wr_addr;
  logic [127:0] wr_data;
  logic [15:0]  wr_mask;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [26:0]  fill_req_addr;
  logic         fill_req_kind;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         fill_last;
  logic         wb_valid;
  logic         wb_ready;
  logic [26:0]  wb_addr;
  logic         wb_kind;
  logic [3:0]   wb_code;
  logic [127:0] wb_data;
  logic         wb_last;
  logic         probe_valid;
  logic         probe_ready;
  logic [26:0]  probe_addr;
  logic         probe_rsp_valid;
  logic         probe_rsp_hit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pwc dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF)  clk_apb  = ~clk_apb;

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // A domain's outputs are judged in every cycle from the end of its first
  // reset on, except while its reset input is low.
  // PROBE_FIRST adds CTRL's read data at each CTRL read, and the core copy
  // of CTRL bit 3 with the turn that it clears, for release 1.3.1.
`ifdef PROBE_FIRST
  localparam int OUTPUTS = 14;
  string names [OUTPUTS] = '{"wr_ready", "fill_req_valid", "fill_ready", "wb_valid", "probe_ready",
                             "probe_rsp_valid", "wb_last", "fill_req_kind", "wb_kind",
                             "apb_pready", "apb_pslverr", "apb_prdata CTRL", "cfg_probe_first",
                             "command_turn_q"};
`else
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"wr_ready", "fill_req_valid", "fill_ready", "wb_valid", "probe_ready",
                             "probe_rsp_valid", "wb_last", "fill_req_kind", "wb_kind",
                             "apb_pready", "apb_pslverr"};
`endif
  int    unknown [OUTPUTS];
  int    samples [OUTPUTS];
  bit    core_judged = 1'b0;
  bit    apb_judged  = 1'b0;

  function automatic logic core_output(int index);
    case (index)
      0:       return wr_ready;
      1:       return fill_req_valid;
      2:       return fill_ready;
      3:       return wb_valid;
      4:       return probe_ready;
      5:       return probe_rsp_valid;
      6:       return wb_last;
      7:       return fill_req_kind;
      default: return wb_kind;
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (core_judged && rst_core_n === 1'b1) begin
      for (int index = 0; index < 9; index++) begin
        samples[index]++;
        if ($isunknown(core_output(index))) begin
          if (unknown[index] == 0) begin
            $display("%t: %s unknown", $realtime, names[index]);
          end
          unknown[index]++;
        end
      end
    end
  end

  always @(negedge clk_apb) begin
    if (apb_judged && rst_apb_n === 1'b1) begin
      samples[9]++;
      samples[10]++;
      if ($isunknown(apb_pready)) begin
        if (unknown[9] == 0) $display("%t: apb_pready unknown", $realtime);
        unknown[9]++;
      end
      if ($isunknown(apb_pslverr)) begin
        if (unknown[10] == 0) $display("%t: apb_pslverr unknown", $realtime);
        unknown[10]++;
      end
    end
  end

`ifdef PROBE_FIRST
  always @(negedge clk_apb) begin
    if (apb_judged && rst_apb_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
        && apb_pwrite === 1'b0 && apb_paddr === 12'h000) begin
      samples[11]++;
      if ($isunknown(apb_prdata)) begin
        if (unknown[11] == 0) $display("%t: apb_prdata of a CTRL read unknown", $realtime);
        unknown[11]++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (core_judged && rst_core_n === 1'b1) begin
      samples[12]++;
      samples[13]++;
      if ($isunknown(dut.u_cdc.cfg_probe_first)) begin
        if (unknown[12] == 0) $display("%t: cfg_probe_first unknown", $realtime);
        unknown[12]++;
      end
      if ($isunknown(dut.u_tracker.command_turn_q)) begin
        if (unknown[13] == 0) $display("%t: command_turn_q unknown", $realtime);
        unknown[13]++;
      end
    end
  end

`endif
  // Transfers, to show that the traffic ran
  int beats = 0;
  int fills = 0;
  int writebacks = 0;
  int responses = 0;

  always @(posedge clk_core) begin
    beats      += wr_valid === 1'b1 && wr_ready === 1'b1;
    fills      += fill_req_valid === 1'b1 && fill_req_ready === 1'b1;
    writebacks += wb_valid === 1'b1 && wb_ready === 1'b1;
    responses  += probe_rsp_valid === 1'b1;
  end

  // ==========================================================================
  // Slice side: fill beats, writeback always ready
  // ==========================================================================
  // Fill data starts 4 cycles after a request is taken, one beat a cycle.
  logic [4:0] fill_left = '0;
  logic [2:0] fill_wait = '0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill_left <= '0;
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        fill_left <= fill_req_kind ? 5'd1 : 5'd16;
        fill_wait <= 3'd4;
      end else if (fill_wait != 0) begin
        fill_wait <= fill_wait - 1'b1;
      end
      if (fill_valid && fill_ready) begin
        fill_left <= fill_left - 1'b1;
      end
      fill_valid <= fill_left != 0 && fill_wait <= 1 && !(fill_valid && fill_ready && fill_left == 1);
      fill_last  <= fill_left == 1 || (fill_left == 2 && fill_valid && fill_ready);
      fill_data  <= {4{$urandom()}};
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic void report();
    int passed;
    int total;
    passed = 0;
    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s: %0d samples, %0d unknown", names[index], samples[index], unknown[index]);
      total += unknown[index];
      if (unknown[index] == 0 && samples[index] > 0) begin
        passed++;
      end
    end
    $display("traffic: %0d beats, %0d fill requests, %0d writeback beats, %0d probe responses",
             beats, fills, writebacks, responses);
    $display("FIGURE xprop_unknown_control_samples %0d", total);
    $display("xprop: %0d passed, %0d failed", passed, OUTPUTS - passed);
    if (passed != OUTPUTS) begin
      $error("a control output is unknown after reset");
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic write_beat(logic [30:0] address, logic [15:0] mask);
    int waited;
    @(posedge clk_core);
    wr_valid <= 1'b1;
    wr_addr  <= address;
    wr_mask  <= mask;
    wr_data  <= {4{$urandom()}};
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(wr_ready === 1'b1) && rst_core_n && waited < 256);
    wr_valid <= 1'b0;
  endtask

  task automatic probe(logic [26:0] block);
    int waited;
    @(posedge clk_core);
    probe_valid <= 1'b1;
    probe_addr  <= block;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(probe_ready === 1'b1) && rst_core_n && waited < 256);
    probe_valid <= 1'b0;
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (!(apb_pready === 1'b1) && waited < 64 && rst_apb_n);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic traffic(int seed);
    // Partial beats to one block, a full block, then a probe of the first
    for (int beat = 0; beat < 4; beat++) begin
      write_beat({20'(seed), 7'd1, 4'(beat)}, 16'h0f0f);
    end
    for (int beat = 0; beat < 16; beat++) begin
      write_beat({20'(seed), 7'd2, 4'(beat)}, 16'hffff);
    end
    probe({20'(seed), 7'd1});
    core_cycles(8);
  endtask

  initial begin
    // Inputs known, registers and memories unknown
    {wr_valid, wr_addr, wr_data, wr_mask} = '0;
    {fill_req_ready, fill_data} = '0;
    {fill_valid, fill_last} = '0;
    wb_ready = 1'b1;
    fill_req_ready = 1'b1;
    {probe_valid, probe_addr} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {scan_en, scan_mode, scan_in} = '0;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;

    // Both resets from power-up, core released first
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_judged = 1'b1;
    #(3 * APB_HALF);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_judged = 1'b1;

    // Traffic and registers
    core_cycles(16);
    fork
      traffic(1);
      begin
`ifdef PROBE_FIRST
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b1, 12'h000, 32'hb);
        apb_access(1'b0, 12'h000, 32'h0);
`endif
        apb_access(1'b1, 12'h000, 32'h3);
        apb_access(1'b0, 12'h00c, 32'h0);
        apb_access(1'b0, 12'h010, 32'h0);
      end
    join
    core_cycles(64);

    // Core reset alone in mid-traffic, with a write waiting at release
    fork
      traffic(2);
      begin
        core_cycles(6);
        rst_core_n = 1'b0;
        #(RESET_NS);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    write_beat({20'd3, 7'd1, 4'd0}, 16'hffff);
    core_cycles(64);
`ifdef PROBE_FIRST
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h000, 32'hb);
    core_cycles(32);
`endif

    // Register reset alone during an access
    fork
      apb_access(1'b1, 12'h004, 32'h20);
      begin
        @(posedge clk_apb);
        rst_apb_n = 1'b0;
        #(RESET_NS);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
    join
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h008, 32'h1);
    core_cycles(64);

    // Both resets overlapping, register reset released first
    rst_core_n = 1'b0;
    #7;
    rst_apb_n = 1'b0;
    #(RESET_NS);
    rst_apb_n = 1'b1;
    #13;
    rst_core_n = 1'b1;
    fork
      traffic(4);
      apb_access(1'b0, 12'h00c, 32'h0);
    join
    core_cycles(64);
`ifdef PROBE_FIRST
    apb_access(1'b0, 12'h000, 32'h0);
`endif

    report();
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    report();
    $fatal(1, "xprop bench did not finish");
  end

endmodule
