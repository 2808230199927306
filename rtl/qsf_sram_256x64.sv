// ============================================================================
// qsf_sram_256x64.sv  Clock-gated 256 x 64 single-port SRAM
// ============================================================================

module qsf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // The macro's Liberty charges energy on every clock edge whatever ce_in
  // says, so its clock only runs in a cycle that accesses it.
  qsf_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
