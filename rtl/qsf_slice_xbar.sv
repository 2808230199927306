// ============================================================================
// qsf_slice_xbar.sv  Port-to-slice crossbar with one arbiter a slice
// ============================================================================

module qsf_slice_xbar #(
  parameter int WIDTH      = 58,
  parameter int SLICE_LSB  = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            source_valid,
  input  logic [3:0][WIDTH-1:0] source_data,
  output logic [3:0]            source_pop,

  output logic [7:0]            lane_valid,
  input  logic [7:0]            lane_ready,
  output logic [7:0][WIDTH-1:0] lane_data,
  output logic [7:0][1:0]       lane_port
);

  logic [7:0][3:0] request;
  logic [7:0][3:0] grant;
  logic [7:0]      load;
  logic [7:0]      taken;

  for (genvar slice = 0; slice < 8; slice++) begin : gen_slice

    // ========================================================================
    // Arbiter
    // ========================================================================

    for (genvar port = 0; port < 4; port++) begin : gen_request
      assign request[slice][port] = source_valid[port]
                                 && source_data[port][SLICE_LSB +: 3] == 3'(slice);
    end

    assign load[slice]  = !lane_valid[slice] || lane_ready[slice];
    assign taken[slice] = load[slice] && request[slice] != '0;

    qsf_rr_arbiter #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[slice]),
      .advance (taken[slice]),
      .grant   (grant[slice])
    );

    // ========================================================================
    // Output register at the spine base
    // ========================================================================

    logic [WIDTH-1:0] chosen_data;
    logic [1:0]       chosen_port;

    always_comb begin
      chosen_data = '0;
      chosen_port = '0;
      for (int port = 0; port < 4; port++) begin
        if (grant[slice][port]) begin
          chosen_data = chosen_data | source_data[port];
          chosen_port = chosen_port | 2'(port);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[slice] <= 1'b0;
      end else if (load[slice]) begin
        lane_valid[slice] <= taken[slice];
      end
    end

    always_ff @(posedge clk) begin
      if (taken[slice]) begin
        lane_data[slice] <= chosen_data;
        lane_port[slice] <= chosen_port;
      end
    end

  end

  // Each head names one slice, so at most one arbiter takes it.
  always_comb begin
    source_pop = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (taken[slice]) begin
        source_pop = source_pop | grant[slice];
      end
    end
  end

endmodule
