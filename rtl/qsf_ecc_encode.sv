// ============================================================================
// qsf_ecc_encode.sv  SEC-DED (64,57) encoder
// ============================================================================

module qsf_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  logic [63:0] code;
  logic        parity;
  int          index;

  always_comb begin
    code  = '0;
    index = 0;

    // data bits into the non-power-of-two positions
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[index];
        index++;
      end
    end

    // Hamming check bits
    for (int k = 0; k < 6; k++) begin
      parity = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (position[k]) begin
          parity ^= code[position];
        end
      end
      code[1 << k] = parity;
    end

    // overall parity
    code[0] = ^code[63:1];
  end

  assign word = code;

endmodule
