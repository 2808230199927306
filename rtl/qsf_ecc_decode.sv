// ============================================================================
// qsf_ecc_decode.sv  SEC-DED (64,57) checker and corrector
// ============================================================================

module qsf_ecc_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic        parity_error;
  logic [63:0] fixed;
  int          index;

  // syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < 64; position++) begin
        if (position[k]) begin
          syndrome[k] ^= word[position];
        end
      end
    end
  end

  assign parity_error = ^word;

  // single-bit correction
  always_comb begin
    fixed = word;
    for (int position = 1; position < 64; position++) begin
      if (parity_error && syndrome == position[5:0]) begin
        fixed[position] = ~word[position];
      end
    end
  end

  // data extraction
  always_comb begin
    data  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = fixed[position];
        index++;
      end
    end
  end

  // An odd overall parity is one flipped bit, bit 0 included when the
  // syndrome is zero. An even parity with a non-zero syndrome is two.
  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && syndrome != '0;

endmodule
