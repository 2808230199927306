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

  // response from S3; slot and follow are early, valid and data late
  input  logic               pipe_slot,
  input  logic               pipe_follow,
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

  // Each entry holds {port, tag, status, sharers}. A held entry stands for
  // the response of a walk that a later request of the same line reached
  // first; it leaves only once that walk has filled it.
  logic [DEPTH-1:0]          held;
  logic [DEPTH-1:0][EW-1:0]  held_engine;
  logic [DEPTH-1:0][31:0]    entry;
  logic [2:0]                head;
  logic [2:0]                tail;
  logic [3:0]                count;
  logic [WALKS-1:0]          has_place;

  // ==========================================================================
  // Arrivals, in order: walk, held place, S3
  // ==========================================================================

  logic        walk_fill;
  logic        walk_push;
  logic        place_push;
  logic [31:0] walk_word;

  assign walk_fill  = walk_valid & has_place[walk_engine];
  assign walk_push  = walk_valid & ~has_place[walk_engine];
  assign place_push = pipe_slot & pipe_follow & ~has_place[pipe_engine] &
                      ~(walk_valid & (walk_engine == pipe_engine));
  assign walk_word  = {walk_port, walk_txn, walk_status, 16'd0};

  // A response from S3 goes straight to the output register when nothing
  // is queued or arriving ahead of it. A walk's response always passes
  // through the queue, so that the queue positions do not wait for
  // rsp_ready, which arrives late in the cycle.
  logic out_free;
  logic empty;
  logic from_queue;
  logic pipe_alone;
  logic pipe_direct;

  assign out_free    = ~rsp_valid | rsp_ready;
  assign empty       = (count == 4'd0);
  assign from_queue  = out_free & ~empty & ~held[head];
  assign pipe_alone  = empty & ~walk_push & ~place_push;
  assign pipe_direct = out_free & pipe_alone;

  logic       pipe_queued;
  logic [2:0] place_at;
  logic [2:0] pipe_at;

  assign pipe_queued = pipe_valid & ~pipe_direct;
  assign place_at    = tail + 3'(walk_push);
  assign pipe_at     = place_at + 3'(place_push);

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
      {rsp_port, rsp_data} <= empty ? pipe_data : entry[head];
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Words are written into the free places behind the tail as soon as their
  // position is known; the count alone decides which of them are kept.
  always_ff @(posedge core_clk) begin
    if (walk_push) begin
      entry[tail] <= walk_word;
    end
    if (place_push) begin
      held_engine[place_at] <= pipe_engine;
    end
    if (pipe_slot) begin
      entry[pipe_at] <= pipe_data;
    end
    if (walk_fill) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (held[i] && held_engine[i] == walk_engine) begin
          entry[i] <= walk_word;
        end
      end
    end
  end

  // A held flag left over from before a core reset would match the next
  // walk of its engine in whatever slot it stands, so the flags are reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= '0;
    end else begin
      if (walk_push) begin
        held[tail] <= 1'b0;
      end
      if (place_push) begin
        held[place_at] <= 1'b1;
      end
      if (pipe_slot) begin
        held[pipe_at] <= 1'b0;
      end
      if (walk_fill) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (held[i] && held_engine[i] == walk_engine) begin
            held[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head      <= 3'd0;
      tail      <= 3'd0;
      count     <= 4'd0;
      has_place <= '0;
    end else begin
      logic [2:0] added;
      added = 3'(walk_push) + 3'(place_push) + 3'(pipe_queued);
      tail  <= tail + added;
      count <= count + 4'(added) - 4'(from_queue);
      if (from_queue) begin
        head <= head + 3'd1;
      end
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
  // The output register is not counted, because a held entry at the head
  // keeps it empty.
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
