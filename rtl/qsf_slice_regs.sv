// ============================================================================
// qsf_slice_regs.sv  Slice configuration and error-count registers
// ============================================================================

module qsf_slice_regs #(
  parameter int N_CAND = 8
) (
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic            acc_valid,
  input  logic            acc_write,
  input  logic [7:0]      acc_addr,
  input  logic [31:0]     acc_wdata,
  output logic            acc_done,
  output logic [31:0]     acc_rdata,
  output logic [1:0]      acc_status,

  output logic [3:0][27:0] seed,
  output logic [4:0]      cand_limit,
  output logic [1:0]      move_limit,
  output logic [2:0]      age_rate,
  output logic [63:0]     inject_mask,
  input  logic            inject_taken,
  output logic            seed_hold,

  input  logic            idle,
  input  logic [11:0]     valid_count,
  input  logic [3:0]      ecc_corr_inc,
  input  logic [3:0]      ecc_uncorr_inc,
  input  logic            stale_cmp_inc,
  input  logic            evict_inc
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_SEED3      = 8'h03;
  localparam logic [7:0] ADDR_WALK       = 8'h04;
  localparam logic [7:0] ADDR_INJECT     = 8'h05;
  localparam logic [7:0] ADDR_ECC_CORR   = 8'h08;
  localparam logic [7:0] ADDR_ECC_UNCORR = 8'h09;
  localparam logic [7:0] ADDR_STALE_CMP  = 8'h0A;
  localparam logic [7:0] ADDR_REJECTED   = 8'h0B;
  localparam logic [7:0] ADDR_VALID      = 8'h0C;
  localparam logic [7:0] ADDR_EVICTIONS  = 8'h0D;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_REJECTED  = 2'd1;
  localparam logic [1:0] STATUS_NO_TARGET = 2'd2;

  localparam logic [3:0][27:0] SEED_RESET = {
    28'hE6918C5,
    28'h2D7F0B9,
    28'hB1E4D27,
    28'h5A3C96E
  };

  localparam logic [4:0] CAND_RESET = 5'(N_CAND);

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        is_seed;
  logic        is_walk;
  logic        is_inject;
  logic        is_counter;
  logic        is_valid;
  logic        is_evictions;
  logic        known;

  assign is_seed      = acc_addr <= ADDR_SEED3;
  assign is_walk      = acc_addr == ADDR_WALK;
  assign is_inject    = acc_addr == ADDR_INJECT;
  assign is_counter   = acc_addr >= ADDR_ECC_CORR && acc_addr <= ADDR_REJECTED;
  assign is_valid     = acc_addr == ADDR_VALID;
  assign is_evictions = acc_addr == ADDR_EVICTIONS;
  assign known        = is_seed || is_walk || is_inject || is_counter || is_valid || is_evictions;

  // ==========================================================================
  // Seed write sequence
  // ==========================================================================

  // A seed write first holds new requests, lets the one accepted on the
  // hold's own edge reach the pipeline, then waits for the slice to drain.
  typedef enum logic [1:0] {
    SEED_IDLE,
    SEED_SETTLE,
    SEED_DRAIN
  } seed_state_t;

  seed_state_t seed_state;
  logic        seed_start;
  logic        seed_reject;
  logic [1:0]  seed_way;
  logic [27:0] seed_value;
  logic        seed_commit;
  logic        seed_refuse;

  assign seed_start  = acc_valid && acc_write && is_seed && valid_count == '0;
  assign seed_reject = acc_valid && acc_write && is_seed && valid_count != '0;
  assign seed_commit = seed_state == SEED_DRAIN && idle && valid_count == '0;
  assign seed_refuse = seed_state == SEED_DRAIN && idle && valid_count != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seed_state <= SEED_IDLE;
      seed_hold  <= 1'b0;
    end else begin
      case (seed_state)
        SEED_IDLE: begin
          if (seed_start) begin
            seed_state <= SEED_SETTLE;
            seed_hold  <= 1'b1;
          end
        end
        SEED_SETTLE: begin
          seed_state <= SEED_DRAIN;
        end
        default: begin
          if (idle) begin
            seed_state <= SEED_IDLE;
            seed_hold  <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_valid) begin
      seed_way   <= acc_addr[1:0];
      seed_value <= acc_wdata[27:0];
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic       write_now;
  logic [4:0] cand_written;
  logic [1:0] move_written;

  assign write_now    = acc_valid && acc_write;
  assign cand_written = acc_wdata[4:0] > CAND_RESET ? CAND_RESET : acc_wdata[4:0];
  assign move_written = acc_wdata[9:8] == 2'd3 ? 2'd2 : acc_wdata[9:8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seed <= SEED_RESET;
    end else if (seed_commit) begin
      seed[seed_way] <= seed_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cand_limit <= CAND_RESET;
      move_limit <= 2'd2;
      age_rate   <= 3'd2;
    end else if (write_now && is_walk) begin
      cand_limit <= cand_written;
      move_limit <= move_written;
      age_rate   <= acc_wdata[14:12];
    end
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  logic [5:0] inject_bit_a;
  logic [5:0] inject_bit_b;
  logic       inject_enable_a;
  logic       inject_enable_b;

  // A ring write in the cycle that the slice takes the mask wins, because
  // it arrived after the word that used the old mask.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_bit_a    <= '0;
      inject_bit_b    <= '0;
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end else if (write_now && is_inject) begin
      inject_bit_a    <= acc_wdata[5:0];
      inject_enable_a <= acc_wdata[6];
      inject_bit_b    <= acc_wdata[13:8];
      inject_enable_b <= acc_wdata[14];
    end else if (inject_taken) begin
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end
  end

  always_comb begin
    inject_mask = '0;
    if (inject_enable_a) begin
      inject_mask[inject_bit_a] = 1'b1;
    end
    if (inject_enable_b) begin
      inject_mask[inject_bit_b] = 1'b1;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic        reject_now;
  logic [15:0] ecc_corr;
  logic [15:0] ecc_uncorr;
  logic [15:0] stale_cmp;
  logic [15:0] rejected;
  logic [15:0] evictions;

  // refused writes: seed with valid entries, read-only registers
  assign reject_now = seed_reject || (write_now && is_valid) || seed_refuse;

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [3:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'b0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A clearing write and an event in one cycle leave the event counted.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ecc_corr   <= '0;
      ecc_uncorr <= '0;
      stale_cmp  <= '0;
      rejected   <= '0;
      evictions  <= '0;
    end else begin
      ecc_corr   <= saturating_add(write_now && acc_addr == ADDR_ECC_CORR   ? '0 : ecc_corr,   ecc_corr_inc);
      ecc_uncorr <= saturating_add(write_now && acc_addr == ADDR_ECC_UNCORR ? '0 : ecc_uncorr, ecc_uncorr_inc);
      stale_cmp  <= saturating_add(write_now && acc_addr == ADDR_STALE_CMP  ? '0 : stale_cmp,  {3'b0, stale_cmp_inc});
      rejected   <= saturating_add(write_now && acc_addr == ADDR_REJECTED   ? '0 : rejected,   {3'b0, reject_now});
      evictions  <= saturating_add(write_now && acc_addr == ADDR_EVICTIONS  ? '0 : evictions,  {3'b0, evict_inc});
    end
  end

  // ==========================================================================
  // Reply
  // ==========================================================================

  // Every access but a seed write that waits answers on the next edge with
  // the register as it stands after that edge.
  logic        reply_pending;
  logic [7:0]  reply_addr;
  logic [1:0]  reply_status;
  logic [31:0] read_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reply_pending <= 1'b0;
    end else begin
      reply_pending <= (acc_valid && !seed_start) || seed_commit || seed_refuse;
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_valid) begin
      reply_addr <= acc_addr;
    end
    if (acc_valid && !known) begin
      reply_status <= STATUS_NO_TARGET;
    end else if (seed_reject || (write_now && is_valid)) begin
      reply_status <= STATUS_REJECTED;
    end else if (acc_valid) begin
      reply_status <= STATUS_OK;
    end else if (seed_refuse) begin
      reply_status <= STATUS_REJECTED;
    end
  end

  always_comb begin
    case (reply_addr)
      8'h00, 8'h01, 8'h02, 8'h03: read_value = {4'b0, seed[reply_addr[1:0]]};
      ADDR_WALK:                  read_value = {17'b0, age_rate, 2'b0, move_limit, 3'b0, cand_limit};
      ADDR_INJECT:                read_value = {17'b0, inject_enable_b, inject_bit_b, 1'b0, inject_enable_a, inject_bit_a};
      ADDR_ECC_CORR:              read_value = {16'b0, ecc_corr};
      ADDR_ECC_UNCORR:            read_value = {16'b0, ecc_uncorr};
      ADDR_STALE_CMP:             read_value = {16'b0, stale_cmp};
      ADDR_REJECTED:              read_value = {16'b0, rejected};
      ADDR_VALID:                 read_value = {20'b0, valid_count};
      ADDR_EVICTIONS:             read_value = {16'b0, evictions};
      default:                    read_value = '0;
    endcase
  end

  assign acc_done   = reply_pending;
  assign acc_rdata  = read_value;
  assign acc_status = reply_status;

endmodule
