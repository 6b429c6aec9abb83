// ============================================================================
// pwc_tracker.sv  Pending-block tracker with write and probe lookups
// ============================================================================

module pwc_tracker #(
  parameter int ENTRIES = 35
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration
  input  logic         cfg_full_en,
  input  logic         cfg_age_en,
  input  logic [7:0]   cfg_age_threshold,

  // Queue head to I1
  input  logic         head_valid,
  input  logic [30:0]  head_addr,
  output logic         head_take,

  // Oldest queued beat, written in I2
  output logic         release_beat,
  input  logic [15:0]  release_mask,
  input  logic         release_probe_mark,
  input  logic         release_command_mark,

  // I2 at the banks
  output logic         i2_request,
  output logic [1:0]   i2_bank,
  output logic [5:0]   i2_entry,
  output logic [3:0]   i2_beat,
  output logic         i2_read,
  input  logic         i2_grant,
  output logic [3:0]   i2_next_banks,

  // Full flag after I3
  input  logic         full_valid,
  input  logic [5:0]   full_entry,
  input  logic [3:0]   full_beat,
  input  logic         full_value,

  // Probe port
  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [26:0]  probe_addr,
  output logic         probe_rsp_valid,
  output logic         probe_rsp_hit,

  // Probe compare of the queue
  output logic         queue_probe_valid,
  output logic [26:0]  queue_probe_addr,
  input  logic         queue_probe_match,

  // Flush command
  input  logic         cmd_flush,
  output logic         entry_commands,

  // Selection for the flush engine
  output logic         sel_valid,
  output logic [5:0]   sel_entry,
  output logic [26:0]  sel_addr,
  output logic [15:0]  sel_touched,
  output logic [15:0]  sel_full,
  output logic         sel_drained,
  input  logic         sel_take,

  // Last writeback beat accepted
  input  logic         free_valid,
  input  logic [5:0]   free_entry,

  output logic         count_probe,
  output logic         count_probe_hit
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Entries kept free or flushing ahead of allocation
  localparam int SPARE      = 5;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // Bit of the age matrix that holds "i is older than j", for i < j
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        index = index | 6'(entry);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Unit reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0]        flushing_q;
  logic [ENTRIES-1:0][26:0]  tag_q;
  logic [ENTRIES-1:0][15:0]  touched_q;
  logic [ENTRIES-1:0][15:0]  full_q;
  logic [ENTRIES-1:0]        probe_request_q;
  logic [ENTRIES-1:0]        command_request_q;
  logic [ENTRIES-1:0]        command_pending_q;
  logic [ENTRIES-1:0][7:0]   age_q;
  logic [PAIRS-1:0]          older_q;
  logic [ENTRIES-1:0]        collecting;

  assign collecting     = valid_q & ~flushing_q;
  assign entry_commands = |command_pending_q;

  function automatic logic older(input int i, input int j);
    if (i < j) begin
      return older_q[pair_index(i, j)];
    end
    return !older_q[pair_index(j, i)];
  endfunction

  // ==========================================================================
  // Write lookup
  // ==========================================================================

  logic               i1_valid_q;
  logic [30:0]        i1_addr_q;
  logic               i1_advance;
  logic [ENTRIES-1:0] i1_hit;
  logic               i2_valid_q;
  logic [30:0]        i2_addr_q;
  logic [ENTRIES-1:0] i2_hit_q;
  logic               i2_miss;
  logic [ENTRIES-1:0] i2_target;
  logic               i2_fire;
  logic [ENTRIES-1:0] free_onehot_q;
  logic               free_any_q;
  logic               full_wait_q;
  logic [15:0]        target_touched;
  logic               i3_valid_q;
  logic [ENTRIES-1:0] i3_onehot_q;

  assign i2_miss   = !(|i2_hit_q);
  assign i2_target = i2_miss ? free_onehot_q : i2_hit_q;

  always_comb begin
    target_touched = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (i2_hit_q[entry]) begin
        target_touched = target_touched | touched_q[entry];
      end
    end
  end

  // A new entry's beat or a full mask needs no read
  assign i2_request   = i2_valid_q && (!i2_miss || free_any_q);
  assign i2_bank      = i2_addr_q[1:0];
  assign i2_beat      = i2_addr_q[3:0];
  assign i2_entry     = encode(i2_target);
  assign i2_read      = !i2_miss && target_touched[i2_addr_q[3:0]] && !(&release_mask);
  assign i2_fire      = i2_request && i2_grant;
  assign release_beat = i2_fire;

  assign i1_advance = i1_valid_q && (!i2_valid_q || i2_fire);

  assign head_take  = head_valid && (!i1_valid_q || i1_advance);

  // Banks that the intake can claim at the next edge, from registers only.
  // A beat that waited for a free entry in the last cycle is left out.
  logic i2_active;

  assign i2_active = i2_valid_q && !full_wait_q;

  always_comb begin
    i2_next_banks = '0;
    if (i2_active) begin
      i2_next_banks[i2_addr_q[1:0]] = 1'b1;
    end
    if (i1_valid_q && (i2_active || !i2_valid_q)) begin
      i2_next_banks[i1_addr_q[1:0]] = 1'b1;
    end
  end

  // I1 compares collecting entries and the entry that I2 allocates now
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      i1_hit[entry] = collecting[entry] && tag_q[entry] == i1_addr_q[30:4];
    end
    if (i2_fire && i2_miss && i2_addr_q[30:4] == i1_addr_q[30:4]) begin
      i1_hit = i1_hit | free_onehot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      i1_valid_q  <= 1'b0;
      i2_valid_q  <= 1'b0;
      i3_valid_q  <= 1'b0;
      full_wait_q <= 1'b0;
    end else begin
      if (head_take) begin
        i1_valid_q <= 1'b1;
      end else if (i1_advance) begin
        i1_valid_q <= 1'b0;
      end
      if (i1_advance) begin
        i2_valid_q <= 1'b1;
      end else if (i2_fire) begin
        i2_valid_q <= 1'b0;
      end
      i3_valid_q  <= i2_fire;
      full_wait_q <= i2_valid_q && i2_miss && !free_any_q;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      i1_addr_q <= head_addr;
    end
    if (i1_advance) begin
      i2_addr_q <= i1_addr_q;
      i2_hit_q  <= i1_hit;
    end
    if (i2_fire) begin
      i3_onehot_q <= i2_target;
    end
  end

  // ==========================================================================
  // Probe lookup
  // ==========================================================================

  logic               probe_ready_q;
  logic               p0_valid_q;
  logic [26:0]        p0_addr_q;
  logic               p1_valid_q;
  logic [ENTRIES-1:0] p1_match_q;
  logic               p1_queue_q;
  logic               p2_valid_q;
  logic               p2_hit_q;
  logic               response_valid_q;
  logic               response_hit_q;
  logic [ENTRIES-1:0] entry_match;

  assign probe_ready = probe_ready_q && rst_n;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_match[entry] = p0_valid_q && valid_q[entry] && tag_q[entry] == p0_addr_q;
    end
  end

  assign queue_probe_valid = p0_valid_q;
  assign queue_probe_addr  = p0_addr_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      probe_ready_q    <= 1'b0;
      p0_valid_q       <= 1'b0;
      p1_valid_q       <= 1'b0;
      p2_valid_q       <= 1'b0;
      response_valid_q <= 1'b0;
      response_hit_q   <= 1'b0;
    end else begin
      probe_ready_q    <= 1'b1;
      p0_valid_q       <= probe_valid && probe_ready;
      p1_valid_q       <= p0_valid_q;
      p2_valid_q       <= p1_valid_q;
      response_valid_q <= p2_valid_q;
      response_hit_q   <= p2_valid_q && p2_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    p0_addr_q  <= probe_addr;
    p1_match_q <= entry_match;
    p1_queue_q <= queue_probe_match;
    p2_hit_q   <= |p1_match_q || p1_queue_q;
  end

  assign probe_rsp_valid = response_valid_q && rst_n;
  assign probe_rsp_hit   = response_hit_q;
  assign count_probe     = p0_valid_q;
  assign count_probe_hit = response_valid_q && response_hit_q;

  // ==========================================================================
  // Flush selection
  // ==========================================================================

  logic               sel_valid_q;
  logic [ENTRIES-1:0] sel_onehot_q;
  logic [ENTRIES-1:0] age_reached;
  logic [ENTRIES-1:0] covered;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] oldest;
  logic               sel_load;
  logic               capacity_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      age_reached[entry] = cfg_age_en && age_q[entry] >= cfg_age_threshold;
      covered[entry]     = cfg_full_en && &full_q[entry];
    end
  end

  // Reasons by priority: probe, command, full, capacity, age, cover
  always_comb begin
    if (|(collecting & probe_request_q)) begin
      candidates = collecting & probe_request_q;
    end else if (|(collecting & command_request_q)) begin
      candidates = collecting & command_request_q;
    end else if (full_wait_q || capacity_q) begin
      candidates = collecting;
    end else if (|(collecting & age_reached)) begin
      candidates = collecting & age_reached;
    end else begin
      candidates = collecting & covered;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidates[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && candidates[j] && older(j, i)) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  assign sel_load = (!sel_valid_q || sel_take) && |candidates;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sel_valid_q <= 1'b0;
    end else if (sel_load) begin
      sel_valid_q <= 1'b1;
    end else if (sel_take) begin
      sel_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_load) begin
      sel_onehot_q <= oldest;
    end
  end

  always_comb begin
    sel_addr    = '0;
    sel_touched = '0;
    sel_full    = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (sel_onehot_q[entry]) begin
        sel_addr    = sel_addr | tag_q[entry];
        sel_touched = sel_touched | touched_q[entry];
        sel_full    = sel_full | full_q[entry];
      end
    end
  end

  // Pass 1 waits for the writes to this entry still in I2 and I3
  assign sel_valid   = sel_valid_q;
  assign sel_entry   = encode(sel_onehot_q);
  assign sel_drained = !(i2_valid_q && |(i2_hit_q & sel_onehot_q))
                    && !(i3_valid_q && |(i3_onehot_q & sel_onehot_q));

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] write_hit;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] valid_next;
  logic [3:0]         tick_q;
  logic               tag_clk;

  assign allocate  = (i2_fire && i2_miss) ? free_onehot_q : '0;
  assign write_hit = i2_fire ? i2_hit_q : '0;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_entry[entry] = free_valid && free_entry == 6'(entry);
    end
  end

  assign valid_next = (valid_q & ~release_entry) | allocate;

  // Lowest free entry for the next allocation
  always_ff @(posedge clk) begin
    if (reset_q) begin
      free_onehot_q <= '0;
      free_any_q    <= 1'b0;
    end else begin
      free_onehot_q <= ~valid_next & (valid_next + 1'b1);
      free_any_q    <= !(&valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tick_q <= '0;
    end else begin
      tick_q <= tick_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_q           <= '0;
      flushing_q        <= '0;
      probe_request_q   <= '0;
      command_request_q <= '0;
      command_pending_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate[entry]) begin
          valid_q[entry]           <= 1'b1;
          flushing_q[entry]        <= 1'b0;
          probe_request_q[entry]   <= release_probe_mark;
          command_request_q[entry] <= release_command_mark;
          command_pending_q[entry] <= release_command_mark;
        end else if (release_entry[entry]) begin
          valid_q[entry]           <= 1'b0;
          flushing_q[entry]        <= 1'b0;
          probe_request_q[entry]   <= 1'b0;
          command_request_q[entry] <= 1'b0;
          command_pending_q[entry] <= 1'b0;
        end else begin
          if (sel_load && oldest[entry]) begin
            flushing_q[entry] <= 1'b1;
          end
          if ((write_hit[entry] && release_probe_mark) || (p1_valid_q && p1_match_q[entry] && collecting[entry])) begin
            probe_request_q[entry] <= 1'b1;
          end
          if ((write_hit[entry] && release_command_mark) || (cmd_flush && valid_q[entry])) begin
            command_request_q[entry] <= 1'b1;
            command_pending_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Beat flags and ages
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        touched_q[entry] <= 16'd1 << i2_addr_q[3:0];
        full_q[entry]    <= '0;
        age_q[entry]     <= '0;
      end else begin
        if (write_hit[entry]) begin
          touched_q[entry][i2_addr_q[3:0]] <= 1'b1;
        end
        if (full_valid && full_entry == 6'(entry)) begin
          full_q[entry][full_beat] <= full_value;
        end
        if (tick_q == 4'd15 && collecting[entry] && age_q[entry] != 8'd255) begin
          age_q[entry] <= age_q[entry] + 8'd1;
        end
      end
    end
  end

  // Capacity request
  logic [COUNT_BITS-1:0] collecting_count_q;
  logic                  allocate_any;
  logic                  capacity_hold;
  logic                  capacity_rise;
  logic                  capacity_fall;

  assign allocate_any = i2_fire && i2_miss;

  // The flag is that of the next count, chosen by the selection edge from
  // three compares of the present count, so the selection path gains a mux.
  assign capacity_hold = collecting_count_q > COUNT_BITS'(ENTRIES - SPARE);
  assign capacity_rise = collecting_count_q >= COUNT_BITS'(ENTRIES - SPARE);
  assign capacity_fall = collecting_count_q > COUNT_BITS'(ENTRIES - SPARE + 1);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      collecting_count_q <= '0;
      capacity_q         <= 1'b0;
    end else begin
      collecting_count_q <= collecting_count_q + COUNT_BITS'(allocate_any) - COUNT_BITS'(sel_load);
      if (allocate_any && !sel_load) begin
        capacity_q <= capacity_rise;
      end else if (sel_load && !allocate_any) begin
        capacity_q <= capacity_fall;
      end else begin
        capacity_q <= capacity_hold;
      end
    end
  end

  // A new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (allocate[j]) begin
          older_q[pair_index(i, j)] <= 1'b1;
        end else if (allocate[i]) begin
          older_q[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (i2_fire && i2_miss),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        tag_q[entry] <= i2_addr_q[30:4];
      end
    end
  end

endmodule
