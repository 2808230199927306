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

  logic [7:0]            head_valid;
  logic [7:0][WIDTH-1:0] head_data;
  logic [7:0][1:0]       head_port;
  logic [7:0]            head_pop;
  logic [3:0][7:0]       request;
  logic [3:0][7:0]       grant;
  logic [3:0]            load;
  logic [3:0]            taken;

  // ==========================================================================
  // Lane skid registers
  // ==========================================================================

  // The lanes reach the arbiters across a spine segment, so each gets a
  // two-entry skid register whose ready is a flop. An empty skid passes its
  // lane straight to the arbiters to keep the return latency, and ready
  // falls only when both entries hold a word.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic                  skid_first;
    logic                  skid_second;
    logic                  write_index;
    logic                  read_index;
    logic [1:0][WIDTH+1:0] entry;
    logic [WIDTH+1:0]      in_word;
    logic                  push;
    logic                  store;
    logic                  take;
    logic                  first_next;
    logic                  second_next;

    assign in_word          = {lane_port[lane], lane_data[lane]};
    assign push             = lane_valid[lane] && lane_ready[lane];
    assign head_valid[lane] = skid_first || push;
    assign {head_port[lane], head_data[lane]} = skid_first ? entry[read_index] : in_word;

    // A word popped on arrival passes through and is not stored.
    assign store       = push && (skid_first || !head_pop[lane]);
    assign take        = head_pop[lane] && skid_first;
    assign first_next  = skid_second || (skid_first ? push || !head_pop[lane]
                                                    : push && !head_pop[lane]);
    assign second_next = !head_pop[lane] && (skid_second || (skid_first && push));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_first       <= 1'b0;
        skid_second      <= 1'b0;
        write_index      <= 1'b0;
        read_index       <= 1'b0;
        lane_ready[lane] <= 1'b0;
      end else begin
        skid_first       <= first_next;
        skid_second      <= second_next;
        write_index      <= write_index ^ store;
        read_index       <= read_index ^ take;
        lane_ready[lane] <= !second_next;
      end
    end

    // The free entry loads the lane every cycle, stored or not, which keeps
    // the late pop off the data enables.
    always_ff @(posedge clk) begin
      if (!skid_second) begin
        entry[write_index] <= in_word;
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : gen_port

    // ========================================================================
    // Arbiter
    // ========================================================================

    for (genvar lane = 0; lane < 8; lane++) begin : gen_request
      assign request[port][lane] = head_valid[lane] && head_port[lane] == 2'(port);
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
          chosen_data = chosen_data | head_data[lane];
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
    head_pop = '0;
    for (int port = 0; port < 4; port++) begin
      if (taken[port]) begin
        head_pop = head_pop | grant[port];
      end
    end
  end

endmodule
