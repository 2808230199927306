// ============================================================================
// qsf_scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module qsf_scan_shift_tb;

  // Chain count, lengths, polarities and margin, written by the chain trace
  `include "qsf_scan_chains.svh"

  localparam real PERIOD = 10.0;

  // ==========================================================================
  // Clocks, resets and shift enable
  // ==========================================================================
  // Both clocks run in phase, as the shift constraints define them. Resets
  // are held inactive, because no scan register has a reset pin and shift
  // must not lean on one.

  logic                core_clk   = 1'b0;
  logic                ring_clk   = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;
  logic                scan_en    = 1'b1;
  logic [N_CHAINS-1:0] scan_in    = '0;
  wire  [N_CHAINS-1:0] scan_out;

  always #(PERIOD / 2) begin
    core_clk <= ~core_clk;
    ring_clk <= ~ring_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  `include "qsf_scan_dut.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Every chain gets its own stream from one xorshift generator, so a chain
  // that delivers another chain's data fails.

  int unsigned state;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  bit stream [N_CHAINS][$];
  int checked [N_CHAINS];
  int errors  [N_CHAINS];
  int first_error [N_CHAINS];

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // scan_in changes on the falling edge. scan_out is read on the falling edge
  // that follows rising edge n, where it must show the bit driven before
  // rising edge n - length + 1, inverted where the chain inverts.

  initial begin
    int seed;
    int longest;
    int cycles;
    int total_checked;
    int total_errors;
    bit expected;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = (seed == 0) ? 32'h1 : seed;

    longest = 0;
    for (int chain = 0; chain < N_CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      first_error[chain] = -1;
    end

    // A pattern of the longest chain plus margin, then a flush of the longest
    // chain, so every bit loaded comes out.
    cycles = 2 * longest + MARGIN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < N_CHAINS; chain++) begin
        scan_in[chain] = next_bit();
        stream[chain].push_back(scan_in[chain]);
      end

      @(posedge core_clk);
      @(negedge core_clk);

      for (int chain = 0; chain < N_CHAINS; chain++) begin
        if (cycle + 1 >= CHAIN_LENGTH[chain]) begin
          expected = stream[chain][cycle + 1 - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = cycle + 1;
            errors[chain]++;
          end
        end
      end
    end

    // Verdict
    total_checked = 0;
    total_errors  = 0;
    for (int chain = 0; chain < N_CHAINS; chain++) begin
      $display("chain %2d  length %5d  %s  bits %5d  errors %5d  first error at edge %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true    ",
               checked[chain], errors[chain], first_error[chain]);
      total_checked += checked[chain];
      total_errors  += errors[chain];
      if (CHAIN_LENGTH[chain] < 1 || checked[chain] < CHAIN_LENGTH[chain] + MARGIN) begin
        $display("chain %2d  too few bits checked", chain);
        total_errors++;
      end
    end

    if (N_CHAINS > 0 && total_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits, %0d edges", N_CHAINS, total_checked,
               cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains, %0d bits, %0d errors", N_CHAINS, total_checked,
               total_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
