// ============================================================================
// pwc_intake.sv  Write port registers and beat queue
// ============================================================================

module pwc_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write port
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [30:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_mask,

  // Queue head to I1
  output logic         head_valid,
  output logic [30:0]  head_addr,
  input  logic         head_take,

  // Oldest beat, written in I2
  input  logic         release_beat,
  output logic [127:0] release_data,
  output logic [15:0]  release_mask,
  output logic         release_probe_mark,
  output logic         release_command_mark,

  // Probe compare in P1
  input  logic         probe_valid,
  input  logic [26:0]  probe_addr,
  output logic         probe_match,

  // Flush command
  input  logic         cmd_flush,
  output logic         command_marks,

  output logic         count_beat
);

  localparam int SLOTS = 8;

  // ==========================================================================
  // Unit reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         ready_q;
  logic         accept;
  logic         port_valid_q;
  logic [30:0]  port_addr_q;
  logic [127:0] port_data_q;
  logic [15:0]  port_mask_q;

  // The port stops accepting in the cycle the reset asserts
  assign wr_ready = ready_q && rst_n;
  assign accept   = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_addr_q <= wr_addr;
    port_data_q <= wr_data;
    port_mask_q <= wr_mask;
  end

  assign count_beat = port_valid_q;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // The queue holds each beat until I2 writes it, so the probe compare of the
  // slots also covers the beats in I1 and I2.
  logic [3:0]             tail_q;
  logic [3:0]             issue_q;
  logic [3:0]             oldest_q;
  logic [3:0]             occupancy;
  logic [SLOTS-1:0]       slot_valid_q;
  logic [SLOTS-1:0]       probe_mark_q;
  logic [SLOTS-1:0]       command_mark_q;
  logic [SLOTS-1:0][30:0] slot_addr_q;
  logic [SLOTS-1:0][127:0] slot_data_q;
  logic [SLOTS-1:0][15:0] slot_mask_q;
  logic                   queue_clk;

  assign occupancy = tail_q - oldest_q;

  // Two free slots stay behind a falling wr_ready for the beats in flight
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 5'(occupancy) + 5'(port_valid_q) + 5'(wr_ready) < 5'(SLOTS);
    end
  end

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (port_valid_q),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (port_valid_q) begin
      slot_addr_q[tail_q[2:0]] <= port_addr_q;
      slot_data_q[tail_q[2:0]] <= port_data_q;
      slot_mask_q[tail_q[2:0]] <= port_mask_q;
    end
  end

  // Probe compare of every held beat
  logic [SLOTS-1:0] probe_hits;
  logic [SLOTS-1:0] probe_mark_now;
  logic [SLOTS-1:0] command_mark_now;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      probe_hits[slot] = probe_valid && slot_valid_q[slot] && slot_addr_q[slot][30:4] == probe_addr;
    end
  end

  assign probe_match      = |probe_hits;
  assign probe_mark_now   = probe_mark_q | probe_hits;
  assign command_mark_now = command_mark_q | (slot_valid_q & {SLOTS{cmd_flush}});
  assign command_marks    = |command_mark_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tail_q         <= '0;
      issue_q        <= '0;
      oldest_q       <= '0;
      slot_valid_q   <= '0;
      probe_mark_q   <= '0;
      command_mark_q <= '0;
    end else begin
      probe_mark_q   <= probe_mark_now;
      command_mark_q <= command_mark_now;
      if (release_beat) begin
        oldest_q                     <= oldest_q + 4'd1;
        slot_valid_q[oldest_q[2:0]]   <= 1'b0;
        probe_mark_q[oldest_q[2:0]]   <= 1'b0;
        command_mark_q[oldest_q[2:0]] <= 1'b0;
      end
      if (head_take) begin
        issue_q <= issue_q + 4'd1;
      end
      // A beat taken before the command reached the core is covered by it
      if (port_valid_q) begin
        tail_q                      <= tail_q + 4'd1;
        slot_valid_q[tail_q[2:0]]   <= 1'b1;
        probe_mark_q[tail_q[2:0]]   <= 1'b0;
        command_mark_q[tail_q[2:0]] <= cmd_flush;
      end
    end
  end

  assign head_valid = issue_q != tail_q;
  assign head_addr  = slot_addr_q[issue_q[2:0]];

  assign release_data         = slot_data_q[oldest_q[2:0]];
  assign release_mask         = slot_mask_q[oldest_q[2:0]];
  assign release_probe_mark   = probe_mark_now[oldest_q[2:0]];
  assign release_command_mark = command_mark_now[oldest_q[2:0]];

endmodule
