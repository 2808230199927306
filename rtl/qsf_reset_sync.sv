// ============================================================================
// qsf_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module qsf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_out_n = stable;

endmodule
