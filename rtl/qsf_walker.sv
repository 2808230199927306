// ============================================================================
// qsf_walker.sv  Relocation walk engines and their decisions
// ============================================================================

module qsf_walker #(
  parameter int N_CAND = 8,
  parameter int WALKS  = 3,
  parameter int EW     = 2
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [3:0][27:0]              seed,
  input  logic [2:0]                    slice_id,
  input  logic [4:0]                    cand_limit,
  input  logic [1:0]                    move_limit,
  input  logic [7:0]                    counter,

  // insert from S3
  input  logic                          start_load,
  input  logic                          start,
  input  logic [EW-1:0]                 start_engine,
  input  logic [39:0]                   start_line,
  input  logic                          start_own,
  input  logic [3:0]                    start_host,
  input  logic [10:0]                   start_txn,
  input  logic [1:0]                    start_port,
  input  logic [3:0][8:0]               start_idx,
  input  logic [3:0][56:0]              start_data,
  input  logic [3:0][7:0]               start_dist,

  // walks not yet answered, for the pipeline
  output logic [WALKS-1:0]              busy,
  output logic                          active,
  output logic [WALKS-1:0][39:0]        pending_line,
  output logic                          hold,
  output logic [WALKS-1:0][7:0]         dist_counter,

  // reads
  output logic [WALKS-1:0][3:0]         offer_valid,
  output logic [WALKS-1:0][3:0]         offer_bank,
  output logic [WALKS-1:0][3:0][7:0]    offer_row,
  output logic [WALKS-1:0][3:0][4:0]    offer_cand,
  input  logic [WALKS-1:0][3:0]         grant,
  input  logic [7:0]                    word_valid,
  input  logic [7:0][EW-1:0]            word_engine,
  input  logic [7:0][4:0]               word_cand,
  input  logic [7:0][56:0]              word_data,
  input  logic [7:0]                    word_uncorr,
  input  logic [7:0][7:0]               word_dist,

  // writes landing this cycle
  input  logic [3:0]                    wb_valid,
  input  logic [3:0][8:0]               wb_idx,
  input  logic                          s4_valid,
  input  logic [1:0]                    s4_way,
  input  logic [8:0]                    s4_idx,

  // requests in S1 to S3
  input  logic [2:0]                    stage_valid,
  input  logic [2:0][3:0]               stage_need,
  input  logic [2:0][3:0][8:0]          stage_idx,

  // decision
  input  logic                          tracker_ready,
  input  logic                          vb_space,
  input  logic                          s0_waiting,
  output logic                          claim,
  output logic [2:0]                    lane_valid,
  output logic [2:0][11:0]              lane_low,
  output logic [2:0][56:0]              lane_data,
  output logic [2:0][1:0]               lane_way,
  output logic [2:0][8:0]               lane_idx,
  output logic                          victim_valid,
  output logic [39:0]                   victim_addr,
  output logic [15:0]                   victim_sharers,
  output logic                          rsp_valid,
  output logic [EW-1:0]                 rsp_engine,
  output logic [10:0]                   rsp_txn,
  output logic [1:0]                    rsp_port,
  output logic [2:0]                    rsp_status,
  output logic                          placed
);

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [WALKS-1:0][1:0]       restarts;
  logic [WALKS-1:0]            s4_hit;
  logic [WALKS-1:0]            ready;
  logic [WALKS-1:0]            evict;
  logic [WALKS-1:0]            error;
  logic [WALKS-1:0][2:0]       chain_valid;
  logic [WALKS-1:0][2:0][1:0]  chain_way;
  logic [WALKS-1:0][2:0][8:0]  chain_idx;
  logic [WALKS-1:0][2:0]       e_lane_valid;
  logic [WALKS-1:0][2:0][11:0] e_lane_low;
  logic [WALKS-1:0][2:0][56:0] e_lane_data;
  logic [WALKS-1:0][2:0][1:0]  e_lane_way;
  logic [WALKS-1:0][2:0][8:0]  e_lane_idx;
  logic [WALKS-1:0]            e_victim_valid;
  logic [WALKS-1:0][39:0]      e_victim_addr;
  logic [WALKS-1:0][15:0]      e_victim_sharers;
  logic [WALKS-1:0][10:0]      e_txn;
  logic [WALKS-1:0][1:0]       e_port;
  logic [WALKS-1:0]            e_decide;
  logic [WALKS-1:0]            e_busy;

  logic [WALKS-1:0]            job_valid;
  logic [WALKS-1:0]            job_victim;
  logic [WALKS-1:0][4:0]       job_parent;
  logic [WALKS-1:0][4:0]       job_k;
  logic [WALKS-1:0][27:0]      job_tag;
  logic [WALKS-1:0][8:0]       job_idx;
  logic [WALKS-1:0][1:0]       job_way;
  logic [WALKS-1:0]            job_grant;
  logic [WALKS-1:0]            hash_valid;
  logic [WALKS-1:0]            hash_victim;
  logic [WALKS-1:0][4:0]       hash_parent;
  logic [WALKS-1:0][4:0]       hash_k;
  logic [WALKS-1:0][8:0]       hash_base;
  logic [WALKS-1:0][3:0][8:0]  hash_child_idx;

  for (genvar e = 0; e < WALKS; e++) begin : g_engine
    logic [3:0]       arrive_valid;
    logic [3:0][4:0]  arrive_cand;
    logic [3:0][56:0] arrive_data;
    logic [3:0]       arrive_uncorr;
    logic [3:0][7:0]  arrive_dist;

    // One read a way an engine, so at most one of the two banks answers
    always_comb begin
      for (int w = 0; w < 4; w++) begin
        logic hit0;
        logic hit1;
        hit0 = word_valid[2*w]   & (word_engine[2*w]   == EW'(e));
        hit1 = word_valid[2*w+1] & (word_engine[2*w+1] == EW'(e));
        arrive_valid[w]  = hit0 | hit1;
        arrive_cand[w]   = hit1 ? word_cand[2*w+1]   : word_cand[2*w];
        arrive_data[w]   = hit1 ? word_data[2*w+1]   : word_data[2*w];
        arrive_uncorr[w] = hit1 ? word_uncorr[2*w+1] : word_uncorr[2*w];
        arrive_dist[w]   = hit1 ? word_dist[2*w+1]   : word_dist[2*w];
      end
    end

    qsf_walk_engine #(
      .N_CAND (N_CAND)
    ) u_engine (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .slice_id       (slice_id),
      .cand_limit     (cand_limit),
      .move_limit     (move_limit),
      .counter        (counter),
      .load           (start_load && start_engine == EW'(e)),
      .start          (start && start_engine == EW'(e)),
      .start_line     (start_line),
      .start_own      (start_own),
      .start_host     (start_host),
      .start_txn      (start_txn),
      .start_port     (start_port),
      .start_idx      (start_idx),
      .start_data     (start_data),
      .start_dist     (start_dist),
      .busy           (e_busy[e]),
      .line           (pending_line[e]),
      .restarts       (restarts[e]),
      .dist_counter   (dist_counter[e]),
      .offer_valid    (offer_valid[e]),
      .offer_bank     (offer_bank[e]),
      .offer_row      (offer_row[e]),
      .offer_cand     (offer_cand[e]),
      .grant          (grant[e]),
      .arrive_valid   (arrive_valid),
      .arrive_cand    (arrive_cand),
      .arrive_data    (arrive_data),
      .arrive_uncorr  (arrive_uncorr),
      .arrive_dist    (arrive_dist),
      .job_valid      (job_valid[e]),
      .job_victim     (job_victim[e]),
      .job_parent     (job_parent[e]),
      .job_k          (job_k[e]),
      .job_tag        (job_tag[e]),
      .job_idx        (job_idx[e]),
      .job_way        (job_way[e]),
      .job_grant      (job_grant[e]),
      .hash_valid     (hash_valid[e]),
      .hash_victim    (hash_victim[e]),
      .hash_parent    (hash_parent[e]),
      .hash_k         (hash_k[e]),
      .hash_base      (hash_base[e]),
      .hash_child_idx (hash_child_idx[e]),
      .wb_valid       (wb_valid),
      .wb_idx         (wb_idx),
      .s4_valid       (s4_valid),
      .s4_way         (s4_way),
      .s4_idx         (s4_idx),
      .s4_hit         (s4_hit[e]),
      .ready          (ready[e]),
      .evict          (evict[e]),
      .error          (error[e]),
      .chain_valid    (chain_valid[e]),
      .chain_way      (chain_way[e]),
      .chain_idx      (chain_idx[e]),
      .lane_valid     (e_lane_valid[e]),
      .lane_low       (e_lane_low[e]),
      .lane_data      (e_lane_data[e]),
      .lane_way       (e_lane_way[e]),
      .lane_idx       (e_lane_idx[e]),
      .victim_valid   (e_victim_valid[e]),
      .victim_addr    (e_victim_addr[e]),
      .victim_sharers (e_victim_sharers[e]),
      .txn            (e_txn[e]),
      .port           (e_port[e]),
      .decide         (e_decide[e])
    );
  end

  // ==========================================================================
  // Shared hash units
  // ==========================================================================

  // Two units serve the engines' jobs, the first choice rotating each cycle
  // so that no engine waits behind the others for long.
  localparam int UNITS = 2;

  logic                        decide;
  logic [EW-1:0]               turn;
  logic [UNITS-1:0]            unit_take;
  logic [UNITS-1:0][EW-1:0]    unit_pick;
  logic [UNITS-1:0]            unit_valid;
  logic [UNITS-1:0][EW-1:0]    unit_engine;
  logic [UNITS-1:0]            unit_victim;
  logic [UNITS-1:0][4:0]       unit_parent;
  logic [UNITS-1:0][4:0]       unit_k;
  logic [UNITS-1:0][27:0]      unit_tag;
  logic [UNITS-1:0][8:0]       unit_idx;
  logic [UNITS-1:0][1:0]       unit_way;
  logic [UNITS-1:0][3:0][8:0]  unit_hash;

  always_comb begin
    int taken;
    taken     = 0;
    unit_take = '0;
    unit_pick = '0;
    job_grant = '0;
    for (int i = 0; i < WALKS; i++) begin
      logic [EW-1:0] e;
      e = EW'((int'(turn) + i) % WALKS);
      if (job_valid[e] && taken < UNITS) begin
        job_grant[e]     = 1'b1;
        unit_take[taken] = 1'b1;
        unit_pick[taken] = e;
        taken            = taken + 1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn       <= '0;
      unit_valid <= '0;
    end else begin
      turn       <= (int'(turn) == WALKS - 1) ? '0 : turn + EW'(1);
      unit_valid <= unit_take;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      unit_engine[u] <= unit_pick[u];
      unit_victim[u] <= job_victim[unit_pick[u]];
      unit_parent[u] <= job_parent[unit_pick[u]];
      unit_k[u]      <= job_k[unit_pick[u]];
      unit_tag[u]    <= job_tag[unit_pick[u]];
      unit_idx[u]    <= job_idx[unit_pick[u]];
      unit_way[u]    <= job_way[unit_pick[u]];
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_hash
    qsf_hash u_hash (
      .seed (seed),
      .tag  (unit_tag[u]),
      .hash (unit_hash[u])
    );
  end

  // Each engine has at most one job out, so at most one unit answers it
  always_comb begin
    hash_valid     = '0;
    hash_victim    = '0;
    hash_parent    = '0;
    hash_k         = '0;
    hash_base      = '0;
    hash_child_idx = '0;
    for (int u = 0; u < UNITS; u++) begin
      logic [8:0] base;
      base = unit_idx[u] ^ unit_hash[u][unit_way[u]];
      if (unit_valid[u]) begin
        hash_valid[unit_engine[u]]  = 1'b1;
        hash_victim[unit_engine[u]] = unit_victim[u];
        hash_parent[unit_engine[u]] = unit_parent[u];
        hash_k[unit_engine[u]]      = unit_k[u];
        hash_base[unit_engine[u]]   = base;
        for (int w = 0; w < 4; w++) begin
          hash_child_idx[unit_engine[u]][w] = base ^ unit_hash[u][w];
        end
      end
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // A walk decides only when no request or sweep in S1 to S3 has read a slot
  // of its chain, and not while the S4 write lands on a slot it has read.
  logic [WALKS-1:0] conflict;
  logic [WALKS-1:0] can_decide;

  always_comb begin
    for (int e = 0; e < WALKS; e++) begin
      conflict[e] = 1'b0;
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < 3; s++) begin
          if (chain_valid[e][c] && stage_valid[s] && stage_need[s][chain_way[e][c]] &&
              stage_idx[s][chain_way[e][c]] == chain_idx[e][c]) begin
            conflict[e] = 1'b1;
          end
        end
      end
      can_decide[e] = ready[e] & ~s4_hit[e] & ~conflict[e] & tracker_ready &
                      (~e_victim_valid[e] | vb_space);
    end
  end

  // One ready walk at a time may claim a decision, the lowest that is not
  // waiting for room in the victim buffer.
  logic [EW-1:0] focus;

  always_comb begin
    focus = '0;
    for (int e = WALKS - 1; e >= 0; e--) begin
      if (ready[e] && !(e_victim_valid[e] && !vb_space)) begin
        focus = EW'(e);
      end
    end
  end

  // A walk that can decide first claims the S0 issue slot of the next
  // cycle, and decides at the end of that cycle if it still can. The claim
  // comes from a flop, so S0 never waits for the decision logic. A walk
  // waits a cycle before claiming while S0 has a request ready to go.
  logic          deferred;
  logic [EW-1:0] decide_engine;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      claim    <= 1'b0;
      deferred <= 1'b0;
    end else begin
      claim    <= ~claim & can_decide[focus] & (~s0_waiting | deferred);
      deferred <= ~claim & can_decide[focus] & s0_waiting & ~deferred;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_engine <= focus;
  end

  always_comb begin
    decide = claim & can_decide[decide_engine];
    for (int e = 0; e < WALKS; e++) begin
      e_decide[e] = decide & (decide_engine == EW'(e));
    end
  end

  assign lane_valid     = decide ? e_lane_valid[decide_engine] : 3'b000;
  assign lane_low       = e_lane_low[decide_engine];
  assign lane_data      = e_lane_data[decide_engine];
  assign lane_way       = e_lane_way[decide_engine];
  assign lane_idx       = e_lane_idx[decide_engine];
  assign victim_valid   = decide & e_victim_valid[decide_engine];
  assign victim_addr    = e_victim_addr[decide_engine];
  assign victim_sharers = e_victim_sharers[decide_engine];

  // ==========================================================================
  // Response
  // ==========================================================================

  // The walk's response is registered. Its engine stays busy to the
  // pipeline until then, so a later request of the line still follows it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      placed    <= 1'b0;
    end else begin
      rsp_valid <= decide;
      placed    <= decide & ~error[decide_engine] & ~evict[decide_engine];
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_engine <= decide_engine;
    rsp_txn    <= e_txn[decide_engine];
    rsp_port   <= e_port[decide_engine];
    rsp_status <= error[decide_engine] ? 3'd4 : 3'd0;
  end

  logic [WALKS-1:0] responding;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      responding <= '0;
    end else begin
      responding <= e_decide;
    end
  end

  assign busy   = e_busy | responding;
  assign active = |e_busy | rsp_valid;

  // ==========================================================================
  // Request hold
  // ==========================================================================

  // New requests wait outside S0 while a walk has restarted twice, or while a
  // ready walk is kept from deciding by requests already in the pipeline.
  always_comb begin
    hold = 1'b0;
    for (int e = 0; e < WALKS; e++) begin
      if (e_busy[e] && restarts[e] >= 2'd2) begin
        hold = 1'b1;
      end
      if (ready[e] && conflict[e]) begin
        hold = 1'b1;
      end
    end
  end

endmodule
