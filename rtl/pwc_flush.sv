// ============================================================================
// pwc_flush.sv  Flush engine, fill port and flush command
// ============================================================================

module pwc_flush (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Selected entry from the tracker
  input  logic              sel_valid,
  input  logic [5:0]        sel_entry,
  input  logic [26:0]       sel_addr,
  input  logic [15:0]       sel_touched,
  input  logic [15:0]       sel_full,
  input  logic              sel_drained,
  output logic              sel_take,

  // Pass 1 at the banks
  output logic [3:0]        p1_request,
  output logic [3:0]        p1_prefer,
  output logic [5:0]        p1_entry,
  output logic [3:0][1:0]   p1_slot,
  output logic [1:0]        p1_mode,
  output logic [3:0]        p1_merge,
  output logic [3:0]        p1_banks,
  output logic [1:0]        p1_tag,
  output logic [127:0]      p1_fill_data,
  input  logic [3:0]        p1_grant,
  input  logic [3:0]        bank_reserved,
  input  logic [3:0]        i2_next_banks,
  input  logic              p1_row_valid,
  input  logic              p1_row_last,

  // Pass 2 at the banks
  output logic              p2_request,
  output logic              p2_pending,
  output logic [1:0]        p2_bank,
  output logic [7:0]        p2_row,
  output logic [1:0]        p2_tag,
  input  logic              p2_grant,
  input  logic              p2_room,

  // Encoder
  output logic              code_load,
  output logic [26:0]       code_load_addr,
  output logic [5:0]        code_load_entry,
  input  logic [3:0]        head_code,

  // Fill request port
  output logic              fill_req_valid,
  input  logic              fill_req_ready,
  output logic [26:0]       fill_req_addr,
  output logic              fill_req_kind,

  // Fill data port
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [127:0]      fill_data,
  input  logic              fill_last,

  // Metadata line fills
  input  logic              line_req_valid,
  output logic              line_req_ready,
  input  logic [22:0]       line_req_addr,
  output logic              line_fill_valid,
  output logic [63:0]       line_fill_data,

  // Code updates
  output logic              upd_valid,
  input  logic              upd_ready,
  output logic [26:0]       upd_addr,
  output logic [3:0]        upd_code,

  // Writeback done
  input  logic              free_valid,
  input  logic [5:0]        free_entry,

  // Flush command
  input  logic              cmd_flush,
  output logic              cmd_done,
  input  logic              entry_commands,
  input  logic              queue_commands,
  output logic              clean_start,
  input  logic              clean_busy,
  input  logic              sweep_busy,

  output logic              count_fill
);

  localparam logic [1:0] MODE_READ  = 2'd0;
  localparam logic [1:0] MODE_MERGE = 2'd1;
  localparam logic [1:0] MODE_WRITE = 2'd2;

  // ==========================================================================
  // Unit reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // ==========================================================================
  // Block queue
  // ==========================================================================

  // Blocks from pass 1 start until pass 2 starts, oldest first. Two at most,
  // so the encoder's two sets of final statistics never overflow.
  logic [1:0]       queue_valid_q;
  logic [1:0][5:0]  queue_entry_q;
  logic [1:0][26:0] queue_addr_q;
  logic [1:0]       queue_count;
  logic             queue_head_q;
  logic [1:0]       finals_q;
  logic             final_push;
  logic             queue_pop;
  logic             queue_push;

  assign queue_count = 2'(queue_valid_q[0]) + 2'(queue_valid_q[1]);
  assign final_push  = p1_row_valid && p1_row_last;

  // ==========================================================================
  // Pass 2 and the open writebacks
  // ==========================================================================

  logic        c_valid_q;
  logic        c_done_q;
  logic [5:0]  c_entry_q;
  logic [26:0] c_addr_q;
  logic [3:0]  c_next_q;
  logic        d_valid_q;
  logic [5:0]  d_entry_q;
  logic [26:0] d_addr_q;
  logic        d_clear;
  logic        c_to_d;
  logic        upd_full;

  assign d_clear = d_valid_q && free_valid && free_entry == d_entry_q;

  // The next pass 2 block starts with its first read
  always_comb begin
    p2_request = 1'b0;
    p2_bank    = 2'd0;
    p2_row     = {queue_entry_q[queue_head_q], 2'd0};
    p2_tag     = 2'b01;
    if (c_valid_q) begin
      p2_request = !c_done_q && p2_room;
      p2_bank    = c_next_q[1:0];
      p2_row     = {c_entry_q, c_next_q[3:2]};
      p2_tag     = {c_next_q == 4'd15, 1'b0};
    end else begin
      p2_request = finals_q != 2'd0 && p2_room && !upd_full;
    end
  end

  // The next pass 2 read without the room and update checks
  assign p2_pending = c_valid_q ? !c_done_q : finals_q != 2'd0;

  assign queue_pop = p2_grant && !c_valid_q;
  assign code_load = queue_pop;

  assign code_load_addr  = queue_addr_q[queue_head_q];
  assign code_load_entry = queue_entry_q[queue_head_q];

  assign c_to_d = c_valid_q && (c_done_q || (p2_grant && c_next_q == 4'd15)) && (!d_valid_q || d_clear);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      c_valid_q <= 1'b0;
      c_done_q  <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      if (queue_pop) begin
        c_valid_q <= 1'b1;
        c_done_q  <= 1'b0;
      end else if (c_to_d) begin
        c_valid_q <= 1'b0;
      end else if (p2_grant && c_next_q == 4'd15) begin
        c_done_q <= 1'b1;
      end
      if (c_to_d) begin
        d_valid_q <= 1'b1;
      end else if (d_clear) begin
        d_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      c_entry_q <= queue_entry_q[queue_head_q];
      c_addr_q  <= queue_addr_q[queue_head_q];
      c_next_q  <= 4'd1;
    end else if (p2_grant) begin
      c_next_q <= c_next_q + 4'd1;
    end
    if (c_to_d) begin
      d_entry_q <= c_entry_q;
      d_addr_q  <= c_addr_q;
    end
  end

  // ==========================================================================
  // Pass 1
  // ==========================================================================

  logic        a_valid_q;
  logic [5:0]  a_entry_q;
  logic [26:0] a_addr_q;
  logic [15:0] a_touched_q;
  logic [15:0] a_full_q;
  logic        a_fill_q;
  logic        a_requested_q;
  logic [15:0] a_done_q;
  logic [3:0]  a_count_q;
  logic        a_load;
  logic        a_last_grant;
  logic        sel_needs_fill;
  logic        fill_pop;
  logic        fill_busy_q;
  logic        fill_req_valid_q;
  logic        block_fill_issue;
  logic        next_requested_q;

  assign sel_needs_fill = !(&sel_full);
  assign a_last_grant   = a_valid_q && a_count_q == 4'd15 && |p1_grant;

  assign a_load   = sel_valid && sel_drained && (!a_valid_q || a_last_grant)
                 && (queue_count - 2'(queue_pop)) <= 2'd1;
  assign sel_take = a_load;

  // A fill waits for every older copy of the block that has not left
  logic sel_older_copy;
  logic a_older_copy;

  always_comb begin
    sel_older_copy = (c_valid_q && c_addr_q == sel_addr) || (d_valid_q && d_addr_q == sel_addr);
    a_older_copy   = (c_valid_q && c_addr_q == a_addr_q) || (d_valid_q && d_addr_q == a_addr_q);
    for (int slot = 0; slot < 2; slot++) begin
      if (queue_valid_q[slot] && queue_entry_q[slot] != sel_entry && queue_addr_q[slot] == sel_addr) begin
        sel_older_copy = 1'b1;
      end
      if (queue_valid_q[slot] && queue_entry_q[slot] != a_entry_q && queue_addr_q[slot] == a_addr_q) begin
        a_older_copy = 1'b1;
      end
    end
  end

  // The selected block's fill is requested ahead of its pass 1 while the
  // block in pass 1 has its own fill requested and is the only block short
  // of pass 2, so that its beats are taken without waiting for pass 2. It
  // also waits for the block's writes in I2 and I3, since a write landing
  // after the request could make the block full and leave the beats unused.
  logic fill_free;
  logic early_window;
  logic sel_fill_issue;
  logic a_fill_issue;

  assign fill_free      = !fill_busy_q && !fill_req_valid_q;
  assign early_window   = a_valid_q && (!a_fill_q || a_requested_q) && queue_count == 2'd1 && !line_req_valid;
  assign sel_fill_issue = sel_valid && sel_drained && sel_needs_fill && !sel_older_copy && !next_requested_q && (a_load || early_window);
  assign a_fill_issue   = a_valid_q && a_fill_q && !a_requested_q && !a_older_copy;

  assign block_fill_issue = fill_free && (sel_fill_issue || a_fill_issue);

  // Fill beats wait in one slot a bank, so a filled block can take its beats
  // out of order within the beats held
  logic [3:0]        slot_valid_q;
  logic [3:0][1:0]   slot_row_q;
  logic [3:0][127:0] slot_data_q;
  logic              port_block;
  logic [3:0]        port_beat_q;
  logic [3:0]        fill_count_q;
  logic [3:0]        offer;
  logic [3:0]        offer_port;
  logic [3:0][3:0]   offer_beat;
  logic [3:0][1:0]   offer_mode;
  logic [3:0]        offer_clear;
  logic [3:0]        offer_set;
  logic [1:0]        pick_start;
  logic [7:0]        pick_twice;
  logic              pick_found;
  logic [1:0]        pick_bank;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      offer_port[bank] = !slot_valid_q[bank] && port_block && port_beat_q[1:0] == 2'(bank);
      offer_beat[bank] = slot_valid_q[bank] ? {slot_row_q[bank], 2'(bank)} : port_beat_q;
      offer[bank]      = a_valid_q && a_fill_q && a_requested_q && (slot_valid_q[bank] || offer_port[bank])
                      && !a_done_q[offer_beat[bank]];
      if (a_full_q[offer_beat[bank]]) begin
        offer_mode[bank] = MODE_READ;
      end else if (a_touched_q[offer_beat[bank]]) begin
        offer_mode[bank] = MODE_MERGE;
      end else begin
        offer_mode[bank] = MODE_WRITE;
      end
      // Clear of held writes and pass 2, and for a read-merge-write, of the
      // intake's next beat, since the merge also holds the next edge
      offer_clear[bank] = !bank_reserved[bank] && !(c_valid_q && !c_done_q && c_next_q[1:0] == 2'(bank))
                       && !(offer_mode[bank] == MODE_MERGE && i2_next_banks[bank]);
    end
  end

  // Oldest beat among those whose bank is clear, else the oldest. Beats
  // arrive in order, so age runs from the bank of the next beat to arrive.
  assign offer_set  = |(offer & offer_clear) ? (offer & offer_clear) : offer;
  assign pick_start = port_block ? port_beat_q[1:0] : fill_count_q[1:0];
  assign pick_twice = {offer_set, offer_set} >> pick_start;

  always_comb begin
    pick_found = 1'b0;
    pick_bank  = 2'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (pick_twice[offset]) begin
        pick_found = 1'b1;
        pick_bank  = pick_start + 2'(offset);
      end
    end
  end

  // Candidate beats, the lowest remaining one of each bank or one fill beat
  always_comb begin
    p1_request = '0;
    p1_slot    = '0;
    p1_mode    = MODE_READ;
    p1_merge   = '0;
    p1_banks   = offer;
    if (a_valid_q && !a_fill_q) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 3; slot >= 0; slot--) begin
          if (!a_done_q[4 * slot + bank]) begin
            p1_request[bank] = 1'b1;
            p1_banks[bank]   = 1'b1;
            p1_slot[bank]    = 2'(slot);
          end
        end
      end
    end else if (pick_found) begin
      p1_request[pick_bank] = 1'b1;
      p1_slot[pick_bank]    = offer_beat[pick_bank][3:2];
      p1_mode               = offer_mode[pick_bank];
      for (int bank = 0; bank < 4; bank++) begin
        p1_merge[bank] = offer_mode[bank] == MODE_MERGE;
      end
    end
  end

  // Banks with the most beats left go first, so the last beats of a block
  // stay spread over the banks that the intake and pass 2 leave free.
  logic [3:0][2:0] remaining;
  logic [2:0]      most;

  always_comb begin
    most = '0;
    for (int bank = 0; bank < 4; bank++) begin
      remaining[bank] = 3'(!a_done_q[bank]) + 3'(!a_done_q[bank + 4]) + 3'(!a_done_q[bank + 8]) + 3'(!a_done_q[bank + 12]);
      if (remaining[bank] > most) begin
        most = remaining[bank];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      p1_prefer[bank] = remaining[bank] == most;
    end
  end

  assign p1_entry = a_entry_q;
  assign p1_tag   = {a_count_q == 4'd15, a_count_q == 4'd0};
  assign fill_pop = a_fill_q && |p1_grant;

  logic [3:0] grant_beat;

  always_comb begin
    grant_beat = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (p1_grant[bank]) begin
        grant_beat = {p1_slot[bank], 2'(bank)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      a_valid_q     <= 1'b0;
      a_requested_q <= 1'b0;
    end else begin
      if (a_load) begin
        a_valid_q     <= 1'b1;
        a_requested_q <= (fill_free && sel_fill_issue) || next_requested_q || !sel_needs_fill;
      end else begin
        if (a_last_grant) begin
          a_valid_q <= 1'b0;
        end
        if (fill_free && a_fill_issue) begin
          a_requested_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      next_requested_q <= 1'b0;
    end else if (a_load) begin
      next_requested_q <= 1'b0;
    end else if (fill_free && sel_fill_issue) begin
      next_requested_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_entry_q   <= sel_entry;
      a_addr_q    <= sel_addr;
      a_touched_q <= sel_touched;
      a_full_q    <= sel_full;
      a_fill_q    <= sel_needs_fill;
      a_done_q    <= '0;
      a_count_q   <= '0;
    end else if (|p1_grant) begin
      a_done_q[grant_beat] <= 1'b1;
      a_count_q            <= a_count_q + 4'd1;
    end
  end

  // Block queue and count of final statistics
  assign queue_push = a_load;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_valid_q <= '0;
      queue_head_q  <= 1'b0;
      finals_q      <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid_q[queue_head_q] <= 1'b0;
        queue_head_q                <= !queue_head_q;
      end
      if (queue_push) begin
        queue_valid_q[queue_head_q ^ queue_count[0]] <= 1'b1;
      end
      finals_q <= finals_q + 2'(final_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry_q[queue_head_q ^ queue_count[0]] <= sel_entry;
      queue_addr_q[queue_head_q ^ queue_count[0]]  <= sel_addr;
    end
  end

  // ==========================================================================
  // Fill request
  // ==========================================================================

  logic        fill_kind_q;
  logic [26:0] fill_req_addr_q;
  logic        fill_req_kind_q;
  logic        line_issue;
  logic        fill_end;

  assign line_req_ready = !fill_busy_q && !fill_req_valid_q && !block_fill_issue && rst_n;
  assign line_issue     = line_req_valid && line_req_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_req_valid_q <= 1'b0;
      fill_busy_q      <= 1'b0;
      fill_kind_q      <= 1'b0;
      fill_req_kind_q  <= 1'b0;
      count_fill       <= 1'b0;
    end else begin
      count_fill <= fill_req_valid && fill_req_ready && !fill_req_kind_q;
      if (block_fill_issue || line_issue) begin
        fill_req_valid_q <= 1'b1;
        fill_busy_q      <= 1'b1;
        fill_kind_q      <= line_issue;
        fill_req_kind_q  <= !block_fill_issue;
      end else begin
        if (fill_req_valid && fill_req_ready) begin
          fill_req_valid_q <= 1'b0;
        end
        if (fill_end) begin
          fill_busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_fill_issue) begin
      fill_req_addr_q <= sel_fill_issue ? sel_addr : a_addr_q;
    end else if (line_issue) begin
      fill_req_addr_q <= {line_req_addr, 4'd0};
    end
  end

  assign fill_req_valid = fill_req_valid_q && rst_n;
  assign fill_req_addr  = fill_req_addr_q;
  assign fill_req_kind  = fill_req_kind_q;

  // ==========================================================================
  // Fill data
  // ==========================================================================

  logic         fill_ready_q;
  logic         fill_accept;
  logic         port_valid_q;
  logic         port_kind_q;
  logic [127:0] port_data_q;
  logic         port_pop;
  logic         port_move;
  logic         port_hold;
  logic [3:0]   slot_push;
  logic [3:0]   slot_pop;
  logic [3:0]   slot_busy;
  logic         port_next_block;
  logic [1:0]   port_next_beat;
  logic         slot_clk;

  assign fill_ready  = fill_ready_q && rst_n;
  assign fill_accept = fill_valid && fill_ready;
  assign fill_end    = fill_accept && fill_last;

  assign port_block   = port_valid_q && !port_kind_q;
  assign p1_fill_data = slot_valid_q[pick_bank] ? slot_data_q[pick_bank] : port_data_q;

  // The port register moves its beat to the bank's slot, or holds it while
  // the slot is taken
  always_comb begin
    slot_pop = '0;
    port_pop = 1'b0;
    if (fill_pop) begin
      slot_pop[pick_bank] = slot_valid_q[pick_bank];
      port_pop            = !slot_valid_q[pick_bank];
    end
  end

  assign port_move = port_block && !port_pop && !slot_valid_q[port_beat_q[1:0]];
  assign port_hold = port_block && !port_pop && slot_valid_q[port_beat_q[1:0]];

  always_comb begin
    slot_push = '0;
    slot_push[port_beat_q[1:0]] = port_move;
  end

  // Ready only if the port can pass on its next beat, counting every slot
  // that is taken now as still taken then
  assign slot_busy       = slot_valid_q | slot_push;
  assign port_next_block = (fill_accept && !fill_kind_q) || port_hold;
  assign port_next_beat  = fill_accept ? fill_count_q[1:0] : port_beat_q[1:0];

  // A metadata line beat goes straight to the cache
  assign line_fill_valid = port_valid_q && port_kind_q;
  assign line_fill_data  = port_data_q[63:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_ready_q <= 1'b0;
      fill_count_q <= '0;
      port_valid_q <= 1'b0;
      port_kind_q  <= 1'b0;
      slot_valid_q <= '0;
    end else begin
      fill_ready_q <= !(port_next_block && slot_busy[port_next_beat]);
      if (block_fill_issue) begin
        fill_count_q <= '0;
      end else if (fill_accept) begin
        fill_count_q <= fill_count_q + 4'd1;
      end
      port_valid_q <= fill_accept || port_hold;
      if (fill_accept) begin
        port_kind_q <= fill_kind_q;
      end
      slot_valid_q <= (slot_valid_q & ~slot_pop) | slot_push;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      port_data_q <= fill_data;
      port_beat_q <= fill_count_q;
    end
  end

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (port_move),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (slot_push[bank]) begin
        slot_data_q[bank] <= port_data_q;
        slot_row_q[bank]  <= port_beat_q[3:2];
      end
    end
  end

  // ==========================================================================
  // Code updates
  // ==========================================================================

  localparam int UPDATES = 4;

  logic [UPDATES-1:0][30:0] upd_queue_q;
  logic [2:0]               upd_count_q;
  logic [1:0]               upd_head_q;
  logic                     upd_take;

  assign upd_full = upd_count_q == 3'(UPDATES);
  assign upd_take = upd_valid && upd_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      upd_count_q <= '0;
      upd_head_q  <= '0;
    end else begin
      upd_count_q <= upd_count_q + 3'(queue_pop) - 3'(upd_take);
      if (upd_take) begin
        upd_head_q <= upd_head_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      upd_queue_q[upd_head_q + upd_count_q[1:0]] <= {head_code, queue_addr_q[queue_head_q]};
    end
  end

  assign upd_valid = upd_count_q != 3'd0;
  assign upd_addr  = upd_queue_q[upd_head_q][26:0];
  assign upd_code  = upd_queue_q[upd_head_q][30:27];

  // ==========================================================================
  // Flush command
  // ==========================================================================

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_BLOCKS,
    COMMAND_CLEAN
  } command_state_t;

  command_state_t command_state_q;

  // Marked blocks leave first, then the metadata cache cleans every dirty line
  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_state_q <= COMMAND_IDLE;
      clean_start     <= 1'b0;
      cmd_done        <= 1'b0;
    end else begin
      clean_start <= 1'b0;
      cmd_done    <= 1'b0;
      if (cmd_flush) begin
        command_state_q <= COMMAND_BLOCKS;
      end else begin
        case (command_state_q)
          COMMAND_BLOCKS: begin
            if (!entry_commands && !queue_commands && upd_count_q == 3'd0 && !sweep_busy && !clean_start) begin
              clean_start     <= 1'b1;
              command_state_q <= COMMAND_CLEAN;
            end
          end
          COMMAND_CLEAN: begin
            if (!clean_start && !clean_busy) begin
              cmd_done        <= 1'b1;
              command_state_q <= COMMAND_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
