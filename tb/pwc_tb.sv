// ============================================================================
// pwc_tb.sv  Self-checking top-level testbench of the coalescer
// ============================================================================

`timescale 1ns/1ps

`include "pwc_gate_pkg.sv"

module pwc_tb;

  import pwc_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  real         period_ns     = 1.0;
  real         apb_period_ns = 10.03;
  string       test_name     = "smoke";
  int unsigned seed          = 1;
  longint      watchdog_ns   = 1000000;

  // Minimum reset length of either domain
  localparam real RESET_NS = 50.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core;
  logic         clk_apb;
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

  pwc dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_kind   (fill_req_kind),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_kind         (wb_kind),
    .wb_code         (wb_code),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready),
    .probe_addr      (probe_addr),
    .probe_rsp_valid (probe_rsp_valid),
    .probe_rsp_hit   (probe_rsp_hit),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = 8'h00;

  // --------------------------------------------------------------------------
  // Errors and random numbers
  // --------------------------------------------------------------------------

  pwc_model    model;
  int          errors;
  string       first_error;
  string       current_case = "";
  longint      cycle;
  bit [31:0]   random_state;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 30)
      $display("ERROR %s cycle %0d (%0t): %s", current_case, cycle, $time, message);
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Slightly off 10 ns, so that the phase against clk_core drifts
  initial begin
    clk_apb = 1'b0;
    #(0.37);
    forever #(apb_period_ns / 2.0) clk_apb = ~clk_apb;
  end

  `include "pwc_tb_ports.sv"
  `include "pwc_tb_apb.sv"
  `include "pwc_tb_gates.sv"

  // --------------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------------

  bit    run_finished;
  string figure_failure = "";

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    gate_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0)
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    else if (figure_failure != "")
      $display("BENCH FAIL %s", figure_failure);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and cases
  // --------------------------------------------------------------------------

  // Methods of a class are compiled once, where module tasks would be
  // copied into every caller
  class pwc_tb_runs;
    `include "pwc_tb_lib.sv"
    `include "pwc_tb_cases.sv"
    `include "pwc_tb_sweep.sv"
  endclass

  pwc_tb_runs runs;

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    model        = new();
    errors       = 0;
    first_error  = "";
    rst_core_n   = 1'b1;
    rst_apb_n    = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    show_stalls = $test$plusargs("show_stalls");
    random_state = pwc_ref::mix32(seed ^ 32'h2545f491);
    if (random_state == 0)
      random_state = 1;
    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    runs = new();
    runs.power_on_reset();

    case (test_name)
      "smoke":        runs.run_smoke();
      "workload":     runs.run_workload();
      "probe":        runs.run_probe();
      "flush":        runs.run_flush();
      "tracker_full": runs.run_tracker_full();
      "backpressure": runs.run_backpressure();
      "meta":         runs.run_meta();
      "apb":          runs.run_apb();
      "reset_core":   runs.run_reset_core();
      "reset_apb":    runs.run_reset_apb();
      "reset_both":   runs.run_reset_both();
      "random":       runs.run_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    runs.end_of_test();
    gate_rest();
    finish_run();
  end

endmodule
