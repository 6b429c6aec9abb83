// ============================================================================
// pwc_wb.sv  Writeback port for blocks and metadata lines
// ============================================================================

module pwc_wb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Block beats from the encoder
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic         blk_last,
  input  logic         blk_tail,
  input  logic [26:0]  blk_addr,
  input  logic [3:0]   blk_code,
  input  logic [5:0]   blk_entry,

  // Dirty metadata lines
  input  logic         victim_valid,
  output logic         victim_ready,
  input  logic [22:0]  victim_addr,
  input  logic [63:0]  victim_data,
  output logic         victim_done,

  // Writeback port
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [26:0]  wb_addr,
  output logic         wb_kind,
  output logic [3:0]   wb_code,
  output logic [127:0] wb_data,
  output logic         wb_last,

  // Block packet accepted
  output logic         free_valid,
  output logic [5:0]   free_entry,
  output logic         count_block
);

  typedef struct packed {
    logic         kind;
    logic [26:0]  addr;
    logic [3:0]   code;
    logic [127:0] data;
    logic         last;
    logic         tail;
    logic [5:0]   entry;
  } beat_t;

  // ==========================================================================
  // Unit reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // ==========================================================================
  // Packet mux
  // ==========================================================================

  logic        open_q;
  logic [1:0]  skid_count_q;
  logic        skid_head_q;
  logic        in_ready;
  logic        in_valid;
  beat_t       in_beat;
  logic        take_victim;
  logic        take_block;

  // A line waits for the end of an open block packet
  assign in_ready     = skid_count_q != 2'd2;
  assign blk_ready    = in_ready && (open_q || !victim_valid);
  assign victim_ready = in_ready && !open_q;
  assign take_victim  = victim_valid && victim_ready;
  assign take_block   = blk_valid && blk_ready;
  assign in_valid     = take_victim || take_block;

  always_comb begin
    if (take_victim) begin
      in_beat.kind  = 1'b1;
      in_beat.addr  = {victim_addr, 4'd0};
      in_beat.code  = 4'd0;
      in_beat.data  = {64'd0, victim_data};
      in_beat.last  = 1'b1;
      in_beat.tail  = 1'b0;
      in_beat.entry = '0;
    end else begin
      in_beat.kind  = 1'b0;
      in_beat.addr  = blk_addr;
      in_beat.code  = blk_code;
      in_beat.data  = blk_data;
      in_beat.last  = blk_last;
      in_beat.tail  = blk_tail;
      in_beat.entry = blk_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      open_q <= 1'b0;
    end else if (take_block) begin
      open_q <= !(blk_last || blk_tail);
    end
  end

  // ==========================================================================
  // Skid buffer and output register
  // ==========================================================================

  beat_t       skid_q [2];
  beat_t       out_q;
  logic        out_valid_q;
  logic        load;
  logic        tail_due;
  logic        skid_pop;
  logic        skid_push;
  logic        bypass;
  logic        transfer;
  logic        skid_clk;

  // wb_ready is the output register's load enable
  assign wb_valid = out_valid_q && rst_n;
  assign transfer = wb_valid && wb_ready;
  assign load     = !out_valid_q || wb_ready;
  assign tail_due = out_valid_q && out_q.tail;
  assign skid_pop = load && !tail_due && skid_count_q != 2'd0;
  assign bypass   = load && !tail_due && skid_count_q == 2'd0 && in_valid;
  assign skid_push = in_valid && !bypass;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q  <= 1'b0;
      skid_count_q <= '0;
      skid_head_q  <= 1'b0;
    end else begin
      if (load) begin
        out_valid_q <= tail_due || skid_count_q != 2'd0 || in_valid;
      end
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
      if (skid_pop) begin
        skid_head_q <= !skid_head_q;
      end
    end
  end

  pwc_icg u_icg (
    .clk         (clk),
    .enable      (skid_push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_push) begin
      skid_q[skid_head_q ^ skid_count_q[0]] <= in_beat;
    end
  end

  // Packed blocks end with one zero beat, which is made here
  always_ff @(posedge clk) begin
    if (load) begin
      if (tail_due) begin
        out_q.data <= '0;
        out_q.last <= 1'b1;
        out_q.tail <= 1'b0;
      end else if (skid_count_q != 2'd0) begin
        out_q <= skid_q[skid_head_q];
      end else begin
        out_q <= in_beat;
      end
    end
  end

  assign wb_addr = out_q.addr;
  assign wb_kind = out_q.kind;
  assign wb_code = out_q.code;
  assign wb_data = out_q.data;
  assign wb_last = out_q.last;

  // ==========================================================================
  // Completion
  // ==========================================================================

  // The entry frees at the edge that takes its last beat, so a probe at that
  // edge already misses.
  assign free_valid = transfer && out_q.last && !out_q.kind;
  assign free_entry = out_q.entry;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      victim_done <= 1'b0;
      count_block <= 1'b0;
    end else begin
      victim_done <= transfer && out_q.kind;
      count_block <= free_valid;
    end
  end

endmodule
