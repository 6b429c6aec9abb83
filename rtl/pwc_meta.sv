// ============================================================================
// pwc_meta.sv  Metadata cache of block compression codes
// ============================================================================

module pwc_meta (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [26:0] upd_addr,
  input  logic [3:0]  upd_code,

  output logic        line_req_valid,
  input  logic        line_req_ready,
  output logic [22:0] line_req_addr,
  input  logic        line_fill_valid,
  input  logic [63:0] line_fill_data,

  output logic        victim_valid,
  input  logic        victim_ready,
  output logic [22:0] victim_addr,
  output logic [63:0] victim_data,
  input  logic        victim_done,

  input  logic        clean_start,
  output logic        clean_busy,
  output logic        sweep_busy,
  output logic        count_miss,
  output logic        count_evict
);

  // ==========================================================================
  // Sizes and states
  // ==========================================================================

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [4:0] {
    S_SWEEP,
    S_IDLE,
    S_READ,
    S_CAPTURE,
    S_COMPARE,
    S_DECIDE,
    S_VICTIM,
    S_LINE_WAIT,
    S_LINE_REQ,
    S_FILL,
    S_MERGE,
    S_WRITE,
    S_CLEAN_READ,
    S_CLEAN_CAPTURE,
    S_CLEAN_SCAN,
    S_CLEAN_NEXT,
    S_CLEAN_VICTIM,
    S_CLEAN_WRITE,
    S_CLEAN_DRAIN
  } state_t;

  logic          reset_q;
  state_t        state;
  logic          gated_clk;
  logic          unit_active;

  always_ff @(posedge clk) reset_q <= !rst_n;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign unit_active = reset_q || state != S_IDLE;

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Update queue
  // ==========================================================================

  logic [26:0] queue_addr [QUEUE_DEPTH];
  logic [3:0]  queue_code [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        upd_ready_q;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push       = upd_valid && upd_ready_q;
  assign queue_count_next = queue_count + {2'b00, queue_push} - {2'b00, queue_pop};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      upd_ready_q <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      upd_ready_q <= queue_count_next < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr[queue_tail] <= upd_addr;
      queue_code[queue_tail] <= upd_code;
    end
  end

  assign upd_ready = upd_ready_q && rst_n;

  // ==========================================================================
  // Clean requests
  // ==========================================================================

  // The clean sweep waits for the updates queued up to clean_start, counted
  // in clean_owed. Updates that arrive later wait until the sweep has ended.
  logic       clean_busy_q;
  logic       clean_started;
  logic       clean_again;
  logic [2:0] clean_owed;
  logic       clean_begin;
  logic       clean_end;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      clean_busy_q  <= 1'b0;
      clean_started <= 1'b0;
      clean_again   <= 1'b0;
      clean_owed    <= '0;
    end else begin
      if (clean_start) begin
        clean_busy_q <= 1'b1;
        clean_owed   <= queue_count_next;
      end else if (queue_pop && clean_owed != '0) begin
        clean_owed <= clean_owed - 3'd1;
      end

      if (clean_start && clean_started) begin
        clean_again <= 1'b1;
      end else if (clean_end) begin
        clean_again <= 1'b0;
      end

      if (clean_begin) begin
        clean_started <= 1'b1;
      end else if (clean_end) begin
        clean_started <= 1'b0;
      end

      if (clean_end && !clean_again && !clean_start) begin
        clean_busy_q <= 1'b0;
      end
    end
  end

  assign clean_busy = clean_busy_q || clean_start;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic        tag_ce    [2];
  logic        tag_we    [2];
  logic [7:0]  tag_addr;
  logic [33:0] tag_wdata [2];
  logic [33:0] tag_rdata [2];
  logic        code_ce   [4];
  logic        code_we   [4];
  logic [7:0]  code_addr;
  logic [63:0] code_wdata;
  logic [63:0] code_rdata [4];

  for (genvar half = 0; half < 2; half++) begin : g_tag
    pwc_sram_256x34 u_tag (
      .clk   (clk),
      .ce    (tag_ce[half]),
      .we    (tag_we[half]),
      .addr  (tag_addr),
      .wdata (tag_wdata[half]),
      .rdata (tag_rdata[half])
    );
  end

  for (genvar way = 0; way < 4; way++) begin : g_code
    pwc_sram_256x64 u_code (
      .clk   (clk),
      .ce    (code_ce[way]),
      .we    (code_we[way]),
      .addr  (code_addr),
      .wdata (code_wdata),
      .rdata (code_rdata[way])
    );
  end

  // ==========================================================================
  // Working registers
  // ==========================================================================

  logic [7:0]  set_index;
  logic [14:0] work_tag;
  logic [7:0]  work_set;
  logic [3:0]  work_slot;
  logic [3:0]  work_code;

  logic [33:0] tag_word   [2];
  logic [63:0] code_line  [4];
  logic [2:0]  plru_bits;
  logic [33:0] write_word [2];
  logic [63:0] line_word;

  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [14:0] way_tag    [4];
  logic [3:0]  way_hit;
  logic [3:0]  dirty_left;
  logic        dirty_found;
  logic [1:0]  first_dirty;

  logic        hit_found;
  logic [1:0]  chosen_way;
  logic        victim_writeback;
  logic [2:0]  outstanding;
  logic        victim_accept;

  logic [2:0]  plru_table [256];

  // Fields of the four ways
  for (genvar way = 0; way < 4; way++) begin : g_fields
    assign way_valid[way] = tag_word[way / 2][17 * (way % 2) + 16];
    assign way_dirty[way] = tag_word[way / 2][17 * (way % 2) + 15];
    assign way_tag[way]   = tag_word[way / 2][17 * (way % 2) +: 15];
    assign way_hit[way]   = way_valid[way] && way_tag[way] == work_tag;
  end

  always_comb begin
    first_dirty = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (dirty_left[way]) begin
        first_dirty = 2'(way);
      end
    end
  end

  assign victim_accept = victim_valid && victim_ready;
  assign queue_pop     = state == S_IDLE && !reset_q && !clean_begin && queue_count != '0;
  assign clean_begin   = state == S_IDLE && clean_busy_q && !clean_started && clean_owed == '0;
  assign clean_end     = state == S_CLEAN_DRAIN && outstanding == '0;

  // ==========================================================================
  // Way choice
  // ==========================================================================

  // Hit way first, then the lowest invalid way, then the pseudo-LRU victim
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic [1:0] plru_way;
  logic       any_free;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  always_comb begin
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!way_valid[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign any_free = way_valid != 4'hf;
  assign plru_way = plru_bits[0] ? {1'b1, plru_bits[2]} : {1'b0, plru_bits[1]};

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state            <= S_SWEEP;
      set_index        <= '0;
      hit_found        <= 1'b0;
      chosen_way       <= '0;
      victim_writeback <= 1'b0;
      dirty_left       <= '0;
      dirty_found      <= 1'b0;
      victim_valid     <= 1'b0;
      line_req_valid   <= 1'b0;
      sweep_busy       <= 1'b1;
    end else begin
      case (state)
        S_SWEEP: begin
          set_index <= set_index + 8'd1;
          if (set_index == 8'd255) begin
            state      <= S_IDLE;
            sweep_busy <= 1'b0;
          end
        end

        S_IDLE: begin
          if (clean_begin) begin
            set_index <= '0;
            state     <= S_CLEAN_READ;
          end else if (queue_pop) begin
            state <= S_READ;
          end
        end

        S_READ: begin
          state <= S_CAPTURE;
        end

        S_CAPTURE: begin
          state <= S_COMPARE;
        end

        S_COMPARE: begin
          hit_found <= way_hit != '0;
          if (way_hit != '0) begin
            chosen_way <= hit_way;
          end else if (any_free) begin
            chosen_way <= free_way;
          end else begin
            chosen_way <= plru_way;
          end
          victim_writeback <= way_hit == '0 && !any_free && way_dirty[plru_way];
          state            <= S_DECIDE;
        end

        S_DECIDE: begin
          if (hit_found) begin
            state <= S_MERGE;
          end else if (victim_writeback) begin
            victim_valid <= 1'b1;
            state        <= S_VICTIM;
          end else begin
            state <= S_LINE_WAIT;
          end
        end

        S_VICTIM: begin
          if (victim_accept) begin
            victim_valid <= 1'b0;
            state        <= S_LINE_WAIT;
          end
        end

        // The line fill waits until every victim beat is accepted at the
        // writeback port, so the fill cannot return the line's old data.
        S_LINE_WAIT: begin
          if (outstanding == '0) begin
            line_req_valid <= 1'b1;
            state          <= S_LINE_REQ;
          end
        end

        S_LINE_REQ: begin
          if (line_req_ready) begin
            line_req_valid <= 1'b0;
            state          <= S_FILL;
          end
        end

        S_FILL: begin
          if (line_fill_valid) begin
            state <= S_MERGE;
          end
        end

        S_MERGE: begin
          state <= S_WRITE;
        end

        S_WRITE: begin
          state <= S_IDLE;
        end

        S_CLEAN_READ: begin
          state <= S_CLEAN_CAPTURE;
        end

        S_CLEAN_CAPTURE: begin
          state <= S_CLEAN_SCAN;
        end

        S_CLEAN_SCAN: begin
          dirty_left  <= way_valid & way_dirty;
          dirty_found <= (way_valid & way_dirty) != '0;
          state       <= S_CLEAN_NEXT;
        end

        S_CLEAN_NEXT: begin
          if (dirty_left != '0) begin
            dirty_left[first_dirty] <= 1'b0;
            victim_valid            <= 1'b1;
            state                   <= S_CLEAN_VICTIM;
          end else if (dirty_found) begin
            state <= S_CLEAN_WRITE;
          end else if (set_index == 8'd255) begin
            state <= S_CLEAN_DRAIN;
          end else begin
            set_index <= set_index + 8'd1;
            state     <= S_CLEAN_READ;
          end
        end

        S_CLEAN_VICTIM: begin
          if (victim_accept) begin
            victim_valid <= 1'b0;
            state        <= S_CLEAN_NEXT;
          end
        end

        // Every line of the set was offered, so its dirty bits clear here
        S_CLEAN_WRITE: begin
          set_index <= set_index + 8'd1;
          state     <= S_CLEAN_READ;
          if (set_index == 8'd255) begin
            state <= S_CLEAN_DRAIN;
          end
        end

        S_CLEAN_DRAIN: begin
          if (outstanding == '0) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign line_req_addr = {work_tag, work_set};

  // ==========================================================================
  // Work address
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      work_tag  <= queue_addr[queue_head][26:12];
      work_set  <= queue_addr[queue_head][11:4];
      work_slot <= queue_addr[queue_head][3:0];
      work_code <= queue_code[queue_head];
    end
  end

  // ==========================================================================
  // Outstanding victims
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      outstanding <= '0;
    end else if (victim_accept && !victim_done) begin
      outstanding <= outstanding + 3'd1;
    end else if (victim_done && !victim_accept && outstanding != '0) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  logic [63:0] merged_line;
  logic [33:0] owned_word;

  // Slot and way are decoded rather than used as a part-select base. Synthesis
  // turns a write at a variable base into a shift by a negative amount, which
  // the two-state netlist simulation reads as no shift at all.
  always_comb begin
    merged_line = line_word;
    for (int slot = 0; slot < 16; slot++) begin
      if (work_slot == 4'(slot)) begin
        merged_line[4 * slot +: 4] = work_code;
      end
    end
  end

  always_comb begin
    owned_word = tag_word[chosen_way[1]];
    if (chosen_way[0]) begin
      owned_word[33:17] = {2'b11, work_tag};
    end else begin
      owned_word[16:0] = {2'b11, work_tag};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == S_CAPTURE || state == S_CLEAN_CAPTURE) begin
      tag_word[0]  <= tag_rdata[0];
      tag_word[1]  <= tag_rdata[1];
      code_line[0] <= code_rdata[0];
      code_line[1] <= code_rdata[1];
      code_line[2] <= code_rdata[2];
      code_line[3] <= code_rdata[3];
    end

    if (state == S_READ) begin
      plru_bits <= plru_table[work_set];
    end

    if (state == S_DECIDE && hit_found) begin
      line_word <= code_line[chosen_way];
    end else if (state == S_FILL && line_fill_valid) begin
      line_word <= line_fill_data;
    end else if (state == S_MERGE) begin
      line_word <= merged_line;
    end

    if (state == S_MERGE) begin
      write_word[chosen_way[1]] <= owned_word;
    end else if (state == S_CLEAN_SCAN) begin
      write_word[0] <= tag_word[0] & ~34'h100008000;
      write_word[1] <= tag_word[1] & ~34'h100008000;
    end

    if (state == S_DECIDE) begin
      victim_addr <= {way_tag[chosen_way], work_set};
      victim_data <= code_line[chosen_way];
    end else if (state == S_CLEAN_NEXT && dirty_left != '0) begin
      victim_addr <= {way_tag[first_dirty], set_index};
      victim_data <= code_line[first_dirty];
    end
  end

  // ==========================================================================
  // Pseudo-LRU
  // ==========================================================================

  // Bit 0 points to the older pair, bit 1 into ways 0 and 1, bit 2 into ways
  // 2 and 3. An access points every bit on its path away from the way.
  logic [2:0] plru_next;

  always_comb begin
    plru_next    = plru_bits;
    plru_next[0] = !chosen_way[1];
    if (chosen_way[1]) begin
      plru_next[2] = !chosen_way[0];
    end else begin
      plru_next[1] = !chosen_way[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int set = 0; set < 256; set++) begin
      if (reset_q) begin
        plru_table[set] <= '0;
      end else if (state == S_WRITE && work_set == 8'(set)) begin
        plru_table[set] <= plru_next;
      end
    end
  end

  // ==========================================================================
  // Macro controls
  // ==========================================================================

  logic sweeping;
  logic reading;
  logic writing;
  logic clean_writing;

  assign sweeping      = state == S_SWEEP && !reset_q;
  assign reading       = state == S_READ || state == S_CLEAN_READ;
  assign writing       = state == S_WRITE;
  assign clean_writing = state == S_CLEAN_WRITE;

  always_comb begin
    tag_addr = work_set;
    if (sweeping || state == S_CLEAN_READ || clean_writing) begin
      tag_addr = set_index;
    end
    code_addr = tag_addr;
  end

  for (genvar half = 0; half < 2; half++) begin : g_tag_ctrl
    assign tag_ce[half]    = sweeping || reading || clean_writing || (writing && chosen_way[1] == 1'(half));
    assign tag_we[half]    = sweeping || clean_writing || (writing && chosen_way[1] == 1'(half));
    assign tag_wdata[half] = sweeping ? '0 : write_word[half];
  end

  for (genvar way = 0; way < 4; way++) begin : g_code_ctrl
    assign code_ce[way] = reading || (writing && chosen_way == 2'(way));
    assign code_we[way] = writing;
  end

  assign code_wdata = line_word;

  // ==========================================================================
  // Count pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      count_miss  <= 1'b0;
      count_evict <= 1'b0;
    end else begin
      count_miss  <= state == S_DECIDE && !hit_found;
      count_evict <= victim_done && outstanding != '0;
    end
  end

endmodule
