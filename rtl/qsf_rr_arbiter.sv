// ============================================================================
// qsf_rr_arbiter.sv  Round-robin arbiter with one-hot grant
// ============================================================================

module qsf_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  // The mask holds the requesters after the last winner, which are looked
  // at first. The lowest set bit of a vector is x & -x.
  assign masked       = request & mask;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant        = masked != '0 ? first_masked : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance) begin
      mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
