// ============================================================================
// qsf_victim_buffer.sv  Evicted lines, back-invalidate snoops, completions
// ============================================================================

module qsf_victim_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  slice_id,

  // eviction from the walker
  input  logic        alloc_valid,
  input  logic [39:0] alloc_addr,
  input  logic [15:0] alloc_sharers,
  output logic        space,

  // S2 compare
  input  logic [39:0] query_line,
  output logic        query_match,

  // snoop and completion channels
  output logic        snp_valid,
  input  logic        snp_ready,
  output logic [55:0] snp_data,
  input  logic        cmp_valid,
  output logic        cmp_ready,
  input  logic [17:0] cmp_data,
  output logic        stale_inc,

  // line taken into an entry
  output logic        evict_inc
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry keeps the hosts whose completion is still due. Snoops go out for
  // one entry at a time in eviction order, and unsent holds the hosts of that
  // entry not yet snooped, so a host is outstanding once its snoop has left
  // and until its completion returns.
  logic [15:0]       valid;
  logic [15:0]       all_sent;
  logic [15:0][36:0] addr;
  logic [15:0][15:0] remaining;
  logic [15:0][4:0]  generation;

  // The walker's eviction is taken one cycle late. A request that reaches
  // S2 in that cycle cannot be for the victim, because the walk decided with
  // no request in S1 to S3 on the victim's slot.
  logic        take;
  logic [36:0] take_addr;
  logic [15:0] take_sharers;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      take <= 1'b0;
    end else begin
      take <= alloc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    take_addr    <= alloc_addr[39:3];
    take_sharers <= alloc_sharers;
  end

  assign evict_inc = take;

  always_comb begin
    query_match = 1'b0;
    for (int e = 0; e < 16; e++) begin
      if (valid[e] && addr[e] == query_line[39:3]) begin
        query_match = 1'b1;
      end
    end
  end

  // Free entry for the next eviction; one is kept back for the eviction
  // still on its way in.
  logic [3:0] free_entry;
  logic [4:0] free_count;

  always_comb begin
    free_entry = 4'd0;
    free_count = 5'd0;
    for (int e = 15; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = 4'(e);
        free_count = free_count + 5'd1;
      end
    end
    space = (free_count > 5'(take));
  end

  // ==========================================================================
  // Snoop order
  // ==========================================================================

  logic [15:0][3:0] order;
  logic [3:0]       order_head;
  logic [3:0]       order_tail;
  logic [4:0]       order_count;
  logic             current_valid;
  logic             current_ready;
  logic [3:0]       current;
  logic [15:0]      unsent;
  logic [3:0]       host;
  logic [15:0]      host_bit;

  always_comb begin
    host = 4'd0;
    for (int h = 15; h >= 0; h--) begin
      if (unsent[h]) begin
        host = 4'(h);
      end
    end
    host_bit = 16'd1 << host;
  end

  // Snoops pass a two-place queue on their way to the output register, so
  // that the choice of the next snoop never waits for snp_ready, which
  // arrives late in the cycle.
  logic [1:0][55:0] held_snoop;
  logic [1:0]       held_count;
  logic             held_read;
  logic             held_write;
  logic             out_take;
  logic             send;
  logic             last_send;

  assign out_take  = (held_count != 2'd0) & (~snp_valid | snp_ready);
  assign send      = current_valid & current_ready & (held_count != 2'd2);
  assign last_send = send & (unsent == host_bit);

  // ==========================================================================
  // Completions
  // ==========================================================================

  // Completion status bits are informational and are not kept.
  logic        cmp_taken;
  logic [15:0] cmp_held;
  logic [3:0]  cmp_entry;
  logic [3:0]  cmp_host;
  logic [15:0] cmp_bit;
  logic        cmp_live;

  assign cmp_entry = cmp_held[12:9];
  assign cmp_host  = cmp_held[3:0];
  assign cmp_bit   = 16'd1 << cmp_host;
  assign cmp_live  = cmp_taken
                   & (cmp_held[15:13] == slice_id)
                   & valid[cmp_entry]
                   & (cmp_held[8:4] == generation[cmp_entry])
                   & remaining[cmp_entry][cmp_host]
                   & (all_sent[cmp_entry] | (current_ready & cmp_entry == current & ~unsent[cmp_host]));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmp_ready <= 1'b0;
      cmp_taken <= 1'b0;
      stale_inc <= 1'b0;
    end else begin
      cmp_ready <= 1'b1;
      cmp_taken <= cmp_valid & cmp_ready;
      stale_inc <= cmp_taken & ~cmp_live;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmp_valid && cmp_ready) begin
      cmp_held <= cmp_data[17:2];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic next_victim;

  assign next_victim = ~current_valid & (order_count != 5'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid         <= '0;
      generation    <= '0;
      order_head    <= 4'd0;
      order_tail    <= 4'd0;
      order_count   <= 5'd0;
      current_valid <= 1'b0;
      current_ready <= 1'b0;
      snp_valid     <= 1'b0;
      held_count    <= 2'd0;
      held_read     <= 1'b0;
      held_write    <= 1'b0;
    end else begin
      // completion, taken ahead of a new eviction
      if (cmp_live && remaining[cmp_entry] == cmp_bit && all_sent[cmp_entry]) begin
        valid[cmp_entry] <= 1'b0;
      end

      // snoop, and the next victim one cycle after the last one ends
      if (snp_ready) begin
        snp_valid <= 1'b0;
      end
      if (out_take) begin
        snp_valid <= 1'b1;
      end
      held_count <= held_count + 2'(send) - 2'(out_take);
      held_read  <= held_read ^ out_take;
      held_write <= held_write ^ send;
      if (last_send) begin
        current_valid <= 1'b0;
        current_ready <= 1'b0;
      end
      if (next_victim) begin
        current_valid <= 1'b1;
        order_head    <= order_head + 4'd1;
      end
      if (current_valid && !current_ready) begin
        current_ready <= 1'b1;
      end

      // eviction
      if (take) begin
        valid[free_entry]      <= 1'b1;
        generation[free_entry] <= generation[free_entry] + 5'd1;
        order_tail             <= order_tail + 4'd1;
      end
      order_count <= order_count + 5'(take) - 5'(next_victim);
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmp_live) begin
      remaining[cmp_entry][cmp_host] <= 1'b0;
    end
    if (out_take) begin
      snp_data <= held_snoop[held_read];
    end
    if (send) begin
      held_snoop[held_write] <= {addr[current], slice_id, host, slice_id, current, generation[current]};
      unsent                 <= unsent & ~host_bit;
    end
    if (last_send) begin
      all_sent[current] <= 1'b1;
    end
    // a new victim is named in one cycle and its hosts are read in the next
    if (next_victim) begin
      current <= order[order_head];
    end
    if (current_valid && !current_ready) begin
      unsent <= remaining[current];
    end
    if (take) begin
      all_sent[free_entry]  <= 1'b0;
      addr[free_entry]      <= take_addr;
      remaining[free_entry] <= take_sharers;
      order[order_tail]     <= free_entry;
    end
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

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on) alloc_valid |-> space && alloc_sharers != 16'd0);

`endif

endmodule
