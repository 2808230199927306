// ============================================================================
// qsf_slice.sv  Hardened directory slice of the snoop filter
// ============================================================================

module qsf_slice #(
  parameter int N_CAND = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_rst_out_n,
  input  logic [2:0]  slice_id,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [57:0] req_data,
  input  logic [1:0]  req_port,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [29:0] rsp_data,
  output logic [1:0]  rsp_port,

  output logic        snp_valid,
  input  logic        snp_ready,
  output logic [55:0] snp_data,

  input  logic        cmp_valid,
  output logic        cmp_ready,
  input  logic [17:0] cmp_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int WALKS = 4;
  localparam int EW    = 2;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // The reset from the spine arrives late in the cycle, so it passes one
  // flop here before it fans out across the slice.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic             acc_valid;
  logic             acc_write;
  logic [7:0]       acc_addr;
  logic [31:0]      acc_wdata;
  logic             acc_done;
  logic [31:0]      acc_rdata;
  logic [1:0]       acc_status;
  logic [3:0][27:0] seed;
  logic [4:0]       cand_limit;
  logic [1:0]       move_limit;
  logic [2:0]       age_rate;
  logic [63:0]      inject_mask;
  logic             inject_taken;
  logic             seed_hold;
  logic             idle;
  logic [11:0]      valid_count;
  logic [3:0]       ecc_corr_inc;
  logic [3:0]       ecc_uncorr_inc;
  logic             stale_cmp_inc;
  logic             evict_inc;

  qsf_ring_station u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_out_n (ring_rst_out_n),
    .station        ({1'b0, slice_id}),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status)
  );

  qsf_slice_regs #(
    .N_CAND (N_CAND)
  ) u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status),
    .seed           (seed),
    .cand_limit     (cand_limit),
    .move_limit     (move_limit),
    .age_rate       (age_rate),
    .inject_mask    (inject_mask),
    .inject_taken   (inject_taken),
    .seed_hold      (seed_hold),
    .idle           (idle),
    .valid_count    (valid_count),
    .ecc_corr_inc   (ecc_corr_inc),
    .ecc_uncorr_inc (ecc_uncorr_inc),
    .stale_cmp_inc  (stale_cmp_inc),
    .evict_inc      (evict_inc)
  );

  // ==========================================================================
  // Init and ageing
  // ==========================================================================

  logic       init_active;
  logic [7:0] init_row;
  logic [7:0] counter;
  logic       sweep_want;
  logic       sweep_urgent;
  logic [1:0] sweep_way;
  logic [8:0] sweep_idx;
  logic       sweep_issue;

  qsf_init_sweep u_init (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .active     (init_active),
    .row        (init_row)
  );

  qsf_age_sweep u_age (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .enable       (~init_active),
    .age_rate     (age_rate),
    .sweep_issue  (sweep_issue),
    .counter      (counter),
    .sweep_want   (sweep_want),
    .sweep_urgent (sweep_urgent),
    .sweep_way    (sweep_way),
    .sweep_idx    (sweep_idx)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [7:0]       sram_ce;
  logic [7:0]       sram_we;
  logic [7:0][7:0]  sram_addr;
  logic [7:0][63:0] sram_wdata;
  logic [7:0][63:0] sram_rdata;

  for (genvar b = 0; b < 8; b++) begin : u_sram
    qsf_sram_256x64 u_macro (
      .clk     (core_clk),
      .scan_en (scan_en),
      .ce      (sram_ce[b]),
      .we      (sram_we[b]),
      .addr    (sram_addr[b]),
      .wdata   (sram_wdata[b]),
      .rdata   (sram_rdata[b])
    );
  end

  // ==========================================================================
  // Pipeline, walker and tracker
  // ==========================================================================

  logic [3:0]                 wb_valid;
  logic [3:0][8:0]            wb_idx;
  logic [3:0][56:0]           wb_data;
  logic [7:0]                 bank_pending;
  logic                       s4_uncorr;

  logic [7:0]                 entry_forward;
  logic [7:0][39:0]           entry_line;
  logic [7:0][56:0]           entry_data;
  logic [7:0][1:0]            entry_way;
  logic [7:0]                 entry_held;
  logic                       tracker_ready;
  logic                       tracker_empty;

  logic [WALKS-1:0]           walk_busy;
  logic [WALKS-1:0][39:0]     pending_line;
  logic [WALKS-1:0][7:0]      dist_counter;
  logic                       walk_hold;
  logic                       claim;
  logic                       walk_active;
  logic [2:0]                 lane_valid;
  logic [2:0][11:0]           lane_low;
  logic [2:0][56:0]           lane_data;
  logic [2:0][1:0]            lane_way;
  logic [2:0][8:0]            lane_idx;
  logic                       victim_valid;
  logic [39:0]                victim_addr;
  logic [15:0]                victim_sharers;
  logic                       walk_rsp_valid;
  logic [EW-1:0]              walk_rsp_engine;
  logic [10:0]                walk_txn;
  logic [1:0]                 walk_port;
  logic [2:0]                 walk_status;
  logic                       placed;

  logic [WALKS-1:0][3:0]      offer_valid;
  logic [WALKS-1:0][3:0]      offer_bank;
  logic [WALKS-1:0][3:0][7:0] offer_row;
  logic [WALKS-1:0][3:0][4:0] offer_cand;
  logic [WALKS-1:0][3:0]      grant;

  logic [7:0]                 pipe_read;
  logic [7:0]                 pipe_sweep;
  logic [7:0][7:0]            pipe_row;
  logic [7:0][1:0]            issue_kind;
  logic [7:0][EW-1:0]         issue_engine;
  logic [7:0][4:0]            issue_cand;

  logic [7:0][56:0]           word_data;
  logic [7:0]                 word_uncorr;
  logic [7:0]                 walk_word_valid;
  logic [7:0][EW-1:0]         walk_word_engine;
  logic [7:0][4:0]            walk_word_cand;
  logic [7:0][56:0]           walk_word_data;
  logic [7:0]                 walk_word_uncorr;
  logic [7:0][7:0]            walk_word_dist;

  logic [39:0]                vb_query;
  logic                       vb_match;
  logic                       vb_space;

  logic                       start_load;
  logic                       start;
  logic [EW-1:0]              start_engine;
  logic [39:0]                start_line;
  logic                       start_own;
  logic [3:0]                 start_host;
  logic [10:0]                start_txn;
  logic [1:0]                 start_port;
  logic [3:0][8:0]            start_idx;
  logic [3:0][56:0]           start_data;
  logic [3:0][7:0]            start_dist;

  logic                       rsp_slot;
  logic                       rsp_push;
  logic                       rsp_follow;
  logic                       rsp_retry;
  logic [EW-1:0]              rsp_engine;
  logic [31:0]                rsp_word;
  logic [3:0]                 rsp_space;

  logic                       s4_valid;
  logic [1:0]                 s4_way;
  logic [8:0]                 s4_idx;
  logic [56:0]                s4_data;

  logic [2:0]                 stage_valid;
  logic [2:0][3:0]            stage_need;
  logic [2:0][3:0][8:0]       stage_idx;
  logic                       count_up;
  logic                       count_down;
  logic                       pipe_busy;
  logic                       s0_waiting;

  qsf_slice_pipe #(
    .WALKS (WALKS),
    .EW    (EW)
  ) u_pipe (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .slice_id      (slice_id),
    .seed          (seed),
    .counter       (counter),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_port      (req_port),
    .hold          (init_active | seed_hold | walk_hold),
    .wb_valid      (wb_valid),
    .wb_idx        (wb_idx),
    .bank_pending  (bank_pending),
    .s4_uncorr     (s4_uncorr),
    .entry_forward (entry_forward),
    .entry_line    (entry_line),
    .entry_data    (entry_data),
    .entry_way     (entry_way),
    .entry_held    (entry_held),
    .rsp_space     (rsp_space),
    .walk_busy     (walk_busy),
    .pending_line  (pending_line),
    .claim         (claim),
    .sweep_want    (sweep_want),
    .sweep_urgent  (sweep_urgent),
    .sweep_way     (sweep_way),
    .sweep_idx     (sweep_idx),
    .sweep_issue   (sweep_issue),
    .pipe_read     (pipe_read),
    .pipe_sweep    (pipe_sweep),
    .pipe_row      (pipe_row),
    .word_data     (word_data),
    .word_uncorr   (word_uncorr),
    .vb_query      (vb_query),
    .vb_match      (vb_match),
    .start_load    (start_load),
    .start         (start),
    .start_engine  (start_engine),
    .start_line    (start_line),
    .start_own     (start_own),
    .start_host    (start_host),
    .start_txn     (start_txn),
    .start_port    (start_port),
    .start_idx     (start_idx),
    .start_data    (start_data),
    .start_dist    (start_dist),
    .rsp_slot      (rsp_slot),
    .rsp_push      (rsp_push),
    .rsp_follow    (rsp_follow),
    .rsp_retry     (rsp_retry),
    .rsp_engine    (rsp_engine),
    .rsp_word      (rsp_word),
    .s4_valid      (s4_valid),
    .s4_way        (s4_way),
    .s4_idx        (s4_idx),
    .s4_data       (s4_data),
    .stage_valid   (stage_valid),
    .stage_need    (stage_need),
    .stage_idx     (stage_idx),
    .count_up      (count_up),
    .count_down    (count_down),
    .s0_waiting    (s0_waiting),
    .busy          (pipe_busy)
  );

  qsf_bank_arbiter #(
    .WALKS (WALKS),
    .EW    (EW)
  ) u_arbiter (
    .init_active  (init_active),
    .init_row     (init_row),
    .wb_valid     (wb_valid),
    .wb_idx       (wb_idx),
    .wb_data      (wb_data),
    .bank_pending (bank_pending),
    .s4_valid     (s4_valid),
    .s4_way       (s4_way),
    .inject_mask  (inject_mask),
    .inject_taken (inject_taken),
    .s4_uncorr    (s4_uncorr),
    .pipe_read    (pipe_read),
    .pipe_sweep   (pipe_sweep),
    .pipe_row     (pipe_row),
    .offer_valid  (offer_valid),
    .offer_bank   (offer_bank),
    .offer_row    (offer_row),
    .offer_cand   (offer_cand),
    .grant        (grant),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .issue_kind   (issue_kind),
    .issue_engine (issue_engine),
    .issue_cand   (issue_cand)
  );

  qsf_bank_read #(
    .WALKS (WALKS),
    .EW    (EW)
  ) u_bank_read (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .walk_counter   (dist_counter),
    .issue_kind     (issue_kind),
    .issue_engine   (issue_engine),
    .issue_cand     (issue_cand),
    .rdata          (sram_rdata),
    .word_data      (word_data),
    .word_uncorr    (word_uncorr),
    .walk_valid     (walk_word_valid),
    .walk_engine    (walk_word_engine),
    .walk_cand      (walk_word_cand),
    .walk_data      (walk_word_data),
    .walk_uncorr    (walk_word_uncorr),
    .walk_dist      (walk_word_dist),
    .ecc_corr_inc   (ecc_corr_inc),
    .ecc_uncorr_inc (ecc_uncorr_inc)
  );

  qsf_walker #(
    .N_CAND (N_CAND),
    .WALKS  (WALKS),
    .EW     (EW)
  ) u_walker (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .seed           (seed),
    .slice_id       (slice_id),
    .cand_limit     (cand_limit),
    .move_limit     (move_limit),
    .counter        (counter),
    .start_load     (start_load),
    .start          (start),
    .start_engine   (start_engine),
    .start_line     (start_line),
    .start_own      (start_own),
    .start_host     (start_host),
    .start_txn      (start_txn),
    .start_port     (start_port),
    .start_idx      (start_idx),
    .start_data     (start_data),
    .start_dist     (start_dist),
    .busy           (walk_busy),
    .active         (walk_active),
    .pending_line   (pending_line),
    .hold           (walk_hold),
    .dist_counter   (dist_counter),
    .offer_valid    (offer_valid),
    .offer_bank     (offer_bank),
    .offer_row      (offer_row),
    .offer_cand     (offer_cand),
    .grant          (grant),
    .word_valid     (walk_word_valid),
    .word_engine    (walk_word_engine),
    .word_cand      (walk_word_cand),
    .word_data      (walk_word_data),
    .word_uncorr    (walk_word_uncorr),
    .word_dist      (walk_word_dist),
    .wb_valid       (wb_valid),
    .wb_idx         (wb_idx),
    .s4_valid       (s4_valid),
    .s4_way         (s4_way),
    .s4_idx         (s4_idx),
    .stage_valid    (stage_valid),
    .stage_need     (stage_need),
    .stage_idx      (stage_idx),
    .tracker_ready  (tracker_ready),
    .vb_space       (vb_space),
    .s0_waiting     (s0_waiting),
    .claim          (claim),
    .lane_valid     (lane_valid),
    .lane_low       (lane_low),
    .lane_data      (lane_data),
    .lane_way       (lane_way),
    .lane_idx       (lane_idx),
    .victim_valid   (victim_valid),
    .victim_addr    (victim_addr),
    .victim_sharers (victim_sharers),
    .rsp_valid      (walk_rsp_valid),
    .rsp_engine     (walk_rsp_engine),
    .rsp_txn        (walk_txn),
    .rsp_port       (walk_port),
    .rsp_status     (walk_status),
    .placed         (placed)
  );

  qsf_move_tracker u_tracker (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .alloc_valid   (lane_valid),
    .alloc_low     (lane_low),
    .alloc_data    (lane_data),
    .alloc_way     (lane_way),
    .alloc_idx     (lane_idx),
    .ready         (tracker_ready),
    .s4_valid      (s4_valid),
    .s4_way        (s4_way),
    .s4_idx        (s4_idx),
    .s4_data       (s4_data),
    .bank_pending  (bank_pending),
    .wb_valid      (wb_valid),
    .wb_idx        (wb_idx),
    .wb_data       (wb_data),
    .entry_forward (entry_forward),
    .entry_line    (entry_line),
    .entry_data    (entry_data),
    .entry_way     (entry_way),
    .entry_held    (entry_held),
    .empty         (tracker_empty)
  );

  qsf_victim_buffer u_victims (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .slice_id      (slice_id),
    .alloc_valid   (victim_valid),
    .alloc_addr    (victim_addr),
    .alloc_sharers (victim_sharers),
    .space         (vb_space),
    .query_line    (vb_query),
    .query_match   (vb_match),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp_data      (snp_data),
    .cmp_valid     (cmp_valid),
    .cmp_ready     (cmp_ready),
    .cmp_data      (cmp_data),
    .stale_inc     (stale_cmp_inc),
    .evict_inc     (evict_inc)
  );

  qsf_slice_rsp_queue #(
    .WALKS (WALKS),
    .EW    (EW)
  ) u_responses (
    .core_clk    (core_clk),
    .core_rst_n  (rst_n),
    .walk_valid  (walk_rsp_valid),
    .walk_engine (walk_rsp_engine),
    .walk_txn    (walk_txn),
    .walk_port   (walk_port),
    .walk_status (walk_status),
    .pipe_slot   (rsp_slot),
    .pipe_follow (rsp_follow),
    .pipe_retry  (rsp_retry),
    .pipe_engine (rsp_engine),
    .pipe_valid  (rsp_push),
    .pipe_data   (rsp_word),
    .walk_busy   (walk_busy),
    .space       (rsp_space),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .rsp_port    (rsp_port)
  );

  // ==========================================================================
  // Valid count and idle
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_count <= 12'd0;
    end else begin
      valid_count <= valid_count + 12'(count_up) + 12'(placed) - 12'(count_down);
    end
  end

  assign idle = ~pipe_busy & ~walk_active & tracker_empty;

endmodule
