// ============================================================================
// qsf_walk_engine.sv  One relocation walk, candidates in breadth-first order
// ============================================================================

module qsf_walk_engine #(
  parameter int N_CAND = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [2:0]           slice_id,
  input  logic [4:0]           cand_limit,
  input  logic [1:0]           move_limit,
  input  logic [7:0]           counter,

  // insert handed over by S3; load comes early, start late
  input  logic                 load,
  input  logic                 start,
  input  logic [39:0]          start_line,
  input  logic                 start_own,
  input  logic [3:0]           start_host,
  input  logic [10:0]          start_txn,
  input  logic [1:0]           start_port,
  input  logic [3:0][8:0]      start_idx,
  input  logic [3:0][56:0]     start_data,
  input  logic [3:0][7:0]      start_dist,
  output logic                 busy,
  output logic [39:0]          line,
  output logic [1:0]           restarts,
  output logic [7:0]           dist_counter,

  // reads
  output logic [3:0]           offer_valid,
  output logic [3:0]           offer_bank,
  output logic [3:0][7:0]      offer_row,
  output logic [3:0][4:0]      offer_cand,
  input  logic [3:0]           grant,
  input  logic [3:0]           arrive_valid,
  input  logic [3:0][4:0]      arrive_cand,
  input  logic [3:0][56:0]     arrive_data,
  input  logic [3:0]           arrive_uncorr,
  input  logic [3:0][7:0]      arrive_dist,

  // hash jobs, served by the walker's shared hash units a cycle later
  output logic                 job_valid,
  output logic                 job_victim,
  output logic [4:0]           job_parent,
  output logic [4:0]           job_k,
  output logic [27:0]          job_tag,
  output logic [8:0]           job_idx,
  output logic [1:0]           job_way,
  input  logic                 job_grant,
  input  logic                 hash_valid,
  input  logic                 hash_victim,
  input  logic [4:0]           hash_parent,
  input  logic [4:0]           hash_k,
  input  logic [8:0]           hash_base,
  input  logic [3:0][8:0]      hash_child_idx,

  // writes landing this cycle, and the S4 write among them
  input  logic [3:0]           wb_valid,
  input  logic [3:0][8:0]      wb_idx,
  input  logic                 s4_valid,
  input  logic [1:0]           s4_way,
  input  logic [8:0]           s4_idx,
  output logic                 s4_hit,

  // decision
  output logic                 ready,
  output logic                 evict,
  output logic                 error,
  output logic [2:0]           chain_valid,
  output logic [2:0][1:0]      chain_way,
  output logic [2:0][8:0]      chain_idx,
  output logic [2:0]           lane_valid,
  output logic [2:0][11:0]     lane_low,
  output logic [2:0][56:0]     lane_data,
  output logic [2:0][1:0]      lane_way,
  output logic [2:0][8:0]      lane_idx,
  output logic                 victim_valid,
  output logic [39:0]          victim_addr,
  output logic [15:0]          victim_sharers,
  output logic [10:0]          txn,
  output logic [1:0]           port,
  input  logic                 decide
);

  // ==========================================================================
  // Candidate tree
  // ==========================================================================

  // Index 0 to 3 are the first-level slots (way = index), 4 to 15 their
  // children, and 16 up the children of candidates 4, 5 and so on.
  localparam int NC  = N_CAND + 4;
  localparam int NP  = (N_CAND > 12) ? (N_CAND - 10) / 3 : 0;
  localparam int NPT = 4 + NP;

  function automatic int parent_of(int k);
    if (k < 4) begin
      return 0;
    end else if (k < 16) begin
      return (k - 4) / 3;
    end
    return 4 + (k - 16) / 3;
  endfunction

  function automatic int skip_way(int j, int parent_way);
    return (j < parent_way) ? j : j + 1;
  endfunction

  function automatic int way_of(int k);
    if (k < 4) begin
      return k;
    end else if (k < 16) begin
      return skip_way((k - 4) % 3, (k - 4) / 3);
    end
    return skip_way((k - 16) % 3, skip_way((k - 16) / 3 % 3, (k - 16) / 9));
  endfunction

  function automatic int level_of(int k);
    return (k < 4) ? 1 : (k < 16) ? 2 : 3;
  endfunction

  function automatic int first_child(int p);
    return (p < 4) ? 4 + 3 * p : 16 + 3 * (p - 4);
  endfunction

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] NEED   = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  // ==========================================================================
  // State
  // ==========================================================================

  // After a restart the engine neither reads nor listens for three cycles,
  // the longest a read takes to come back, so no word or hash of the
  // abandoned pass is taken.
  logic [1:0]            drain;
  logic                  draining;

  assign draining = (drain != 2'd0);

  logic                  own;
  logic [3:0]            host;
  logic [3:0][8:0]       l1_idx;
  logic                  start_pending;
  logic [3:0][7:0]       l1_dist;

  logic [NC-1:0][1:0]    status;
  logic [NC-1:0][8:0]    idx;
  logic [NC-1:0]         occupied;
  logic [NC-1:0]         uncorr;
  logic [NC-1:0]         repeated;
  logic [NPT-1:0][56:0]  pdata;
  logic [NPT-1:0][8:0]   pbase;
  logic [NPT-1:0]        hashed;

  // running choice
  logic                  free_found;
  logic [4:0]            free_k;
  logic [8:0]            free_idx;
  logic                  victim_found;
  logic [4:0]            victim_k;
  logic [7:0]            victim_dist;
  logic [8:0]            victim_idx;
  logic [56:0]           victim_data;
  logic                  victim_base_ok;
  logic [8:0]            victim_base;

  // best of the words that arrived last cycle
  logic                  step_valid;
  logic                  step_free;
  logic [4:0]            step_free_k;
  logic [8:0]            step_free_idx;
  logic                  step_victim;
  logic [4:0]            step_victim_k;
  logic [7:0]            step_victim_dist;
  logic [8:0]            step_victim_idx;
  logic [56:0]           step_victim_data;

  // ==========================================================================
  // Candidate slots
  // ==========================================================================

  logic [NC-1:0][8:0] slot;

  always_comb begin
    for (int k = 0; k < NC; k++) begin
      slot[k] = (k < 4) ? l1_idx[k] : idx[k];
    end
  end

  // ==========================================================================
  // Arrivals
  // ==========================================================================

  // The first-level words handed over by S3 enter the choice one cycle after
  // the start, as if they had just been read.
  logic [3:0]        got;
  logic [3:0]        in_valid;
  logic [3:0][4:0]   in_cand;
  logic [3:0][56:0]  in_data;
  logic [3:0]        in_uncorr;
  logic [3:0][7:0]   in_dist;
  logic [3:0][8:0]   in_idx;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      got[w] = arrive_valid[w] & ~draining;
      if (start_pending) begin
        in_valid[w]  = 1'b1;
        in_cand[w]   = 5'(w);
        in_data[w]   = pdata[w];
        in_uncorr[w] = 1'b0;
        in_dist[w]   = l1_dist[w];
      end else begin
        in_valid[w]  = got[w];
        in_cand[w]   = arrive_cand[w];
        in_data[w]   = arrive_data[w];
        in_uncorr[w] = arrive_uncorr[w];
        in_dist[w]   = arrive_dist[w];
      end
      in_idx[w] = 9'd0;
      for (int k = 0; k < NC; k++) begin
        if (way_of(k) == w && in_cand[w] == 5'(k)) begin
          in_idx[w] = slot[k];
        end
      end
    end
  end

  logic                  step_next_valid;
  logic                  step_next_free;
  logic [4:0]            step_next_free_k;
  logic [8:0]            step_next_free_idx;
  logic                  step_next_victim;
  logic [4:0]            step_next_victim_k;
  logic [7:0]            step_next_victim_dist;
  logic [8:0]            step_next_victim_idx;
  logic [56:0]           step_next_victim_data;

  // Larger age distance wins, and the earlier candidate on a tie
  function automatic logic better(logic [7:0] dist_a, logic [4:0] k_a, logic [7:0] dist_b, logic [4:0] k_b);
    return (dist_a > dist_b) || (dist_a == dist_b && k_a < k_b);
  endfunction

  // Best victim and first free slot among this cycle's words
  always_comb begin
    logic [3:0]      is_free;
    logic [3:0]      is_victim;
    logic [1:0]      pair_victim;
    logic [1:0][1:0] pair_pick;
    logic [1:0]      final_pick;
    logic [1:0]      free_pick;
    logic [4:0]      free_best;

    for (int w = 0; w < 4; w++) begin
      is_free[w]   = in_valid[w] & ~in_uncorr[w] & (in_data[w][12:11] == 2'd0);
      is_victim[w] = in_valid[w] & ~in_uncorr[w] & (in_data[w][12:11] != 2'd0);
    end

    for (int h = 0; h < 2; h++) begin
      logic take_second;
      take_second    = is_victim[2*h+1] &
                     (~is_victim[2*h] | better(in_dist[2*h+1], in_cand[2*h+1], in_dist[2*h], in_cand[2*h]));
      pair_pick[h]   = take_second ? 2'(2*h+1) : 2'(2*h);
      pair_victim[h] = is_victim[2*h] | is_victim[2*h+1];
    end
    if (pair_victim[1] &&
        (!pair_victim[0] || better(in_dist[pair_pick[1]], in_cand[pair_pick[1]], in_dist[pair_pick[0]], in_cand[pair_pick[0]]))) begin
      final_pick = pair_pick[1];
    end else begin
      final_pick = pair_pick[0];
    end

    free_pick = 2'd0;
    free_best = 5'h1F;
    for (int w = 3; w >= 0; w--) begin
      if (is_free[w] && in_cand[w] <= free_best) begin
        free_best = in_cand[w];
        free_pick = 2'(w);
      end
    end

    step_next_valid       = |in_valid;
    step_next_free        = |is_free;
    step_next_free_k      = in_cand[free_pick];
    step_next_free_idx    = in_idx[free_pick];
    step_next_victim      = |pair_victim;
    step_next_victim_k    = in_cand[final_pick];
    step_next_victim_dist = in_dist[final_pick];
    step_next_victim_idx  = in_idx[final_pick];
    step_next_victim_data = in_data[final_pick];
  end

  // ==========================================================================
  // Walk progress
  // ==========================================================================

  logic [3:0] l1_done;
  logic       l1_free;
  logic       any_free;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      l1_done[k] = (status[k] == DONE);
    end
  end

  assign l1_free  = free_found & (free_k < 5'd4) |
                    step_valid & step_free & (step_free_k < 5'd4);
  assign any_free = free_found | (step_valid & step_free);

  // Candidates that will never be read
  logic [NC-1:0] dead;

  always_comb begin
    dead = '0;
    for (int k = 4; k < NC; k++) begin
      logic unread;
      logic over_limit;
      logic parent_off;
      logic stop;
      unread     = (status[k] == IDLE) || (status[k] == NEED);
      over_limit = (5'(k - 4) >= cand_limit) ||
                   (level_of(k) == 2 && move_limit == 2'd0) ||
                   (level_of(k) == 3 && move_limit < 2'd2);
      parent_off = dead[parent_of(k)] ||
                   (status[parent_of(k)] == DONE && (!occupied[parent_of(k)] || uncorr[parent_of(k)]));
      stop       = (level_of(k) == 2) ? l1_free : any_free;
      dead[k]    = unread & (over_limit | parent_off | stop | repeated[k]);
    end
  end

  // A walk is complete once every candidate is read or dropped. A dropped
  // candidate still marked NEED can be offered for one more cycle, so the
  // walk waits for it to fall back to IDLE; no read is then left to come
  // back after the decision.
  logic complete;

  always_comb begin
    complete = ~step_valid & ~|in_valid & ~start_pending & ~draining;
    for (int k = 0; k < NC; k++) begin
      if (status[k] != DONE && !(status[k] == IDLE && dead[k])) begin
        complete = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Hash jobs
  // ==========================================================================

  logic [NPT-1:0] wants_hash;

  always_comb begin
    for (int p = 0; p < NPT; p++) begin
      logic children;
      children = (5'(first_child(p) - 4) < cand_limit) &&
                 (move_limit >= ((p < 4) ? 2'd1 : 2'd2));
      wants_hash[p] = busy & ~hashed[p] & (status[p] == DONE) & occupied[p] & ~uncorr[p] & children &
                      ((p < 4) ? (&l1_done & ~l1_free) : ~any_free);
    end
  end

  // A job is offered in one cycle and its hash comes back in the next. The
  // victim's base is hashed ahead whenever no expansion waits, and again if
  // the victim changes before the walk ends.
  logic victim_asked;
  logic result;

  assign result = hash_valid & ~draining;
  assign job_k  = victim_k;

  // A child on one of the new line's own first-level slots would let a
  // chain write that slot twice, so it is dropped unread. It keeps its
  // number and its place under the candidate limit.
  logic [3:0] child_repeat;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      child_repeat[w] = (hash_child_idx[w] == l1_idx[w]);
    end
  end

  always_comb begin
    job_valid  = 1'b0;
    job_victim = 1'b0;
    job_parent = 5'd0;
    for (int p = NPT - 1; p >= 0; p--) begin
      if (wants_hash[p]) begin
        job_valid  = 1'b1;
        job_parent = 5'(p);
      end
    end
    if (!job_valid && busy && !free_found && victim_found && !victim_base_ok && !victim_asked) begin
      job_valid  = 1'b1;
      job_victim = 1'b1;
    end

    job_tag = victim_data[56:29];
    job_idx = victim_idx;
    job_way = 2'd0;
    for (int k = 0; k < NC; k++) begin
      if (victim_k == 5'(k)) begin
        job_way = 2'(way_of(k));
      end
    end
    if (!job_victim) begin
      for (int p = 0; p < NPT; p++) begin
        if (job_parent == 5'(p)) begin
          job_tag = pdata[p][56:29];
          job_idx = slot[p];
          job_way = 2'(way_of(p));
        end
      end
    end
  end

  // Children inside the walk limits
  logic [NC-1:0] in_limits;

  always_comb begin
    for (int k = 0; k < NC; k++) begin
      in_limits[k] = (k < 4) ||
                     ((5'(k - 4) < cand_limit) && (move_limit >= ((level_of(k) == 2) ? 2'd1 : 2'd2)));
    end
  end

  // ==========================================================================
  // Read offers
  // ==========================================================================

  always_comb begin
    offer_valid = '0;
    offer_bank  = '0;
    offer_row   = '0;
    offer_cand  = '0;
    for (int k = NC - 1; k >= 0; k--) begin
      if (busy && !draining && status[k] == NEED && !repeated[k]) begin
        offer_valid[way_of(k)] = 1'b1;
        offer_bank[way_of(k)]  = slot[k][0];
        offer_row[way_of(k)]   = slot[k][8:1];
        offer_cand[way_of(k)]  = 5'(k);
      end
    end
  end

  // ==========================================================================
  // Restart
  // ==========================================================================

  // Any write that lands on a slot this walk has read or is reading makes
  // its copy stale, so the walk starts again from the first level, one cycle
  // later. The S4 write is also checked on its own, early, because it must
  // stop a decision in the same cycle.
  logic restart_hit;
  logic restart_pending;

  always_comb begin
    restart_hit = 1'b0;
    s4_hit      = 1'b0;
    for (int k = 0; k < NC; k++) begin
      if (status[k] == ISSUED || status[k] == DONE) begin
        if (wb_valid[way_of(k)] && wb_idx[way_of(k)] == slot[k]) begin
          restart_hit = busy;
        end
        if (s4_valid && s4_way == 2'(way_of(k)) && s4_idx == slot[k]) begin
          s4_hit = busy;
        end
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= restart_hit & ~start & ~decide & ~restart_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy           <= 1'b0;
      restarts       <= 2'd0;
      drain          <= 2'd0;
      start_pending  <= 1'b0;
      status         <= '0;
      hashed         <= '0;
      repeated       <= '0;
      step_valid     <= 1'b0;
      victim_asked   <= 1'b0;
      free_found     <= 1'b0;
      victim_found   <= 1'b0;
      victim_base_ok <= 1'b0;
    end else if (start) begin
      busy           <= 1'b1;
      restarts       <= 2'd0;
      start_pending  <= 1'b1;
      status         <= '0;
      hashed         <= '0;
      repeated       <= '0;
      step_valid     <= 1'b0;
      victim_asked   <= 1'b0;
      free_found     <= 1'b0;
      victim_found   <= 1'b0;
      victim_base_ok <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        status[k] <= DONE;
      end
    end else if (decide) begin
      busy <= 1'b0;
    end else if (restart_pending) begin
      restarts       <= (restarts == 2'd3) ? 2'd3 : restarts + 2'd1;
      drain          <= 2'd3;
      start_pending  <= 1'b0;
      status         <= '0;
      hashed         <= '0;
      repeated       <= '0;
      step_valid     <= 1'b0;
      victim_asked   <= 1'b0;
      free_found     <= 1'b0;
      victim_found   <= 1'b0;
      victim_base_ok <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        status[k] <= NEED;
      end
    end else if (busy) begin
      start_pending <= 1'b0;
      if (draining) begin
        drain <= drain - 2'd1;
      end

      // reads issued and returned
      for (int k = 0; k < NC; k++) begin
        if (status[k] == NEED && grant[way_of(k)] && offer_cand[way_of(k)] == 5'(k)) begin
          status[k] <= ISSUED;
        end
        if (got[way_of(k)] && arrive_cand[way_of(k)] == 5'(k) && status[k] == ISSUED) begin
          status[k] <= DONE;
        end
      end

      // candidates found unneeded are not read
      for (int k = 4; k < NC; k++) begin
        if (status[k] == NEED && dead[k]) begin
          status[k] <= IDLE;
        end
      end

      // expansion
      if (job_valid && job_grant && !job_victim) begin
        for (int p = 0; p < NPT; p++) begin
          if (job_parent == 5'(p)) begin
            hashed[p] <= 1'b1;
          end
        end
      end
      if (job_valid && job_grant && job_victim) begin
        victim_asked <= 1'b1;
      end
      if (result && hash_victim) begin
        victim_asked <= 1'b0;
      end
      if (result && !hash_victim) begin
        for (int k = 4; k < NC; k++) begin
          if (parent_of(k) == int'(hash_parent)) begin
            repeated[k] <= child_repeat[way_of(k)];
          end
          if (parent_of(k) == int'(hash_parent) && status[k] == IDLE && in_limits[k]) begin
            status[k] <= NEED;
          end
        end
      end
      if (result && hash_victim && hash_k == victim_k) begin
        victim_base_ok <= 1'b1;
      end

      // running choice
      step_valid <= step_next_valid;
      if (step_valid && step_free && (!free_found || step_free_k < free_k)) begin
        free_found <= 1'b1;
      end
      // the victim's base is hashed ahead, and again if the victim changes
      if (step_valid && step_victim &&
          (!victim_found || better(step_victim_dist, step_victim_k, victim_dist, victim_k))) begin
        victim_found   <= 1'b1;
        victim_base_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    // the insert and its first-level words, taken while the engine is idle
    if (load && !busy) begin
      line    <= start_line;
      own     <= start_own;
      host    <= start_host;
      txn     <= start_txn;
      port    <= start_port;
      l1_idx  <= start_idx;
      l1_dist <= start_dist;
    end

    // Every distance of one pass is taken at one counter value: the one S3
    // used for the first-level words, or the one current when a restart
    // clears the pass, since the first level is then read again.
    if (load && !busy) begin
      dist_counter <= counter;
    end else if (restart_pending) begin
      dist_counter <= counter;
    end
    for (int k = 0; k < 4; k++) begin
      if (load && !busy) begin
        pdata[k]    <= start_data[k];
        occupied[k] <= 1'b1;
        uncorr[k]   <= 1'b0;
      end else if (got[k] && arrive_cand[k] == 5'(k) && status[k] == ISSUED) begin
        pdata[k]    <= arrive_data[k];
        occupied[k] <= (arrive_data[k][12:11] != 2'd0);
        uncorr[k]   <= arrive_uncorr[k];
      end
    end

    // words read for the other candidates
    for (int k = 4; k < NC; k++) begin
      if (got[way_of(k)] && arrive_cand[way_of(k)] == 5'(k) && status[k] == ISSUED) begin
        occupied[k] <= (arrive_data[way_of(k)][12:11] != 2'd0);
        uncorr[k]   <= arrive_uncorr[way_of(k)];
        if (k < NPT) begin
          pdata[k] <= arrive_data[way_of(k)];
        end
      end
    end

    // hashes
    if (result && !hash_victim) begin
      for (int p = 0; p < NPT; p++) begin
        if (hash_parent == 5'(p)) begin
          pbase[p] <= hash_base;
        end
      end
      for (int k = 4; k < NC; k++) begin
        if (parent_of(k) == int'(hash_parent)) begin
          idx[k] <= hash_child_idx[way_of(k)];
        end
      end
    end
    if (result && hash_victim) begin
      victim_base <= hash_base;
    end

    step_free_k      <= step_next_free_k;
    step_free_idx    <= step_next_free_idx;
    step_free        <= step_next_free;
    step_victim      <= step_next_victim;
    step_victim_k    <= step_next_victim_k;
    step_victim_dist <= step_next_victim_dist;
    step_victim_idx  <= step_next_victim_idx;
    step_victim_data <= step_next_victim_data;

    if (step_valid && step_free && (!free_found || step_free_k < free_k)) begin
      free_k   <= step_free_k;
      free_idx <= step_free_idx;
    end
    if (step_valid && step_victim &&
        (!victim_found || better(step_victim_dist, step_victim_k, victim_dist, victim_k))) begin
      victim_k    <= step_victim_k;
      victim_dist <= step_victim_dist;
      victim_idx  <= step_victim_idx;
      victim_data <= step_victim_data;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [4:0]  target_k;
  logic [8:0]  target_idx;
  logic [1:0]  target_way;
  int          target_level;
  logic [1:0]  first_way;
  logic [8:0]  first_idx;
  logic [56:0] first_data;
  logic [8:0]  first_base;
  logic [1:0]  middle_way;
  logic [8:0]  middle_idx;
  logic [56:0] middle_data;
  logic [8:0]  middle_base;

  assign evict = ~free_found & victim_found;
  assign error = ~free_found & ~victim_found;

  // Ready is registered, so that the decision starts from flops alone
  logic ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= busy & complete & ~start_pending & ~restart_pending & ~restart_hit &
                 (~evict | victim_base_ok);
    end
  end

  assign ready = ready_q & busy & ~restart_pending;

  always_comb begin
    target_k     = free_found ? free_k : victim_k;
    target_idx   = free_found ? free_idx : victim_idx;
    target_way   = 2'd0;
    target_level = 1;
    first_way    = 2'd0;
    middle_way   = 2'd0;
    middle_idx   = 9'd0;
    middle_data  = '0;
    middle_base  = 9'd0;
    for (int k = 0; k < NC; k++) begin
      if (target_k == 5'(k)) begin
        target_way   = 2'(way_of(k));
        target_level = level_of(k);
        first_way    = 2'((level_of(k) == 1) ? k : (level_of(k) == 2) ? parent_of(k) : parent_of(parent_of(k)));
        if (level_of(k) == 3) begin
          for (int q = 4; q < NPT; q++) begin
            if (parent_of(k) == q) begin
              middle_way  = 2'(way_of(q));
              middle_idx  = slot[q];
              middle_data = pdata[q];
              middle_base = pbase[q];
            end
          end
        end
      end
    end
    first_idx  = l1_idx[first_way];
    first_data = pdata[first_way];
    first_base = pbase[first_way];
  end

  // Slots the decision writes. The copy for the S1 to S3 check is
  // registered along with ready.
  logic [2:0]      write_valid;
  logic [2:0][1:0] write_way;
  logic [2:0][8:0] write_idx;

  always_comb begin
    write_valid  = 3'b001;
    write_way[0] = first_way;
    write_idx[0] = first_idx;
    write_way[1] = (target_level == 3) ? middle_way : target_way;
    write_idx[1] = (target_level == 3) ? middle_idx : target_idx;
    write_way[2] = target_way;
    write_idx[2] = target_idx;
    if (target_level >= 2) begin
      write_valid[1] = 1'b1;
    end
    if (target_level == 3) begin
      write_valid[2] = 1'b1;
    end
    if (error) begin
      write_valid = 3'b000;
    end
  end

  always_ff @(posedge core_clk) begin
    chain_valid <= write_valid;
    chain_way   <= write_way;
    chain_idx   <= write_idx;
  end

  // Writes, new line first
  always_comb begin
    lane_valid   = write_valid;
    lane_low[0]  = line[11:0];
    lane_data[0] = {line[39:12], 16'd1 << host, own ? 2'd2 : 2'd1, counter, 3'd0};
    lane_way[0]  = first_way;
    lane_idx[0]  = first_idx;
    lane_low[1]  = {first_base, slice_id};
    lane_data[1] = first_data;
    lane_way[1]  = write_way[1];
    lane_idx[1]  = write_idx[1];
    lane_low[2]  = {middle_base, slice_id};
    lane_data[2] = middle_data;
    lane_way[2]  = target_way;
    lane_idx[2]  = target_idx;
  end

  assign victim_valid   = evict & (victim_data[28:13] != 16'd0);
  assign victim_addr    = {victim_data[56:29], victim_base, slice_id};
  assign victim_sharers = victim_data[28:13];

endmodule
