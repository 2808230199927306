// ============================================================================
// qsf_reset_stretch.sv  Reset release delay, asynchronous assert
// ============================================================================
//
// A shift register of ones that a reset clears at once. Its input is a reset
// already synchronized into clk, so stage k rises k + 1 edges after that
// reset rises, and every stage falls as soon as the reset input falls.

module qsf_reset_stretch #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_in_n,
  input  logic             d,
  output logic [DEPTH-1:0] stage_n
);

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_n <= '0;
    end else begin
      stage_n <= {stage_n[DEPTH-2:0], d};
    end
  end

endmodule
