// ============================================================================
// qsf_ring_station.sv  Register ring station of one slice
// ============================================================================

module qsf_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_rst_out_n,
  input  logic [3:0]  station,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [1:0]  acc_status
);

  localparam logic [1:0] STATUS_RESET_ABORT = 2'd3;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_PENDING,
    RING_REQUEST,
    RING_REPLY
  } ring_state_t;

  ring_state_t ring_state;
  logic [2:0]  byte_position;
  logic        own_message;
  logic        own_header;
  logic [47:0] message;
  logic [2:0]  reply_count;
  logic        request;
  logic        acknowledge_ring;
  logic        core_busy_ring;
  logic        core_active_ring;
  logic        message_write;

  logic        acknowledge;
  logic        core_busy;
  logic [31:0] reply_data;
  logic [1:0]  reply_status;

  always_ff @(posedge ring_clk) begin
    ring_rst_out_n <= ring_rst_n;
  end

  qsf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_busy, acknowledge}),
    .q     ({core_busy_ring, acknowledge_ring})
  );

  qsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_active_ring)
  );

  // Message framing. Bytes of one message are consecutive, so a cycle
  // without a byte always ends a message.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_position <= '0;
    end else if (!ring_in_valid || byte_position == 3'd5) begin
      byte_position <= '0;
    end else begin
      byte_position <= byte_position + 3'd1;
    end
  end

  assign own_header = ring_in_valid
                   && byte_position == '0
                   && !ring_in_data[7]
                   && ring_in_data[3:0] == station
                   && ring_state == RING_IDLE;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      own_message <= 1'b0;
    end else if (own_header) begin
      own_message <= 1'b1;
    end else if (!ring_in_valid || byte_position == 3'd5) begin
      own_message <= 1'b0;
    end
  end

  assign message_write = message[46];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state  <= RING_IDLE;
      request     <= 1'b0;
      reply_count <= '0;
    end else begin
      case (ring_state)
        // The request is low outside RING_REQUEST. A station that has never
        // been reset may start with it high in RING_IDLE or RING_PENDING, and
        // would then wait on its own stale acknowledge for ever.
        RING_IDLE: begin
          request <= 1'b0;
          if (own_message && ring_in_valid && byte_position == 3'd5) begin
            ring_state <= RING_PENDING;
          end
        end

        // After a ring reset the core side may still be serving an access
        // that the reset cut off, so wait until it is free.
        RING_PENDING: begin
          if (!acknowledge_ring && !core_busy_ring) begin
            ring_state <= RING_REQUEST;
            request    <= 1'b1;
          end else begin
            request    <= 1'b0;
          end
        end

        RING_REQUEST: begin
          if (acknowledge_ring || !core_active_ring) begin
            ring_state  <= RING_REPLY;
            request     <= 1'b0;
            reply_count <= '0;
          end
        end

        default: begin
          reply_count <= reply_count + 3'd1;
          if (reply_count == 3'd5) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Message register. Bytes shift in while the request is captured, the
  // fields hold while the request is high, and the reply shifts out.
  always_ff @(posedge ring_clk) begin
    if (own_header || (own_message && ring_in_valid && ring_state == RING_IDLE)) begin
      message <= {message[39:0], ring_in_data};
    end else if (ring_state == RING_REQUEST && acknowledge_ring) begin
      message <= {1'b1, message_write, reply_status, message[43:40], message[39:32], reply_data};
    end else if (ring_state == RING_REQUEST && !core_active_ring) begin
      message <= {1'b1, message_write, STATUS_RESET_ABORT, message[43:40], message[39:32], 32'b0};
    end else if (ring_state == RING_REPLY) begin
      message <= {message[39:0], 8'b0};
    end
  end

  // Every byte that is not part of this station's own request moves on one
  // cycle later. The reply takes the place of the removed request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_state == RING_REPLY
                     || (ring_in_valid && !own_header && !own_message);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REPLY) begin
      ring_out_data <= message[47:40];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_core;
  logic [1:0]  settled;
  logic        stale;
  logic        ring_reset_core_n;
  logic        ring_ready;
  logic        ring_usable;

  // The station's ring reset as seen in core_clk. This synchronizer has no
  // reset, so that it sees a ring reset that falls inside a core reset.
  qsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_core_n)
  );

  // The core side serves the station only once the station's ring side has
  // been reset since the core reset began: a ring reset seen low sets the
  // flag, also during a core reset, and a core reset clears it while no ring
  // reset is seen. Until then the ring side may hold any state, so a request
  // is answered RESET_ABORT without reaching the registers, and nothing that
  // the core side does depends on it.
  always_ff @(posedge core_clk) begin
    if (!ring_reset_core_n) begin
      ring_ready <= 1'b1;
    end else if (!core_rst_n) begin
      ring_ready <= 1'b0;
    end
  end

  assign ring_usable = ring_ready && ring_reset_core_n;

  // The synchronizer reads high in reset, and settled marks its first true
  // sample. A request still high when it settles was raised before or
  // during the reset, so it is answered with RESET_ABORT and not served.
  qsf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settled    <= '0;
      stale      <= 1'b1;
      core_state  <= CORE_IDLE;
      core_busy   <= 1'b0;
      acc_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settled   <= {settled[0], 1'b1};
      acc_valid <= 1'b0;
      if (settled[1] && ring_usable && !request_core) begin
        stale <= 1'b0;
      end

      case (core_state)
        CORE_IDLE: begin
          if (!ring_ready) begin
            // Untrusted ring side: acknowledge while the request is high,
            // with RESET_ABORT, and leave the state machine idle.
            core_busy   <= settled[1] && request_core;
            acknowledge <= settled[1] && request_core;
          end else if (settled[1] && ring_usable && request_core && stale) begin
            core_state  <= CORE_ACKNOWLEDGE;
            core_busy   <= 1'b1;
            acknowledge <= 1'b1;
          end else if (settled[1] && ring_usable && request_core) begin
            core_state  <= CORE_ACCESS;
            core_busy   <= 1'b1;
            acknowledge <= 1'b0;
            acc_valid   <= 1'b1;
          end else begin
            // Ends an abort answer once the ring side has been reset.
            core_busy   <= 1'b0;
            acknowledge <= 1'b0;
          end
        end

        CORE_ACCESS: begin
          if (acc_done) begin
            core_state  <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        default: begin
          if (!request_core) begin
            core_state  <= CORE_IDLE;
            core_busy   <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The request's fields are copied on the synchronized request, when they
  // have been stable in the ring domain for two core cycles.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && settled[1] && ring_usable && request_core && !stale) begin
      acc_write <= message[46];
      acc_addr  <= message[39:32];
      acc_wdata <= message[31:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && settled[1] && request_core && (stale || !ring_ready)) begin
      reply_status <= STATUS_RESET_ABORT;
      reply_data   <= '0;
    end else if (core_state == CORE_ACCESS && acc_done) begin
      reply_status <= acc_status;
      reply_data   <= acc_rdata;
    end
  end

endmodule
