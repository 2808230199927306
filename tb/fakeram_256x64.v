// ============================================================================
// fakeram_256x64.v  Behavioural model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] storage [0:255];

  // A writing edge returns the old word and replaces it with the new one.
  // An edge with ce_in low leaves the read data undefined.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= storage[addr_in];
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
