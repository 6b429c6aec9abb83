// ============================================================================
// pwc_cdc.sv  Crossings between clk_apb and clk_core, and counters
// ============================================================================

module pwc_cdc (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Core side
  output logic         cfg_compress_en,
  output logic         cfg_full_en,
  output logic         cfg_age_en,
  output logic [7:0]   cfg_age_threshold,
  output logic         cmd_flush,
  input  logic         cmd_done,
  input  logic         count_beat,
  input  logic         count_block,
  input  logic         count_probe,
  input  logic         count_probe_hit,
  input  logic         count_fill,
  input  logic         count_meta_miss,
  input  logic         count_meta_evict,

  // APB side
  input  logic [2:0]   apb_ctrl,
  input  logic [7:0]   apb_age,
  input  logic         apb_cfg_write,
  input  logic         apb_flush,
  output logic         apb_flush_done,
  output logic         apb_flush_abort,
  output logic         apb_core_running,
  input  logic         apb_count_req,
  output logic         apb_count_ack,
  output logic         apb_count_err,
  output logic [223:0] apb_count_data
);

  // ==========================================================================
  // Crossing resets
  // ==========================================================================

  // rst_core_n and rst_apb_n are the pins, each taken into the other domain
  // through its own synchronizer. core_rst_n and apb_rst_n are the domains'
  // own synchronized resets.
  logic apb_reset_in_core_n;
  logic core_reset_in_apb_n;
  logic core_cross_rst_n;
  logic apb_cross_rst_n;

  pwc_reset_sync u_apb_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_in_core_n)
  );

  pwc_reset_sync u_core_reset_apb (
    .clk       (clk_apb),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_in_apb_n)
  );

  // The crossing flops clear from these levels directly, as the
  // synchronizers do, so that a synchronizer and its edge detector always
  // leave reset at the same edge.
  assign core_cross_rst_n = core_rst_n && apb_reset_in_core_n;
  assign apb_cross_rst_n  = apb_rst_n && core_reset_in_apb_n;

  // Counter reset
  logic core_reset_q;

  always_ff @(posedge clk_core) core_reset_q <= !core_rst_n;

  // ==========================================================================
  // Core running, APB side
  // ==========================================================================

  logic core_running_q;

  always_ff @(posedge clk_apb) begin
    core_running_q <= core_reset_in_apb_n;
  end

  assign apb_core_running = core_running_q;

  // ==========================================================================
  // Configuration, APB to core
  // ==========================================================================

  // CTRL and AGE stay in pwc_apb registers, which change only at a write,
  // at least two clk_apb cycles apart. The toggle marks each write, and the
  // first cycle after either reset ends sends the configuration again.
  logic cfg_toggle_apb;
  logic cfg_sent_apb;

  always_ff @(posedge clk_apb) begin
    if (!apb_cross_rst_n) begin
      cfg_toggle_apb <= 1'b0;
      cfg_sent_apb   <= 1'b0;
    end else if (apb_cfg_write || !cfg_sent_apb) begin
      cfg_toggle_apb <= !cfg_toggle_apb;
      cfg_sent_apb   <= 1'b1;
    end
  end

  logic cfg_toggle_core;
  logic cfg_toggle_seen;
  logic cfg_load;

  pwc_sync u_cfg_sync (
    .clk   (clk_core),
    .rst_n (core_cross_rst_n),
    .d     (cfg_toggle_apb),
    .q     (cfg_toggle_core)
  );

  assign cfg_load = cfg_toggle_core != cfg_toggle_seen;

  always_ff @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      cfg_toggle_seen   <= 1'b0;
      cfg_compress_en   <= 1'b1;
      cfg_full_en       <= 1'b1;
      cfg_age_en        <= 1'b0;
      cfg_age_threshold <= 8'h10;
    end else if (cfg_load) begin
      cfg_toggle_seen   <= cfg_toggle_core;
      cfg_compress_en   <= apb_ctrl[0];
      cfg_full_en       <= apb_ctrl[1];
      cfg_age_en        <= apb_ctrl[2];
      cfg_age_threshold <= apb_age;
    end
  end

  // ==========================================================================
  // Flush command, APB to core
  // ==========================================================================

  logic cmd_toggle_apb;
  logic cmd_open_apb;
  logic done_toggle_seen_apb;
  logic done_toggle_apb;
  logic done_arrived;

  logic cmd_toggle_core;
  logic cmd_toggle_seen;
  logic cmd_open_core;
  logic done_toggle_core;
  logic cmd_arrived;

  always_ff @(posedge clk_apb) begin
    if (!apb_cross_rst_n) begin
      cmd_toggle_apb <= 1'b0;
    end else if (apb_flush && core_running_q) begin
      cmd_toggle_apb <= !cmd_toggle_apb;
    end
  end

  pwc_sync u_cmd_sync (
    .clk   (clk_core),
    .rst_n (core_cross_rst_n),
    .d     (cmd_toggle_apb),
    .q     (cmd_toggle_core)
  );

  assign cmd_arrived = cmd_toggle_core != cmd_toggle_seen;

  // A cmd_done with no command open on the core side is dropped, which is
  // how a command that was in progress at an APB reset ends unreported.
  always_ff @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      cmd_toggle_seen  <= 1'b0;
      cmd_open_core    <= 1'b0;
      done_toggle_core <= 1'b0;
      cmd_flush        <= 1'b0;
    end else begin
      cmd_flush <= cmd_arrived;
      if (cmd_arrived) begin
        cmd_toggle_seen <= cmd_toggle_core;
        cmd_open_core   <= 1'b1;
      end else if (cmd_done && cmd_open_core) begin
        cmd_open_core    <= 1'b0;
        done_toggle_core <= !done_toggle_core;
      end
    end
  end

  // ==========================================================================
  // Command end, core to APB
  // ==========================================================================

  pwc_sync u_done_sync (
    .clk   (clk_apb),
    .rst_n (apb_cross_rst_n),
    .d     (done_toggle_core),
    .q     (done_toggle_apb)
  );

  assign done_arrived = done_toggle_apb != done_toggle_seen_apb;

  always_ff @(posedge clk_apb) begin
    if (!apb_cross_rst_n) begin
      done_toggle_seen_apb <= 1'b0;
    end else if (done_arrived) begin
      done_toggle_seen_apb <= done_toggle_apb;
    end
  end

  // The open flag survives a core reset, so the abort is taken from it once
  // core_running_q has fallen.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      cmd_open_apb    <= 1'b0;
      apb_flush_done  <= 1'b0;
      apb_flush_abort <= 1'b0;
    end else begin
      apb_flush_done  <= done_arrived && cmd_open_apb;
      apb_flush_abort <= !core_running_q && (cmd_open_apb || apb_flush);
      if (apb_flush && core_running_q) begin
        cmd_open_apb <= 1'b1;
      end else if (done_arrived || !core_running_q) begin
        cmd_open_apb <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         counter  [COUNTERS];
  logic [31:0]         snapshot [COUNTERS];
  logic                counters_active;
  logic                gated_clk_core;
  logic                snapshot_load;

  always_ff @(posedge clk_core) begin
    if (core_reset_q) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= {count_meta_evict, count_meta_miss, count_fill, count_probe_hit,
                      count_probe, count_block, count_beat};
    end
  end

  assign counters_active = core_reset_q || count_pulse != '0 || snapshot_load;

  pwc_icg u_icg (
    .clk         (clk_core),
    .enable      (counters_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_core)
  );

  always_ff @(posedge gated_clk_core) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_reset_q) begin
        counter[index] <= '0;
      end else if (count_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  always_ff @(posedge gated_clk_core) begin
    if (snapshot_load) begin
      for (int index = 0; index < COUNTERS; index++) begin
        snapshot[index] <= counter[index];
      end
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count_data
    assign apb_count_data[32 * index +: 32] = snapshot[index];
  end

  // ==========================================================================
  // Counter snapshot, request and acknowledge
  // ==========================================================================

  logic req_toggle_apb;
  logic req_pending_apb;
  logic ack_toggle_seen_apb;
  logic ack_toggle_apb;
  logic ack_arrived;

  logic req_toggle_core;
  logic req_toggle_seen;
  logic ack_toggle_core;

  always_ff @(posedge clk_apb) begin
    if (!apb_cross_rst_n) begin
      req_toggle_apb      <= 1'b0;
      ack_toggle_seen_apb <= 1'b0;
    end else begin
      if (ack_arrived) begin
        ack_toggle_seen_apb <= ack_toggle_apb;
      end
      if (apb_count_req) begin
        req_toggle_apb <= !req_toggle_apb;
      end
    end
  end

  pwc_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (core_cross_rst_n),
    .d     (req_toggle_apb),
    .q     (req_toggle_core)
  );

  assign snapshot_load = req_toggle_core != req_toggle_seen;

  always_ff @(posedge clk_core) begin
    if (!core_cross_rst_n) begin
      req_toggle_seen <= 1'b0;
      ack_toggle_core <= 1'b0;
    end else if (snapshot_load) begin
      req_toggle_seen <= req_toggle_core;
      ack_toggle_core <= !ack_toggle_core;
    end
  end

  pwc_sync u_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_cross_rst_n),
    .d     (ack_toggle_core),
    .q     (ack_toggle_apb)
  );

  assign ack_arrived = ack_toggle_apb != ack_toggle_seen_apb;

  // A read that a core reset interrupts ends with an error. The pending flag
  // survives the core reset for that reason.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      req_pending_apb <= 1'b0;
      apb_count_ack   <= 1'b0;
      apb_count_err   <= 1'b0;
    end else begin
      apb_count_ack <= ack_arrived && req_pending_apb;
      apb_count_err <= !core_running_q && req_pending_apb;
      if (apb_count_req) begin
        req_pending_apb <= 1'b1;
      end else if (ack_arrived || !core_running_q) begin
        req_pending_apb <= 1'b0;
      end
    end
  end

endmodule
