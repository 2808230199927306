// ============================================================================
// qsf_top_ring.sv  Ring front end and top register station
// ============================================================================

module qsf_top_ring #(
  parameter logic [7:0] N_CAND = 8'd8
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       chain_out_valid,
  output logic [7:0] chain_out_data,
  input  logic       chain_in_valid,
  input  logic [7:0] chain_in_data,
  input  logic       chain_rst_n
);

  localparam logic [3:0]  STATION_TOP      = 4'd8;
  localparam logic [31:0] ID_VALUE         = {24'h515346, N_CAND};
  localparam logic [1:0]  STATUS_OK        = 2'd0;
  localparam logic [1:0]  STATUS_REJECTED  = 2'd1;
  localparam logic [1:0]  STATUS_NO_TARGET = 2'd2;

  // ==========================================================================
  // Ring reset returning from the last slice
  // ==========================================================================

  // The ring is usable once the reset has been seen leaving the last slice.
  // Until then the loop may still carry bytes from before the reset.
  logic chain_reset_q;
  logic chain_low_seen;
  logic loop_ready;

  always_ff @(posedge ring_clk) begin
    chain_reset_q <= chain_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      chain_low_seen <= 1'b0;
    end else if (!chain_reset_q) begin
      chain_low_seen <= 1'b1;
    end
  end

  assign loop_ready = chain_low_seen && chain_reset_q;

  // ==========================================================================
  // Message input
  // ==========================================================================

  logic        accept;
  logic [2:0]  in_position;
  logic        receiving;
  logic        outstanding;
  logic        own_header;
  logic        own_message;
  logic        last_reply_byte;
  logic        receiving_next;
  logic        outstanding_next;

  assign accept     = ring_in_valid && ring_in_ready;
  assign own_header = accept
                   && in_position == '0
                   && !ring_in_data[7]
                   && ring_in_data[3:0] == STATION_TOP;

  assign receiving_next   = accept ? in_position != 3'd5 : receiving;
  assign outstanding_next = (outstanding && !last_reply_byte) || accept;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_position   <= '0;
      receiving     <= 1'b0;
      outstanding   <= 1'b0;
      own_message   <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      if (accept) begin
        in_position <= in_position == 3'd5 ? 3'd0 : in_position + 3'd1;
      end
      if (own_header) begin
        own_message <= 1'b1;
      end else if (accept && in_position == '0) begin
        own_message <= 1'b0;
      end
      receiving   <= receiving_next;
      outstanding <= outstanding_next;

      // Ready holds through the six bytes of a message and then waits for
      // the reply. A core reset resets the ring, so it also drops ready.
      ring_in_ready <= receiving_next || (!outstanding_next && loop_ready);
    end
  end

  // ==========================================================================
  // Top station
  // ==========================================================================

  logic [47:0] message;
  logic [2:0]  reply_count;
  logic        reply_active;
  logic        reply_start;
  logic [7:0]  message_address;
  logic        message_write;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;

  assign reply_start     = accept && own_message && in_position == 3'd5;
  assign message_write   = message[38];
  assign message_address = message[31:24];

  // The message register holds bytes 0 to 4 when the last byte arrives.
  always_comb begin
    if (message_address != 8'h00) begin
      reply_status = STATUS_NO_TARGET;
      reply_data   = '0;
    end else if (message_write) begin
      reply_status = STATUS_REJECTED;
      reply_data   = ID_VALUE;
    end else begin
      reply_status = STATUS_OK;
      reply_data   = ID_VALUE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_start) begin
      message <= {1'b1, message_write, reply_status, STATION_TOP, message_address, reply_data};
    end else if (accept) begin
      message <= {message[39:0], ring_in_data};
    end else if (reply_active) begin
      message <= {message[39:0], 8'b0};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reply_active <= 1'b0;
      reply_count  <= '0;
    end else if (reply_start) begin
      reply_active <= 1'b1;
      reply_count  <= '0;
    end else if (reply_active) begin
      reply_active <= reply_count != 3'd5;
      reply_count  <= reply_count + 3'd1;
    end
  end

  // ==========================================================================
  // Into the ring
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= accept && !own_header && !(own_message && in_position != '0);
    end
  end

  always_ff @(posedge ring_clk) begin
    chain_out_data <= ring_in_data;
  end

  // ==========================================================================
  // Out of the ring
  // ==========================================================================

  // A message that comes back still a request found no station, so it
  // leaves as a NO_TARGET reply with the same address.
  logic [2:0] return_position;
  logic       return_valid;
  logic       unclaimed;
  logic [7:0] return_data;
  logic [2:0] out_position;

  assign return_valid = chain_in_valid && loop_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_position <= '0;
      unclaimed       <= 1'b0;
    end else begin
      if (!return_valid || return_position == 3'd5) begin
        return_position <= '0;
      end else begin
        return_position <= return_position + 3'd1;
      end
      if (return_valid && return_position == '0) begin
        unclaimed <= !chain_in_data[7];
      end
    end
  end

  always_comb begin
    if (return_position == '0 && !chain_in_data[7]) begin
      return_data = {1'b1, chain_in_data[6], STATUS_NO_TARGET, chain_in_data[3:0]};
    end else if (return_position >= 3'd2 && unclaimed) begin
      return_data = 8'h00;
    end else begin
      return_data = chain_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      out_position   <= '0;
    end else begin
      ring_out_valid <= reply_active || return_valid;
      if (!ring_out_valid || out_position == 3'd5) begin
        out_position <= '0;
      end else begin
        out_position <= out_position + 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_active) begin
      ring_out_data <= message[47:40];
    end else begin
      ring_out_data <= return_data;
    end
  end

  assign last_reply_byte = ring_out_valid && out_position == 3'd5;

endmodule
