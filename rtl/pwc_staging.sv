// ============================================================================
// pwc_staging.sv  Staging banks, bank arbitration and byte merges
// ============================================================================

module pwc_staging (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Intake beat in I2
  input  logic                 i2_request,
  input  logic [1:0]           i2_bank,
  input  logic [5:0]           i2_entry,
  input  logic [3:0]           i2_beat,
  input  logic                 i2_read,
  input  logic [127:0]         i2_data,
  input  logic [15:0]          i2_mask,
  output logic                 i2_grant,
  input  logic [3:0]           i2_next_banks,

  // Full flag of the beat written in I3
  output logic                 full_valid,
  output logic [5:0]           full_entry,
  output logic [3:0]           full_beat,
  output logic                 full_value,

  // Pass 1, one candidate beat per bank
  input  logic [3:0]           p1_request,
  input  logic [3:0]           p1_prefer,
  input  logic [5:0]           p1_entry,
  input  logic [3:0][1:0]      p1_slot,
  input  logic [1:0]           p1_mode,
  input  logic [3:0]           p1_merge,
  input  logic [3:0]           p1_banks,
  input  logic [1:0]           p1_tag,
  input  logic [127:0]         p1_fill_data,
  output logic [3:0]           p1_grant,
  output logic [3:0]           bank_reserved,
  output logic                 p1_row_valid,
  output logic [1:0]           p1_row_tag,
  output logic [127:0]         p1_row_data,

  // Pass 2 read
  input  logic                 p2_request,
  input  logic                 p2_pending,
  input  logic [1:0]           p2_bank,
  input  logic [7:0]           p2_row,
  input  logic [1:0]           p2_tag,
  output logic                 p2_grant,
  output logic                 p2_read_valid,
  output logic [1:0]           p2_read_tag,
  output logic [127:0]         p2_read_data
);

  // Pass 1 modes
  localparam logic [1:0] MODE_READ  = 2'd0;
  localparam logic [1:0] MODE_MERGE = 2'd1;
  localparam logic [1:0] MODE_WRITE = 2'd2;

  // Refusals before the intake yields
  localparam int REFUSAL_LIMIT = 8;

  // ==========================================================================
  // Unit reset
  // ==========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  logic [3:0]  intake_reserved_q;
  logic [3:0]  flush_reserved_q;
  logic [3:0]  reserved;
  logic        force_q;
  logic [3:0]  force_bank_free;
  logic        intake_yield;
  logic [3:0]  intake_use;
  logic [3:0]  p2_use;
  logic [3:0]  p1_free;

  assign reserved      = intake_reserved_q | flush_reserved_q;
  assign bank_reserved = reserved;

  // A flush that was refused eight times takes the next edge at which one of
  // its banks is not held by the write of a read-merge-write. The flush
  // banks come from registers, so that neither the pass 1 choice nor the
  // writeback room reaches the intake's grant.
  always_comb begin
    force_bank_free = '0;
    for (int bank = 0; bank < 4; bank++) begin
      force_bank_free[bank] = !reserved[bank] && ((p2_pending && p2_bank == 2'(bank)) || p1_banks[bank]);
    end
  end

  assign intake_yield = force_q && |force_bank_free;

  always_comb begin
    intake_use = '0;
    for (int bank = 0; bank < 4; bank++) begin
      intake_use[bank] = i2_request && i2_bank == 2'(bank) && !reserved[bank] && !intake_yield;
    end
  end

  assign i2_grant = |intake_use;

  always_comb begin
    p2_use = '0;
    for (int bank = 0; bank < 4; bank++) begin
      p2_use[bank] = p2_request && p2_bank == 2'(bank) && !reserved[bank] && !intake_use[bank];
    end
  end

  assign p2_grant = |p2_use;

  // Pass 1 takes a preferred bank left over, else any. Its read-merge-write
  // also holds the next edge, so it leaves alone a bank that the intake can
  // claim then, unless a refused flush forces the intake to yield.
  logic [3:0] p1_choice;
  logic [3:0] p1_held;

  assign p1_held   = force_q ? '0 : (p1_merge & i2_next_banks);
  assign p1_free   = p1_request & ~reserved & ~intake_use & ~p2_use & ~p1_held;
  assign p1_choice = |(p1_free & p1_prefer) ? (p1_free & p1_prefer) : p1_free;
  assign p1_grant  = p1_choice & (~p1_choice + 4'd1);

  // Refusal counters of pass 1 and pass 2
  logic [3:0] p1_refusals_q;
  logic [3:0] p2_refusals_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      p1_refusals_q <= '0;
      p2_refusals_q <= '0;
      force_q       <= 1'b0;
    end else begin
      if (|p1_request && !(|p1_grant)) begin
        if (p1_refusals_q != 4'(REFUSAL_LIMIT)) begin
          p1_refusals_q <= p1_refusals_q + 4'd1;
        end
      end else begin
        p1_refusals_q <= '0;
      end
      if (p2_request && !p2_grant) begin
        if (p2_refusals_q != 4'(REFUSAL_LIMIT)) begin
          p2_refusals_q <= p2_refusals_q + 4'd1;
        end
      end else begin
        p2_refusals_q <= '0;
      end
      force_q <= (p1_refusals_q >= 4'(REFUSAL_LIMIT - 1) && |p1_request && !(|p1_grant))
              || (p2_refusals_q >= 4'(REFUSAL_LIMIT - 1) && p2_request && !p2_grant);
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic         unit_enable;
  logic         unit_clk;
  logic         p1_stage_valid_q;

  assign unit_enable = i2_grant || |p1_grant || p1_stage_valid_q;

  pwc_icg u_unit_icg (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Intake I3
  logic         i3_valid_q;
  logic         i3_read_q;
  logic [1:0]   i3_bank_q;
  logic [5:0]   i3_entry_q;
  logic [3:0]   i3_beat_q;
  logic [127:0] i3_data_q;
  logic [15:0]  i3_mask_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      i3_valid_q        <= 1'b0;
      i3_read_q         <= 1'b0;
      intake_reserved_q <= '0;
    end else begin
      i3_valid_q        <= i2_grant;
      i3_read_q         <= i2_grant && i2_read;
      intake_reserved_q <= i2_read ? intake_use : '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (i2_grant) begin
      i3_bank_q  <= i2_bank;
      i3_entry_q <= i2_entry;
      i3_beat_q  <= i2_beat;
      i3_data_q  <= i2_data;
      i3_mask_q  <= i2_mask;
    end
  end

  // Pass 1 stage
  logic [1:0]   p1_stage_mode_q;
  logic [1:0]   p1_stage_bank_q;
  logic [1:0]   p1_stage_slot_q;
  logic [5:0]   p1_stage_entry_q;
  logic [1:0]   p1_stage_tag_q;
  logic [127:0] p1_stage_fill_q;
  logic [1:0]   p1_grant_bank;

  always_comb begin
    p1_grant_bank = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (p1_grant[bank]) begin
        p1_grant_bank = 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      p1_stage_valid_q <= 1'b0;
      flush_reserved_q <= '0;
    end else begin
      p1_stage_valid_q <= |p1_grant;
      flush_reserved_q <= (p1_mode == MODE_MERGE) ? p1_grant : '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (|p1_grant) begin
      p1_stage_mode_q  <= p1_mode;
      p1_stage_bank_q  <= p1_grant_bank;
      p1_stage_slot_q  <= p1_slot[p1_grant_bank];
      p1_stage_entry_q <= p1_entry;
      p1_stage_tag_q   <= p1_tag;
      p1_stage_fill_q  <= p1_fill_data;
    end
  end

  // Pass 2 stage
  logic [1:0] p2_stage_bank_q;
  logic       p2_stage_valid_q;
  logic [1:0] p2_stage_tag_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      p2_stage_valid_q <= 1'b0;
    end else begin
      p2_stage_valid_q <= p2_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_grant) begin
      p2_stage_bank_q <= p2_bank;
      p2_stage_tag_q  <= p2_tag;
    end
  end

  // ==========================================================================
  // Read muxes and merges
  // ==========================================================================

  logic [3:0][127:0] bank_rdata;
  logic [3:0][63:0]  mask_rdata;

  // Intake read-merge-write
  logic [127:0] intake_old;
  logic [63:0]  intake_mask_row;
  logic [15:0]  intake_old_mask;
  logic [127:0] intake_merged;
  logic [15:0]  intake_merged_mask;

  assign intake_old      = bank_rdata[i3_bank_q];
  assign intake_mask_row = mask_rdata[i3_bank_q];
  assign intake_old_mask = intake_mask_row[16 * i3_beat_q[3:2] +: 16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      intake_merged[8 * lane +: 8] = i3_mask_q[lane] ? i3_data_q[8 * lane +: 8] : intake_old[8 * lane +: 8];
    end
  end

  assign intake_merged_mask = i3_read_q ? (intake_old_mask | i3_mask_q) : i3_mask_q;

  assign full_valid = i3_valid_q;
  assign full_entry = i3_entry_q;
  assign full_beat  = i3_beat_q;
  assign full_value = &intake_merged_mask;

  // Pass 1 fill merge under the inverse of the stored mask
  logic [127:0] flush_old;
  logic [63:0]  flush_mask_row;
  logic [15:0]  flush_old_mask;
  logic [127:0] flush_merged;
  logic [127:0] flush_row;

  assign flush_old      = bank_rdata[p1_stage_bank_q];
  assign flush_mask_row = mask_rdata[p1_stage_bank_q];
  assign flush_old_mask = flush_mask_row[16 * p1_stage_slot_q +: 16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      flush_merged[8 * lane +: 8] = flush_old_mask[lane] ? flush_old[8 * lane +: 8] : p1_stage_fill_q[8 * lane +: 8];
    end
  end

  always_comb begin
    case (p1_stage_mode_q)
      MODE_READ:  flush_row = flush_old;
      MODE_MERGE: flush_row = flush_merged;
      default:    flush_row = p1_stage_fill_q;
    endcase
  end

  // Merged-row register of pass 1
  logic         p1_row_valid_q;
  logic [1:0]   p1_row_tag_q;
  logic [127:0] p1_row_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      p1_row_valid_q <= 1'b0;
    end else begin
      p1_row_valid_q <= p1_stage_valid_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p1_stage_valid_q) begin
      p1_row_tag_q <= p1_stage_tag_q;
      p1_row_q     <= flush_row;
    end
  end

  assign p1_row_valid = p1_row_valid_q;
  assign p1_row_tag   = p1_row_tag_q;
  assign p1_row_data  = p1_row_q;

  assign p2_read_valid = p2_stage_valid_q;
  assign p2_read_tag   = p2_stage_tag_q;
  assign p2_read_data  = bank_rdata[p2_stage_bank_q];

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0] i3_row;
  logic [7:0] i2_row;
  logic [7:0] p1_stage_row;

  assign i3_row       = {i3_entry_q, i3_beat_q[3:2]};
  assign i2_row       = {i2_entry, i2_beat[3:2]};
  assign p1_stage_row = {p1_stage_entry_q, p1_stage_slot_q};

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0]        mask_read;
  logic [3:0][5:0]   mask_read_addr;
  logic [3:0]        mask_write;
  logic [3:0][5:0]   mask_write_addr;
  logic [3:0][63:0]  mask_wdata;
  logic [3:0][63:0]  mask_wmask;
  logic [3:0]        bank_clk;

  // One access an edge: a held write first, then intake, pass 2, pass 1
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank]         = 1'b0;
      bank_we[bank]         = 1'b0;
      bank_addr[bank]       = i2_row;
      bank_wdata[bank]      = i2_data;
      mask_read[bank]       = 1'b0;
      mask_read_addr[bank]  = i2_entry;
      mask_write[bank]      = 1'b0;
      mask_write_addr[bank] = i3_entry_q;
      mask_wdata[bank]      = {4{intake_merged_mask}};
      mask_wmask[bank]      = 64'hffff << (16 * i3_beat_q[3:2]);
      if (intake_reserved_q[bank]) begin
        bank_ce[bank]    = 1'b1;
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = i3_row;
        bank_wdata[bank] = intake_merged;
        mask_write[bank] = 1'b1;
      end else if (flush_reserved_q[bank]) begin
        bank_ce[bank]    = 1'b1;
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = p1_stage_row;
        bank_wdata[bank] = flush_merged;
      end else if (intake_use[bank]) begin
        bank_ce[bank] = 1'b1;
        if (i2_read) begin
          mask_read[bank] = 1'b1;
        end else begin
          bank_we[bank]         = 1'b1;
          mask_write[bank]      = 1'b1;
          mask_write_addr[bank] = i2_entry;
          mask_wdata[bank]      = {4{i2_mask}};
          mask_wmask[bank]      = 64'hffff << (16 * i2_beat[3:2]);
        end
      end else if (p2_use[bank]) begin
        bank_ce[bank]   = 1'b1;
        bank_addr[bank] = p2_row;
      end else if (p1_grant[bank]) begin
        bank_ce[bank]        = 1'b1;
        bank_we[bank]        = p1_mode == MODE_WRITE;
        bank_addr[bank]      = {p1_entry, p1_slot[bank]};
        bank_wdata[bank]     = p1_fill_data;
        mask_read[bank]      = p1_mode == MODE_MERGE;
        mask_read_addr[bank] = p1_entry;
      end
    end
  end

  // Bank 0
  pwc_icg bank0_icg (
    .clk         (clk),
    .enable      (bank_ce[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  pwc_sram_256x64 bank0_lo (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0][63:0]),
    .rdata (bank_rdata[0][63:0])
  );

  pwc_sram_256x64 bank0_hi (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0][127:64]),
    .rdata (bank_rdata[0][127:64])
  );

  pwc_sram_64x64m bank0_mask (
    .clk        (bank_clk[0]),
    .read_en    (mask_read[0]),
    .read_addr  (mask_read_addr[0]),
    .rdata      (mask_rdata[0]),
    .write_en   (mask_write[0]),
    .write_addr (mask_write_addr[0]),
    .wdata      (mask_wdata[0]),
    .wmask      (mask_wmask[0])
  );

  // Bank 1
  pwc_icg bank1_icg (
    .clk         (clk),
    .enable      (bank_ce[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  pwc_sram_256x64 bank1_lo (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1][63:0]),
    .rdata (bank_rdata[1][63:0])
  );

  pwc_sram_256x64 bank1_hi (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1][127:64]),
    .rdata (bank_rdata[1][127:64])
  );

  pwc_sram_64x64m bank1_mask (
    .clk        (bank_clk[1]),
    .read_en    (mask_read[1]),
    .read_addr  (mask_read_addr[1]),
    .rdata      (mask_rdata[1]),
    .write_en   (mask_write[1]),
    .write_addr (mask_write_addr[1]),
    .wdata      (mask_wdata[1]),
    .wmask      (mask_wmask[1])
  );

  // Bank 2
  pwc_icg bank2_icg (
    .clk         (clk),
    .enable      (bank_ce[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  pwc_sram_256x64 bank2_lo (
    .clk   (bank_clk[2]),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2][63:0]),
    .rdata (bank_rdata[2][63:0])
  );

  pwc_sram_256x64 bank2_hi (
    .clk   (bank_clk[2]),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2][127:64]),
    .rdata (bank_rdata[2][127:64])
  );

  pwc_sram_64x64m bank2_mask (
    .clk        (bank_clk[2]),
    .read_en    (mask_read[2]),
    .read_addr  (mask_read_addr[2]),
    .rdata      (mask_rdata[2]),
    .write_en   (mask_write[2]),
    .write_addr (mask_write_addr[2]),
    .wdata      (mask_wdata[2]),
    .wmask      (mask_wmask[2])
  );

  // Bank 3
  pwc_icg bank3_icg (
    .clk         (clk),
    .enable      (bank_ce[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  pwc_sram_256x64 bank3_lo (
    .clk   (bank_clk[3]),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3][63:0]),
    .rdata (bank_rdata[3][63:0])
  );

  pwc_sram_256x64 bank3_hi (
    .clk   (bank_clk[3]),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3][127:64]),
    .rdata (bank_rdata[3][127:64])
  );

  pwc_sram_64x64m bank3_mask (
    .clk        (bank_clk[3]),
    .read_en    (mask_read[3]),
    .read_addr  (mask_read_addr[3]),
    .rdata      (mask_rdata[3]),
    .write_en   (mask_write[3]),
    .write_addr (mask_write_addr[3]),
    .wdata      (mask_wdata[3]),
    .wmask      (mask_wmask[3])
  );

endmodule
