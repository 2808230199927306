// ============================================================================
// qsf_bank_read.sv  Bank read registers and per-bank SEC-DED decoders
// ============================================================================

module qsf_bank_read #(
  parameter int WALKS = 3,
  parameter int EW    = 2
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // counter value at which each walk takes its distances
  input  logic [WALKS-1:0][7:0] walk_counter,

  // read issued on this edge, and its owner
  input  logic [7:0][1:0]      issue_kind,
  input  logic [7:0][EW-1:0]   issue_engine,
  input  logic [7:0][4:0]      issue_cand,
  input  logic [7:0][63:0]     rdata,

  // decoded words for S2, in the cycle after the data register
  output logic [7:0][56:0]     word_data,
  output logic [7:0]           word_uncorr,

  // decoded words for the walker, registered
  output logic [7:0]           walk_valid,
  output logic [7:0][EW-1:0]   walk_engine,
  output logic [7:0][4:0]      walk_cand,
  output logic [7:0][56:0]     walk_data,
  output logic [7:0]           walk_uncorr,
  output logic [7:0][7:0]      walk_dist,

  output logic [3:0]           ecc_corr_inc,
  output logic [3:0]           ecc_uncorr_inc
);

  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_WALK    = 2'd3;

  // ==========================================================================
  // Owner pipeline and data register
  // ==========================================================================

  logic [7:0][1:0]    read_kind;
  logic [7:0][EW-1:0] read_engine;
  logic [7:0][4:0]    read_cand;
  logic [7:0][1:0]    data_kind;
  logic [7:0][EW-1:0] data_engine;
  logic [7:0][4:0]    data_cand;
  logic [7:0][63:0]   raw;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_kind <= '0;
      data_kind <= '0;
    end else begin
      read_kind <= issue_kind;
      data_kind <= read_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    read_engine <= issue_engine;
    read_cand   <= issue_cand;
    data_engine <= read_engine;
    data_cand   <= read_cand;
    raw         <= rdata;
  end

  // ==========================================================================
  // Decoders
  // ==========================================================================

  logic [7:0] corrected;
  logic [7:0] uncorrectable;

  for (genvar b = 0; b < 8; b++) begin : g_dec
    qsf_ecc_decode u_dec (
      .word          (raw[b]),
      .data          (word_data[b]),
      .corrected     (corrected[b]),
      .uncorrectable (uncorrectable[b])
    );
  end

  // Stored state 3 is handled as an uncorrectable word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_uncorr[b] = uncorrectable[b] | (word_data[b][12:11] == 2'd3);
    end
  end

  // ==========================================================================
  // Walker words
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_valid <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        walk_valid[b] <= (data_kind[b] == KIND_WALK);
      end
    end
  end

  // Each word's distance is taken at its walk's own counter value, so that
  // words read before and after a tick of the counter compare alike. The
  // value is selected from flops while the word is still being decoded.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] age_gap;
      age_gap        = walk_counter[data_engine[b]] - word_data[b][10:3];
      walk_engine[b] <= data_engine[b];
      walk_cand[b]   <= data_cand[b];
      walk_data[b]   <= word_data[b];
      walk_uncorr[b] <= word_uncorr[b];
      walk_dist[b]   <= (age_gap[7:6] == 2'b11) ? 8'd0 : age_gap[7] ? 8'd128 : age_gap;
    end
  end

  // ==========================================================================
  // Error counts
  // ==========================================================================

  // Sweep reads are left out of the counts so that the counters follow the
  // requests and walks alone.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ecc_corr_inc   <= 4'd0;
      ecc_uncorr_inc <= 4'd0;
    end else begin
      logic [3:0] corr_sum;
      logic [3:0] uncorr_sum;
      corr_sum   = 4'd0;
      uncorr_sum = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (data_kind[b] == KIND_REQUEST || data_kind[b] == KIND_WALK) begin
          corr_sum   = corr_sum + 4'(corrected[b]);
          uncorr_sum = uncorr_sum + 4'(uncorrectable[b]);
        end
      end
      ecc_corr_inc   <= corr_sum;
      ecc_uncorr_inc <= uncorr_sum;
    end
  end

endmodule
