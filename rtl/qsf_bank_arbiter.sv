// ============================================================================
// qsf_bank_arbiter.sv  SRAM port sharing between writes and reads
// ============================================================================

module qsf_bank_arbiter #(
  parameter int WALKS = 3,
  parameter int EW    = 2
) (
  input  logic                          init_active,
  input  logic [7:0]                    init_row,

  // writes landing at the end of this cycle, one a way
  input  logic [3:0]                    wb_valid,
  input  logic [3:0][8:0]               wb_idx,
  input  logic [3:0][56:0]              wb_data,
  input  logic [7:0]                    bank_pending,
  input  logic                          s4_valid,
  input  logic [1:0]                    s4_way,
  input  logic [63:0]                   inject_mask,
  output logic                          inject_taken,
  output logic                          s4_uncorr,

  // reads issued by S0, already clear of the writes
  input  logic [7:0]                    pipe_read,
  input  logic [7:0]                    pipe_sweep,
  input  logic [7:0][7:0]               pipe_row,

  // walker reads, one offer an engine a way
  input  logic [WALKS-1:0][3:0]         offer_valid,
  input  logic [WALKS-1:0][3:0]         offer_bank,
  input  logic [WALKS-1:0][3:0][7:0]    offer_row,
  input  logic [WALKS-1:0][3:0][4:0]    offer_cand,
  output logic [WALKS-1:0][3:0]         grant,

  // SRAM pins
  output logic [7:0]                    sram_ce,
  output logic [7:0]                    sram_we,
  output logic [7:0][7:0]               sram_addr,
  output logic [7:0][63:0]              sram_wdata,

  // owner of each read, to the decoders
  output logic [7:0][1:0]               issue_kind,
  output logic [7:0][EW-1:0]            issue_engine,
  output logic [7:0][4:0]               issue_cand
);

  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_SWEEP   = 2'd2;
  localparam logic [1:0] KIND_WALK    = 2'd3;

  // ==========================================================================
  // Write words
  // ==========================================================================

  logic       inject_any;
  logic       inject_double;
  logic [3:0] inject_way;

  always_comb begin
    logic one;
    logic two;
    one = 1'b0;
    two = 1'b0;
    for (int i = 0; i < 64; i++) begin
      two = two | (one & inject_mask[i]);
      one = one | inject_mask[i];
    end
    inject_any    = one;
    inject_double = two;
  end

  // The flips go into the S4 write if there is one, else into the first
  // decided write of the cycle.
  always_comb begin
    logic found;
    found      = 1'b0;
    inject_way = '0;
    if (s4_valid) begin
      inject_way[s4_way] = inject_any;
      found              = 1'b1;
    end
    for (int w = 0; w < 4; w++) begin
      if (wb_valid[w] && !found) begin
        inject_way[w] = inject_any & ~init_active;
        found         = 1'b1;
      end
    end
  end

  assign inject_taken = |inject_way;
  assign s4_uncorr    = s4_valid & inject_any & inject_double;

  logic [3:0][63:0] word;

  // The code word of all-zero data is all zero, so the init sweep only has
  // to clear the data.
  for (genvar w = 0; w < 4; w++) begin : g_enc
    logic [63:0] clean;
    qsf_ecc_encode u_enc (
      .data (init_active ? 57'd0 : wb_data[w]),
      .word (clean)
    );
    assign word[w] = clean ^ (inject_way[w] ? inject_mask : 64'd0);
  end

  // ==========================================================================
  // Per-bank selection
  // ==========================================================================

  always_comb begin
    grant        = '0;
    issue_kind   = '0;
    issue_engine = '0;
    issue_cand   = '0;
    for (int b = 0; b < 8; b++) begin
      logic write;
      logic taken;
      write = wb_valid[b/2] & (wb_idx[b/2][0] == b[0]);
      taken = write | bank_pending[b] | pipe_read[b] | init_active;

      sram_we[b]    = init_active | write;
      sram_wdata[b] = word[b/2];
      sram_addr[b]  = init_active ? init_row : write ? wb_idx[b/2][8:1] : pipe_row[b];
      sram_ce[b]    = taken;

      if (pipe_read[b]) begin
        issue_kind[b] = pipe_sweep[b] ? KIND_SWEEP : KIND_REQUEST;
      end

      for (int e = WALKS - 1; e >= 0; e--) begin
        if (offer_valid[e][b/2] && offer_bank[e][b/2] == b[0] && !taken) begin
          sram_addr[b]    = offer_row[e][b/2];
          sram_ce[b]      = 1'b1;
          issue_kind[b]   = KIND_WALK;
          issue_engine[b] = EW'(e);
          issue_cand[b]   = offer_cand[e][b/2];
        end
      end

      for (int e = 0; e < WALKS; e++) begin
        if (issue_kind[b] == KIND_WALK && issue_engine[b] == EW'(e)) begin
          grant[e][b/2] = 1'b1;
        end
      end
    end
  end

endmodule
