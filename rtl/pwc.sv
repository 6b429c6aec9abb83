// ============================================================================
// pwc.sv  Partial-write coalescer of one L2 slice
// ============================================================================

module pwc #(
  parameter int ENTRIES = 35
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // Write intake
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [30:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_mask,

  // Fill request
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [26:0]  fill_req_addr,
  output logic         fill_req_kind,

  // Fill data
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_last,

  // Writeback
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [26:0]  wb_addr,
  output logic         wb_kind,
  output logic [3:0]   wb_code,
  output logic [127:0] wb_data,
  output logic         wb_last,

  // Probe and response
  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [26:0]  probe_addr,
  output logic         probe_rsp_valid,
  output logic         probe_rsp_hit,

  // APB3 registers
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  pwc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  pwc_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Configuration and command
  logic         cfg_compress_en;
  logic         cfg_full_en;
  logic         cfg_age_en;
  logic [7:0]   cfg_age_threshold;
  logic         cmd_flush;
  logic         cmd_done;

  // Counter pulses
  logic         count_beat;
  logic         count_block;
  logic         count_probe;
  logic         count_probe_hit;
  logic         count_fill;
  logic         count_meta_miss;
  logic         count_meta_evict;

  // Queue and write lookup
  logic         head_valid;
  logic [30:0]  head_addr;
  logic         head_take;
  logic         release_beat;
  logic [127:0] release_data;
  logic [15:0]  release_mask;
  logic         release_probe_mark;
  logic         release_command_mark;
  logic         queue_probe_valid;
  logic [26:0]  queue_probe_addr;
  logic         queue_probe_match;
  logic         queue_commands;
  logic         entry_commands;

  // Intake at the banks
  logic         i2_request;
  logic [1:0]   i2_bank;
  logic [5:0]   i2_entry;
  logic [3:0]   i2_beat;
  logic         i2_read;
  logic         i2_grant;
  logic [3:0]   i2_next_banks;
  logic [3:0]   bank_reserved;
  logic [3:0]   p1_merge;
  logic [3:0]   p1_banks;
  logic         p2_pending;
  logic         full_valid;
  logic [5:0]   full_entry;
  logic [3:0]   full_beat;
  logic         full_value;

  // Selection
  logic         sel_valid;
  logic [5:0]   sel_entry;
  logic [26:0]  sel_addr;
  logic [15:0]  sel_touched;
  logic [15:0]  sel_full;
  logic         sel_drained;
  logic         sel_take;

  // Passes at the banks
  logic [3:0]        p1_request;
  logic [3:0]        p1_prefer;
  logic [5:0]        p1_entry;
  logic [3:0][1:0]   p1_slot;
  logic [1:0]        p1_mode;
  logic [1:0]        p1_tag;
  logic [127:0]      p1_fill_data;
  logic [3:0]        p1_grant;
  logic              p1_row_valid;
  logic [1:0]        p1_row_tag;
  logic [127:0]      p1_row_data;
  logic              p2_request;
  logic [1:0]        p2_bank;
  logic [7:0]        p2_row;
  logic [1:0]        p2_tag;
  logic              p2_grant;
  logic              p2_read_valid;
  logic [1:0]        p2_read_tag;
  logic [127:0]      p2_read_data;
  logic              p2_room;

  // Encoder
  logic         code_load;
  logic [26:0]  code_load_addr;
  logic [5:0]   code_load_entry;
  logic [3:0]   head_code;
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic         blk_last;
  logic         blk_tail;
  logic [26:0]  blk_addr;
  logic [3:0]   blk_code;
  logic [5:0]   blk_entry;
  logic         free_valid;
  logic [5:0]   free_entry;

  // Metadata cache
  logic         upd_valid;
  logic         upd_ready;
  logic [26:0]  upd_addr;
  logic [3:0]   upd_code;
  logic         line_req_valid;
  logic         line_req_ready;
  logic [22:0]  line_req_addr;
  logic         line_fill_valid;
  logic [63:0]  line_fill_data;
  logic         victim_valid;
  logic         victim_ready;
  logic [22:0]  victim_addr;
  logic [63:0]  victim_data;
  logic         victim_done;
  logic         clean_start;
  logic         clean_busy;
  logic         sweep_busy;

  // APB side of the crossings
  logic [2:0]   apb_ctrl;
  logic [7:0]   apb_age;
  logic         apb_cfg_write;
  logic         apb_flush;
  logic         apb_flush_done;
  logic         apb_flush_abort;
  logic         apb_core_running;
  logic         apb_count_req;
  logic         apb_count_ack;
  logic         apb_count_err;
  logic [223:0] apb_count_data;

  // ==========================================================================
  // Write path
  // ==========================================================================

  pwc_intake u_intake (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_mask              (wr_mask),
    .head_valid           (head_valid),
    .head_addr            (head_addr),
    .head_take            (head_take),
    .release_beat         (release_beat),
    .release_data         (release_data),
    .release_mask         (release_mask),
    .release_probe_mark   (release_probe_mark),
    .release_command_mark (release_command_mark),
    .probe_valid          (queue_probe_valid),
    .probe_addr           (queue_probe_addr),
    .probe_match          (queue_probe_match),
    .cmd_flush            (cmd_flush),
    .command_marks        (queue_commands),
    .count_beat           (count_beat)
  );

  pwc_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cfg_full_en          (cfg_full_en),
    .cfg_age_en           (cfg_age_en),
    .cfg_age_threshold    (cfg_age_threshold),
    .head_valid           (head_valid),
    .head_addr            (head_addr),
    .head_take            (head_take),
    .release_beat         (release_beat),
    .release_mask         (release_mask),
    .release_probe_mark   (release_probe_mark),
    .release_command_mark (release_command_mark),
    .i2_request           (i2_request),
    .i2_bank              (i2_bank),
    .i2_entry             (i2_entry),
    .i2_beat              (i2_beat),
    .i2_read              (i2_read),
    .i2_grant             (i2_grant),
    .i2_next_banks        (i2_next_banks),
    .full_valid           (full_valid),
    .full_entry           (full_entry),
    .full_beat            (full_beat),
    .full_value           (full_value),
    .probe_valid          (probe_valid),
    .probe_ready          (probe_ready),
    .probe_addr           (probe_addr),
    .probe_rsp_valid      (probe_rsp_valid),
    .probe_rsp_hit        (probe_rsp_hit),
    .queue_probe_valid    (queue_probe_valid),
    .queue_probe_addr     (queue_probe_addr),
    .queue_probe_match    (queue_probe_match),
    .cmd_flush            (cmd_flush),
    .entry_commands       (entry_commands),
    .sel_valid            (sel_valid),
    .sel_entry            (sel_entry),
    .sel_addr             (sel_addr),
    .sel_touched          (sel_touched),
    .sel_full             (sel_full),
    .sel_drained          (sel_drained),
    .sel_take             (sel_take),
    .free_valid           (free_valid),
    .free_entry           (free_entry),
    .count_probe          (count_probe),
    .count_probe_hit      (count_probe_hit)
  );

  pwc_staging u_staging (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .i2_request    (i2_request),
    .i2_bank       (i2_bank),
    .i2_entry      (i2_entry),
    .i2_beat       (i2_beat),
    .i2_read       (i2_read),
    .i2_data       (release_data),
    .i2_mask       (release_mask),
    .i2_grant      (i2_grant),
    .i2_next_banks (i2_next_banks),
    .full_valid    (full_valid),
    .full_entry    (full_entry),
    .full_beat     (full_beat),
    .full_value    (full_value),
    .p1_request    (p1_request),
    .p1_prefer     (p1_prefer),
    .p1_entry      (p1_entry),
    .p1_slot       (p1_slot),
    .p1_mode       (p1_mode),
    .p1_merge      (p1_merge),
    .p1_banks      (p1_banks),
    .p1_tag        (p1_tag),
    .p1_fill_data  (p1_fill_data),
    .p1_grant      (p1_grant),
    .bank_reserved (bank_reserved),
    .p1_row_valid  (p1_row_valid),
    .p1_row_tag    (p1_row_tag),
    .p1_row_data   (p1_row_data),
    .p2_request    (p2_request),
    .p2_pending    (p2_pending),
    .p2_bank       (p2_bank),
    .p2_row        (p2_row),
    .p2_tag        (p2_tag),
    .p2_grant      (p2_grant),
    .p2_read_valid (p2_read_valid),
    .p2_read_tag   (p2_read_tag),
    .p2_read_data  (p2_read_data)
  );

  // ==========================================================================
  // Flush path
  // ==========================================================================

  pwc_flush u_flush (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sel_valid       (sel_valid),
    .sel_entry       (sel_entry),
    .sel_addr        (sel_addr),
    .sel_touched     (sel_touched),
    .sel_full        (sel_full),
    .sel_drained     (sel_drained),
    .sel_take        (sel_take),
    .p1_request      (p1_request),
    .p1_prefer       (p1_prefer),
    .p1_entry        (p1_entry),
    .p1_slot         (p1_slot),
    .p1_mode         (p1_mode),
    .p1_merge        (p1_merge),
    .p1_banks        (p1_banks),
    .p1_tag          (p1_tag),
    .p1_fill_data    (p1_fill_data),
    .p1_grant        (p1_grant),
    .bank_reserved   (bank_reserved),
    .i2_next_banks   (i2_next_banks),
    .p1_row_valid    (p1_row_valid),
    .p1_row_last     (p1_row_tag[1]),
    .p2_request      (p2_request),
    .p2_pending      (p2_pending),
    .p2_bank         (p2_bank),
    .p2_row          (p2_row),
    .p2_tag          (p2_tag),
    .p2_grant        (p2_grant),
    .p2_room         (p2_room),
    .code_load       (code_load),
    .code_load_addr  (code_load_addr),
    .code_load_entry (code_load_entry),
    .head_code       (head_code),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_kind   (fill_req_kind),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .line_req_valid  (line_req_valid),
    .line_req_ready  (line_req_ready),
    .line_req_addr   (line_req_addr),
    .line_fill_valid (line_fill_valid),
    .line_fill_data  (line_fill_data),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_addr        (upd_addr),
    .upd_code        (upd_code),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .cmd_flush       (cmd_flush),
    .cmd_done        (cmd_done),
    .entry_commands  (entry_commands),
    .queue_commands  (queue_commands),
    .clean_start     (clean_start),
    .clean_busy      (clean_busy),
    .sweep_busy      (sweep_busy),
    .count_fill      (count_fill)
  );

  pwc_encoder u_encoder (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_compress_en (cfg_compress_en),
    .acc_valid       (p1_row_valid),
    .acc_tag         (p1_row_tag),
    .acc_data        (p1_row_data),
    .code_load       (code_load),
    .code_load_addr  (code_load_addr),
    .code_load_entry (code_load_entry),
    .head_code       (head_code),
    .p2_read_valid   (p2_read_valid),
    .p2_read_tag     (p2_read_tag),
    .p2_read_data    (p2_read_data),
    .p2_room         (p2_room),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_data        (blk_data),
    .blk_last        (blk_last),
    .blk_tail        (blk_tail),
    .blk_addr        (blk_addr),
    .blk_code        (blk_code),
    .blk_entry       (blk_entry)
  );

  pwc_wb u_wb (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_data     (blk_data),
    .blk_last     (blk_last),
    .blk_tail     (blk_tail),
    .blk_addr     (blk_addr),
    .blk_code     (blk_code),
    .blk_entry    (blk_entry),
    .victim_valid (victim_valid),
    .victim_ready (victim_ready),
    .victim_addr  (victim_addr),
    .victim_data  (victim_data),
    .victim_done  (victim_done),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_addr      (wb_addr),
    .wb_kind      (wb_kind),
    .wb_code      (wb_code),
    .wb_data      (wb_data),
    .wb_last      (wb_last),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .count_block  (count_block)
  );

  pwc_meta u_meta (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_addr        (upd_addr),
    .upd_code        (upd_code),
    .line_req_valid  (line_req_valid),
    .line_req_ready  (line_req_ready),
    .line_req_addr   (line_req_addr),
    .line_fill_valid (line_fill_valid),
    .line_fill_data  (line_fill_data),
    .victim_valid    (victim_valid),
    .victim_ready    (victim_ready),
    .victim_addr     (victim_addr),
    .victim_data     (victim_data),
    .victim_done     (victim_done),
    .clean_start     (clean_start),
    .clean_busy      (clean_busy),
    .sweep_busy      (sweep_busy),
    .count_miss      (count_meta_miss),
    .count_evict     (count_meta_evict)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  pwc_cdc u_cdc (
    .clk_core          (clk_core),
    .clk_apb           (clk_apb),
    .rst_core_n        (rst_core_n),
    .rst_apb_n         (rst_apb_n),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .cfg_compress_en   (cfg_compress_en),
    .cfg_full_en       (cfg_full_en),
    .cfg_age_en        (cfg_age_en),
    .cfg_age_threshold (cfg_age_threshold),
    .cmd_flush         (cmd_flush),
    .cmd_done          (cmd_done),
    .count_beat        (count_beat),
    .count_block       (count_block),
    .count_probe       (count_probe),
    .count_probe_hit   (count_probe_hit),
    .count_fill        (count_fill),
    .count_meta_miss   (count_meta_miss),
    .count_meta_evict  (count_meta_evict),
    .apb_ctrl          (apb_ctrl),
    .apb_age           (apb_age),
    .apb_cfg_write     (apb_cfg_write),
    .apb_flush         (apb_flush),
    .apb_flush_done    (apb_flush_done),
    .apb_flush_abort   (apb_flush_abort),
    .apb_core_running  (apb_core_running),
    .apb_count_req     (apb_count_req),
    .apb_count_ack     (apb_count_ack),
    .apb_count_err     (apb_count_err),
    .apb_count_data    (apb_count_data)
  );

  pwc_apb u_apb (
    .clk              (clk_apb),
    .rst_n            (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_ctrl         (apb_ctrl),
    .apb_age          (apb_age),
    .apb_cfg_write    (apb_cfg_write),
    .apb_flush        (apb_flush),
    .apb_flush_done   (apb_flush_done),
    .apb_flush_abort  (apb_flush_abort),
    .apb_core_running (apb_core_running),
    .apb_count_req    (apb_count_req),
    .apb_count_ack    (apb_count_ack),
    .apb_count_err    (apb_count_err),
    .apb_count_data   (apb_count_data)
  );

endmodule
