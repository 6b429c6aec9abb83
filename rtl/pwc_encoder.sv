// ============================================================================
// pwc_encoder.sv  Channel statistics, code choice and packing shifter
// ============================================================================

module pwc_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_compress_en,

  // Pass 1 rows
  input  logic         acc_valid,
  input  logic [1:0]   acc_tag,
  input  logic [127:0] acc_data,

  // Start of pass 2
  input  logic         code_load,
  input  logic [26:0]  code_load_addr,
  input  logic [5:0]   code_load_entry,
  output logic [3:0]   head_code,

  // Pass 2 rows
  input  logic         p2_read_valid,
  input  logic [1:0]   p2_read_tag,
  input  logic [127:0] p2_read_data,
  output logic         p2_room,

  // Packet beats
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,
  output logic         blk_last,
  output logic         blk_tail,
  output logic [26:0]  blk_addr,
  output logic [3:0]   blk_code,
  output logic [5:0]   blk_entry
);

  localparam logic [3:0] CODE_RAW   = 4'd0;
  localparam logic [3:0] CODE_DELTA1 = 4'd1;
  localparam logic [3:0] CODE_DELTA3 = 4'd2;

  // ==========================================================================
  // Unit reset and clock gate
  // ==========================================================================

  logic reset_q;
  logic unit_enable;
  logic unit_clk;
  logic row_take;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign unit_enable = acc_valid || code_load || p2_read_valid || row_take;

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Channel minimum and maximum
  // ==========================================================================

  logic [3:0][7:0] beat_min;
  logic [3:0][7:0] beat_max;
  logic [3:0][7:0] acc_min_q;
  logic [3:0][7:0] acc_max_q;
  logic [3:0][7:0] next_min;
  logic [3:0][7:0] next_max;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [7:0] low01;
      logic [7:0] low23;
      logic [7:0] high01;
      logic [7:0] high23;
      logic [7:0] value0;
      logic [7:0] value1;
      logic [7:0] value2;
      logic [7:0] value3;
      value0 = acc_data[8 * channel +: 8];
      value1 = acc_data[32 + 8 * channel +: 8];
      value2 = acc_data[64 + 8 * channel +: 8];
      value3 = acc_data[96 + 8 * channel +: 8];
      low01  = value0 < value1 ? value0 : value1;
      low23  = value2 < value3 ? value2 : value3;
      high01 = value0 < value1 ? value1 : value0;
      high23 = value2 < value3 ? value3 : value2;
      beat_min[channel] = low01 < low23 ? low01 : low23;
      beat_max[channel] = high01 < high23 ? high23 : high01;
      if (acc_tag[0]) begin
        next_min[channel] = beat_min[channel];
        next_max[channel] = beat_max[channel];
      end else begin
        next_min[channel] = beat_min[channel] < acc_min_q[channel] ? beat_min[channel] : acc_min_q[channel];
        next_max[channel] = beat_max[channel] < acc_max_q[channel] ? acc_max_q[channel] : beat_max[channel];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (acc_valid) begin
      acc_min_q <= next_min;
      acc_max_q <= next_max;
    end
  end

  // ==========================================================================
  // Final statistics and code choice
  // ==========================================================================

  // Two blocks may wait between pass 1 and pass 2
  logic [1:0][31:0] final_min_q;
  logic [1:0][31:0] final_max_q;
  logic [1:0]       final_count_q;
  logic             final_head_q;
  logic             final_push;
  logic [3:0][7:0]  head_min;
  logic [3:0][7:0]  head_max;
  logic             range_one;
  logic             range_seven;

  assign final_push = acc_valid && acc_tag[1];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      final_count_q <= '0;
      final_head_q  <= 1'b0;
    end else begin
      final_count_q <= final_count_q + 2'(final_push) - 2'(code_load);
      if (code_load) begin
        final_head_q <= !final_head_q;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (final_push) begin
      final_min_q[final_head_q ^ final_count_q[0]] <= next_min;
      final_max_q[final_head_q ^ final_count_q[0]] <= next_max;
    end
  end

  assign head_min = final_min_q[final_head_q];
  assign head_max = final_max_q[final_head_q];

  always_comb begin
    range_one   = 1'b1;
    range_seven = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      logic [7:0] range;
      range = head_max[channel] - head_min[channel];
      if (range > 8'd1) begin
        range_one = 1'b0;
      end
      if (range > 8'd7) begin
        range_seven = 1'b0;
      end
    end
  end

  always_comb begin
    if (!cfg_compress_en || !range_seven) begin
      head_code = CODE_RAW;
    end else if (range_one) begin
      head_code = CODE_DELTA1;
    end else begin
      head_code = CODE_DELTA3;
    end
  end

  // Block in pass 2 reads
  logic [31:0] load_min_q;
  logic [3:0]  load_code_q;
  logic [26:0] load_addr_q;
  logic [5:0]  load_entry_q;

  always_ff @(posedge unit_clk) begin
    if (code_load) begin
      load_min_q   <= head_min;
      load_code_q  <= head_code;
      load_addr_q  <= code_load_addr;
      load_entry_q <= code_load_entry;
    end
  end

  // ==========================================================================
  // Pass 2 rows
  // ==========================================================================

  logic [2:0][129:0] row_q;
  logic [1:0]        row_count_q;
  logic [1:0]        row_head_q;
  logic [1:0]        row_tail;
  logic [2:0]        row_sum;

  assign p2_room  = 3'(row_count_q) + 3'(p2_read_valid) < 3'd3;
  assign row_sum  = 3'(row_head_q) + 3'(row_count_q);
  assign row_tail = row_sum >= 3'd3 ? 2'(row_sum - 3'd3) : row_sum[1:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      row_count_q <= '0;
      row_head_q  <= '0;
    end else begin
      row_count_q <= row_count_q + 2'(p2_read_valid) - 2'(row_take);
      if (row_take) begin
        row_head_q <= row_head_q == 2'd2 ? 2'd0 : row_head_q + 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p2_read_valid) begin
      row_q[row_tail] <= {p2_read_tag, p2_read_data};
    end
  end

  // ==========================================================================
  // Deltas and packing
  // ==========================================================================

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_last;
  logic [3:0]   code;
  logic [31:0]  minimum;
  logic [26:0]  addr;
  logic [5:0]   entry;

  logic [3:0]   block_code_q;
  logic [31:0]  block_min_q;
  logic [26:0]  block_addr_q;
  logic [5:0]   block_entry_q;
  logic [127:0] packed_q;
  logic [6:0]   position_q;

  assign head_valid = row_count_q != 2'd0;
  assign head_data  = row_q[row_head_q][127:0];
  assign head_first = row_q[row_head_q][128];
  assign head_last  = row_q[row_head_q][129];

  // The first row of a block takes its code from the load registers
  assign code    = head_first ? load_code_q  : block_code_q;
  assign minimum = head_first ? load_min_q   : block_min_q;
  assign addr    = head_first ? load_addr_q  : block_addr_q;
  assign entry   = head_first ? load_entry_q : block_entry_q;

  logic [15:0]  delta1;
  logic [47:0]  delta3;
  logic [127:0] base;
  logic [7:0]   base_position;
  logic [7:0]   width;
  logic [7:0]   total;
  logic [175:0] combined;
  logic         emit_full;
  logic [127:0] remainder;
  logic [6:0]   remainder_position;
  logic         raw;
  logic         head_emits;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [2:0] delta;
      // Low bits of a difference need only the low bits of its operands
      delta = head_data[8 * lane +: 3] - minimum[8 * (lane % 4) +: 3];
      delta1[lane]          = delta[0];
      delta3[3 * lane +: 3] = delta[2:0];
    end
  end

  // The four minimums open the stream
  assign base          = head_first ? {96'd0, minimum} : packed_q;
  assign base_position = head_first ? 8'd32 : {1'b0, position_q};
  assign width         = code == CODE_DELTA1 ? 8'd16 : 8'd48;
  assign total         = base_position + width;
  assign combined      = {48'd0, base} | ((code == CODE_DELTA1 ? {160'd0, delta1} : {128'd0, delta3}) << base_position);
  assign emit_full     = total >= 8'd128;

  assign remainder          = emit_full ? {80'd0, combined[175:128]} : combined[127:0];
  assign remainder_position = emit_full ? 7'(total - 8'd128) : total[6:0];

  assign raw        = code == CODE_RAW;
  assign head_emits = raw || emit_full || head_last;

  // Last row of a 3-bit block completes two beats, the second waits here
  logic         pending_q;
  logic [127:0] pending_data_q;
  logic [3:0]   pending_code_q;
  logic [26:0]  pending_addr_q;
  logic [5:0]   pending_entry_q;

  always_comb begin
    blk_valid = 1'b0;
    blk_data  = remainder;
    blk_last  = 1'b0;
    blk_tail  = 1'b0;
    blk_addr  = addr;
    blk_code  = code;
    blk_entry = entry;
    if (pending_q) begin
      blk_valid = 1'b1;
      blk_data  = pending_data_q;
      blk_tail  = 1'b1;
      blk_addr  = pending_addr_q;
      blk_code  = pending_code_q;
      blk_entry = pending_entry_q;
    end else if (head_valid && head_emits) begin
      blk_valid = 1'b1;
      if (raw) begin
        blk_data = head_data;
        blk_last = head_last;
      end else if (emit_full) begin
        blk_data = combined[127:0];
      end else begin
        blk_tail = 1'b1;
      end
    end
  end

  assign row_take = head_valid && (head_emits ? (!pending_q && blk_ready) : 1'b1);
  
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_q <= 1'b0;
    end else if (row_take && head_last && !raw && emit_full) begin
      pending_q <= 1'b1;
    end else if (pending_q && blk_ready) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (row_take) begin
      block_code_q  <= code;
      block_min_q   <= minimum;
      block_addr_q  <= addr;
      block_entry_q <= entry;
      packed_q      <= remainder;
      position_q    <= remainder_position;
      if (head_last) begin
        pending_data_q  <= remainder;
        pending_code_q  <= code;
        pending_addr_q  <= addr;
        pending_entry_q <= entry;
      end
    end
  end

endmodule
