// ============================================================================
// qsf_top.sv  Snoop filter top: eight slices around the spine
// ============================================================================

module qsf_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        hp0_req_valid,
  output logic        hp0_req_ready,
  input  logic [57:0] hp0_req_data,
  output logic        hp0_rsp_valid,
  input  logic        hp0_rsp_ready,
  output logic [29:0] hp0_rsp_data,
  output logic        hp0_snp_valid,
  input  logic        hp0_snp_ready,
  output logic [55:0] hp0_snp_data,
  input  logic        hp0_cmp_valid,
  output logic        hp0_cmp_ready,
  input  logic [17:0] hp0_cmp_data,

  input  logic        hp1_req_valid,
  output logic        hp1_req_ready,
  input  logic [57:0] hp1_req_data,
  output logic        hp1_rsp_valid,
  input  logic        hp1_rsp_ready,
  output logic [29:0] hp1_rsp_data,
  output logic        hp1_snp_valid,
  input  logic        hp1_snp_ready,
  output logic [55:0] hp1_snp_data,
  input  logic        hp1_cmp_valid,
  output logic        hp1_cmp_ready,
  input  logic [17:0] hp1_cmp_data,

  input  logic        hp2_req_valid,
  output logic        hp2_req_ready,
  input  logic [57:0] hp2_req_data,
  output logic        hp2_rsp_valid,
  input  logic        hp2_rsp_ready,
  output logic [29:0] hp2_rsp_data,
  output logic        hp2_snp_valid,
  input  logic        hp2_snp_ready,
  output logic [55:0] hp2_snp_data,
  input  logic        hp2_cmp_valid,
  output logic        hp2_cmp_ready,
  input  logic [17:0] hp2_cmp_data,

  input  logic        hp3_req_valid,
  output logic        hp3_req_ready,
  input  logic [57:0] hp3_req_data,
  output logic        hp3_rsp_valid,
  input  logic        hp3_rsp_ready,
  output logic [29:0] hp3_rsp_data,
  output logic        hp3_snp_valid,
  input  logic        hp3_snp_ready,
  output logic [55:0] hp3_snp_data,
  input  logic        hp3_cmp_valid,
  output logic        hp3_cmp_ready,
  input  logic [17:0] hp3_cmp_data,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // The slices are hardened with their default N_CAND, which this value
  // must match because the top reports it in its ID register.
  localparam logic [7:0] N_CAND = 8'd8;

  // ==========================================================================
  // Host ports
  // ==========================================================================

  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][57:0]  req_data;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][29:0]  rsp_data;
  logic [3:0]        snp_valid;
  logic [3:0]        snp_ready;
  logic [3:0][55:0]  snp_data;
  logic [3:0]        cmp_valid;
  logic [3:0]        cmp_ready;
  logic [3:0][17:0]  cmp_data;

  assign req_valid = {hp3_req_valid, hp2_req_valid, hp1_req_valid, hp0_req_valid};
  assign req_data  = {hp3_req_data,  hp2_req_data,  hp1_req_data,  hp0_req_data};
  assign rsp_ready = {hp3_rsp_ready, hp2_rsp_ready, hp1_rsp_ready, hp0_rsp_ready};
  assign snp_ready = {hp3_snp_ready, hp2_snp_ready, hp1_snp_ready, hp0_snp_ready};
  assign cmp_valid = {hp3_cmp_valid, hp2_cmp_valid, hp1_cmp_valid, hp0_cmp_valid};
  assign cmp_data  = {hp3_cmp_data,  hp2_cmp_data,  hp1_cmp_data,  hp0_cmp_data};

  assign {hp3_req_ready, hp2_req_ready, hp1_req_ready, hp0_req_ready} = req_ready;
  assign {hp3_rsp_valid, hp2_rsp_valid, hp1_rsp_valid, hp0_rsp_valid} = rsp_valid;
  assign {hp3_rsp_data,  hp2_rsp_data,  hp1_rsp_data,  hp0_rsp_data}  = rsp_data;
  assign {hp3_snp_valid, hp2_snp_valid, hp1_snp_valid, hp0_snp_valid} = snp_valid;
  assign {hp3_snp_data,  hp2_snp_data,  hp1_snp_data,  hp0_snp_data}  = snp_data;
  assign {hp3_cmp_ready, hp2_cmp_ready, hp1_cmp_ready, hp0_cmp_ready} = cmp_ready;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic            core_reset_n;
  logic            ring_reset_n;
  logic            core_active_ring;
  logic [3:0][2:0] reset_pipe;
  logic [3:0]      pair_reset_n;
  logic            station_reset_n;
  logic [13:0]     core_release_ring;
  logic            ring_all_reset_n;
  logic            ring_passed_core;
  logic [3:0]      top_release;
  logic            top_reset_n;

  qsf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  qsf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // Core reset as seen by the ring front end, which must close its input
  // within a ring cycle or two of the reset.
  qsf_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_active_ring)
  );

  // A core reset resets the register ring too, since the ring serves only
  // registers in core_clk. The ring is held in reset from the core reset's
  // fall until 16 ring edges after its release, and the slices leave core
  // reset only once that ring reset has passed every station (9 ring edges
  // after the release, one station an edge), so each station's core side
  // sees its ring reset, and never an unknown one, before it serves the
  // ring. core_release_ring clears at once on the core reset pin.
  qsf_reset_stretch #(
    .DEPTH (14)
  ) u_core_release_ring (
    .clk      (ring_clk),
    .rst_in_n (core_rst_n),
    .d        (core_active_ring),
    .stage_n  (core_release_ring)
  );

  assign ring_all_reset_n = ring_reset_n && core_release_ring[13];

  qsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_passed_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_release_ring[6]),
    .q     (ring_passed_core)
  );

  // The top's own core logic leaves reset on the edge on which the slices'
  // registers do, after the three pipe stages and the slice's own input
  // register, so that no host port takes a transfer while a slice is held.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !ring_passed_core) begin
      top_release <= '0;
    end else begin
      top_release <= {top_release[2:0], 1'b1};
    end
  end

  assign top_reset_n = core_reset_n && top_release[3];

  // Three stages up the spine to each pair, so every slice leaves reset on
  // the same edge. The far stations take the middle stage at pair 2. Every
  // stage clears on the first edge of the top's reset, so that no slice
  // sees an unknown reset while the pipe fills.
  always_ff @(posedge core_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (!core_reset_n || !ring_passed_core) begin
        reset_pipe[pair] <= '0;
      end else begin
        reset_pipe[pair] <= {reset_pipe[pair][1:0], 1'b1};
      end
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair_reset
    assign pair_reset_n[pair] = reset_pipe[pair][2];
  end

  assign station_reset_n = reset_pipe[2][1];

  // ==========================================================================
  // Slice lanes
  // ==========================================================================

  logic [7:0]        lane_req_valid;
  logic [7:0]        lane_req_ready;
  logic [7:0][57:0]  lane_req_data;
  logic [7:0][1:0]   lane_req_port;
  logic [7:0]        lane_cmp_valid;
  logic [7:0]        lane_cmp_ready;
  logic [7:0][17:0]  lane_cmp_data;
  logic [7:0]        lane_rsp_valid;
  logic [7:0]        lane_rsp_ready;
  logic [7:0][31:0]  lane_rsp_data;
  logic [7:0]        lane_snp_valid;
  logic [7:0]        lane_snp_ready;
  logic [7:0][55:0]  lane_snp_data;
  logic [7:0][1:0]   lane_snp_port;

  logic [7:0]        slice_req_valid;
  logic [7:0]        slice_req_ready;
  logic [7:0][57:0]  slice_req_data;
  logic [7:0][1:0]   slice_req_port;
  logic [7:0]        slice_rsp_valid;
  logic [7:0]        slice_rsp_ready;
  logic [7:0][29:0]  slice_rsp_data;
  logic [7:0][1:0]   slice_rsp_port;
  logic [7:0]        slice_snp_valid;
  logic [7:0]        slice_snp_ready;
  logic [7:0][55:0]  slice_snp_data;
  logic [7:0]        slice_cmp_valid;
  logic [7:0]        slice_cmp_ready;
  logic [7:0][17:0]  slice_cmp_data;

  // ==========================================================================
  // Ingress queues and request crossbar
  // ==========================================================================

  logic [7:0]       slice_ready_seen;
  logic             requests_open;
  logic [3:0]       head_valid;
  logic [3:0][57:0] head_data;
  logic [3:0]       head_pop;

  // Requests open once every slice has finished its SRAM sweep after the
  // reset. Each flag is reset with its slice, so it sees the slice's own
  // ready and not a value from before the reset.
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!pair_reset_n[slice / 2]) begin
        slice_ready_seen[slice] <= 1'b0;
      end else if (slice_req_ready[slice]) begin
        slice_ready_seen[slice] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!top_reset_n) begin
      requests_open <= 1'b0;
    end else begin
      requests_open <= &slice_ready_seen;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : gen_ingress
    qsf_ingress_queue #(
      .WIDTH (58)
    ) u_queue (
      .clk        (core_clk),
      .rst_n      (top_reset_n),
      .enable     (requests_open),
      .in_valid   (req_valid[port]),
      .in_ready   (req_ready[port]),
      .in_data    (req_data[port]),
      .head_valid (head_valid[port]),
      .head_data  (head_data[port]),
      .pop        (head_pop[port])
    );
  end

  // A request goes to slice addr[2:0], bits [20:18] of the request.
  qsf_slice_xbar #(
    .WIDTH     (58),
    .SLICE_LSB (18)
  ) u_request_xbar (
    .clk          (core_clk),
    .rst_n        (top_reset_n),
    .source_valid (head_valid),
    .source_data  (head_data),
    .source_pop   (head_pop),
    .lane_valid   (lane_req_valid),
    .lane_ready   (lane_req_ready),
    .lane_data    (lane_req_data),
    .lane_port    (lane_req_port)
  );

  // ==========================================================================
  // Completion inputs and router
  // ==========================================================================

  logic [3:0]       cmp_head_valid;
  logic [3:0][17:0] cmp_head_data;
  logic [3:0]       cmp_head_pop;

  for (genvar port = 0; port < 4; port++) begin : gen_cmp_input
    qsf_spine_station #(
      .WIDTH (18)
    ) u_input (
      .clk       (core_clk),
      .rst_n     (top_reset_n),
      .in_valid  (cmp_valid[port]),
      .in_ready  (cmp_ready[port]),
      .in_data   (cmp_data[port]),
      .out_valid (cmp_head_valid[port]),
      .out_ready (cmp_head_pop[port]),
      .out_data  (cmp_head_data[port])
    );
  end

  // A completion goes to slice bitag[11:9], bits [17:15] of the completion.
  qsf_slice_xbar #(
    .WIDTH     (18),
    .SLICE_LSB (15)
  ) u_cmp_router (
    .clk          (core_clk),
    .rst_n        (top_reset_n),
    .source_valid (cmp_head_valid),
    .source_data  (cmp_head_data),
    .source_pop   (cmp_head_pop),
    .lane_valid   (lane_cmp_valid),
    .lane_ready   (lane_cmp_ready),
    .lane_data    (lane_cmp_data),
    .lane_port    ()
  );

  // ==========================================================================
  // Spine stations
  // ==========================================================================

  // Slices 0 to 3 connect straight to the spine base. The lanes of slices
  // 4 to 7 pass one station up and one down, all placed at pair 2.
  for (genvar slice = 0; slice < 4; slice++) begin : gen_near
    assign slice_req_valid[slice] = lane_req_valid[slice];
    assign slice_req_data[slice]  = lane_req_data[slice];
    assign slice_req_port[slice]  = lane_req_port[slice];
    assign lane_req_ready[slice]  = slice_req_ready[slice];

    assign slice_cmp_valid[slice] = lane_cmp_valid[slice];
    assign slice_cmp_data[slice]  = lane_cmp_data[slice];
    assign lane_cmp_ready[slice]  = slice_cmp_ready[slice];

    assign lane_rsp_valid[slice]  = slice_rsp_valid[slice];
    assign lane_rsp_data[slice]   = {slice_rsp_port[slice], slice_rsp_data[slice]};
    assign slice_rsp_ready[slice] = lane_rsp_ready[slice];

    assign lane_snp_valid[slice]  = slice_snp_valid[slice];
    assign lane_snp_data[slice]   = slice_snp_data[slice];
    assign slice_snp_ready[slice] = lane_snp_ready[slice];
  end

  for (genvar slice = 4; slice < 8; slice++) begin : gen_far
    qsf_spine_station #(
      .WIDTH (60)
    ) u_req_station (
      .clk       (core_clk),
      .rst_n     (station_reset_n),
      .in_valid  (lane_req_valid[slice]),
      .in_ready  (lane_req_ready[slice]),
      .in_data   ({lane_req_port[slice], lane_req_data[slice]}),
      .out_valid (slice_req_valid[slice]),
      .out_ready (slice_req_ready[slice]),
      .out_data  ({slice_req_port[slice], slice_req_data[slice]})
    );

    qsf_spine_station #(
      .WIDTH (18)
    ) u_cmp_station (
      .clk       (core_clk),
      .rst_n     (station_reset_n),
      .in_valid  (lane_cmp_valid[slice]),
      .in_ready  (lane_cmp_ready[slice]),
      .in_data   (lane_cmp_data[slice]),
      .out_valid (slice_cmp_valid[slice]),
      .out_ready (slice_cmp_ready[slice]),
      .out_data  (slice_cmp_data[slice])
    );

    qsf_spine_station #(
      .WIDTH (32)
    ) u_rsp_station (
      .clk       (core_clk),
      .rst_n     (station_reset_n),
      .in_valid  (slice_rsp_valid[slice]),
      .in_ready  (slice_rsp_ready[slice]),
      .in_data   ({slice_rsp_port[slice], slice_rsp_data[slice]}),
      .out_valid (lane_rsp_valid[slice]),
      .out_ready (lane_rsp_ready[slice]),
      .out_data  (lane_rsp_data[slice])
    );

    qsf_spine_station #(
      .WIDTH (56)
    ) u_snp_station (
      .clk       (core_clk),
      .rst_n     (station_reset_n),
      .in_valid  (slice_snp_valid[slice]),
      .in_ready  (slice_snp_ready[slice]),
      .in_data   (slice_snp_data[slice]),
      .out_valid (lane_snp_valid[slice]),
      .out_ready (lane_snp_ready[slice]),
      .out_data  (lane_snp_data[slice])
    );
  end

  // ==========================================================================
  // Response and snoop return
  // ==========================================================================

  logic [7:0][1:0]  lane_rsp_port;
  logic [7:0][29:0] lane_rsp_fields;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_return_route
    assign lane_rsp_port[lane]   = lane_rsp_data[lane][31:30];
    assign lane_rsp_fields[lane] = lane_rsp_data[lane][29:0];
    assign lane_snp_port[lane]   = lane_snp_data[lane][13:12];
  end

  // A response returns to the port of its request.
  qsf_port_xbar #(
    .WIDTH (30)
  ) u_rsp_arbiter (
    .clk        (core_clk),
    .rst_n      (top_reset_n),
    .lane_valid (lane_rsp_valid),
    .lane_ready (lane_rsp_ready),
    .lane_data  (lane_rsp_fields),
    .lane_port  (lane_rsp_port),
    .port_valid (rsp_valid),
    .port_ready (rsp_ready),
    .port_data  (rsp_data)
  );

  // A snoop to host h leaves on port h[1:0], bits [13:12] of the snoop.
  qsf_port_xbar #(
    .WIDTH (56)
  ) u_snoop_arbiter (
    .clk        (core_clk),
    .rst_n      (top_reset_n),
    .lane_valid (lane_snp_valid),
    .lane_ready (lane_snp_ready),
    .lane_data  (lane_snp_data),
    .lane_port  (lane_snp_port),
    .port_valid (snp_valid),
    .port_ready (snp_ready),
    .port_data  (snp_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [8:0]       ring_valid;
  logic [8:0][7:0]  ring_data;
  logic [8:0]       ring_reset_chain;

  // Entry k of the chain feeds slice k, and entry 8 returns to the top.
  assign ring_reset_chain[0] = ring_all_reset_n;

  qsf_top_ring #(
    .N_CAND (N_CAND)
  ) u_top_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_all_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (ring_valid[0]),
    .chain_out_data  (ring_data[0]),
    .chain_in_valid  (ring_valid[8]),
    .chain_in_data   (ring_data[8]),
    .chain_rst_n     (ring_reset_chain[8])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  qsf_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[0]),
    .ring_rst_out_n (ring_reset_chain[1]),
    .slice_id       (3'd0),
    .req_valid      (slice_req_valid[0]),
    .req_ready      (slice_req_ready[0]),
    .req_data       (slice_req_data[0]),
    .req_port       (slice_req_port[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_ready      (slice_rsp_ready[0]),
    .rsp_data       (slice_rsp_data[0]),
    .rsp_port       (slice_rsp_port[0]),
    .snp_valid      (slice_snp_valid[0]),
    .snp_ready      (slice_snp_ready[0]),
    .snp_data       (slice_snp_data[0]),
    .cmp_valid      (slice_cmp_valid[0]),
    .cmp_ready      (slice_cmp_ready[0]),
    .cmp_data       (slice_cmp_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  qsf_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[1]),
    .ring_rst_out_n (ring_reset_chain[2]),
    .slice_id       (3'd1),
    .req_valid      (slice_req_valid[1]),
    .req_ready      (slice_req_ready[1]),
    .req_data       (slice_req_data[1]),
    .req_port       (slice_req_port[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_ready      (slice_rsp_ready[1]),
    .rsp_data       (slice_rsp_data[1]),
    .rsp_port       (slice_rsp_port[1]),
    .snp_valid      (slice_snp_valid[1]),
    .snp_ready      (slice_snp_ready[1]),
    .snp_data       (slice_snp_data[1]),
    .cmp_valid      (slice_cmp_valid[1]),
    .cmp_ready      (slice_cmp_ready[1]),
    .cmp_data       (slice_cmp_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  qsf_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[2]),
    .ring_rst_out_n (ring_reset_chain[3]),
    .slice_id       (3'd2),
    .req_valid      (slice_req_valid[2]),
    .req_ready      (slice_req_ready[2]),
    .req_data       (slice_req_data[2]),
    .req_port       (slice_req_port[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_ready      (slice_rsp_ready[2]),
    .rsp_data       (slice_rsp_data[2]),
    .rsp_port       (slice_rsp_port[2]),
    .snp_valid      (slice_snp_valid[2]),
    .snp_ready      (slice_snp_ready[2]),
    .snp_data       (slice_snp_data[2]),
    .cmp_valid      (slice_cmp_valid[2]),
    .cmp_ready      (slice_cmp_ready[2]),
    .cmp_data       (slice_cmp_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  qsf_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[3]),
    .ring_rst_out_n (ring_reset_chain[4]),
    .slice_id       (3'd3),
    .req_valid      (slice_req_valid[3]),
    .req_ready      (slice_req_ready[3]),
    .req_data       (slice_req_data[3]),
    .req_port       (slice_req_port[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_ready      (slice_rsp_ready[3]),
    .rsp_data       (slice_rsp_data[3]),
    .rsp_port       (slice_rsp_port[3]),
    .snp_valid      (slice_snp_valid[3]),
    .snp_ready      (slice_snp_ready[3]),
    .snp_data       (slice_snp_data[3]),
    .cmp_valid      (slice_cmp_valid[3]),
    .cmp_ready      (slice_cmp_ready[3]),
    .cmp_data       (slice_cmp_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  qsf_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[4]),
    .ring_rst_out_n (ring_reset_chain[5]),
    .slice_id       (3'd4),
    .req_valid      (slice_req_valid[4]),
    .req_ready      (slice_req_ready[4]),
    .req_data       (slice_req_data[4]),
    .req_port       (slice_req_port[4]),
    .rsp_valid      (slice_rsp_valid[4]),
    .rsp_ready      (slice_rsp_ready[4]),
    .rsp_data       (slice_rsp_data[4]),
    .rsp_port       (slice_rsp_port[4]),
    .snp_valid      (slice_snp_valid[4]),
    .snp_ready      (slice_snp_ready[4]),
    .snp_data       (slice_snp_data[4]),
    .cmp_valid      (slice_cmp_valid[4]),
    .cmp_ready      (slice_cmp_ready[4]),
    .cmp_data       (slice_cmp_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  qsf_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[5]),
    .ring_rst_out_n (ring_reset_chain[6]),
    .slice_id       (3'd5),
    .req_valid      (slice_req_valid[5]),
    .req_ready      (slice_req_ready[5]),
    .req_data       (slice_req_data[5]),
    .req_port       (slice_req_port[5]),
    .rsp_valid      (slice_rsp_valid[5]),
    .rsp_ready      (slice_rsp_ready[5]),
    .rsp_data       (slice_rsp_data[5]),
    .rsp_port       (slice_rsp_port[5]),
    .snp_valid      (slice_snp_valid[5]),
    .snp_ready      (slice_snp_ready[5]),
    .snp_data       (slice_snp_data[5]),
    .cmp_valid      (slice_cmp_valid[5]),
    .cmp_ready      (slice_cmp_ready[5]),
    .cmp_data       (slice_cmp_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  qsf_slice u_slice6 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[6]),
    .ring_rst_out_n (ring_reset_chain[7]),
    .slice_id       (3'd6),
    .req_valid      (slice_req_valid[6]),
    .req_ready      (slice_req_ready[6]),
    .req_data       (slice_req_data[6]),
    .req_port       (slice_req_port[6]),
    .rsp_valid      (slice_rsp_valid[6]),
    .rsp_ready      (slice_rsp_ready[6]),
    .rsp_data       (slice_rsp_data[6]),
    .rsp_port       (slice_rsp_port[6]),
    .snp_valid      (slice_snp_valid[6]),
    .snp_ready      (slice_snp_ready[6]),
    .snp_data       (slice_snp_data[6]),
    .cmp_valid      (slice_cmp_valid[6]),
    .cmp_ready      (slice_cmp_ready[6]),
    .cmp_data       (slice_cmp_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  qsf_slice u_slice7 (
    .core_clk       (core_clk),
    .core_rst_n     (pair_reset_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_chain[7]),
    .ring_rst_out_n (ring_reset_chain[8]),
    .slice_id       (3'd7),
    .req_valid      (slice_req_valid[7]),
    .req_ready      (slice_req_ready[7]),
    .req_data       (slice_req_data[7]),
    .req_port       (slice_req_port[7]),
    .rsp_valid      (slice_rsp_valid[7]),
    .rsp_ready      (slice_rsp_ready[7]),
    .rsp_data       (slice_rsp_data[7]),
    .rsp_port       (slice_rsp_port[7]),
    .snp_valid      (slice_snp_valid[7]),
    .snp_ready      (slice_snp_ready[7]),
    .snp_data       (slice_snp_data[7]),
    .cmp_valid      (slice_cmp_valid[7]),
    .cmp_ready      (slice_cmp_ready[7]),
    .cmp_data       (slice_cmp_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[17:16] = 2'b00;

endmodule
