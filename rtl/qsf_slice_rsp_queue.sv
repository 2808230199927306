// ============================================================================
// qsf_slice_rsp_queue.sv  Response queue with held places for walks
// ============================================================================

module qsf_slice_rsp_queue #(
  parameter int WALKS = 3,
  parameter int EW    = 2
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  // response of a decided walk
  input  logic               walk_valid,
  input  logic [EW-1:0]      walk_engine,
  input  logic [10:0]        walk_txn,
  input  logic [1:0]         walk_port,
  input  logic [2:0]         walk_status,

  // response from S3; slot, follow and retry are early, valid and data late
  input  logic               pipe_slot,
  input  logic               pipe_follow,
  input  logic               pipe_retry,
  input  logic [EW-1:0]      pipe_engine,
  input  logic               pipe_valid,
  input  logic [31:0]        pipe_data,

  // room for requests not yet in S3
  input  logic [WALKS-1:0]   walk_busy,
  output logic [3:0]         space,

  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [29:0]        rsp_data,
  output logic [1:0]         rsp_port
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Entries hold {port, tag, status, sharers}, the oldest at place 0, and
  // the queue closes up behind the one that leaves. A waiting entry is the
  // place kept for a walk's response, or a response that must leave after
  // it; the oldest entry that is not waiting leaves first, so a walk that
  // waits holds back nothing of other lines.
  logic [DEPTH-1:0][31:0]    entry;
  logic [DEPTH-1:0]          waiting;
  logic [DEPTH-1:0]          place;
  logic [DEPTH-1:0][EW-1:0]  owner;
  logic [3:0]                count;
  logic [WALKS-1:0]          has_place;

  // ==========================================================================
  // Arrivals, in order: walk, held place, S3
  // ==========================================================================

  // A RETRY for a walking line leaves at once, unless a response of that
  // line already waits for the walk, which it must not pass.
  logic        walk_fill;
  logic        walk_push;
  logic        walk_same;
  logic        place_push;
  logic        pipe_wait;
  logic [31:0] walk_word;

  assign walk_fill  = walk_valid & has_place[walk_engine];
  assign walk_push  = walk_valid & ~has_place[walk_engine];
  assign walk_same  = walk_valid & (walk_engine == pipe_engine);
  assign place_push = pipe_slot & pipe_follow & ~pipe_retry & ~has_place[pipe_engine] & ~walk_same;
  assign pipe_wait  = pipe_follow & ~walk_same & (~pipe_retry | has_place[pipe_engine]);
  assign walk_word  = {walk_port, walk_txn, walk_status, 16'd0};

  // First entry free to leave
  logic [DEPTH-1:0] free_to_leave;
  logic             any_free;
  logic [2:0]       pick;

  always_comb begin
    any_free = 1'b0;
    pick     = 3'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      free_to_leave[i] = (4'(i) < count) & ~waiting[i];
      if (free_to_leave[i]) begin
        any_free = 1'b1;
        pick     = 3'(i);
      end
    end
  end

  // A response from S3 goes straight to the output register when nothing
  // is free to leave ahead of it. A walk's response always passes through
  // the queue, so that the queue places do not wait for rsp_ready, which
  // arrives late in the cycle.
  logic out_free;
  logic from_queue;
  logic pipe_alone;
  logic pipe_direct;
  logic pipe_queued;

  assign out_free    = ~rsp_valid | rsp_ready;
  assign from_queue  = out_free & any_free;
  assign pipe_alone  = ~any_free & ~walk_valid & ~pipe_wait;
  assign pipe_direct = out_free & pipe_alone;
  assign pipe_queued = pipe_valid & ~pipe_direct;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else if (out_free) begin
      rsp_valid <= from_queue | (pipe_alone & pipe_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_free) begin
      {rsp_port, rsp_data} <= any_free ? entry[pick] : pipe_data;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // New words are written behind the last entry as soon as their place is
  // known, and the count alone decides which of them are kept. The entry
  // that leaves is closed up last, because rsp_ready comes late.
  logic [3:0] place_at;
  logic [3:0] pipe_at;

  assign place_at = count + 4'(walk_push);
  assign pipe_at  = place_at + 4'(place_push);

  logic [DEPTH:0][31:0]   next_entry;
  logic [DEPTH:0]         next_waiting;
  logic [DEPTH:0]         next_place;
  logic [DEPTH:0][EW-1:0] next_owner;

  always_comb begin
    next_entry   = {32'd0, entry};
    next_waiting = {1'b0, waiting};
    next_place   = {1'b0, place};
    next_owner   = {EW'(0), owner};

    if (walk_fill) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (waiting[i] && owner[i] == walk_engine) begin
          next_waiting[i] = 1'b0;
          if (place[i]) begin
            next_entry[i] = walk_word;
          end
        end
      end
    end

    for (int i = 0; i <= DEPTH; i++) begin
      if (walk_push && count == 4'(i)) begin
        next_entry[i]   = walk_word;
        next_waiting[i] = 1'b0;
        next_place[i]   = 1'b0;
      end
      if (place_push && place_at == 4'(i)) begin
        next_waiting[i] = 1'b1;
        next_place[i]   = 1'b1;
        next_owner[i]   = pipe_engine;
      end
      if (pipe_slot && pipe_at == 4'(i)) begin
        next_entry[i]   = pipe_data;
        next_waiting[i] = pipe_wait;
        next_place[i]   = 1'b0;
        next_owner[i]   = pipe_engine;
      end
    end
  end

  // The places to close up are known from flops, and rsp_ready only
  // enables them, one gate ahead of the entry multiplexers.
  logic [DEPTH-1:0] behind;
  logic [DEPTH-1:0] close_up;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind[i]   = any_free & (3'(i) >= pick);
      close_up[i] = out_free & behind[i];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (close_up[i]) begin
        entry[i] <= next_entry[i+1];
        place[i] <= next_place[i+1];
        owner[i] <= next_owner[i+1];
      end else begin
        entry[i] <= next_entry[i];
        place[i] <= next_place[i];
        owner[i] <= next_owner[i];
      end
    end
  end

  // A waiting flag left over from before a core reset would match the next
  // walk of its engine, so the flags are reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        waiting[i] <= close_up[i] ? next_waiting[i+1] : next_waiting[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count     <= 4'd0;
      has_place <= '0;
    end else begin
      count <= count + 4'(walk_push) + 4'(place_push) + 4'(pipe_queued) - 4'(from_queue);
      for (int e = 0; e < WALKS; e++) begin
        if (place_push && pipe_engine == EW'(e)) begin
          has_place[e] <= 1'b1;
        end
        if (walk_valid && walk_engine == EW'(e)) begin
          has_place[e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Room
  // ==========================================================================

  // Every busy walk without a held place keeps one place for its response.
  // The output register is not counted.
  always_comb begin
    logic [3:0] reserved;
    reserved = count;
    for (int e = 0; e < WALKS; e++) begin
      reserved = reserved + ((walk_busy[e] && !has_place[e]) ? 4'd1 : 4'd0);
    end
    space = (reserved > 4'(DEPTH)) ? 4'd0 : 4'(DEPTH) - reserved;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS

  // The checks wait for the first reset. In a gate-level run of the top the
  // slice's registers start from any value, and its reset arrives some edges
  // later through the top's reset pipeline and the slice's input register.
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on) count <= 4'(DEPTH));

`endif

endmodule
