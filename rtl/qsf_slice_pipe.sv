// ============================================================================
// qsf_slice_pipe.sv  Lookup pipeline S0 to S4 of the slice
// ============================================================================

module qsf_slice_pipe #(
  parameter int WALKS = 3,
  parameter int EW    = 2
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic [2:0]                slice_id,
  input  logic [3:0][27:0]          seed,
  input  logic [7:0]                counter,

  // request port
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [57:0]               req_data,
  input  logic [1:0]                req_port,
  input  logic                      hold,

  // writes landing at the end of this cycle
  input  logic [3:0]                wb_valid,
  input  logic [3:0][8:0]           wb_idx,
  input  logic [7:0]                bank_pending,
  input  logic                      s4_uncorr,

  // pending-move tracker
  input  logic [7:0]                entry_forward,
  input  logic [7:0][39:0]          entry_line,
  input  logic [7:0][56:0]          entry_data,
  input  logic [7:0][1:0]           entry_way,
  output logic [7:0]                entry_held,

  // room, walks and sweep
  input  logic [3:0]                rsp_space,
  input  logic [WALKS-1:0]          walk_busy,
  input  logic [WALKS-1:0][39:0]    pending_line,
  input  logic                      claim,
  input  logic                      sweep_want,
  input  logic                      sweep_urgent,
  input  logic [1:0]                sweep_way,
  input  logic [8:0]                sweep_idx,
  output logic                      sweep_issue,

  // reads issued by S0
  output logic [7:0]                pipe_read,
  output logic [7:0]                pipe_sweep,
  output logic [7:0][7:0]           pipe_row,

  // decoded words in S2, victim buffer compare
  input  logic [7:0][56:0]          word_data,
  input  logic [7:0]                word_uncorr,
  output logic [39:0]               vb_query,
  input  logic                      vb_match,

  // walk start from S3
  output logic                      start_load,
  output logic                      start,
  output logic [EW-1:0]             start_engine,
  output logic [39:0]               start_line,
  output logic                      start_own,
  output logic [3:0]                start_host,
  output logic [10:0]               start_txn,
  output logic [1:0]                start_port,
  output logic [3:0][8:0]           start_idx,
  output logic [3:0][56:0]          start_data,
  output logic [3:0][7:0]           start_dist,

  // response from S3
  output logic                      rsp_slot,
  output logic                      rsp_push,
  output logic                      rsp_follow,
  output logic                      rsp_retry,
  output logic [EW-1:0]             rsp_engine,
  output logic [31:0]               rsp_word,

  // S4 write
  output logic                      s4_valid,
  output logic [1:0]                s4_way,
  output logic [8:0]                s4_idx,
  output logic [56:0]               s4_data,

  // S1 to S3 for the walk decision
  output logic [2:0]                stage_valid,
  output logic [2:0][3:0]           stage_need,
  output logic [2:0][3:0][8:0]      stage_idx,

  output logic                      count_up,
  output logic                      count_down,
  output logic                      s0_waiting,
  output logic                      busy
);

  localparam logic [1:0] OP_NONE    = 2'd0;
  localparam logic [1:0] OP_REQUEST = 2'd1;
  localparam logic [1:0] OP_SWEEP   = 2'd2;

  localparam logic [2:0] READ_SHARED = 3'd1;
  localparam logic [2:0] READ_OWN    = 3'd2;
  localparam logic [2:0] RELEASE     = 3'd3;
  localparam logic [2:0] INVALIDATE  = 3'd4;

  localparam logic [2:0] ST_MISS   = 3'd0;
  localparam logic [2:0] ST_SHARED = 3'd1;
  localparam logic [2:0] ST_OWNED  = 3'd2;
  localparam logic [2:0] ST_RETRY  = 3'd3;
  localparam logic [2:0] ST_ERROR  = 3'd4;

  typedef struct packed {
    logic [1:0]        kind;
    logic [39:0]       line;
    logic [2:0]        opcode;
    logic [3:0]        host;
    logic [10:0]       txn;
    logic [1:0]        port;
    logic              error;
    logic [3:0][8:0]   idx;
    logic [3:0]        need;
    logic [3:0]        skip;
    logic [7:0]        match;
    logic [3:0]        over;
    logic [3:0][56:0]  over_data;
    logic [3:0]        over_uncorr;
  } op_t;

  typedef struct packed {
    logic [1:0]        kind;
    logic [39:0]       line;
    logic [2:0]        opcode;
    logic [3:0]        host;
    logic [10:0]       txn;
    logic [1:0]        port;
    logic              error;
    logic [3:0][8:0]   idx;
    logic [3:0]        need;
    logic [7:0]        match;
  } late_op_t;

  // A gap of 192 or more belongs to an entry stamped after the walk's
  // counter value, and counts as the youngest.
  function automatic logic [7:0] distance(logic [7:0] now, logic [7:0] age);
    logic [7:0] gap;
    gap = now - age;
    return (gap[7:6] == 2'b11) ? 8'd0 : gap[7] ? 8'd128 : gap;
  endfunction

  function automatic logic is_alloc(logic [2:0] opcode);
    return (opcode == READ_SHARED) || (opcode == READ_OWN);
  endfunction

  op_t      s1;
  op_t      s2;
  late_op_t s3;

  // ==========================================================================
  // S0: input register and skid
  // ==========================================================================

  logic        s0_valid;
  logic [57:0] s0_req;
  logic [1:0]  s0_port;
  logic        skid_valid;
  logic [57:0] skid_req;
  logic [1:0]  skid_port;
  logic        issue;

  logic s0_free;
  logic take_skid;
  logic port_take;
  logic port_to_s0;
  logic skid_next;

  assign s0_free    = ~s0_valid | issue;
  assign take_skid  = skid_valid & s0_free & ~hold;
  assign port_take  = req_valid & req_ready;
  assign port_to_s0 = port_take & ~skid_valid & s0_free & ~hold;
  assign skid_next  = (skid_valid & ~take_skid) | (port_take & ~port_to_s0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s0_valid   <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      s0_valid   <= take_skid | port_to_s0 | (s0_valid & ~issue);
      skid_valid <= skid_next;
      req_ready  <= ~hold & ~skid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_skid) begin
      s0_req  <= skid_req;
      s0_port <= skid_port;
    end else if (port_to_s0) begin
      s0_req  <= req_data;
      s0_port <= req_port;
    end
    if (port_take && !port_to_s0) begin
      skid_req  <= req_data;
      skid_port <= req_port;
    end
  end

  // ==========================================================================
  // S0: hashes, tracker compare, bank requests
  // ==========================================================================

  logic [39:0]     s0_line;
  logic [2:0]      s0_opcode;
  logic            s0_error;
  logic [3:0][8:0] s0_hash;
  logic [3:0][8:0] s0_idx;
  logic [7:0]      s0_match;
  logic [3:0]      s0_skip;
  logic [3:0]      s0_need;
  logic [3:0]      s0_read;

  assign s0_line   = s0_req[57:18];
  assign s0_opcode = s0_req[17:15];
  assign s0_error  = (s0_opcode > INVALIDATE) | (s0_line[2:0] != slice_id);

  qsf_hash u_hash (
    .seed (seed),
    .tag  (s0_line[39:12]),
    .hash (s0_hash)
  );

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s0_idx[w] = s0_line[11:3] ^ s0_hash[w];
    end
    for (int e = 0; e < 8; e++) begin
      s0_match[e] = s0_valid & ~s0_error & entry_forward[e] & (entry_line[e] == s0_line);
    end
    s0_skip = '0;
    for (int e = 0; e < 8; e++) begin
      if (s0_match[e]) begin
        s0_skip[entry_way[e]] = 1'b1;
      end
    end
    s0_need = {4{s0_valid & ~s0_error}};
    s0_read = s0_need & ~s0_skip;
  end

  // Room for the response and a free walk for a possible insert. An S3
  // request that already hit needs no walk, unless the request just ahead
  // is of the same line and may still take the entry away.
  logic       s3_settled;
  logic [2:0] in_flight;
  logic [2:0] alloc_in_flight;
  logic [2:0] walks_free;
  logic       bank_conflict;
  logic       room;

  always_comb begin
    in_flight       = 3'd0;
    alloc_in_flight = 3'd0;
    walks_free      = 3'(WALKS);
    for (int e = 0; e < WALKS; e++) begin
      walks_free = walks_free - 3'(walk_busy[e]);
    end
    for (int s = 0; s < 3; s++) begin
      logic [1:0] kind;
      logic       alloc;
      kind  = (s == 0) ? s1.kind : (s == 1) ? s2.kind : s3.kind;
      alloc = (s == 0) ? ~s1.error & is_alloc(s1.opcode) :
              (s == 1) ? ~s2.error & is_alloc(s2.opcode) :
                         ~s3.error & is_alloc(s3.opcode) & ~s3_settled;
      if (kind == OP_REQUEST) begin
        in_flight       = in_flight + 3'd1;
        alloc_in_flight = alloc_in_flight + (alloc ? 3'd1 : 3'd0);
      end
    end
    room = ({1'b0, in_flight} < rsp_space) &
           (s0_error | ~is_alloc(s0_opcode) | (walks_free > alloc_in_flight));

    bank_conflict = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (s0_read[w] && ((wb_valid[w] && wb_idx[w][0] == s0_idx[w][0]) || bank_pending[{2'(w), s0_idx[w][0]}])) begin
        bank_conflict = 1'b1;
      end
    end
  end

  // A walk that claims the issue slot decides at its end, so no request or
  // sweep reads on that edge.
  logic sweep_conflict;

  assign issue          = s0_valid & room & ~bank_conflict & ~claim & ~sweep_urgent;
  assign sweep_conflict = (wb_valid[sweep_way] & (wb_idx[sweep_way][0] == sweep_idx[0])) |
                          bank_pending[{sweep_way, sweep_idx[0]}];
  assign sweep_issue    = sweep_want & ~issue & ~claim & ~sweep_conflict;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pipe_read[b]  = (issue & s0_read[b/2] & (s0_idx[b/2][0] == b[0])) |
                      (sweep_issue & (sweep_way == 2'(b/2)) & (sweep_idx[0] == b[0]));
      pipe_sweep[b] = sweep_issue;
      pipe_row[b]   = issue ? s0_idx[b/2][8:1] : sweep_idx[8:1];
    end
  end

  // ==========================================================================
  // S1
  // ==========================================================================

  op_t s0_op;

  always_comb begin
    s0_op        = '0;
    s0_op.kind   = issue ? OP_REQUEST : sweep_issue ? OP_SWEEP : OP_NONE;
    s0_op.line   = s0_line;
    s0_op.opcode = s0_opcode;
    s0_op.host   = s0_req[14:11];
    s0_op.txn    = s0_req[10:0];
    s0_op.port   = s0_port;
    s0_op.error  = s0_error;
    s0_op.idx    = s0_idx;
    s0_op.need   = s0_need;
    s0_op.skip   = s0_skip;
    s0_op.match  = s0_match;
    if (!issue) begin
      s0_op.idx[sweep_way] = sweep_idx;
      s0_op.need           = 4'd1 << sweep_way;
      s0_op.skip           = '0;
      s0_op.match          = '0;
    end
    // a forwarded slot can still be written by the request ahead on the
    // issuing edge
    for (int w = 0; w < 4; w++) begin
      if (s0_op.skip[w] && s4_valid && s4_way == 2'(w) && s4_idx == s0_op.idx[w]) begin
        s0_op.over[w]        = 1'b1;
        s0_op.over_data[w]   = s4_data;
        s0_op.over_uncorr[w] = s4_uncorr;
      end
    end
  end

  // The S4 write that lands after the read replaces the word a request will
  // use. A decided move never does: it lands before any later request reads
  // its bank, or it carries the very entry that a forwarded slot stands for.
  function automatic op_t overwrite(op_t op, logic valid, logic [1:0] way, logic [8:0] idx,
                                    logic [56:0] data, logic uncorr);
    op_t result;
    result = op;
    for (int w = 0; w < 4; w++) begin
      if (op.need[w] && valid && way == 2'(w) && idx == op.idx[w]) begin
        result.over[w]        = 1'b1;
        result.over_data[w]   = data;
        result.over_uncorr[w] = uncorr;
      end
    end
    return result;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1.kind <= OP_NONE;
      s2.kind <= OP_NONE;
    end else begin
      s1 <= s0_op;
      s2 <= overwrite(s1, s4_valid, s4_way, s4_idx, s4_data, s4_uncorr);
    end
  end

  // ==========================================================================
  // S2: ECC, tag compares, victim buffer compare
  // ==========================================================================

  logic [3:0][56:0] s2_data;
  logic [3:0]       s2_uncorr;
  logic [3:0]       s2_hit;
  logic [3:0]       s2_free;
  logic [3:0]       s2_forward;

  assign vb_query = s2.line;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [2:0]  bank;
      logic        late;
      logic [56:0] word;
      logic        bad;
      logic        word_hit;
      bank = 3'(2 * w) + 3'(s2.idx[w][0]);
      late = s4_valid & (s4_way == 2'(w)) & (s4_idx == s2.idx[w]) & s2.need[w];

      if (late) begin
        word = s4_data;
        bad  = s4_uncorr;
      end else if (s2.over[w]) begin
        word = s2.over_data[w];
        bad  = s2.over_uncorr[w];
      end else begin
        word = word_data[bank];
        bad  = word_uncorr[bank];
      end
      bad      = bad | (word[12:11] == 2'd3);
      word_hit = (word[56:29] == s2.line[39:12]) & (word[12:11] != 2'd0);

      s2_forward[w] = s2.skip[w] & ~late & ~s2.over[w];
      s2_data[w]    = word;
      s2_uncorr[w]  = ~s2_forward[w] & bad;
      s2_hit[w]     = ~s2_forward[w] & ~bad & word_hit;
      s2_free[w]    = ~s2_forward[w] & ~bad & (word[12:11] == 2'd0);
    end
  end

  logic [3:0][56:0] s3_data;
  logic [3:0]       s3_uncorr;
  logic [3:0]       s3_hit;
  logic [3:0]       s3_free;
  logic [3:0]       s3_forward;
  logic             s3_vb_match;
  logic             s3_ahead_same;
  logic             s3_ahead_sweep;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3.kind <= OP_NONE;
    end else begin
      s3.kind   <= s2.kind;
      s3.line   <= s2.line;
      s3.opcode <= s2.opcode;
      s3.host   <= s2.host;
      s3.txn    <= s2.txn;
      s3.port   <= s2.port;
      s3.error  <= s2.error;
      s3.idx    <= s2.idx;
      s3.need   <= s2.need;
      s3.match  <= s2.match;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_data     <= s2_data;
    s3_uncorr   <= s2_uncorr;
    s3_hit      <= s2_hit;
    s3_free     <= s2_free;
    s3_forward  <= s2_forward;
    s3_vb_match <= vb_match;
    s3_settled     <= (|s2_hit | |s2_forward) & (s2.line != s3.line);
    s3_ahead_same  <= (s3.kind == OP_REQUEST) & (s2.line == s3.line);
    s3_ahead_sweep <= (s3.kind == OP_SWEEP);
  end

  // ==========================================================================
  // S3: forwarded entry, hit select, new entry
  // ==========================================================================

  // Tracker entry the request matched in S0, held there until S3 has passed
  logic [56:0] forward_data;

  always_comb begin
    forward_data = '0;
    for (int e = 0; e < 8; e++) begin
      forward_data = forward_data | (s3.match[e] ? entry_data[e] : 57'd0);
    end
  end

  // Final view of the four slots, with the write landing this cycle. Only
  // the S4 write can land on a slot of this request now: a decided move
  // lands before any later request reads its bank. The S4 write comes from
  // the request just ahead, so whether it holds this request's line is known
  // from the line compare made a cycle earlier, and no tag compare is needed.
  logic [3:0][56:0] view_data;
  logic [3:0]       view_uncorr;
  logic [3:0]       view_hit;
  logic [3:0]       view_free;
  logic [3:0]       s4_on;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s4_on[w]       = s4_valid & (s4_way == 2'(w)) & (s4_idx == s3.idx[w]) & s3.need[w];
      view_data[w]   = s3_forward[w] ? forward_data : s3_data[w];
      view_uncorr[w] = s3_uncorr[w];
      view_hit[w]    = s3_hit[w] | s3_forward[w];
      view_free[w]   = s3_free[w];
      if (s4_on[w]) begin
        view_data[w] = s4_data;
        if (!s3_ahead_sweep) begin
          view_uncorr[w] = s4_uncorr;
          view_hit[w]    = s3_ahead_same & ~s4_uncorr & (s4_data[12:11] != 2'd0);
          view_free[w]   = ~s4_uncorr & (s4_data[12:11] == 2'd0);
        end
      end
    end
  end

  // Walk of the same line not yet answered. A request that reads nothing (a
  // reserved opcode) does not hold a decision back, so it can meet its walk
  // on the deciding edge, and it follows the walk's response all the same.
  logic [WALKS-1:0] walk_match;
  logic [EW-1:0]    walk_index;
  logic [EW-1:0]    walk_spare;

  always_comb begin
    walk_index = '0;
    walk_spare = '0;
    for (int e = WALKS - 1; e >= 0; e--) begin
      walk_match[e] = walk_busy[e] & (pending_line[e] == s3.line);
      if (walk_match[e]) begin
        walk_index = EW'(e);
      end
      if (!walk_busy[e]) begin
        walk_spare = EW'(e);
      end
    end
  end

  logic [1:0]  hit_way;
  logic [1:0]  free_way;
  logic        any_hit;
  logic        any_free;
  logic        any_uncorr;
  logic [56:0] entry;
  logic [15:0] host_bit;

  always_comb begin
    any_hit    = |view_hit;
    any_free   = |view_free;
    any_uncorr = |(view_uncorr & s3.need);
    hit_way    = 2'd0;
    free_way   = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (view_hit[w]) begin
        hit_way = 2'(w);
      end
      if (view_free[w]) begin
        free_way = 2'(w);
      end
    end
    entry    = view_data[hit_way];
    host_bit = 16'd1 << s3.host;
  end

  logic [1:0] sweep_lane;

  always_comb begin
    sweep_lane = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (s3.need[w]) begin
        sweep_lane = 2'(w);
      end
    end
  end

  logic        write;
  logic [1:0]  write_way;
  logic [56:0] write_data;
  logic        respond;
  logic [2:0]  status;
  logic [15:0] sharers;
  logic        begin_walk;
  logic        filled;
  logic        freed;

  always_comb begin
    logic [15:0] left;
    logic [7:0]  gap;
    write      = 1'b0;
    write_way  = hit_way;
    write_data = '0;
    respond    = (s3.kind == OP_REQUEST);
    status     = ST_MISS;
    sharers    = 16'd0;
    begin_walk = 1'b0;
    filled     = 1'b0;
    freed      = 1'b0;
    left       = entry[28:13] & ~host_bit;
    gap        = counter - view_data[sweep_lane][10:3];

    if (s3.kind == OP_SWEEP) begin
      // entries at distance above 128 are pulled back to exactly 128
      write_way  = sweep_lane;
      write_data = {view_data[sweep_lane][56:11], counter - 8'd128, 3'd0};
      write      = ~view_uncorr[sweep_lane] & ~view_free[sweep_lane] & gap[7] & (gap[6:0] != 7'd0);
    end else if (s3.kind != OP_REQUEST) begin
      respond = 1'b0;
    end else if (|walk_match) begin
      status = s3.error ? ST_ERROR : ST_RETRY;
    end else if (s3.error) begin
      status = ST_ERROR;
    end else if (s3_vb_match) begin
      status = ST_RETRY;
    end else if (any_hit) begin
      status  = (entry[12:11] == 2'd2) ? ST_OWNED : ST_SHARED;
      sharers = entry[28:13];
      case (s3.opcode)
        READ_SHARED: begin
          write      = 1'b1;
          write_data = {entry[56:29], entry[28:13] | host_bit,
                        (entry[12:11] == 2'd2 && entry[28:13] == host_bit) ? 2'd2 : 2'd1,
                        counter, 3'd0};
        end
        READ_OWN: begin
          write      = 1'b1;
          write_data = {entry[56:29], host_bit, 2'd2, counter, 3'd0};
        end
        RELEASE: begin
          write      = |(entry[28:13] & host_bit);
          freed      = write & (left == 16'd0);
          write_data = freed ? 57'd0 : {entry[56:29], left, entry[12:11], counter, 3'd0};
        end
        INVALIDATE: begin
          write = 1'b1;
          freed = 1'b1;
        end
        default: begin
          write = 1'b0;
        end
      endcase
    end else if (any_uncorr) begin
      status = ST_ERROR;
    end else if (is_alloc(s3.opcode)) begin
      if (any_free) begin
        write      = 1'b1;
        filled     = 1'b1;
        write_way  = free_way;
        write_data = {s3.line[39:12], host_bit, (s3.opcode == READ_OWN) ? 2'd2 : 2'd1, counter, 3'd0};
      end else begin
        begin_walk = 1'b1;
        respond    = 1'b0;
      end
    end
  end

  assign rsp_slot   = (s3.kind == OP_REQUEST);
  assign rsp_push   = respond;
  assign rsp_follow = (s3.kind == OP_REQUEST) & (|walk_match);
  assign rsp_retry  = ~s3.error;
  assign rsp_engine = walk_index;
  assign rsp_word   = {s3.port, s3.txn, status, sharers};
  assign count_up   = filled;
  assign count_down = freed;

  // Walk hand-over. The spare engine takes the request's words whenever S3
  // holds an insert, and start alone, which comes late, makes it busy.
  assign start_load   = (s3.kind == OP_REQUEST) & ~s3.error & is_alloc(s3.opcode);
  assign start        = begin_walk;
  assign start_engine = walk_spare;
  assign start_line   = s3.line;
  assign start_own    = (s3.opcode == READ_OWN);
  assign start_host   = s3.host;
  assign start_txn    = s3.txn;
  assign start_port   = s3.port;
  assign start_idx    = s3.idx;
  assign start_data   = view_data;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      start_dist[w] = distance(counter, view_data[w][10:3]);
    end
  end

  // ==========================================================================
  // S4: write register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= write;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_way  <= write_way;
    s4_idx  <= s3.idx[write_way];
    s4_data <= write_data;
  end

  // ==========================================================================
  // Status to the walker, tracker and registers
  // ==========================================================================

  always_comb begin
    stage_valid[0] = (s1.kind != OP_NONE);
    stage_valid[1] = (s2.kind != OP_NONE);
    stage_valid[2] = (s3.kind != OP_NONE);
    stage_need[0]  = s1.need;
    stage_need[1]  = s2.need;
    stage_need[2]  = s3.need;
    stage_idx[0]   = s1.idx;
    stage_idx[1]   = s2.idx;
    stage_idx[2]   = s3.idx;
    entry_held     = s0_match |
                     ((s1.kind == OP_REQUEST) ? s1.match : 8'd0) |
                     ((s2.kind == OP_REQUEST) ? s2.match : 8'd0) |
                     ((s3.kind == OP_REQUEST) ? s3.match : 8'd0);
  end

  assign s0_waiting = s0_valid & room;

  assign busy = s0_valid | (s1.kind != OP_NONE) | (s2.kind != OP_NONE) | (s3.kind != OP_NONE) | s4_valid;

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

  // At most one tracker entry names a line
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on) $onehot0(s0_match));

  // A line is never found in two slots
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on)
                   (s3.kind == OP_REQUEST && !s3.error) |-> $onehot0(view_hit));

  // No decided move lands on a slot that a request in S1 to S3 has read
  for (genvar w = 0; w < 4; w++) begin : g_check
    logic move_lands;
    assign move_lands = wb_valid[w] & ~(s4_valid & (s4_way == 2'(w)));
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on)
                     move_lands && s1.kind != OP_NONE && s1.need[w] && !s1.skip[w] |-> wb_idx[w] != s1.idx[w]);
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on)
                     move_lands && s2.kind != OP_NONE && s2.need[w] && !s2.skip[w] |-> wb_idx[w] != s2.idx[w]);
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on)
                     move_lands && s3.kind != OP_NONE && s3.need[w] && !s3_forward[w] |-> wb_idx[w] != s3.idx[w]);
  end

  // A walk starts only with a free engine
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on) begin_walk |-> !walk_busy[walk_spare]);

`endif

endmodule
