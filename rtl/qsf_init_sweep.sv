// ============================================================================
// qsf_init_sweep.sv  Clears every SRAM row after core reset
// ============================================================================

module qsf_init_sweep (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       active,
  output logic [7:0] row
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 1'b1;
      row    <= 8'd0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'hFF) begin
        active <= 1'b0;
      end
    end
  end

endmodule
