// ============================================================================
// qsf_port_xbar.sv  Slice-to-port return arbiters and port registers
// ============================================================================

module qsf_port_xbar #(
  parameter int WIDTH = 30
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            lane_valid,
  output logic [7:0]            lane_ready,
  input  logic [7:0][WIDTH-1:0] lane_data,
  input  logic [7:0][1:0]       lane_port,

  output logic [3:0]            port_valid,
  input  logic [3:0]            port_ready,
  output logic [3:0][WIDTH-1:0] port_data
);

  logic [3:0][7:0] request;
  logic [3:0][7:0] grant;
  logic [3:0]      load;
  logic [3:0]      taken;

  for (genvar port = 0; port < 4; port++) begin : gen_port

    // ========================================================================
    // Arbiter
    // ========================================================================

    for (genvar lane = 0; lane < 8; lane++) begin : gen_request
      assign request[port][lane] = lane_valid[lane] && lane_port[lane] == 2'(port);
    end

    qsf_rr_arbiter #(
      .N (8)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[port]),
      .advance (taken[port]),
      .grant   (grant[port])
    );

    // ========================================================================
    // Arbiter register at the spine base
    // ========================================================================

    logic             stage_valid;
    logic             stage_ready;
    logic [WIDTH-1:0] stage_data;
    logic [WIDTH-1:0] chosen_data;

    assign load[port]  = !stage_valid || stage_ready;
    assign taken[port] = load[port] && request[port] != '0;

    always_comb begin
      chosen_data = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (grant[port][lane]) begin
          chosen_data = chosen_data | lane_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else if (load[port]) begin
        stage_valid <= taken[port];
      end
    end

    always_ff @(posedge clk) begin
      if (taken[port]) begin
        stage_data <= chosen_data;
      end
    end

    // ========================================================================
    // Port output register
    // ========================================================================

    // The agent's ready arrives late in the cycle, so it only steers this
    // skid register and never reaches the arbiter.
    qsf_spine_station #(
      .WIDTH (WIDTH)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid),
      .in_ready  (stage_ready),
      .in_data   (stage_data),
      .out_valid (port_valid[port]),
      .out_ready (port_ready[port]),
      .out_data  (port_data[port])
    );

  end

  always_comb begin
    lane_ready = '0;
    for (int port = 0; port < 4; port++) begin
      if (taken[port]) begin
        lane_ready = lane_ready | grant[port];
      end
    end
  end

endmodule
