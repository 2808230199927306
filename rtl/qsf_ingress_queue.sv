// ============================================================================
// qsf_ingress_queue.sv  Four-entry in-order request queue of a port
// ============================================================================

module qsf_ingress_queue #(
  parameter int WIDTH = 58
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [3:0][WIDTH-1:0] entry;
  logic [3:0]            occupied;
  logic [3:0]            occupied_after_push;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic                  push;

  // The entry written on the accepting edge is the port's input register.
  assign push = in_valid && in_ready;

  always_comb begin
    occupied_after_push = occupied;
    if (push) begin
      occupied_after_push[write_index] = 1'b1;
    end
  end

  // Ready leaves the pop out, so the arbiters' grant never reaches it. A
  // queue that is full but for the head being taken skips one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied    <= '0;
      write_index <= '0;
      read_index  <= '0;
      in_ready    <= 1'b0;
    end else begin
      occupied <= occupied_after_push;
      if (pop) begin
        occupied[read_index] <= 1'b0;
        read_index           <= read_index + 2'd1;
      end
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      in_ready <= enable && occupied_after_push != 4'hF;
    end
  end

  // The slot under write_index is free whenever ready is high, so it is
  // written on ready alone and the late valid input steers only the flags.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[write_index] <= in_data;
    end
  end

  assign head_valid = occupied[read_index];
  assign head_data  = entry[read_index];

endmodule
