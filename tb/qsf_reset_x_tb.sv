// ============================================================================
// qsf_reset_x_tb.sv  Four-state reset benches of the slice and top
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Watch of one clock domain's control outputs
// ============================================================================

// Each output is sampled on every falling edge of the domain's clock, so the
// sample is what the rising edge before it produced and what the next rising
// edge takes. Reset edges are rising edges that see the reset pin low.
// VALID marks the valid outputs, which nothing in the run may raise. SWEEP
// marks the outputs that stay low for SWEEP_EDGES after a release while the
// SRAMs are cleared. A domain is judged from its first reset on, so a domain
// that a case never resets is never armed and must not be finished.
module qsf_reset_x_watch #(
  parameter string            DOMAIN      = "core",
  parameter int               WIDTH       = 1,
  parameter string            NAMES       = "",
  parameter int               KNOWN_EDGE  = 4,
  parameter logic [WIDTH-1:0] VALID       = '0,
  parameter logic [WIDTH-1:0] SWEEP       = '0,
  parameter int               SWEEP_EDGES = 256
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);

  localparam int SHOWN = 12;

  string name [WIDTH];
  int    edges;
  int    reset_edges;
  int    released_edges;
  bit    armed;
  int    samples;
  int    unknown;
  int    high_in_reset;
  int    high_in_sweep;
  int    valid_high;
  int    first_unknown [WIDTH];
  int    first_reset_edge = -1;
  int    last_unknown     = -1;
  int    start_unknown;

  function automatic void split_names();
    int    count = 0;
    string word  = "";
    for (int i = 0; i <= NAMES.len(); i++) begin
      if (i == NAMES.len() || NAMES[i] == " ") begin
        if (word != "" && count < WIDTH) begin
          name[count] = word;
          count++;
        end
        word = "";
      end else begin
        word = {word, string'(NAMES[i])};
      end
    end
    if (count != WIDTH) begin
      $fatal(1, "%s watch: %0d names for %0d outputs", DOMAIN, count, WIDTH);
    end
  endfunction

  // The start state is sampled before the first clock edge of either domain
  initial begin
    split_names();
    foreach (first_unknown[i]) first_unknown[i] = -1;
    #0.1;
    foreach (first_unknown[i]) start_unknown += $isunknown(value[i]);
  end

  // Reset history, counted on the edges that register it
  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0) begin
      if (first_reset_edge < 0) first_reset_edge = edges;
      reset_edges++;
      released_edges = 0;
      if (reset_edges >= KNOWN_EDGE) armed = 1;
    end else begin
      reset_edges = 0;
      if (armed) released_edges++;
    end
  end

  function automatic void report(int bit_index, string what);
    if (unknown + high_in_reset + high_in_sweep + valid_high <= SHOWN) begin
      $error("%s %s %s = %b after %s edge %0d (reset edges %0d, edges since release %0d)",
             what, DOMAIN, name[bit_index], value[bit_index], DOMAIN, edges, reset_edges,
             released_edges);
    end
  endfunction

  // Judgement of every sample
  always @(negedge clk) begin
    if ($isunknown(value)) last_unknown = edges;
    if (armed) begin
      samples++;
      for (int i = 0; i < WIDTH; i++) begin
        if ($isunknown(value[i])) begin
          unknown++;
          if (first_unknown[i] < 0) first_unknown[i] = edges;
          report(i, "UNKNOWN");
        end else if (value[i] && reset_edges >= KNOWN_EDGE) begin
          high_in_reset++;
          report(i, "HIGH-IN-RESET");
        end else if (value[i] && SWEEP[i] && reset_edges == 0 && released_edges <= SWEEP_EDGES) begin
          high_in_sweep++;
          report(i, "HIGH-IN-SWEEP");
        end else if (value[i] && VALID[i]) begin
          valid_high++;
          report(i, "VALID-HIGH");
        end
      end
    end
  end

  // The run must end with every ready high and every valid low, so a design
  // that never leaves reset, or a watch that never armed, fails.
  function automatic int finish(output string line);
    int    faults = unknown + high_in_reset + high_in_sweep + valid_high;
    string known;
    if (last_unknown < 0) begin
      known = $sformatf("%0d of %0d unknown at start, none after an edge", start_unknown, WIDTH);
    end else if (last_unknown < first_reset_edge) begin
      known = $sformatf("%0d of %0d unknown at start, last before reset edge 1", start_unknown,
                        WIDTH);
    end else begin
      known = $sformatf("%0d of %0d unknown at start, last after reset edge %0d", start_unknown,
                        WIDTH, last_unknown - first_reset_edge + 1);
    end
    line = $sformatf("%s %6d samples from reset edge %0d  unknown %0d  high in reset %0d  high in sweep %0d  valid high %0d  %s",
                     DOMAIN, samples, KNOWN_EDGE, unknown, high_in_reset, high_in_sweep, valid_high, known);
    if (!armed || samples == 0) begin
      $error("NOT-ARMED %s: its reset never lasted %0d edges", DOMAIN, KNOWN_EDGE);
      faults++;
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (first_unknown[i] >= 0) begin
        $display("  %s %s first unknown after edge %0d", DOMAIN, name[i], first_unknown[i]);
      end
      if (value[i] !== !VALID[i]) begin
        $error("END-STATE %s %s = %b at the end of the run, expected %b", DOMAIN, name[i],
               value[i], !VALID[i]);
        faults++;
      end
    end
    return faults;
  endfunction

