// ============================================================================
// qsf_age_sweep.sv  Age counter and ageing sweep slot pointer
// ============================================================================

module qsf_age_sweep (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       enable,
  input  logic [2:0] age_rate,
  input  logic       sweep_issue,
  output logic [7:0] counter,
  output logic       sweep_want,
  output logic       sweep_urgent,
  output logic [1:0] sweep_way,
  output logic [8:0] sweep_idx
);

  // ==========================================================================
  // Age counter
  // ==========================================================================

  logic [14:0] prescale;
  logic [14:0] prescale_last;

  assign prescale_last = (15'd256 << age_rate) - 15'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prescale <= 15'd0;
      counter  <= 8'd0;
    end else if (prescale >= prescale_last) begin
      prescale <= 15'd0;
      counter  <= counter + 8'd1;
    end else begin
      prescale <= prescale + 15'd1;
    end
  end

  // ==========================================================================
  // Sweep pointer and pacing
  // ==========================================================================

  // The sweep asks for a spare slot after three cycles and forces one after
  // 6 << AGE_RATE, so all 2048 slots are visited in 14,336 << AGE_RATE cycles,
  // inside 64 ticks of the age counter with room for a few blocked cycles.
  logic [9:0] credit;
  logic [9:0] credit_last;

  assign credit_last  = 10'd6 << age_rate;
  assign sweep_want   = enable & (credit >= 10'd3);
  assign sweep_urgent = enable & (credit >= credit_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit    <= 10'd0;
      sweep_way <= 2'd0;
      sweep_idx <= 9'd0;
    end else if (sweep_issue) begin
      credit                 <= 10'd0;
      {sweep_way, sweep_idx} <= {sweep_way, sweep_idx} + 11'd1;
    end else if (enable && credit < credit_last) begin
      credit <= credit + 10'd1;
    end
  end

endmodule
