// ============================================================================
// qsf_spine_station.sv  Two-entry skid register with registered ready
// ============================================================================

module qsf_spine_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             advance;
  logic             skid_next;

  // The main register is the output. The skid register takes the word that
  // arrives while the output stalls, because in_ready only falls a cycle later.
  assign push      = in_valid && in_ready;
  assign advance   = !out_valid || out_ready;
  assign skid_next = advance ? 1'b0 : skid_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end
  end

  // An empty skid register follows the input, so out_ready, which may
  // arrive late from a port, steers the output register alone.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