endmodule

// ============================================================================
// Slice bench
// ============================================================================

// The slice's resets are synchronous, so they change on falling edges. The
// slice registers core_rst_n once, so its outputs are judged from the second
// reset edge on.
module qsf_reset_x_slice_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 24;
  localparam int RING_RESET_MIN    = 16;
  localparam int RING_LATE_CYCLES  = 8;
  localparam int RING_HELD_CYCLES  = 4;
  localparam int RUN_CYCLES        = 600;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  bit          ring_judged;
  logic        ring_rst_out_n;
  logic        req_ready;
  logic        rsp_valid;
  logic [29:0] rsp_data;
  logic [1:0]  rsp_port;
  logic        snp_valid;
  logic [55:0] snp_data;
  logic        cmp_ready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [1:0]  scan_out;
  string       case_name;

  initial forever begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  initial begin
    #3.0;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  qsf_slice u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_out_n (ring_rst_out_n),
    .slice_id       (3'd5),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       ('x),
    .req_port       ('x),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_data       (rsp_data),
    .rsp_port       (rsp_port),
    .snp_valid      (snp_valid),
    .snp_ready      (1'b1),
    .snp_data       (snp_data),
    .cmp_valid      (1'b0),
    .cmp_ready      (cmp_ready),
    .cmp_data       ('x),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  qsf_reset_x_watch #(
    .DOMAIN     ("core"),
    .WIDTH      (4),
    .NAMES      ("req_ready rsp_valid snp_valid cmp_ready"),
    .KNOWN_EDGE (2),
    .VALID      (4'b0110),
    .SWEEP      (4'b0001)
  ) u_core_watch (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .value ({cmp_ready, snp_valid, rsp_valid, req_ready})
  );

  // ring_rst_out_n is the reset handed to the next station, so it must be
  // low in reset like a ready and high at the end.
  qsf_reset_x_watch #(
    .DOMAIN     ("ring"),
    .WIDTH      (2),
    .NAMES      ("ring_out_valid ring_rst_out_n"),
    .KNOWN_EDGE (2),
    .VALID      (2'b01)
  ) u_ring_watch (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .value ({ring_rst_out_n, ring_out_valid})
  );

  // Pins and waits
  task automatic core_pin(logic level);
    @(negedge core_clk) core_rst_n = level;
  endtask

  task automatic ring_pin(logic level);
    @(negedge ring_clk) ring_rst_n = level;
  endtask

  task automatic both_pins(logic level);
    ring_pin(level);
    core_pin(level);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Cases. A pin that a case never resets is high from time 0.
  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "both";
    core_rst_n  = case_name == "ring_alone";
    ring_rst_n  = case_name == "core_alone";
    ring_judged = case_name != "core_alone";
    if (case_name == "ring_early") ring_rst_n = 1'bx;

    case (case_name)
      "both": begin
        ring_cycles(RING_RESET_CYCLES);
        both_pins(1'b1);
        core_cycles(RUN_CYCLES);
        both_pins(1'b0);
        ring_cycles(RING_RESET_CYCLES);
        both_pins(1'b1);
      end

      "core": begin
        ring_cycles(RING_RESET_CYCLES);
        ring_pin(1'b1);
        ring_cycles(10);
        core_pin(1'b1);
        core_cycles(RUN_CYCLES);
        core_pin(1'b0);
        core_cycles(CORE_RESET_CYCLES);
        core_pin(1'b1);
      end

      // The core leaves reset once the ring reset has been held for its
      // minimum of 16 ring cycles. ring_early is what the top hands slice 7:
      // the ring pin is X for 8 ring cycles, until the reset has passed the
      // stations before it, and then low, and the top holds the slice's core
      // reset until 4 ring cycles after that.
      "ring", "ring_early": begin
        if (case_name == "ring") begin
          ring_cycles(RING_RESET_MIN);
        end else begin
          ring_cycles(RING_LATE_CYCLES);
          ring_pin(1'b0);
          ring_cycles(RING_HELD_CYCLES);
        end
        core_pin(1'b1);
        core_cycles(RUN_CYCLES);
        ring_pin(1'b1);
        core_cycles(RUN_CYCLES);
        ring_pin(1'b0);
        ring_cycles(RING_RESET_CYCLES);
        ring_pin(1'b1);
      end

      // The ring is never reset, so its outputs are not judged
      "core_alone": begin
        core_cycles(CORE_RESET_CYCLES);
        core_pin(1'b1);
      end

      // The core runs unreset until its own reset comes
      "ring_alone": begin
        ring_cycles(RING_RESET_CYCLES);
        ring_pin(1'b1);
        core_cycles(RUN_CYCLES);
        core_pin(1'b0);
        core_cycles(CORE_RESET_CYCLES);
        core_pin(1'b1);
      end

      default: $fatal(1, "unknown case %s", case_name);
    endcase

    core_cycles(RUN_CYCLES);
    conclude();
  end

  task automatic conclude();
    string core_line;
    string ring_line;
    int    faults;
    @(negedge core_clk);
    faults = u_core_watch.finish(core_line);
    if (ring_judged) begin
      faults += u_ring_watch.finish(ring_line);
    end else begin
      ring_line = "ring   not judged: the ring pin is never low, so no ring register is ever reset";
    end
    $display("RESET-X slice %s", case_name);
    $display("  %s", core_line);
    $display("  %s", ring_line);
    $display("  scan_out %b at the end, not judged", scan_out);
    if (faults == 0) begin
      $display("RESET-X PASS slice %s", case_name);
      $finish;
    end
    $fatal(1, "RESET-X FAIL slice %s: %0d faults", case_name, faults);
  endtask

endmodule

// ============================================================================
// Top bench
// ============================================================================

// The top's resets are asynchronous, so they change between clock edges.
// Outputs are judged from the fourth reset edge, the bound of the interface.
module qsf_reset_x_top_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 24;
  localparam int RING_RESET_MIN    = 16;
  localparam int RUN_CYCLES        = 600;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [3:0]  req_ready;
  logic [3:0]  rsp_valid;
  logic [3:0]  snp_valid;
  logic [3:0]  cmp_ready;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [17:0] scan_out;
  string       case_name;

  initial forever begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  initial begin
    #3.0;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  qsf_top u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),

    .hp0_req_valid  (1'b0),
    .hp0_req_ready  (req_ready[0]),
    .hp0_req_data   ('x),
    .hp0_rsp_valid  (rsp_valid[0]),
    .hp0_rsp_ready  (1'b1),
    .hp0_rsp_data   (),
    .hp0_snp_valid  (snp_valid[0]),
    .hp0_snp_ready  (1'b1),
    .hp0_snp_data   (),
    .hp0_cmp_valid  (1'b0),
    .hp0_cmp_ready  (cmp_ready[0]),
    .hp0_cmp_data   ('x),

    .hp1_req_valid  (1'b0),
    .hp1_req_ready  (req_ready[1]),
    .hp1_req_data   ('x),
    .hp1_rsp_valid  (rsp_valid[1]),
    .hp1_rsp_ready  (1'b1),
    .hp1_rsp_data   (),
    .hp1_snp_valid  (snp_valid[1]),
    .hp1_snp_ready  (1'b1),
    .hp1_snp_data   (),
    .hp1_cmp_valid  (1'b0),
    .hp1_cmp_ready  (cmp_ready[1]),
    .hp1_cmp_data   ('x),

    .hp2_req_valid  (1'b0),
    .hp2_req_ready  (req_ready[2]),
    .hp2_req_data   ('x),
    .hp2_rsp_valid  (rsp_valid[2]),
    .hp2_rsp_ready  (1'b1),
    .hp2_rsp_data   (),
    .hp2_snp_valid  (snp_valid[2]),
    .hp2_snp_ready  (1'b1),
    .hp2_snp_data   (),
    .hp2_cmp_valid  (1'b0),
    .hp2_cmp_ready  (cmp_ready[2]),
    .hp2_cmp_data   ('x),

    .hp3_req_valid  (1'b0),
    .hp3_req_ready  (req_ready[3]),
    .hp3_req_data   ('x),
    .hp3_rsp_valid  (rsp_valid[3]),
    .hp3_rsp_ready  (1'b1),
    .hp3_rsp_data   (),
    .hp3_snp_valid  (snp_valid[3]),
    .hp3_snp_ready  (1'b1),
    .hp3_snp_data   (),
    .hp3_cmp_valid  (1'b0),
    .hp3_cmp_ready  (cmp_ready[3]),
    .hp3_cmp_data   ('x),

    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),

    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  qsf_reset_x_watch #(
    .DOMAIN     ("core"),
    .WIDTH      (16),
    .NAMES      ({"hp0_req_ready hp1_req_ready hp2_req_ready hp3_req_ready ",
                  "hp0_rsp_valid hp1_rsp_valid hp2_rsp_valid hp3_rsp_valid ",
                  "hp0_snp_valid hp1_snp_valid hp2_snp_valid hp3_snp_valid ",
                  "hp0_cmp_ready hp1_cmp_ready hp2_cmp_ready hp3_cmp_ready"}),
    .KNOWN_EDGE (4),
    .VALID      (16'h0FF0),
    .SWEEP      (16'h000F)
  ) u_core_watch (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .value ({cmp_ready, snp_valid, rsp_valid, req_ready})
  );

  // A core reset resets the ring too, so the ring's outputs are judged in
  // either reset. The watch counts the ring edges that see either pin low,
  // which leaves the core reset's synchronizer the same four edges.
  qsf_reset_x_watch #(
    .DOMAIN     ("ring"),
    .WIDTH      (2),
    .NAMES      ("ring_in_ready ring_out_valid"),
    .KNOWN_EDGE (4),
    .VALID      (2'b10)
  ) u_ring_watch (
    .clk   (ring_clk),
    .rst_n (ring_rst_n & core_rst_n),
    .value ({ring_out_valid, ring_in_ready})
  );

  // Pins and waits. A pin moves 0.25 ns after a rising edge of core_clk,
  // between that clock's edges and at no fixed phase of ring_clk.
  task automatic core_pin(logic level);
    @(posedge core_clk) #0.25 core_rst_n = level;
  endtask

  task automatic ring_pin(logic level);
    @(posedge core_clk) #0.25 ring_rst_n = level;
  endtask

  task automatic both_pins(logic level);
    @(posedge core_clk) #0.25;
    core_rst_n = level;
    ring_rst_n = level;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Cases. A pin that a case never resets is high from time 0.
  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "both";
    core_rst_n = case_name == "ring_alone";
    ring_rst_n = case_name == "core_alone";

    case (case_name)
      "both": begin
        ring_cycles(RING_RESET_CYCLES);
        both_pins(1'b1);
        core_cycles(RUN_CYCLES);
        both_pins(1'b0);
        ring_cycles(RING_RESET_CYCLES);
        both_pins(1'b1);
      end

      "core": begin
        ring_cycles(RING_RESET_CYCLES);
        ring_pin(1'b1);
        ring_cycles(10);
        core_pin(1'b1);
        core_cycles(RUN_CYCLES);
        core_pin(1'b0);
        core_cycles(CORE_RESET_CYCLES);
        core_pin(1'b1);
      end

      // The core leaves reset once the ring reset has been held for its
      // minimum of 16 ring cycles, or in ring_early after the core's own 32
      // cycles, while the ring reset may still be on its way round the ring
      // and the top must hold its slices' core reset until it has passed.
      "ring", "ring_early": begin
        if (case_name == "ring") begin
          ring_cycles(RING_RESET_MIN);
        end else begin
          core_cycles(CORE_RESET_CYCLES);
        end
        core_pin(1'b1);
        core_cycles(RUN_CYCLES);
        ring_pin(1'b1);
        core_cycles(RUN_CYCLES);
        ring_pin(1'b0);
        ring_cycles(RING_RESET_CYCLES);
        ring_pin(1'b1);
      end

      // The core reset is held as long as a ring reset, because it is the
      // ring's only reset here and the ring watch needs four edges of it.
      "core_alone": begin
        ring_cycles(RING_RESET_CYCLES);
        core_pin(1'b1);
      end

      // The core runs unreset until its own reset comes
      "ring_alone": begin
        ring_cycles(RING_RESET_CYCLES);
        ring_pin(1'b1);
        core_cycles(RUN_CYCLES);
        core_pin(1'b0);
        core_cycles(CORE_RESET_CYCLES);
        core_pin(1'b1);
      end

      default: $fatal(1, "unknown case %s", case_name);
    endcase

    core_cycles(RUN_CYCLES);
    conclude();
  end

  task automatic conclude();
    string core_line;
    string ring_line;
    int    faults;
    @(negedge core_clk);
    faults = u_core_watch.finish(core_line) + u_ring_watch.finish(ring_line);
    $display("RESET-X top %s", case_name);
    $display("  %s", core_line);
    $display("  %s", ring_line);
    $display("  scan_out %b at the end, not judged", scan_out);
    if (faults == 0) begin
      $display("RESET-X PASS top %s", case_name);
      $finish;
    end
    $fatal(1, "RESET-X FAIL top %s: %0d faults", case_name, faults);
  endtask

endmodule
