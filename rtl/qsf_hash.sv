// ============================================================================
// qsf_hash.sv  Way index hashes for the four skewed ways
// ============================================================================

module qsf_hash (
  input  logic [3:0][27:0] seed,
  input  logic [27:0]      tag,
  output logic [3:0][8:0]  hash
);

  logic [3:0][55:0] doubled;

  // Bit i of way w is the parity of the tag under the seed rotated left
  // by 3*i, taken from the seed written out twice.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      doubled[way] = {seed[way], seed[way]};
      for (int i = 0; i < 9; i++) begin
        hash[way][i] = ^(tag & doubled[way][55 - 3 * i -: 28]);
      end
    end
  end

endmodule
