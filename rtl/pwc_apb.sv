// ============================================================================
// pwc_apb.sv  APB3 register slave
// ============================================================================

module pwc_apb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  // Register bits above 7 ignore writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [2:0]   apb_ctrl,
  output logic [7:0]   apb_age,
  output logic         apb_cfg_write,
  output logic         apb_flush,
  input  logic         apb_flush_done,
  input  logic         apb_flush_abort,
  input  logic         apb_core_running,
  output logic         apb_count_req,
  input  logic         apb_count_ack,
  input  logic         apb_count_err,
  input  logic [223:0] apb_count_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_CTRL   = 10'h000;
  localparam logic [9:0] WORD_AGE    = 10'h001;
  localparam logic [9:0] WORD_FLUSH  = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_BEATS  = 10'h004;
  localparam logic [9:0] WORD_LAST   = 10'h00A;

  localparam logic [2:0] CTRL_RESET  = 3'b011;
  localparam logic [7:0] AGE_RESET   = 8'h10;

  logic reset_q;
  logic gated_clk;

  always_ff @(posedge clk) reset_q <= !rst_n;

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (apb_psel || reset_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word;
  logic       aligned;
  logic       is_ctrl;
  logic       is_age;
  logic       is_flush;
  logic       is_status;
  logic       is_counter;
  logic       defined;
  logic       decide;
  logic       access_end;
  logic       busy_q;
  logic       aborted_q;
  logic       pready_q;
  logic       pslverr_q;
  logic       waiting_q;
  logic       write_ctrl_q;
  logic       write_age_q;
  logic       issue_flush_q;
  logic [2:0] counter_index_q;
  logic [2:0] ctrl_q;
  logic [7:0] age_q;
  logic [31:0] prdata_q;

  assign word       = apb_paddr[11:2];
  assign aligned    = apb_paddr[1:0] == 2'b00;
  assign is_ctrl    = aligned && word == WORD_CTRL;
  assign is_age     = aligned && word == WORD_AGE;
  assign is_flush   = aligned && word == WORD_FLUSH;
  assign is_status  = aligned && word == WORD_STATUS;
  assign is_counter = aligned && word >= WORD_BEATS && word <= WORD_LAST;
  assign defined    = is_ctrl || is_age || is_flush || is_status || is_counter;

  // The slave decides at the edge that ends the setup phase, so every
  // register but the counters answers in the first access cycle. A setup
  // phase lost to the last reset cycle is decided in the access phase.
  assign decide     = apb_psel && !pready_q && !waiting_q;
  assign access_end = apb_psel && apb_penable && pready_q;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  logic flush_refused;
  logic counter_refused;

  assign flush_refused   = busy_q || !apb_core_running;
  assign counter_refused = !apb_core_running;

  assign apb_count_req = decide && !apb_pwrite && is_counter && !counter_refused;

  // These flops clear from rst_n itself rather than the reset register, so
  // an access that starts in the first cycle after the reset still ends in
  // its first access cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
      waiting_q     <= 1'b0;
      write_ctrl_q  <= 1'b0;
      write_age_q   <= 1'b0;
      issue_flush_q <= 1'b0;
    end else if (decide) begin
      if (apb_count_req) begin
        waiting_q <= 1'b1;
      end else begin
        pready_q  <= 1'b1;
        pslverr_q <= !defined || (is_flush && apb_pwrite && flush_refused) || (is_counter && counter_refused);
      end
      write_ctrl_q  <= apb_pwrite && is_ctrl;
      write_age_q   <= apb_pwrite && is_age;
      issue_flush_q <= apb_pwrite && is_flush && !flush_refused && apb_pwdata[0];
    end else if (waiting_q) begin
      if (apb_count_err || apb_count_ack) begin
        waiting_q <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= apb_count_err;
      end
    end else if (access_end) begin
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
      write_ctrl_q  <= 1'b0;
      write_age_q   <= 1'b0;
      issue_flush_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0]  status_word;
  logic [31:0]  counter_word;
  logic [255:0] counter_words;

  // Padded to eight words so that no index reads past the snapshot
  assign counter_words = {32'd0, apb_count_data};
  assign status_word   = {29'd0, aborted_q, !apb_core_running, busy_q};
  assign counter_word  = counter_words[32 * counter_index_q +: 32];

  // The counter snapshot is held in the core domain until the next request,
  // and apb_count_ack comes from its synchronizer, so it is sampled here.
  always_ff @(posedge gated_clk) begin
    if (decide) begin
      counter_index_q <= 3'(word - WORD_BEATS);
      prdata_q        <= '0;
      if (!apb_pwrite && is_ctrl) begin
        prdata_q <= {29'd0, ctrl_q};
      end
      if (!apb_pwrite && is_age) begin
        prdata_q <= {24'd0, age_q};
      end
      if (!apb_pwrite && is_status) begin
        prdata_q <= status_word;
      end
    end else if (waiting_q && apb_count_ack && !apb_count_err) begin
      prdata_q <= counter_word;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q && rst_n;
  assign apb_pslverr = pslverr_q;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      ctrl_q <= CTRL_RESET;
      age_q  <= AGE_RESET;
    end else if (access_end && write_ctrl_q) begin
      ctrl_q <= apb_pwdata[2:0];
    end else if (access_end && write_age_q) begin
      age_q <= apb_pwdata[7:0];
    end
  end

  assign apb_ctrl      = ctrl_q;
  assign apb_age       = age_q;
  assign apb_cfg_write = access_end && (write_ctrl_q || write_age_q);

  // ==========================================================================
  // Flush status
  // ==========================================================================

  assign apb_flush = access_end && issue_flush_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy_q    <= 1'b0;
      aborted_q <= 1'b0;
    end else if (apb_flush) begin
      busy_q    <= 1'b1;
      aborted_q <= 1'b0;
    end else if (apb_flush_abort) begin
      busy_q    <= 1'b0;
      aborted_q <= 1'b1;
    end else if (apb_flush_done) begin
      busy_q <= 1'b0;
    end
  end

endmodule
