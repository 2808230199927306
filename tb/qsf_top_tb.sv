// ============================================================================
// qsf_top_tb.sv  Self-checking testbench of the snoop filter top
// ============================================================================

`timescale 1ns/1ps

module qsf_top_tb;

  import qsf_top_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and run options
  // ==========================================================================

  real    core_period = 1.111;
  real    ring_period = 10.0;
  real    ring_phase  = 0.0;
  string  test_name   = "workload";
  string  then_name   = "";
  int     run_seed    = 1;

  logic   core_clk    = 1'b0;
  logic   ring_clk    = 1'b0;
  logic   core_rst_n;
  logic   ring_rst_n;
  longint cycle       = 0;
  longint ring_cycle  = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        req_valid [4];
  logic        req_ready [4];
  logic [57:0] req_data  [4];
  logic        rsp_valid [4];
  logic        rsp_ready [4];
  logic [29:0] rsp_data  [4];
  logic        snp_valid [4];
  logic        snp_ready [4];
  logic [55:0] snp_data  [4];
  logic        cmp_valid [4];
  logic        cmp_ready [4];
  logic [17:0] cmp_data  [4];

  logic        ring_in_valid  = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data   = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en        = 1'b0;
  logic [17:0] scan_in        = 18'd0;
  logic [17:0] scan_out;

  initial begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = 1'b0;
      req_data[port]  = '0;
      rsp_ready[port] = 1'b0;
      snp_ready[port] = 1'b0;
      cmp_valid[port] = 1'b0;
      cmp_data[port]  = '0;
    end
  end

  qsf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hp0_req_valid  (req_valid[0]),
    .hp0_req_ready  (req_ready[0]),
    .hp0_req_data   (req_data[0]),
    .hp0_rsp_valid  (rsp_valid[0]),
    .hp0_rsp_ready  (rsp_ready[0]),
    .hp0_rsp_data   (rsp_data[0]),
    .hp0_snp_valid  (snp_valid[0]),
    .hp0_snp_ready  (snp_ready[0]),
    .hp0_snp_data   (snp_data[0]),
    .hp0_cmp_valid  (cmp_valid[0]),
    .hp0_cmp_ready  (cmp_ready[0]),
    .hp0_cmp_data   (cmp_data[0]),
    .hp1_req_valid  (req_valid[1]),
    .hp1_req_ready  (req_ready[1]),
    .hp1_req_data   (req_data[1]),
    .hp1_rsp_valid  (rsp_valid[1]),
    .hp1_rsp_ready  (rsp_ready[1]),
    .hp1_rsp_data   (rsp_data[1]),
    .hp1_snp_valid  (snp_valid[1]),
    .hp1_snp_ready  (snp_ready[1]),
    .hp1_snp_data   (snp_data[1]),
    .hp1_cmp_valid  (cmp_valid[1]),
    .hp1_cmp_ready  (cmp_ready[1]),
    .hp1_cmp_data   (cmp_data[1]),
    .hp2_req_valid  (req_valid[2]),
    .hp2_req_ready  (req_ready[2]),
    .hp2_req_data   (req_data[2]),
    .hp2_rsp_valid  (rsp_valid[2]),
    .hp2_rsp_ready  (rsp_ready[2]),
    .hp2_rsp_data   (rsp_data[2]),
    .hp2_snp_valid  (snp_valid[2]),
    .hp2_snp_ready  (snp_ready[2]),
    .hp2_snp_data   (snp_data[2]),
    .hp2_cmp_valid  (cmp_valid[2]),
    .hp2_cmp_ready  (cmp_ready[2]),
    .hp2_cmp_data   (cmp_data[2]),
    .hp3_req_valid  (req_valid[3]),
    .hp3_req_ready  (req_ready[3]),
    .hp3_req_data   (req_data[3]),
    .hp3_rsp_valid  (rsp_valid[3]),
    .hp3_rsp_ready  (rsp_ready[3]),
    .hp3_rsp_data   (rsp_data[3]),
    .hp3_snp_valid  (snp_valid[3]),
    .hp3_snp_ready  (snp_ready[3]),
    .hp3_snp_data   (snp_data[3]),
    .hp3_cmp_valid  (cmp_valid[3]),
    .hp3_cmp_ready  (cmp_ready[3]),
    .hp3_cmp_data   (cmp_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers and reporting
  // ==========================================================================

  // The bench keeps its own generator, so that a run repeats exactly in
  // every simulator whatever it does to $urandom.
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  bit [39:0] trace_line = '0;
  bit        trace_on   = 1'b0;

  function automatic void trace(bit [39:0] line, string message);
    if (trace_on && line == trace_line) $display("[trace] cycle %0d line %010h: %s", cycle, line, message);
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // requests
  typedef struct {
    bit [39:0] line;
    bit [2:0]  op;
    bit [3:0]  host;
    int        port;
    bit [10:0] tag;
    longint    accepted;
    longint    answered;
    bit        taken;
    bit        done;
    bit        dropped;
    bit [2:0]  status;
    bit [15:0] sharers;
    int        group;
    int        seq;
    bit        void_grant;
    bit        resend;
    bit        concurrent;
    bit        alt_before;
    bit        alt_after;
    entry_t    alt_prior;
  } request_t;

  request_t requests      [int];
  int       request_total = 0;
  int       request_queue   [4][$];
  int       bus_request   [4];
  int       tag_owner     [4][2048];
  int       next_tag      [4];
  int       line_busy     [bit [39:0]];
  int       line_flight   [bit [39:0]][$];
  int       in_flight     = 0;
  int       seq_sent      [bit [41:0]];
  int       seq_answered  [bit [41:0]];

  // directory model and the agent's view of the hosts
  entry_t    directory       [bit [39:0]];
  bit [39:0] present         [8][$];
  int        present_at      [bit [39:0]];
  bit [15:0] holdings        [bit [39:0]];
  bit        poisoned_line   [bit [39:0]];
  bit        poisoned_slice  [8];
  bit [27:0] seeds           [8][4];

  // victims, identified by their first snoop
  typedef struct {
    bit [39:0] line;
    bit [11:0] bitag;
    bit        resolved;
    entry_t    prior;
    entry_t    updated;
    int        request;
    bit [15:0] expected;
    bit [15:0] snooped;
    bit [15:0] completed;
    longint    first_snoop;
    longint    freed;
    bit        live;
    bit        dropped;
    int        last_host [4];
  } victim_t;

  victim_t victims           [int];
  int      victim_total      = 0;
  int      victim_of_tag     [bit [11:0]];
  int      victim_of_line    [bit [39:0]];
  int      victim_of_request [int];
  int      victim_history    [bit [39:0]][$];
  int      entry_live        [8][16];
  int      entry_generation  [8][16];
  bit [15:0] snooped_hosts   = '0;
  bit [7:0]  victim_slices   = '0;
  int      victims_per_slice [8];
  int      evictions_base    [8];     // victims before the last core reset or clear of EVICTIONS

  // completions
  typedef struct {
    bit [17:0] data;
    longint    due;
    int        victim;
  } completion_t;

  completion_t cmp_queue      [4][$];
  completion_t cmp_bus        [4];
  bit          cmp_busy       [4];
  int          exp_stale      [8];
  int          exp_ecc_corr   [8];
  completion_t old_completion;
  bit          old_completion_valid = 1'b0;
  int          completion_ports_used = 0;

  // agent behaviour
  int snoop_delay_min   = 64;
  int snoop_delay_max   = 64;
  bit cmp_random_port   = 1'b1;
  int inject_wrong_host = 0;
  int inject_duplicate  = 0;
  int inject_generation = 0;

  // concurrent groups of READ_SHARED to one line
  typedef struct {
    bit [39:0] line;
    entry_t    base;
    int        pending;
  } group_t;

  group_t groups        [int];
  int     group_members [int][$];
  int     group_total   = 0;

  // RETRY responses wait for an eviction that explains them
  int retry_list   [$];
  int void_grants  = 0;
  int retry_window = 400;
  localparam int RETRY_SLACK = 32;

  // back-pressure
  bit     rsp_hold   [4];
  bit     snp_hold   [4];
  bit     ready_random  = 1'b0;
  int     ready_low_max = 300;
  bit     rsp_state  [4];
  bit     snp_state  [4];
  longint rsp_switch [4];
  longint snp_switch [4];
  bit     rsp_waiting [4];
  bit     snp_waiting [4];
  bit [29:0] rsp_last [4];
  bit [55:0] snp_last [4];
  int     full_queue_run [4];
  int     full_queue_max [4];

  // reset monitors
  bit     checks_armed        = 1'b0;
  bit     core_was_reset      = 1'b0;
  longint core_release_cycle  = 0;
  longint core_release_ring   = 0;
  longint ring_release_ring   = 0;
  longint slices_out_cycle    = -1;
  longint core_fall_ring      = 0;
  longint first_ready_cycle   [4];
  longint first_accept_cycle  [4];
  bit     cmp_ready_watch     = 1'b0;
  int     cmp_ready_delay_max = 0;
  longint cmp_ready_first     [4];
  localparam int CMP_READY_GRACE  = 10;
  localparam int RING_CORE_GRACE  = 5;
  localparam int RESET_GRACE      = 4;
  localparam int RESET_HOLD       = 20;
  longint core_fall_cycle     = 0;
  longint ring_fall_cycle     = 0;

  // throughput window
  bit     window_open  = 1'b0;
  int     window_ids   [$];
  longint window_start = 0;
  longint window_end   = 0;
  int     heavy_slice  = 7;

  // traffic generator
  localparam int KIND_INSERT     = 0;
  localparam int KIND_RELEASE    = 1;
  localparam int KIND_LOOKUP     = 2;
  localparam int KIND_SHARED     = 3;
  localparam int KIND_OWN        = 4;
  localparam int KIND_INVALIDATE = 5;
  localparam int KIND_RESERVED   = 6;
  localparam int KINDS           = 7;

  bit       traffic_on       = 1'b0;
  bit [3:0] traffic_ports    = 4'hF;
  int       traffic_depth    = 2;
  int       slice_weight     [8];
  int       kind_weight      [KINDS];
  int       cluster_share    [8];
  bit       cluster_set      [8];
  bit [6:0] cluster_pattern  [8][4];

  // far-slice latency
  bit [39:0] latency_line [8];
  bit        latency_line_set [8];
  int        far_latency = 0;
  int        n_cand      = 16;
  bit [7:0]  watch_slices = 8'h81;

  // ==========================================================================
  // Directory model
  // ==========================================================================

  function automatic entry_t dir_get(bit [39:0] line);
    return directory.exists(line) ? directory[line] : entry_t'(0);
  endfunction

  function automatic void dir_set(bit [39:0] line, entry_t entry);
    int slice;
    slice = line[2:0];
    if (entry.state == STATE_INVALID || entry.sharers == 16'd0) begin
      if (directory.exists(line)) begin
        int        position;
        bit [39:0] last;
        directory.delete(line);
        position = present_at[line];
        last     = present[slice][present[slice].size() - 1];
        present[slice][position] = last;
        present_at[last]         = position;
        void'(present[slice].pop_back());
        present_at.delete(line);
      end
    end else begin
      if (!directory.exists(line)) begin
        present[slice].push_back(line);
        present_at[line] = present[slice].size() - 1;
      end
      directory[line] = entry;
    end
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("%s %04h", entry.state == STATE_OWNED ? "OWNED" :
                     entry.state == STATE_SHARED ? "SHARED" : "INVALID", entry.sharers);
  endfunction

  function automatic string request_text(int id);
    request_t r;
    r = requests[id];
    return $sformatf("request %0d (port %0d tag %0d %s host %0d line %010h slice %0d, accepted %0d)",
                     id, r.port, r.tag, op_name(r.op), r.host, r.line, r.line[2:0], r.accepted);
  endfunction

  // ==========================================================================
  // Lines
  // ==========================================================================

  function automatic bit line_free(bit [39:0] line);
    return !directory.exists(line) && !line_busy.exists(line) && !victim_of_line.exists(line);
  endfunction

  function automatic bit [39:0] fresh_line(int slice);
    bit [39:0] line;
    for (int attempt = 0; attempt < 16; attempt++) begin
      line = {random32()[27:0], random32()[8:0], 3'(slice)};
      if (line_free(line)) return line;
    end
    return line;
  endfunction

  function automatic bit pick_present(int slice, output bit [39:0] line);
    int size;
    size = present[slice].size();
    line = '0;
    if (size == 0) return 1'b0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      line = present[slice][random_below(size)];
      if (!line_busy.exists(line) && !victim_of_line.exists(line) && !poisoned_line.exists(line)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A cluster is four slots in each way (index bits [8:2] fixed a way).
  // Every cluster line has all its slots inside the cluster, so once the
  // cluster holds 16 lines every walk stays in it and each further insert
  // evicts one of them.
  function automatic void new_cluster(int slice);
    for (int way = 0; way < 4; way++) cluster_pattern[slice][way] = random32()[6:0];
    cluster_set[slice] = 1'b1;
  endfunction

  function automatic bit cluster_line(int slice, bit pin, bit [8:0] way0_index, output bit [39:0] line);
    equations_t equations;
    bit [36:0]  solution;
    line = '0;
    equations_clear(equations);
    for (int way = 0; way < 4; way++) begin
      equations_add_index(equations, seeds[slice][way], 2, {cluster_pattern[slice][way], 2'b00});
    end
    if (pin) equations_add_index(equations, seeds[slice][0], 0, way0_index);
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (!equations_solve(equations, {random32()[4:0], random32()}, solution)) begin
        fail($sformatf("bench: no cluster line at slice %0d", slice));
        return 1'b0;
      end
      line = {solution[27:0], solution[36:28], 3'(slice)};
      for (int way = 0; way < 4; way++) begin
        if (way_index(seeds[slice][way], line)[8:2] != cluster_pattern[slice][way]) begin
          fail("bench: cluster solver gave a line outside the cluster");
          return 1'b0;
        end
      end
      if (line_free(line)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic int send(int port, bit [39:0] line, bit [2:0] op, bit [3:0] host);
    request_t r;
    int id;
    id           = request_total++;
    r            = '{default: 0};
    r.line       = line;
    r.op         = op;
    r.host       = host;
    r.port       = port;
    r.group      = -1;
    requests[id] = r;
    request_queue[port].push_back(id);
    line_busy[line] = line_busy.exists(line) ? line_busy[line] + 1 : 1;
    return id;
  endfunction

  function automatic void line_unbusy(bit [39:0] line);
    if (!line_busy.exists(line)) return;
    line_busy[line]--;
    if (line_busy[line] <= 0) line_busy.delete(line);
  endfunction

  function automatic int allocate_tag(int port);
    for (int step = 0; step < 2048; step++) begin
      int tag;
      tag = (next_tag[port] + step) % 2048;
      if (tag_owner[port][tag] < 0) begin
        next_tag[port] = (tag + 1) % 2048;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void accept_request(int port, int id);
    bit [39:0] line;
    bit [41:0] key;
    line = requests[id].line;
    key  = {2'(port), line};
    requests[id].taken    = 1'b1;
    requests[id].accepted = cycle + 1;
    if (first_accept_cycle[port] < 0) first_accept_cycle[port] = cycle + 1;
    trace(line, $sformatf("accepted %s", request_text(id)));
    requests[id].seq      = seq_sent.exists(key) ? seq_sent[key] : 0;
    seq_sent[key]         = requests[id].seq + 1;
    line_flight[line].push_back(id);
    if (line_flight[line].size() > 1) begin
      int flight [$];
      flight = line_flight[line];
      foreach (flight[i]) requests[flight[i]].concurrent = 1'b1;
    end
    in_flight++;
    bus_request[port] = -1;
    if (window_open && line[2:0] == 3'(heavy_slice)) window_ids.push_back(id);
  endfunction

  function automatic void drive_request(int port);
    if (bus_request[port] < 0 && request_queue[port].size() > 0) begin
      int id;
      int tag;
      id  = request_queue[port][0];
      tag = allocate_tag(port);
      if (tag >= 0) begin
        void'(request_queue[port].pop_front());
        requests[id].tag         = 11'(tag);
        tag_owner[port][tag]     = id;
        bus_request[port]        = id;
      end
    end

    if (bus_request[port] >= 0) begin
      request_t r;
      r = requests[bus_request[port]];
      req_valid[port] = 1'b1;
      req_data[port]  = {r.line, r.op, r.host, r.tag};
    end else begin
      req_valid[port] = 1'b0;
      req_data[port]  = '0;
    end

    // full ingress queue seen as ready low under a waiting request
    if (req_valid[port] && req_ready[port] !== 1'b1 && core_rst_n === 1'b1) begin
      full_queue_run[port]++;
      if (full_queue_run[port] > full_queue_max[port]) full_queue_max[port] = full_queue_run[port];
    end else begin
      full_queue_run[port] = 0;
    end

    // a request taken in reset is dropped, so it stays on the bus
    if (req_valid[port] && req_ready[port] === 1'b1 && core_rst_n === 1'b1) accept_request(port, bus_request[port]);
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  function automatic void record_retry(int id);
    retry_list.push_back(id);
  endfunction

  // The agent's record of what the hosts hold, updated when a request's
  // effect is known.
  function automatic void agent_grant(int id);
    request_t r;
    r = requests[id];
    if (r.op == OP_RELEASE && holdings.exists(r.line)) holdings[r.line] &= ~(16'd1 << r.host);
    if (r.op == OP_INVALIDATE) holdings.delete(r.line);
    if (r.op != OP_READ_SHARED && r.op != OP_READ_OWN) return;
    if (r.void_grant) begin
      int again;
      void_grants++;
      again = send(r.port, r.line, r.op, r.host);
      requests[again].resend = 1'b1;
      return;
    end
    if (r.op == OP_READ_OWN) holdings[r.line] = 16'd1 << r.host;
    else holdings[r.line] = (holdings.exists(r.line) ? holdings[r.line] : 16'd0) | (16'd1 << r.host);
  endfunction

  function automatic void resolve_victim(int vid, bit applied);
    entry_t chosen;
    chosen = applied ? victims[vid].updated : victims[vid].prior;
    victim_of_request.delete(victims[vid].request);
    victims[vid].request  = -1;
    victims[vid].resolved = 1'b1;
    dir_set(victims[vid].line, entry_t'(0));
    if (chosen.state == STATE_INVALID || chosen.sharers == 16'd0) begin
      fail($sformatf("snoops for line %010h (bitag %03h) but the line had no entry when it was evicted",
                     victims[vid].line, victims[vid].bitag));
      victims[vid].expected = victims[vid].snooped;
    end else begin
      victims[vid].expected = chosen.sharers;
    end
    if ((victims[vid].snooped & ~victims[vid].expected) != 16'd0) begin
      fail($sformatf("victim line %010h snooped hosts %04h outside its sharers %04h",
                     victims[vid].line, victims[vid].snooped, victims[vid].expected));
    end
    victim_try_free(vid);
  endfunction

  // The filter has shown that a victim is free while the request that
  // decides its sharers is still open, so its snooped hosts were all its
  // sharers. The request is then left with the outcomes that fit: taken
  // before the eviction, or after the victim was freed.
  function automatic void close_pending_victim(int vid, bit after_only);
    int     rid;
    bit     before_fits;
    bit     after_fits;
    entry_t prior;
    rid         = victims[vid].request;
    prior       = victims[vid].prior;
    after_fits  = prior.state != STATE_INVALID && prior.sharers == victims[vid].snooped;
    before_fits = !after_only && victims[vid].updated.state != STATE_INVALID &&
                  victims[vid].updated.sharers == victims[vid].snooped;
    if (!after_fits && !before_fits) begin
      fail($sformatf("victim line %010h (bitag %03h) freed after snoops to %04h, which fit neither %s nor %s",
                     victims[vid].line, victims[vid].bitag, victims[vid].snooped,
                     entry_text(prior), entry_text(victims[vid].updated)));
    end
    requests[rid].alt_before = before_fits;
    requests[rid].alt_after  = after_fits || !before_fits;
    requests[rid].alt_prior  = prior;
    victim_of_request.delete(rid);
    victims[vid].request  = -1;
    victims[vid].resolved = 1'b1;
    victims[vid].expected = victims[vid].snooped;
    dir_set(victims[vid].line, entry_t'(0));
    victim_try_free(vid);
  endfunction

  function automatic bit victim_completions_done(int vid);
    return victims[vid].resolved && victims[vid].completed == victims[vid].expected;
  endfunction

  function automatic void group_response(int id);
    int gid;
    gid = requests[id].group;
    if (requests[id].status == ST_RETRY) begin
      int again;
      record_retry(id);
      again = send(requests[id].port, requests[id].line, requests[id].op, requests[id].host);
      requests[again].group = gid;
      group_members[gid].push_back(again);
      return;
    end
    groups[gid].pending--;
    if (groups[gid].pending > 0) return;

    // find the order in which the slice took the members
    begin
      int     order [$];
      int     members [$];
      entry_t current;
      members = group_members[gid];
      foreach (members[i]) begin
        if (requests[members[i]].status != ST_RETRY) order.push_back(members[i]);
      end
      order.sort() with (popcount16(requests[item].sharers));
      current = groups[gid].base;
      foreach (order[i]) begin
        request_t r;
        r = requests[order[i]];
        if (r.status != expected_status(current) || r.sharers != current.sharers) begin
          fail($sformatf("%s from a concurrent group answered %s %04h, which fits no order of the group (base %s)",
                         request_text(order[i]), status_name(r.status), r.sharers, entry_text(groups[gid].base)));
        end
        current = apply_request(current, r.op, r.host);
        agent_grant(order[i]);
      end
      dir_set(groups[gid].line, current);
    end
  endfunction

  // Every response against the directory model
  function automatic void check_response(int id);
    request_t r;
    entry_t   prior;
    int       vid;
    r      = requests[id];
    prior = dir_get(r.line);
    vid    = victim_of_request.exists(id) ? victim_of_request[id] : -1;

    // reserved opcodes
    if (r.op > OP_INVALIDATE) begin
      if (r.status != ST_ERROR || r.sharers != 16'd0) begin
        fail($sformatf("%s with a reserved opcode answered %s %04h, not ERROR 0000",
                       request_text(id), status_name(r.status), r.sharers));
      end
      if (vid >= 0) resolve_victim(vid, 1'b0);
      return;
    end

    if (r.group >= 0 && groups.exists(r.group)) begin
      group_response(id);
      return;
    end

    // retry
    if (r.status == ST_RETRY) begin
      if (r.sharers != 16'd0) fail($sformatf("%s answered RETRY with sharers %04h", request_text(id), r.sharers));
      record_retry(id);
      if (vid >= 0) resolve_victim(vid, 1'b0);
      if (r.resend) begin
        int again;
        again = send(r.port, r.line, r.op, r.host);
        requests[again].resend = 1'b1;
      end
      return;
    end

    // uncorrectable entry
    if (poisoned_line.exists(r.line)) begin
      if (r.status != ST_ERROR || r.sharers != 16'd0) begin
        fail($sformatf("%s needs an uncorrectable entry but was answered %s %04h",
                       request_text(id), status_name(r.status), r.sharers));
      end
      return;
    end
    if (r.status == ST_ERROR) begin
      fail($sformatf("%s answered ERROR, model holds %s", request_text(id), entry_text(prior)));
      return;
    end

    // the line was evicted while this request was in flight
    if (vid >= 0) begin
      if (prior.state != STATE_INVALID && r.status == expected_status(prior) && r.sharers == prior.sharers) begin
        resolve_victim(vid, 1'b1);
        agent_grant(id);
        return;
      end
      if (prior.state == STATE_INVALID && r.status == ST_MISS && r.sharers == 16'd0) begin
        resolve_victim(vid, 1'b1);
        agent_grant(id);
        return;
      end
      if (prior.state != STATE_INVALID && r.status == ST_MISS && r.sharers == 16'd0) begin
        resolve_victim(vid, 1'b0);
        if (victims[vid].live) begin
          fail($sformatf("%s answered MISS while its line was still in the victim buffer", request_text(id)));
        end
        prior = entry_t'(0);
      end else begin
        fail($sformatf("%s answered %s %04h, which fits no order with the eviction of its line (model %s)",
                       request_text(id), status_name(r.status), r.sharers, entry_text(prior)));
        resolve_victim(vid, 1'b0);
        return;
      end
    end else if (r.alt_before || r.alt_after) begin
      if (r.alt_before && r.status == expected_status(r.alt_prior) && r.sharers == r.alt_prior.sharers) begin
        agent_grant(id);
        return;
      end
      if (!(r.alt_after && r.status == ST_MISS && r.sharers == 16'd0)) begin
        fail($sformatf("%s answered %s %04h, which fits no order with the eviction of its line (model %s)",
                       request_text(id), status_name(r.status), r.sharers, entry_text(r.alt_prior)));
      end
    end else if (victim_of_line.exists(r.line)) begin
      // completions still missing, so the line is in the victim buffer
      if (!victim_completions_done(victim_of_line[r.line])) begin
        fail($sformatf("%s answered %s while its line waits in the victim buffer, not RETRY",
                       request_text(id), status_name(r.status)));
      end
    end

    // plain case
    if (r.status != expected_status(prior) || r.sharers != prior.sharers) begin
      fail($sformatf("%s answered %s %04h, model expects %s %04h",
                     request_text(id), status_name(r.status), r.sharers,
                     status_name(expected_status(prior)), prior.sharers));
    end
    dir_set(r.line, apply_request(prior, r.op, r.host));
    agent_grant(id);
  endfunction

  function automatic void take_response(int port, bit [29:0] data);
    int        id;
    bit [10:0] tag;
    bit [41:0] key;
    tag = data[29:19];
    id  = tag_owner[port][tag];
    if (id < 0) begin
      fail($sformatf("response on port %0d with tag %0d, which no request on this port holds (data %08h)",
                     port, tag, data));
      return;
    end
    tag_owner[port][tag]  = -1;
    requests[id].done     = 1'b1;
    requests[id].answered = cycle + 1;
    requests[id].status   = data[18:16];
    requests[id].sharers  = data[15:0];
    trace(requests[id].line, $sformatf("response %s %04h to %s", status_name(data[18:16]), data[15:0], request_text(id)));

    // one line from one port in request order
    key = {2'(port), requests[id].line};
    if (!seq_answered.exists(key)) seq_answered[key] = 0;
    if (requests[id].seq != seq_answered[key]) begin
      fail($sformatf("%s answered out of request order for its line and port", request_text(id)));
    end
    seq_answered[key] = requests[id].seq + 1;

    begin
      bit [39:0] line;
      int        flight [$];
      line   = requests[id].line;
      flight = line_flight[line];
      foreach (flight[i]) begin
        if (flight[i] == id) begin
          flight.delete(i);
          break;
        end
      end
      if (flight.size() == 0) line_flight.delete(line);
      else line_flight[line] = flight;
      line_unbusy(line);
    end
    in_flight--;
    check_response(id);
  endfunction

  function automatic longint stretch(bit high);
    return cycle + (high ? random_between(20, 200) : random_between(20, ready_low_max));
  endfunction

  function automatic void sink_response(int port);
    bit ready;
    ready = !rsp_hold[port] && core_rst_n === 1'b1;
    if (ready_random && cycle >= rsp_switch[port]) begin
      rsp_state[port]  = !rsp_state[port];
      rsp_switch[port] = stretch(rsp_state[port]);
    end
    if (ready_random) ready &= rsp_state[port];
    rsp_ready[port] = ready;

    // a waiting response must stay as it was
    if (rsp_waiting[port] && core_rst_n === 1'b1 &&
        (rsp_valid[port] !== 1'b1 || rsp_data[port] !== rsp_last[port])) begin
      fail($sformatf("response on port %0d changed or fell before it was taken", port));
    end
    rsp_waiting[port] = rsp_valid[port] === 1'b1 && !ready;
    rsp_last[port]    = rsp_data[port];

    if (rsp_valid[port] === 1'b1 && ready) take_response(port, rsp_data[port]);
  endfunction

  // ==========================================================================
  // Snoops, completions and the agent
  // ==========================================================================

  function automatic void queue_completion(int port, bit [11:0] bitag, bit [3:0] host, int delay, int vid);
    completion_t completion;
    completion.data   = {bitag, host, 1'b0, random32()[0]};
    completion.due    = cycle + delay;
    completion.victim = vid;
    cmp_queue[port].push_back(completion);
  endfunction

  function automatic void victim_try_free(int vid);
    if (!victims[vid].live || !victims[vid].resolved) return;
    if (victims[vid].completed != victims[vid].expected || victims[vid].snooped != victims[vid].expected) return;
    victims[vid].live  = 1'b0;
    victims[vid].freed = cycle + 1;
    trace(victims[vid].line, $sformatf("victim %03h freed", victims[vid].bitag));
    victim_of_tag.delete(victims[vid].bitag);
    victim_of_line.delete(victims[vid].line);
    entry_live[victims[vid].bitag[11:9]][victims[vid].bitag[8:5]] = -1;
  endfunction

  function automatic int new_victim(bit [39:0] line, bit [11:0] bitag);
    victim_t v;
    int      vid;
    int      slice;
    int      entry;
    int      generation;
    slice      = bitag[11:9];
    entry      = bitag[8:5];
    generation = bitag[4:0];

    // A line evicted, freed, inserted again by the open request and evicted
    // again: the first victim cannot have held the request's update.
    if (victim_of_line.exists(line)) begin
      int old_id;
      old_id = victim_of_line[line];
      if (!victims[old_id].resolved && victims[old_id].completed == victims[old_id].snooped) begin
        close_pending_victim(old_id, 1'b1);
      end
    end
    if (victim_of_line.exists(line)) begin
      fail($sformatf("snoop for line %010h with bitag %03h while its victim %03h is still live",
                     line, bitag, victims[victim_of_line[line]].bitag));
    end
    // An entry whose victim still waits for its request to tell its sharers
    // is freed by the filter once every snooped host has completed.
    if (entry_live[slice][entry] >= 0) begin
      int old_id;
      old_id = entry_live[slice][entry];
      if (!victims[old_id].resolved && victims[old_id].completed == victims[old_id].snooped) begin
        close_pending_victim(old_id, 1'b0);
      end
    end
    if (entry_live[slice][entry] >= 0) begin
      victim_t old;
      old = victims[entry_live[slice][entry]];
      fail($sformatf("victim entry %0d of slice %0d reused (bitag %03h, line %010h) before it was freed: line %010h bitag %03h sharers %04h snooped %04h completed %04h",
                     entry, slice, bitag, line, old.line, old.bitag, old.expected, old.snooped, old.completed));
    end
    if (entry_generation[slice][entry] >= 0 && generation != (entry_generation[slice][entry] + 1) % 32) begin
      fail($sformatf("victim entry %0d of slice %0d reused with generation %0d after %0d",
                     entry, slice, generation, entry_generation[slice][entry]));
    end
    entry_generation[slice][entry] = generation;

    v             = '{default: 0};
    v.line        = line;
    v.bitag       = bitag;
    v.request     = -1;
    v.first_snoop = cycle + 1;
    v.live        = 1'b1;
    for (int port = 0; port < 4; port++) v.last_host[port] = -1;

    // a line leaves the directory before its first snoop
    if (!line_flight.exists(line)) begin
      v.prior    = dir_get(line);
      v.resolved = 1'b1;
      if (v.prior.state == STATE_INVALID) begin
        fail($sformatf("snoop (bitag %03h) for line %010h, which the directory does not hold", bitag, line));
      end
      v.expected = v.prior.sharers;
      dir_set(line, entry_t'(0));
    end else if (line_flight[line].size() == 1) begin
      int rid;
      rid       = line_flight[line][0];
      v.prior   = dir_get(line);
      v.updated = requests[rid].op > OP_INVALIDATE ? v.prior :
                  apply_request(v.prior, requests[rid].op, requests[rid].host);
      v.request = rid;
    end else begin
      fail($sformatf("bench: line %010h evicted with %0d requests in flight", line, line_flight[line].size()));
      v.prior    = dir_get(line);
      v.resolved = 1'b1;
      v.expected = v.prior.sharers;
      dir_set(line, entry_t'(0));
    end

    vid = victim_total++;
    victims[vid]          = v;
    victim_of_tag[bitag]  = vid;
    victim_of_line[line]  = vid;
    entry_live[slice][entry] = vid;
    victim_history[line].push_back(vid);
    if (v.request >= 0) victim_of_request[v.request] = vid;
    victim_slices[slice] = 1'b1;
    victims_per_slice[slice]++;
    return vid;
  endfunction

  function automatic void take_snoop(int port, bit [55:0] data);
    bit [39:0] line;
    bit [3:0]  host;
    bit [11:0] bitag;
    bit [15:0] allowed;
    int        vid;
    line  = data[55:16];
    host  = data[15:12];
    bitag = data[11:0];

    if (host[1:0] != 2'(port)) fail($sformatf("snoop to host %0d left on port %0d", host, port));
    if (bitag[11:9] != line[2:0]) begin
      fail($sformatf("snoop for line %010h carries slice %0d in bitag %03h", line, bitag[11:9], bitag));
    end

    if (victim_of_tag.exists(bitag)) begin
      vid = victim_of_tag[bitag];
      if (victims[vid].line != line) begin
        fail($sformatf("bitag %03h of live victim line %010h reused for line %010h", bitag, victims[vid].line, line));
        return;
      end
    end else begin
      vid = new_victim(line, bitag);
    end

    if (victims[vid].snooped[host]) fail($sformatf("second snoop to host %0d for line %010h", host, line));
    allowed = victims[vid].resolved ? victims[vid].expected : (victims[vid].prior.sharers | victims[vid].updated.sharers);
    if (!allowed[host]) begin
      fail($sformatf("snoop to host %0d for line %010h, not a sharer (%04h)", host, line, allowed));
    end
    if (victims[vid].last_host[port] >= int'(host)) begin
      fail($sformatf("snoops for line %010h on port %0d not lowest host first (%0d after %0d)",
                     line, port, host, victims[vid].last_host[port]));
    end
    victims[vid].last_host[port] = host;
    victims[vid].snooped[host]   = 1'b1;
    trace(line, $sformatf("snoop host %0d bitag %03h port %0d", host, bitag, port));
    snooped_hosts[host]          = 1'b1;

    // agent: the host drops the line, a grant that the snoop overtook is void
    if (holdings.exists(line)) holdings[line] &= ~(16'd1 << host);
    if (line_flight.exists(line)) begin
      int flight [$];
      flight = line_flight[line];
      foreach (flight[i]) begin
        int rid;
        rid = flight[i];
        if (requests[rid].host == host && (requests[rid].op == OP_READ_SHARED || requests[rid].op == OP_READ_OWN)) begin
          requests[rid].void_grant = 1'b1;
        end
      end
    end

    // completion after the agent's delay, on any port
    begin
      int cmp_port;
      cmp_port = cmp_random_port ? random_below(4) : port;
      queue_completion(cmp_port, bitag, host, random_between(snoop_delay_min, snoop_delay_max), vid);
      completion_ports_used |= 1 << cmp_port;
    end

    // deliberately stale completions: another generation of this entry, and
    // a host this victim never had
    if (inject_generation > 0) begin
      queue_completion(random_below(4), {bitag[11:5], bitag[4:0] + 5'd1}, host, 0, -1);
      inject_generation--;
    end
    if (inject_wrong_host > 0) begin
      bit [15:0] outside;
      outside = ~(victims[vid].prior.sharers | victims[vid].updated.sharers | victims[vid].expected);
      for (int other = 0; other < 16; other++) begin
        if (outside[other]) begin
          queue_completion(random_below(4), bitag, 4'(other), 0, -1);
          inject_wrong_host--;
          break;
        end
      end
    end
  endfunction

  function automatic void sink_snoop(int port);
    bit ready;
    ready = !snp_hold[port] && core_rst_n === 1'b1;
    if (ready_random && cycle >= snp_switch[port]) begin
      snp_state[port]  = !snp_state[port];
      snp_switch[port] = stretch(snp_state[port]);
    end
    if (ready_random) ready &= snp_state[port];
    snp_ready[port] = ready;

    if (snp_waiting[port] && core_rst_n === 1'b1 &&
        (snp_valid[port] !== 1'b1 || snp_data[port] !== snp_last[port])) begin
      fail($sformatf("snoop on port %0d changed or fell before it was taken", port));
    end
    snp_waiting[port] = snp_valid[port] === 1'b1 && !ready;
    snp_last[port]    = snp_data[port];

    if (snp_valid[port] === 1'b1 && ready) take_snoop(port, snp_data[port]);
  endfunction

  function automatic void take_completion(int port);
    completion_t completion;
    int          vid;
    bit [3:0]    host;
    completion = cmp_bus[port];
    host       = completion.data[5:2];
    if (completion.victim < 0) begin
      exp_stale[completion.data[17:15]]++;
      return;
    end
    vid = completion.victim;
    victims[vid].completed[host] = 1'b1;
    if (inject_duplicate > 0) begin
      completion_t again;
      again        = completion;
      again.due    = cycle + 10;
      again.victim = -1;
      cmp_queue[port].push_back(again);
      inject_duplicate--;
    end
    victim_try_free(vid);
  endfunction

  function automatic void drive_completion(int port);
    if (core_rst_n !== 1'b1) begin
      cmp_valid[port] = 1'b0;
      return;
    end
    if (!cmp_busy[port] && cmp_queue[port].size() > 0 && cmp_queue[port][0].due <= cycle) begin
      cmp_bus[port]  = cmp_queue[port].pop_front();
      cmp_busy[port] = 1'b1;
    end
    cmp_valid[port] = cmp_busy[port];
    cmp_data[port]  = cmp_busy[port] ? cmp_bus[port].data : 18'd0;
    if (cmp_busy[port] && cmp_ready[port] === 1'b1) begin
      take_completion(port);
      cmp_busy[port] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Core reset seen from the bench
  // ==========================================================================

  // Everything in flight is dropped by the filter, and the agent drops the
  // completions of snoops sent before the reset.
  // EVICTIONS of a slice as the bench counts victims: one at each victim's
  // first snoop since the last core reset or clearing write, saturating
  function automatic int exp_evictions(int slice);
    int count;
    count = victims_per_slice[slice] - evictions_base[slice];
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  function automatic void bench_core_reset();
    foreach (line_flight[line]) begin
      int flight [$];
      flight = line_flight[line];
      foreach (flight[i]) begin
        int id;
        id = flight[i];
        requests[id].dropped = 1'b1;
        tag_owner[requests[id].port][requests[id].tag] = -1;
        line_unbusy(line);
      end
    end
    line_flight.delete();
    in_flight = 0;
    seq_sent.delete();
    seq_answered.delete();

    groups.delete();
    group_members.delete();
    for (int port = 0; port < 4; port++) begin
      int waiting [$];
      waiting = request_queue[port];
      foreach (waiting[i]) requests[waiting[i]].group = -1;
      if (bus_request[port] >= 0) requests[bus_request[port]].group = -1;
    end

    directory.delete();
    present_at.delete();
    holdings.delete();
    poisoned_line.delete();
    for (int slice = 0; slice < 8; slice++) begin
      present[slice].delete();
      poisoned_slice[slice]   = 1'b0;
      exp_stale[slice]        = 0;
      exp_ecc_corr[slice]     = 0;
      evictions_base[slice]   = victims_per_slice[slice];
      latency_line_set[slice] = 1'b0;
      for (int way = 0; way < 4; way++) seeds[slice][way] = RESET_SEED[way];
      for (int entry = 0; entry < 16; entry++) begin
        entry_live[slice][entry]       = -1;
        entry_generation[slice][entry] = -1;
      end
    end

    foreach (victim_of_tag[bitag]) begin
      int vid;
      vid = victim_of_tag[bitag];
      victims[vid].live     = 1'b0;
      victims[vid].dropped  = 1'b1;
      victims[vid].freed    = cycle;
      victims[vid].resolved = 1'b1;
    end
    victim_of_tag.delete();
    victim_of_line.delete();
    victim_of_request.delete();

    for (int port = 0; port < 4; port++) begin
      if (!old_completion_valid && cmp_busy[port] && cmp_bus[port].victim >= 0) begin
        old_completion       = cmp_bus[port];
        old_completion_valid = 1'b1;
      end
      if (!old_completion_valid) begin
        completion_t queued [$];
        queued = cmp_queue[port];
        foreach (queued[i]) begin
          if (!old_completion_valid && queued[i].victim >= 0) begin
            old_completion       = queued[i];
            old_completion_valid = 1'b1;
          end
        end
      end
      cmp_queue[port].delete();
      cmp_busy[port]    = 1'b0;
      cmp_valid[port]   = 1'b0;
      rsp_waiting[port] = 1'b0;
      snp_waiting[port] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  function automatic void core_reset_monitor();
    longint since;
    if (!checks_armed) return;
    if (core_rst_n !== 1'b1) begin
      if (cycle - core_fall_cycle < RESET_GRACE) return;
      for (int port = 0; port < 4; port++) begin
        if (req_ready[port] !== 1'b0) fail($sformatf("hp%0d_req_ready not low in core reset", port));
        if (rsp_valid[port] !== 1'b0) fail($sformatf("hp%0d_rsp_valid not low in core reset", port));
        if (snp_valid[port] !== 1'b0) fail($sformatf("hp%0d_snp_valid not low in core reset", port));
        if (cmp_ready[port] !== 1'b0) fail($sformatf("hp%0d_cmp_ready not low in core reset", port));
      end
      return;
    end

    // the slices leave reset SLICE_HOLD ring cycles after core_rst_n and
    // then clear their SRAMs
    since = cycle + 1 - core_release_cycle;
    if (slices_out_cycle < 0 && ring_cycle - core_release_ring >= SLICE_HOLD) slices_out_cycle = cycle;
    for (int port = 0; port < 4; port++) begin
      if (req_ready[port] === 1'b1) begin
        if (slices_out_cycle < 0 || cycle + 1 - slices_out_cycle <= INIT_ROWS) begin
          fail($sformatf("hp%0d_req_ready high %0d cycles after core reset, before the slices held %0d ring cycles can end their SRAM sweep",
                         port, since, SLICE_HOLD));
        end
        if (first_ready_cycle[port] < 0) first_ready_cycle[port] = cycle + 1;
      end
    end

    // completions are taken from the first cycles after the slices' reset
    if (cmp_ready_watch) begin
      for (int port = 0; port < 4; port++) begin
        if (cmp_ready[port] === 1'b1 && cmp_ready_first[port] < 0) cmp_ready_first[port] = since;
        if (slices_out_cycle >= 0 && cycle + 1 - slices_out_cycle >= CMP_READY_GRACE && cmp_ready[port] !== 1'b1) begin
          fail($sformatf("hp%0d_cmp_ready low %0d cycles after the slices left core reset", port,
                         cycle + 1 - slices_out_cycle));
        end
      end
      if (first_ready_cycle[0] >= 0 && first_ready_cycle[1] >= 0 &&
          first_ready_cycle[2] >= 0 && first_ready_cycle[3] >= 0) begin
        cmp_ready_watch = 1'b0;
        for (int port = 0; port < 4; port++) begin
          if (cmp_ready_first[port] > cmp_ready_delay_max) cmp_ready_delay_max = int'(cmp_ready_first[port]);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  // Every input is driven and every output is sampled on the falling edge,
  // half a cycle away from the edge that transfers. A core that was never
  // reset holds any state, so until its first reset its ports are held idle
  // and not judged.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) core_was_reset = 1'b1;
    if (!core_was_reset) begin
      for (int port = 0; port < 4; port++) begin
        req_valid[port] = 1'b0;
        rsp_ready[port] = 1'b0;
        snp_ready[port] = 1'b0;
        cmp_valid[port] = 1'b0;
      end
    end else begin
      generate_traffic();
      for (int port = 0; port < 4; port++) drive_request(port);
      for (int port = 0; port < 4; port++) sink_response(port);
      for (int port = 0; port < 4; port++) sink_snoop(port);
      for (int port = 0; port < 4; port++) drive_completion(port);
      core_reset_monitor();
    end
  end

  // ==========================================================================
  // Traffic generator
  // ==========================================================================

  function automatic int pick_weighted(int weights [], int count);
    int total;
    int point;
    total = 0;
    for (int i = 0; i < count; i++) total += weights[i];
    point = random_below(total);
    for (int i = 0; i < count; i++) begin
      if (point < weights[i]) return i;
      point -= weights[i];
    end
    return count - 1;
  endfunction

  function automatic int pick_slice();
    int weights [];
    weights = new[8];
    for (int slice = 0; slice < 8; slice++) weights[slice] = slice_weight[slice];
    return pick_weighted(weights, 8);
  endfunction

  function automatic int pick_kind();
    int weights [];
    weights = new[KINDS];
    for (int kind = 0; kind < KINDS; kind++) weights[kind] = kind_weight[kind];
    return pick_weighted(weights, KINDS);
  endfunction

  function automatic bit [3:0] pick_sharer(bit [15:0] sharers);
    int start;
    start = random_below(16);
    for (int step = 0; step < 16; step++) begin
      if (sharers[(start + step) % 16]) return 4'((start + step) % 16);
    end
    return 4'(start);
  endfunction

  function automatic void generate_one(int port);
    int        slice;
    int        kind;
    bit [39:0] line;
    bit [2:0]  op;
    bit [3:0]  host;
    slice = pick_slice();
    kind  = pick_kind();
    host  = random32()[3:0];

    if (kind != KIND_INSERT && kind != KIND_RESERVED) begin
      if (!pick_present(slice, line)) kind = KIND_INSERT;
    end

    case (kind)
      KIND_INSERT: begin
        if (!(cluster_set[slice] && random_below(100) < cluster_share[slice] && cluster_line(slice, 1'b0, 9'd0, line))) begin
          line = fresh_line(slice);
        end
        op = random_below(4) == 0 ? OP_READ_OWN : OP_READ_SHARED;
      end
      KIND_RELEASE: begin
        op   = OP_RELEASE;
        host = pick_sharer(dir_get(line).sharers);
      end
      KIND_LOOKUP: begin
        op = OP_LOOKUP;
        if (random_below(10) == 0) line = fresh_line(slice);
      end
      KIND_SHARED:     op = OP_READ_SHARED;
      KIND_OWN:        op = OP_READ_OWN;
      KIND_INVALIDATE: op = OP_INVALIDATE;
      default: begin
        op   = 3'(random_between(5, 7));
        line = fresh_line(slice);
      end
    endcase
    void'(send(port, line, op, host));
  endfunction

  function automatic void generate_traffic();
    if (!traffic_on) return;
    for (int port = 0; port < 4; port++) begin
      if (!traffic_ports[port]) continue;
      while (request_queue[port].size() < traffic_depth) generate_one(port);
    end
  endfunction

  function automatic void set_mix(int insert, int release_, int lookup, int shared_, int own, int invalidate, int reserved);
    kind_weight[KIND_INSERT]     = insert;
    kind_weight[KIND_RELEASE]    = release_;
    kind_weight[KIND_LOOKUP]     = lookup;
    kind_weight[KIND_SHARED]     = shared_;
    kind_weight[KIND_OWN]        = own;
    kind_weight[KIND_INVALIDATE] = invalidate;
    kind_weight[KIND_RESERVED]   = reserved;
  endfunction

  function automatic void set_slices(int weight_all, int heavy, int heavy_weight);
    for (int slice = 0; slice < 8; slice++) slice_weight[slice] = weight_all;
    if (heavy >= 0) slice_weight[heavy] = heavy_weight;
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  localparam int RING_IDLE = 0;
  localparam int RING_SEND = 1;
  localparam int RING_WAIT = 2;
  localparam int RING_DONE = 3;
  localparam int RING_LOST = 4;

  int       ring_state        = RING_IDLE;
  bit [7:0] ring_bytes  [6];
  int       ring_index        = 0;
  bit [7:0] ring_reply  [6];
  int       ring_reply_count  = 0;
  longint   ring_wait_start   = 0;
  longint   ring_first_taken  = 0;
  int       ring_timeout      = 600;
  bit       ring_checks_armed = 1'b0;
  longint   ring_ready_rise   = -1;
  bit       ring_ready_prev   = 1'b0;
  int       ring_messages     = 0;
  int       ring_messages_done = 0;

  always @(negedge ring_clk) ring_step();

  function automatic void ring_step();
    if (!ring_checks_armed) begin
      ring_in_valid = 1'b0;
      return;
    end

    // ring reset: nothing moves, a started message is lost
    if (ring_rst_n !== 1'b1) begin
      if (ring_cycle - ring_fall_cycle >= RESET_GRACE) begin
        if (ring_in_ready !== 1'b0) fail("ring_in_ready not low in ring reset");
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring reset");
      end
      if ((ring_state == RING_SEND && ring_index > 0) || ring_state == RING_WAIT) ring_state = RING_LOST;
      ring_reply_count = 0;
      ring_in_valid    = 1'b0;
      return;
    end

    // A core reset resets the ring too: a started message is lost, and one
    // not yet started waits for ring_in_ready.
    if (core_rst_n !== 1'b1) begin
      if (ring_cycle - core_fall_ring >= RING_CORE_GRACE && ring_in_ready !== 1'b0) begin
        fail("ring_in_ready high while the core is in reset");
      end
      if (ring_cycle - core_fall_ring >= RESET_GRACE && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid not low in core reset");
      end
      if ((ring_state == RING_SEND && ring_index > 0) || ring_state == RING_WAIT) ring_state = RING_LOST;
      ring_reply_count = 0;
    end

    if (ring_state == RING_SEND && ring_index == 6) begin
      ring_state      = RING_WAIT;
      ring_wait_start = ring_cycle;
    end

    // ready stays low from the last byte until the reply has left
    if (ring_state == RING_WAIT && ring_in_ready !== 1'b0) fail("ring_in_ready high before the reply ended");

    // reply bytes in six consecutive cycles
    if (ring_out_valid === 1'b1) begin
      if (ring_state != RING_WAIT) begin
        fail($sformatf("ring reply byte %02h with no message waiting", ring_out_data));
      end else begin
        ring_reply[ring_reply_count] = ring_out_data;
        ring_reply_count++;
        if (ring_reply_count == 6) ring_state = RING_DONE;
      end
    end else if (ring_state == RING_WAIT && ring_reply_count > 0) begin
      fail("gap inside a ring reply");
      ring_state = RING_LOST;
    end

    if (ring_state == RING_WAIT && ring_cycle - ring_wait_start > ring_timeout) begin
      fail($sformatf("no ring reply after %0d ring cycles", ring_timeout));
      ring_state = RING_LOST;
    end

    // message bytes
    if (ring_state == RING_SEND) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_bytes[ring_index];
      if (ring_in_ready === 1'b1) begin
        if (ring_index == 0) ring_first_taken = ring_cycle + 1;
        ring_index++;
      end else if (ring_index > 0) begin
        fail("ring_in_ready fell inside a message");
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'd0;
    end

    // Ready rises only once the last reset has passed the whole ring. The
    // first edges after power-on are not judged, as in the reset checks.
    if (ring_in_ready === 1'b1 && !ring_ready_prev && ring_cycle > RESET_GRACE) begin
      if (ring_cycle - ring_release_ring < RING_STATIONS) begin
        fail($sformatf("ring_in_ready rose %0d ring cycles after ring_rst_n, before the reset can have passed the ring",
                       ring_cycle - ring_release_ring));
      end
      if (core_was_reset && ring_cycle - core_release_ring < RING_HOLD) begin
        fail($sformatf("ring_in_ready rose %0d ring cycles after core_rst_n, inside the ring reset that the core reset holds",
                       ring_cycle - core_release_ring));
      end
    end
    if (ring_in_ready === 1'b1 && !ring_ready_prev) ring_ready_rise = ring_cycle + 1;
    ring_ready_prev = ring_in_ready === 1'b1;
  endfunction

  task automatic ring_access(input bit write, input bit [3:0] station, input bit [7:0] address,
                             input bit [31:0] data, output bit [1:0] status, output bit [31:0] value,
                             output bit replied);
    while (ring_state != RING_IDLE) @(negedge ring_clk);
    ring_bytes[0]    = {1'b0, write, 2'b00, station};
    ring_bytes[1]    = address;
    ring_bytes[2]    = data[31:24];
    ring_bytes[3]    = data[23:16];
    ring_bytes[4]    = data[15:8];
    ring_bytes[5]    = data[7:0];
    ring_index       = 0;
    ring_reply_count = 0;
    ring_state       = RING_SEND;
    ring_messages++;
    while (ring_state == RING_SEND || ring_state == RING_WAIT) @(negedge ring_clk);

    replied = ring_state == RING_DONE;
    status  = 2'd0;
    value   = '0;
    if (replied) begin
      status = ring_reply[0][5:4];
      value  = {ring_reply[2], ring_reply[3], ring_reply[4], ring_reply[5]};
      if (!ring_reply[0][7] || ring_reply[0][6] != write || ring_reply[0][3:0] != station || ring_reply[1] != address) begin
        fail($sformatf("ring reply header %02h address %02h to a %s of station %0d address %02h",
                       ring_reply[0], ring_reply[1], write ? "write" : "read", station, address));
      end
    end
    ring_state = RING_IDLE;
    ring_messages_done++;
  endtask

  task automatic ring_read(input bit [3:0] station, input bit [7:0] address, output bit [31:0] value);
    bit [1:0] status;
    bit       replied;
    ring_access(1'b0, station, address, 32'd0, status, value, replied);
    if (!replied) fail($sformatf("no reply to ring read of station %0d address %02h", station, address));
    else if (status != RING_OK) begin
      fail($sformatf("ring read of station %0d address %02h replied %s", station, address, ring_status_name(status)));
    end
  endtask

  task automatic ring_expect(input bit [3:0] station, input bit [7:0] address, input bit [31:0] expected);
    bit [31:0] value;
    ring_read(station, address, value);
    if (value != expected) begin
      fail($sformatf("ring read of station %0d address %02h gave %08h, expected %08h", station, address, value, expected));
    end
  endtask

  task automatic ring_write_expect(input bit [3:0] station, input bit [7:0] address, input bit [31:0] data,
                                   input bit [1:0] expected_status, input bit [31:0] expected_value,
                                   input bit check_value);
    bit [1:0]  status;
    bit [31:0] value;
    bit        replied;
    ring_access(1'b1, station, address, data, status, value, replied);
    if (!replied) begin
      fail($sformatf("no reply to ring write of station %0d address %02h", station, address));
    end else if (status != expected_status) begin
      fail($sformatf("ring write %08h to station %0d address %02h replied %s, expected %s",
                     data, station, address, ring_status_name(status), ring_status_name(expected_status)));
    end else if (check_value && value != expected_value) begin
      fail($sformatf("ring write %08h to station %0d address %02h left %08h, expected %08h",
                     data, station, address, value, expected_value));
    end
  endtask

  task automatic ring_expect_status(input bit write, input bit [3:0] station, input bit [7:0] address,
                                    input bit [1:0] expected_status);
    bit [1:0]  status;
    bit [31:0] value;
    bit        replied;
    ring_access(write, station, address, 32'h0000_0055, status, value, replied);
    if (!replied) fail($sformatf("no reply from station %0d address %02h", station, address));
    else if (status != expected_status) begin
      fail($sformatf("ring %s of station %0d address %02h replied %s, expected %s", write ? "write" : "read",
                     station, address, ring_status_name(status), ring_status_name(expected_status)));
    end
  endtask

  // Register checks that need no quiet filter run from a queue, alongside
  // host traffic, so that they cost no cycles of their own.
  typedef struct {
    bit        write;
    bit [3:0]  station;
    bit [7:0]  address;
    bit [31:0] data;
    bit [1:0]  status;
    bit [31:0] value;
    bit        check_value;
  } ring_check_t;

  ring_check_t ring_checks [$];
  bit          ring_background = 1'b0;
  bit          ring_busy       = 1'b0;

  function automatic void queue_ring_check(bit write, bit [3:0] station, bit [7:0] address, bit [31:0] data,
                                           bit [1:0] status, bit [31:0] value, bit check_value);
    ring_checks.push_back('{write, station, address, data, status, value, check_value});
  endfunction

  task automatic run_ring_check();
    ring_check_t check;
    bit [1:0]    status;
    bit [31:0]   value;
    bit          replied;
    check = ring_checks.pop_front();
    ring_access(check.write, check.station, check.address, check.data, status, value, replied);
    if (!replied) begin
      fail($sformatf("no reply to ring %s of station %0d address %02h", check.write ? "write" : "read",
                     check.station, check.address));
    end else if (status != check.status) begin
      fail($sformatf("ring %s of station %0d address %02h replied %s, expected %s",
                     check.write ? $sformatf("write %08h", check.data) : "read", check.station, check.address,
                     ring_status_name(status), ring_status_name(check.status)));
    end else if (check.check_value && value != check.value) begin
      fail($sformatf("ring %s of station %0d address %02h gave %08h, expected %08h",
                     check.write ? $sformatf("write %08h", check.data) : "read", check.station, check.address,
                     value, check.value));
    end
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_background && ring_checks.size() > 0) begin
        ring_busy = 1'b1;
        run_ring_check();
        ring_busy = 1'b0;
      end
    end
  end

  task automatic ring_background_stop();
    ring_background = 1'b0;
    while (ring_busy) @(negedge ring_clk);
  endtask

  task automatic ring_checks_finish();
    ring_background_stop();
    while (ring_checks.size() > 0) run_ring_check();
  endtask

  // Reset values and write masks of the slice registers. The far slice and
  // the near one get every register.
  function automatic void queue_register_sweep(int first_slice, int last_slice);
    for (int slice = first_slice; slice <= last_slice; slice++) begin
      bit full;
      full = slice == 0 || slice == 7;
      for (int way = 0; way < 4; way++) begin
        if (full || way == slice % 4) queue_ring_check(0, 4'(slice), REG_SEED0 + 8'(way), 0, RING_OK, {4'h0, RESET_SEED[way]}, 1);
      end
      if (full) begin
        queue_ring_check(0, 4'(slice), REG_WALK, 0, RING_OK, walk_reset_value(), 1);
        queue_ring_check(0, 4'(slice), REG_INJECT, 0, RING_OK, 0, 1);
        queue_ring_check(1, 4'(slice), REG_INJECT, 32'hFFFF_BFBF, RING_OK, 32'h0000_3F3F, 1);
        queue_ring_check(1, 4'(slice), REG_INJECT, 0, RING_OK, 0, 1);
        queue_ring_check(0, 4'(slice), REG_ECC_CORR, 0, RING_OK, 0, 1);
        queue_ring_check(0, 4'(slice), REG_ECC_UNCORR, 0, RING_OK, 0, 1);
        queue_ring_check(0, 4'(slice), REG_REJECTED, 0, RING_OK, 0, 1);
        queue_ring_check(1, 4'(slice), REG_ECC_CORR, 32'h1234, RING_OK, 0, 1);
      end
      queue_ring_check(1, 4'(slice), REG_WALK, 32'hFFFF_FFFF, RING_OK, (32'd7 << 12) | (32'd2 << 8) | 32'(n_cand), 1);
      queue_ring_check(1, 4'(slice), REG_WALK, walk_reset_value(), RING_OK, walk_reset_value(), 1);
    end
  endfunction

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  function automatic bit [31:0] walk_reset_value();
    return (32'd2 << 12) | (32'd2 << 8) | 32'(n_cand);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_request(int id, int limit);
    for (int count = 0; count < limit; count++) begin
      if (requests[id].done || requests[id].dropped) return;
      @(negedge core_clk);
    end
    fail($sformatf("%s not answered within %0d cycles", request_text(id), limit));
  endtask

  task automatic wait_all_answered(int limit, int left_open = 0);
    for (int count = 0; count < limit; count++) begin
      if (in_flight == left_open && request_queue[0].size() == 0 && request_queue[1].size() == 0 &&
          request_queue[2].size() == 0 && request_queue[3].size() == 0 &&
          bus_request[0] < 0 && bus_request[1] < 0 && bus_request[2] < 0 && bus_request[3] < 0) return;
      @(negedge core_clk);
    end
    fail($sformatf("requests still open after %0d cycles (%0d in flight)", limit, in_flight));
  endtask

  function automatic bit bench_idle();
    for (int port = 0; port < 4; port++) begin
      if (request_queue[port].size() > 0 || bus_request[port] >= 0) return 1'b0;
      if (cmp_queue[port].size() > 0 || cmp_busy[port]) return 1'b0;
    end
    return in_flight == 0 && victim_of_tag.num() == 0;
  endfunction

  task automatic drain(int limit);
    traffic_on = 1'b0;
    ready_random  = 1'b0;
    for (int port = 0; port < 4; port++) begin
      rsp_hold[port] = 1'b0;
      snp_hold[port] = 1'b0;
    end
    // Idle must last, because a victim's snoop can leave the filter after
    // every earlier victim has completed.
    for (int count = 0, quiet = 0; count < limit; count++) begin
      quiet = bench_idle() ? quiet + 1 : 0;
      if (quiet >= 100) return;
      @(negedge core_clk);
    end
    fail($sformatf("bench not idle %0d cycles after traffic stopped: %0d requests in flight, %0d victims live",
                   limit, in_flight, victim_of_tag.num()));
    foreach (victim_of_tag[bitag]) begin
      victim_t v;
      v = victims[victim_of_tag[bitag]];
      note($sformatf("live victim line %010h bitag %03h expected %04h snooped %04h completed %04h resolved %0d",
                     v.line, v.bitag, v.expected, v.snooped, v.completed, v.resolved));
    end
  endtask

  task automatic core_reset_assert();
    #(real'(random_below(1000)) * core_period / 1000.0);
    core_rst_n      = 1'b0;
    core_fall_ring  = ring_cycle;
    core_fall_cycle = cycle;
    bench_core_reset();
  endtask

  task automatic core_reset_release();
    #(real'(random_below(1000)) * core_period / 1000.0);
    core_rst_n         = 1'b1;
    core_release_cycle = cycle;
    for (int slice = 0; slice < 8; slice++) evictions_base[slice] = victims_per_slice[slice];
    core_release_ring  = ring_cycle;
    slices_out_cycle   = -1;
    for (int port = 0; port < 4; port++) begin
      first_ready_cycle[port]  = -1;
      first_accept_cycle[port] = -1;
      cmp_ready_first[port]    = -1;
    end
    cmp_ready_watch = 1'b1;
  endtask

  task automatic wait_core_ready();
    for (int count = 0; count < 4000; count++) begin
      if (first_ready_cycle[0] >= 0 && first_ready_cycle[1] >= 0 &&
          first_ready_cycle[2] >= 0 && first_ready_cycle[3] >= 0) return;
      @(negedge core_clk);
    end
    fail("req_ready did not rise within 4000 cycles of core reset");
  endtask

  task automatic ring_reset_pulse(int ring_cycles);
    #(real'(random_below(1000)) * ring_period / 1000.0);
    ring_rst_n      = 1'b0;
    ring_fall_cycle = ring_cycle;
    ring_idle(ring_cycles);
    ring_reset_release();
  endtask

  task automatic ring_reset_release();
    #(real'(random_below(1000)) * ring_period / 1000.0);
    ring_rst_n        = 1'b1;
    ring_release_ring = ring_cycle;
  endtask

  task automatic wait_ring_ready();
    for (int count = 0; count < 200; count++) begin
      if (ring_in_ready === 1'b1) return;
      @(negedge ring_clk);
    end
    fail("ring_in_ready did not rise within 200 ring cycles");
  endtask

  // Fresh line at the slice, inserted through the given port and host.
  task automatic insert_line(int port, int slice, bit [3:0] host, output bit [39:0] line);
    int id;
    line = fresh_line(slice);
    id   = send(port, line, OP_READ_SHARED, host);
    wait_request(id, 400);
  endtask

  task automatic set_walk(int slice, int age_rate, int move_limit, int cand_limit);
    bit [31:0] value;
    bit [31:0] stored;
    value  = (32'(age_rate) << 12) | (32'(move_limit) << 8) | 32'(cand_limit);
    stored = (32'(age_rate) << 12) | (32'(move_limit > 2 ? 2 : move_limit) << 8) |
             32'(cand_limit > n_cand ? n_cand : cand_limit);
    ring_write_expect(4'(slice), REG_WALK, value, RING_OK, stored, 1'b1);
  endtask

  // ==========================================================================
  // Far-slice latency
  // ==========================================================================

  // Measured on every run, on an idle filter: a LOOKUP that hits in slice 6
  // or 7, from the request's accepting edge to the response's.
  task automatic measure_far_latency();
    int worst;
    worst = 0;
    for (int slice = 6; slice < 8; slice++) begin
      if (!latency_line_set[slice]) begin
        insert_line(slice - 6, slice, 4'(slice), latency_line[slice]);
        latency_line_set[slice] = 1'b1;
      end
    end
    idle(16);
    for (int slice = 6; slice < 8; slice++) begin
      for (int port = 0; port < 4; port++) begin
        int latency;
        latency_lookup(port, slice, latency);
        if (latency > worst) worst = latency;
        idle(4);
      end
    end
    far_latency = worst;
    $display("FIGURE far_slice_latency_cycles %0d", worst);
    if (worst > 12) fail($sformatf("farthest-slice lookup took %0d cycles, more than 12", worst));
  endtask

  task automatic latency_lookup(int port, int slice, output int latency);
    int id;
    id = send(port, latency_line[slice], OP_LOOKUP, 4'(port));
    wait_request(id, 200);
    latency = int'(requests[id].answered - requests[id].accepted);
    if (requests[id].status != ST_SHARED && requests[id].status != ST_OWNED) begin
      fail($sformatf("latency lookup at slice %0d did not hit (%s)", slice, status_name(requests[id].status)));
    end
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic final_checks();
    drain(8000);

    // every victim got exactly its sharers' snoops
    foreach (victims[vid]) begin
      if (victims[vid].dropped) continue;
      if (!victims[vid].resolved) begin
        fail($sformatf("victim line %010h never resolved", victims[vid].line));
      end else if (victims[vid].snooped != victims[vid].expected) begin
        fail($sformatf("victim line %010h (bitag %03h) snooped %04h, sharers were %04h",
                       victims[vid].line, victims[vid].bitag, victims[vid].snooped, victims[vid].expected));
      end
    end

    // every RETRY met an eviction of its line or a concurrent request
    foreach (retry_list[i]) begin
      request_t r;
      bit       explained;
      r         = requests[retry_list[i]];
      explained = r.concurrent;
      if (victim_history.exists(r.line)) begin
        int history [$];
        history = victim_history[r.line];
        foreach (history[k]) begin
          victim_t v;
          v = victims[history[k]];
          if (v.first_snoop <= r.answered + retry_window &&
              (v.live || r.accepted <= v.freed + RETRY_SLACK)) explained = 1'b1;
        end
      end
      if (!explained) fail($sformatf("%s answered RETRY with its line neither evicted nor contended", request_text(retry_list[i])));
    end

    // the hosts' lines are all tracked
    foreach (holdings[line]) begin
      if ((holdings[line] & ~dir_get(line).sharers) != 16'd0) begin
        fail($sformatf("hosts %04h hold line %010h but the directory has %s",
                       holdings[line], line, entry_text(dir_get(line))));
      end
    end

    // sample of held lines looked up again
    begin
      int count;
      count = 0;
      foreach (holdings[line]) begin
        if (count < 12 && holdings[line] != 16'd0 && !poisoned_line.exists(line)) begin
          void'(send(random_below(4), line, OP_LOOKUP, 4'd0));
          count++;
        end
      end
      drain(2000);
    end

    ring_checks_finish();

    // valid entries and stale completions counted by the slices the run used
    for (int slice = 0; slice < 8; slice++) begin
      bit [31:0] value;
      if (!watch_slices[slice]) continue;
      if (!poisoned_slice[slice]) begin
        ring_read(4'(slice), REG_VALID, value);
        if (value[11:0] != 12'(present[slice].size()) || value[31:12] != 20'd0) begin
          fail($sformatf("slice %0d VALID reads %0d, the model holds %0d", slice, value, present[slice].size()));
        end
      end
      ring_expect(4'(slice), REG_STALE_CMP, 32'(exp_stale[slice]));
      ring_expect(4'(slice), REG_EVICTIONS, 32'(exp_evictions(slice)));
    end
  endtask

  // EVICTIONS read through the ring while victims are still being taken. A
  // victim is counted when the slice writes it into its buffer, before its
  // first snoop, so the read finds at least the victims snooped before it
  // started and at most those snooped by its reply and the 16 that the
  // buffer may hold unsnooped.
  task automatic evictions_bounded(int slice, string when);
    bit [31:0] value;
    int        low;
    low = exp_evictions(slice);
    ring_read(4'(slice), REG_EVICTIONS, value);
    note($sformatf("slice %0d EVICTIONS reads %0d %s: %0d victims snooped before the read, %0d by its reply",
                   slice, value, when, low, exp_evictions(slice)));
    if (value < low || value > exp_evictions(slice) + 16) begin
      fail($sformatf("slice %0d EVICTIONS reads %0d %s: %0d victims snooped before the read, %0d by its reply",
                     slice, value, when, low, exp_evictions(slice)));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Slice 7 filled to 90% and then driven with 25% inserts, 25% releases and
  // 50% lookups and updates from all four ports; the other slices see light
  // traffic so that every slice and port toggles for the power run.
  task automatic test_workload();
    int target;
    int served;
    target          = (SLICE_ENTRIES * 9 + 9) / 10;
    heavy_slice     = 7;
    watch_slices    = 8'h88;
    queue_register_sweep(4, 7);
    snoop_delay_min = 64;
    snoop_delay_max = 64;
    set_slices(1, heavy_slice, 72);
    traffic_depth   = 3;

    // fill
    set_mix(100, 0, 0, 0, 0, 0, 0);
    traffic_on      = 1'b1;
    ring_background = 1'b1;
    for (int count = 0; count < 40000 && present[heavy_slice].size() < target; count++) idle(1);
    traffic_on = 1'b0;
    ring_background_stop();
    if (present[heavy_slice].size() < target) begin
      fail($sformatf("slice %0d filled to only %0d entries", heavy_slice, present[heavy_slice].size()));
    end
    note($sformatf("slice %0d holds %0d entries, %0d victims so far", heavy_slice,
                   present[heavy_slice].size(), victims_per_slice[heavy_slice]));

    // steady mix
    set_mix(25, 25, 30, 10, 10, 0, 0);
    traffic_on = 1'b1;
    idle(400);
    window_ids.delete();
    window_start = cycle + 1;
    window_open  = 1'b1;
    idle(2000);
    window_open = 1'b0;
    window_end  = cycle + 1;
    traffic_on  = 1'b0;

    // EVICTIONS of the farthest slice through the whole ring: while its
    // last victims are taken, exactly once quiet, and cleared by a write
    evictions_bounded(heavy_slice, "as the traffic stops");
    drain(6000);
    ring_expect(4'(heavy_slice), REG_EVICTIONS, 32'(exp_evictions(heavy_slice)));
    note($sformatf("slice %0d EVICTIONS reads %0d once quiet", heavy_slice, exp_evictions(heavy_slice)));
    if (exp_evictions(heavy_slice) != victims_per_slice[heavy_slice]) fail("bench: EVICTIONS base moved in the workload");
    ring_write_expect(4'(heavy_slice), REG_EVICTIONS, 32'h0000_0100, RING_OK, 32'd0, 1'b1);
    evictions_base[heavy_slice] = victims_per_slice[heavy_slice];
    ring_expect(4'(heavy_slice), REG_EVICTIONS, 32'd0);

    served = 0;
    foreach (window_ids[i]) begin
      if (requests[window_ids[i]].done && requests[window_ids[i]].status != ST_RETRY) served++;
    end
    $display("FIGURE slice_throughput %0.3f", real'(served) / real'(window_end - window_start));
    note($sformatf("window %0d cycles: %0d requests taken by slice %0d, %0d answered other than RETRY, %0d entries at the end",
                   window_end - window_start, window_ids.size(), heavy_slice, served, present[heavy_slice].size()));
    if (victims_per_slice[heavy_slice] == 0) fail("the workload evicted nothing at the heavy slice");
  endtask

  // ==========================================================================
  // Test: routing and latency
  // ==========================================================================

  task automatic test_routing();
    int latency [8][4];
    int pair_worst [4];
    int ids [4];
    watch_slices = 8'h65;
    queue_register_sweep(0, 3);

    // every slice from every port, no contention
    for (int slice = 0; slice < 8; slice++) begin
      if (!latency_line_set[slice]) begin
        insert_line(slice % 4, slice, 4'(slice), latency_line[slice]);
        latency_line_set[slice] = 1'b1;
      end
    end
    idle(16);
    for (int pair = 0; pair < 4; pair++) pair_worst[pair] = 0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int port = 0; port < 4; port++) begin
        latency_lookup(port, slice, latency[slice][port]);
        if (latency[slice][port] > pair_worst[slice / 2]) pair_worst[slice / 2] = latency[slice][port];
        if (latency[slice][port] > 12) fail($sformatf("slice %0d port %0d took %0d cycles", slice, port, latency[slice][port]));
        idle(4);
      end
    end
    note($sformatf("lookup latency by pair, south to north: %0d %0d %0d %0d",
                   pair_worst[0], pair_worst[1], pair_worst[2], pair_worst[3]));
    for (int pair = 0; pair < 3; pair++) begin
      if (pair_worst[pair] > pair_worst[3]) fail($sformatf("pair %0d slower than the north pair", pair));
    end

    // four ports at once, to one slice and then to four slices
    for (int slice = 0; slice < 8; slice++) begin
      for (int port = 0; port < 4; port++) ids[port] = send(port, latency_line[slice], OP_LOOKUP, 4'(port));
      for (int port = 0; port < 4; port++) wait_request(ids[port], 200);
      for (int port = 0; port < 4; port++) ids[port] = send(port, latency_line[(slice + 2 * port) % 8], OP_LOOKUP, 4'(port));
      for (int port = 0; port < 4; port++) wait_request(ids[port], 200);
    end

    // reserved opcodes on every port
    for (int port = 0; port < 4; port++) begin
      for (int op = 5; op < 8; op++) begin
        ids[0] = send(port, latency_line[(port + op) % 8], 3'(op), 4'(op));
        wait_request(ids[0], 200);
      end
    end

    // back-to-back requests to one line from one port
    for (int slice = 0; slice < 8; slice += 2) begin
      bit [39:0] line;
      int        port;
      int        last;
      port = (slice / 2) % 4;
      line = fresh_line(slice);
      void'(send(port, line, OP_READ_SHARED, 4'd1));
      void'(send(port, line, OP_READ_SHARED, 4'd2));
      void'(send(port, line, OP_READ_OWN, 4'd3));
      void'(send(port, line, OP_LOOKUP, 4'd0));
      void'(send(port, line, OP_RELEASE, 4'd3));
      void'(send(port, line, OP_LOOKUP, 4'd0));
      void'(send(port, line, OP_READ_SHARED, 4'd4));
      void'(send(port, line, OP_READ_SHARED, 4'd5));
      void'(send(port, line, OP_INVALIDATE, 4'd0));
      last = send(port, line, OP_LOOKUP, 4'd0);
      wait_request(last, 400);
    end
    wait_all_answered(400);

    // one line from all four ports in the same cycle
    concurrent_group(2, 4'd0, 4'd5);
    concurrent_group(5, 4'd8, 4'd12);

    // snoops to every host from every slice
    snoop_delay_min = 1;
    snoop_delay_max = 60;
    for (int slice = 0; slice < 8; slice++) begin
      new_cluster(slice);
      cluster_share[slice] = 100;
    end
    set_slices(1, -1, 0);
    set_mix(40, 10, 20, 25, 5, 0, 0);
    traffic_on      = 1'b1;
    ring_background = 1'b1;
    for (int count = 0; count < 4000 && !(snooped_hosts == 16'hFFFF && victim_slices == 8'hFF && count > 1500); count++) idle(1);
    traffic_on = 1'b0;

    // light random traffic elsewhere
    for (int slice = 0; slice < 8; slice++) cluster_share[slice] = 5;
    set_mix(25, 20, 25, 15, 8, 4, 1);
    traffic_on = 1'b1;
    idle(1000);
    traffic_on = 1'b0;
    ring_background_stop();
    drain(6000);
    if (snooped_hosts != 16'hFFFF) fail($sformatf("only hosts %04h were snooped", snooped_hosts));
    if (victim_slices != 8'hFF) fail($sformatf("only slices %02h evicted", victim_slices));
    if (completion_ports_used != 4'hF) fail("completions did not use every port");
  endtask

  // READ_SHARED from four hosts on four ports in one cycle to a present line.
  task automatic concurrent_group(int slice, bit [3:0] owner, bit [3:0] first_host);
    bit [39:0] line;
    int        gid;
    insert_line(0, slice, owner, line);
    gid = group_total++;
    groups[gid] = '{line: line, base: dir_get(line), pending: 4};
    for (int port = 0; port < 4; port++) begin
      int id;
      id = send(port, line, OP_READ_SHARED, first_host + 4'(port));
      requests[id].group = gid;
      group_members[gid].push_back(id);
    end
    wait_all_answered(400);
    if (groups.exists(gid) && groups[gid].pending != 0) fail("concurrent group never completed");
    void'(send(1, line, OP_LOOKUP, 4'd0));
    wait_all_answered(200);
  endtask

  // ==========================================================================
  // Test: core reset in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    bit [39:0] pending_line [4];
    int        pending_id [4];
    bit [1:0]  status;
    bit [1:0]  lost_status;
    bit [31:0] value;
    bit        replied;
    bit        lost_replied;
    int        waited;
    int        messages_before;

    // a register that the reset must restore
    watch_slices = 8'h44;
    set_walk(3, 1, 1, 10);
    messages_before = ring_messages_done;

    // traffic with evictions and completions held back
    new_cluster(2);
    new_cluster(6);
    cluster_share[2] = 60;
    cluster_share[6] = 60;
    snoop_delay_min  = 150;
    snoop_delay_max  = 250;
    set_slices(2, -1, 0);
    slice_weight[2]  = 6;
    slice_weight[6]  = 6;
    set_mix(40, 10, 20, 25, 5, 0, 0);
    traffic_on = 1'b1;
    for (int count = 0; count < 6000; count++) begin
      int queued;
      queued = 0;
      for (int port = 0; port < 4; port++) queued += cmp_queue[port].size();
      if (queued >= 4 && count > 1500) break;
      idle(1);
    end
    begin
      int queued;
      queued = 0;
      for (int port = 0; port < 4; port++) queued += cmp_queue[port].size();
      if (queued == 0) fail("no snoop outstanding when the core reset came");
      note($sformatf("%0d completions outstanding, %0d requests in flight at the core reset", queued, in_flight));
    end

    // A ring read in flight when the reset comes, which the reset of the
    // ring loses (a reply byte after it fails the ring checks), then one
    // presented during the reset.
    fork
      begin
        ring_access(1'b0, 4'd6, REG_SEED0, 32'd0, lost_status, value, lost_replied);
        ring_access(1'b0, 4'd3, REG_WALK, 32'd0, status, value, replied);
      end
    join_none
    while (!(ring_state == RING_SEND && ring_index == 6)) @(negedge ring_clk);
    @(posedge ring_clk);
    traffic_on = 1'b0;
    core_reset_assert();

    // a request waits on every port through the reset
    for (int port = 0; port < 4; port++) begin
      pending_line[port] = fresh_line((port * 3 + 1) % 8);
      pending_id[port]   = send(port, pending_line[port], OP_READ_SHARED, 4'(port + 4));
    end

    // hold the reset until the second message has waited a while
    waited = 0;
    for (int count = 0; count < 80 && waited < 8; count++) begin
      ring_idle(1);
      if (ring_state == RING_SEND && ring_bytes[1] == REG_WALK) begin
        if (ring_index != 0) fail("ring message went in while the core was in reset");
        waited++;
      end
    end
    if (waited == 0) note("first ring access still open at the end of the core reset");
    idle(random_below(20));
    core_reset_release();
    while (ring_state != RING_IDLE || !(ring_bytes[1] == REG_WALK && ring_messages_done >= messages_before + 2)) @(negedge ring_clk);
    if (!replied || status != RING_OK) begin
      fail($sformatf("first ring read after core reset replied %s", replied ? ring_status_name(status) : "nothing"));
    end else if (value != walk_reset_value()) begin
      fail($sformatf("WALK after core reset reads %08h, expected %08h", value, walk_reset_value()));
    end
    if (waited > 0 && ring_first_taken != ring_ready_rise) begin
      fail($sformatf("ring message waiting in reset taken at ring cycle %0d, ring_in_ready rose at %0d",
                     ring_first_taken, ring_ready_rise));
    end

    // the waiting requests go on the first cycle of req_ready
    wait_core_ready();
    note($sformatf("req_ready rose %0d cycles after the core reset, cmp_ready within %0d",
                   first_ready_cycle[0] - core_release_cycle, cmp_ready_delay_max));
    for (int port = 0; port < 4; port++) begin
      wait_request(pending_id[port], 400);
      if (first_accept_cycle[port] != first_ready_cycle[port]) begin
        fail($sformatf("port %0d took its first request at %0d, req_ready rose at %0d", port,
                       first_accept_cycle[port], first_ready_cycle[port]));
      end
    end

    // directory empty apart from those inserts
    for (int slice = 0; slice < 8; slice++) begin
      bit [31:0] valid;
      if (!(slice == 2 || slice == 6 || slice == 1 || slice == 7)) continue;
      ring_read(4'(slice), REG_VALID, valid);
      if (valid != 32'(present[slice].size())) begin
        fail($sformatf("slice %0d holds %0d entries after core reset, expected %0d", slice, valid, present[slice].size()));
      end
    end

    // a completion of a snoop from before the reset is stale
    stale_after_reset();

    measure_far_latency();

    // traffic again
    cluster_share[2] = 60;
    cluster_share[6] = 60;
    snoop_delay_min  = 10;
    snoop_delay_max  = 80;
    traffic_on = 1'b1;
    idle(1200);
    traffic_on = 1'b0;
  endtask

  // The agent must drop it; the bench sends one anyway and expects the slice
  // to count it and change nothing.
  task automatic stale_after_reset();
    bit [39:0] lines [$];
    int        slice;
    bit [31:0] valid_before;
    bit [31:0] valid_after;
    if (!old_completion_valid) begin
      fail("bench: no completion was pending at the core reset");
      return;
    end
    slice = old_completion.data[17:15];
    ring_read(4'(slice), REG_VALID, valid_before);
    old_completion.victim = -1;
    old_completion.due    = cycle;
    cmp_queue[random_below(4)].push_back(old_completion);
    old_completion_valid  = 1'b0;
    idle(40);
    ring_expect(4'(slice), REG_STALE_CMP, 32'(exp_stale[slice]));
    if (exp_stale[slice] != 1) fail("bench: stale completion not taken");
    ring_read(4'(slice), REG_VALID, valid_after);
    if (valid_after != valid_before) fail($sformatf("stale completion changed slice %0d VALID from %0d to %0d",
                                                    slice, valid_before, valid_after));
    lines = present[slice];
    foreach (lines[i]) void'(send(i % 4, lines[i], OP_LOOKUP, 4'd0));
    wait_all_answered(400);
  endtask

  // ==========================================================================
  // Test: register ring, ring reset in mid-traffic
  // ==========================================================================

  task automatic test_ring();
    bit [27:0] seed_value;
    bit [31:0] walk_value;
    bit [39:0] line;
    bit [1:0]  status;
    bit [31:0] value;
    bit        replied;
    int        id;
    int        requests_before;
    int        messages_before;
    watch_slices = 8'h8B;

    // seeds are written only while the slice is empty
    for (int way = 0; way < 4; way += 3) begin
      ring_write_expect(4'd0, REG_SEED0 + 8'(way), 32'hFFFF_FFFF, RING_OK, 32'h0FFF_FFFF, 1'b1);
      ring_write_expect(4'd0, REG_SEED0 + 8'(way), {4'hF, RESET_SEED[way]}, RING_OK, {4'h0, RESET_SEED[way]}, 1'b1);
    end

    // values that the ring reset must leave alone
    seed_value = 28'h1234567 ^ 28'(run_seed);
    ring_write_expect(4'd4, REG_SEED0 + 8'd1, {4'h0, seed_value}, RING_OK, {4'h0, seed_value}, 1'b1);
    seeds[4][1] = seed_value;
    walk_value = (32'd3 << 12) | (32'd1 << 8) | 32'(n_cand - 1);
    ring_write_expect(4'd2, REG_WALK, walk_value, RING_OK, walk_value, 1'b1);
    queue_completion(0, {3'd1, 4'd3, 5'd7}, 4'd2, 0, -1);

    // no such station or register, checked while host traffic runs
    for (int station = 9; station < 16; station++) begin
      queue_ring_check(station == 12, 4'(station), 8'h00, 32'h55, RING_NO_TARGET, 0, 0);
    end
    queue_ring_check(0, 4'd2, 8'h06, 0, RING_NO_TARGET, 0, 0);
    queue_ring_check(1, 4'd7, REG_EVICTIONS, 32'h55, RING_OK, 0, 1);
    queue_ring_check(0, 4'd7, 8'h0E, 0, RING_NO_TARGET, 0, 0);
    queue_ring_check(0, 4'd5, 8'hFF, 0, RING_NO_TARGET, 0, 0);
    queue_ring_check(0, STATION_TOP, 8'h01, 0, RING_NO_TARGET, 0, 0);
    queue_ring_check(1, STATION_TOP, 8'h80, 32'h55, RING_NO_TARGET, 0, 0);
    queue_ring_check(0, 4'd1, REG_STALE_CMP, 0, RING_OK, 1, 1);

    new_cluster(1);
    new_cluster(5);
    cluster_share[1] = 50;
    cluster_share[5] = 50;
    snoop_delay_min  = 10;
    snoop_delay_max  = 60;
    set_slices(1, -1, 0);
    set_mix(30, 15, 25, 20, 8, 2, 0);
    traffic_on      = 1'b1;
    ring_background = 1'b1;
    for (int count = 0; count < 6000 && (ring_checks.size() > 0 || ring_busy); count++) idle(1);
    ring_background_stop();

    // a message cut by the ring reset gets no reply
    fork
      ring_access(1'b0, 4'd0, REG_VALID, 32'd0, status, value, replied);
    join_none
    while (!(ring_state == RING_SEND && ring_index >= 3)) @(negedge ring_clk);
    requests_before = request_total;
    ring_reset_pulse(RESET_HOLD);
    while (ring_state != RING_IDLE) @(negedge ring_clk);
    if (replied) fail("a ring message cut by the ring reset got a reply");

    // the first message after the reset goes in on the first ready cycle
    ring_expect(4'd4, REG_SEED0 + 8'd1, {4'h0, seed_value});
    if (ring_first_taken != ring_ready_rise) begin
      fail($sformatf("first ring byte after ring reset taken at %0d, ready rose at %0d", ring_first_taken, ring_ready_rise));
    end
    ring_expect(4'd2, REG_WALK, walk_value);
    ring_expect(4'd1, REG_STALE_CMP, 32'd1);
    if (request_total == requests_before) fail("host traffic stopped during the ring reset");

    // a ring reset in the middle of a reply
    fork
      ring_access(1'b0, 4'd7, REG_SEED0, 32'd0, status, value, replied);
    join_none
    while (!(ring_state == RING_WAIT && ring_reply_count >= 2)) @(negedge ring_clk);
    ring_reset_pulse(RESET_HOLD);
    while (ring_state != RING_IDLE) @(negedge ring_clk);
    if (replied) fail("a ring reply cut by the ring reset was completed");
    ring_expect(STATION_TOP, REG_ID, {TOP_ID, 8'(n_cand)});
    traffic_on = 1'b0;
    drain(4000);

    // seed write while entries are valid
    for (int count = 0; count < 3; count++) insert_line(count, 3, 4'(count + 1), line);
    ring_write_expect(4'd3, REG_SEED0 + 8'd2, 32'h0111_1111, RING_REJECTED, {4'h0, RESET_SEED[2]}, 1'b1);
    ring_expect(4'd3, REG_REJECTED, 32'd1);
    ring_write_expect(4'd3, REG_SEED0, 32'h0222_2222, RING_REJECTED, {4'h0, RESET_SEED[0]}, 1'b1);
    ring_write_expect(4'd3, REG_REJECTED, 32'hFFFF_FFFF, RING_OK, 32'd0, 1'b1);

    // one flipped bit at the far slice: sharer bit 3 of the entry sits at word bit 22
    ecc_single(7);

    // two flipped bits make the entry unusable
    ring_write_expect(4'd7, REG_INJECT, 32'h0000_6856, RING_OK, 32'h0000_6856, 1'b1);
    line = fresh_line(7);
    id   = send(2, line, OP_READ_SHARED, 4'd5);
    wait_request(id, 200);
    ring_read(4'd7, REG_INJECT, value);
    if (value[14] || value[6]) fail($sformatf("INJECT enables still set after a write: %08h", value));
    poisoned_line[line] = 1'b1;
    poisoned_slice[7]   = 1'b1;
    id = send(3, line, OP_LOOKUP, 4'd0);
    wait_request(id, 200);
    ring_read(4'd7, REG_ECC_UNCORR, value);
    if (value == 32'd0) fail("ECC_UNCORR did not count the double error");

    // core reset clears the directory and every register; a ring read
    // presented during it waits for ring_in_ready
    messages_before = ring_messages_done;
    idle(10);
    core_reset_assert();
    ring_idle(RING_CORE_GRACE + 1);
    fork
      ring_access(1'b0, 4'd7, REG_INJECT, 32'd0, status, value, replied);
    join_none
    ring_idle(10);
    if (!(ring_state == RING_SEND && ring_index == 0)) fail("ring message went in while the core was in reset");
    core_reset_release();
    while (ring_state != RING_IDLE || ring_messages_done < messages_before + 1) @(negedge ring_clk);
    if (!replied || status != RING_OK || value != 32'd0) begin
      fail($sformatf("ring read held through core reset replied %s %08h", replied ? ring_status_name(status) : "nothing", value));
    end
    if (ring_first_taken != ring_ready_rise) begin
      fail($sformatf("ring message waiting in reset taken at ring cycle %0d, ring_in_ready rose at %0d",
                     ring_first_taken, ring_ready_rise));
    end
    wait_core_ready();
    ring_expect(4'd7, REG_ECC_UNCORR, 32'd0);
    ring_expect(4'd7, REG_EVICTIONS, 32'd0);
    ring_expect(4'd3, REG_REJECTED, 32'd0);
    ring_expect(4'd2, REG_WALK, walk_reset_value());
    ring_expect(4'd4, REG_SEED0 + 8'd1, {4'h0, RESET_SEED[1]});
    measure_far_latency();
  endtask

  task automatic ecc_single(int slice);
    bit [39:0] line;
    bit [31:0] value;
    int        id;
    ring_write_expect(4'(slice), REG_INJECT, 32'h0000_0056, RING_OK, 32'h0000_0056, 1'b1);
    line = fresh_line(slice);
    id   = send(1, line, OP_READ_SHARED, 4'd3);
    wait_request(id, 200);
    ring_read(4'(slice), REG_INJECT, value);
    if (value[6]) fail($sformatf("INJECT enable still set after a write: %08h", value));
    id = send(0, line, OP_LOOKUP, 4'd0);
    wait_request(id, 200);
    ring_read(4'(slice), REG_ECC_CORR, value);
    if (value == 32'd0) fail("ECC_CORR did not count the single error");
    ring_expect(4'(slice), REG_ECC_UNCORR, 32'd0);

    // an update writes the entry back corrected
    id = send(2, line, OP_READ_SHARED, 4'd9);
    wait_request(id, 200);
    ring_write_expect(4'(slice), REG_ECC_CORR, 32'd1, RING_OK, 32'd0, 1'b1);
    for (int count = 0; count < 2; count++) begin
      id = send(count, line, OP_LOOKUP, 4'd0);
      wait_request(id, 200);
    end
    ring_expect(4'(slice), REG_ECC_CORR, 32'd0);
  endtask

  // ==========================================================================
  // Tests: one reset alone at power-on
  // ==========================================================================

  // A request on every port, sent during a core reset, must be taken on the
  // first cycle of req_ready after it.
  task automatic send_waiting(output int waiting [4]);
    for (int port = 0; port < 4; port++) begin
      waiting[port] = send(port, fresh_line((port * 5 + 2) % 8), OP_READ_SHARED, 4'(port + 8));
    end
  endtask

  task automatic check_waiting(input int waiting [4]);
    wait_core_ready();
    for (int port = 0; port < 4; port++) begin
      wait_request(waiting[port], 400);
      if (first_accept_cycle[port] != first_ready_cycle[port]) begin
        fail($sformatf("port %0d took its first request at %0d, req_ready rose at %0d", port,
                       first_accept_cycle[port], first_ready_cycle[port]));
      end
    end
  endtask

  // The ring pin is high from time 0 and the core reset alone brings up both
  // domains, since it resets the ring. A ring read of the far slice and a
  // request on every port wait through the reset and go in on the first
  // ready cycle.
  task automatic power_on_core_alone();
    bit [1:0]  status;
    bit [31:0] value;
    bit        replied;
    int        waiting [4];
    send_waiting(waiting);
    fork
      ring_access(1'b0, 4'd7, REG_WALK, 32'd0, status, value, replied);
    join_none
    ring_idle(10);
    if (!(ring_state == RING_SEND && ring_index == 0)) fail("ring message went in while the core was in reset");
    core_reset_release();
    check_waiting(waiting);
    while (ring_state != RING_IDLE || ring_messages_done == 0) @(negedge ring_clk);
    // CAND_LIMIT resets to N_CAND, which the ID read gives later
    if (!replied || status != RING_OK || (value & ~32'h1F) != 32'h0000_2200) begin
      fail($sformatf("ring read waiting through the power-on core reset replied %s %08h",
                     replied ? ring_status_name(status) : "nothing", value));
    end
    if (ring_first_taken != ring_ready_rise) begin
      fail($sformatf("ring message waiting in reset taken at ring cycle %0d, ring_in_ready rose at %0d",
                     ring_first_taken, ring_ready_rise));
    end
  endtask

  // The core pin is high from time 0, so the core runs unreset and its ports
  // are not judged. The ring comes up on its own reset: the top's register
  // answers, and messages to stations 9, 12 and 15 pass all eight slices and
  // come back NO_TARGET. No message goes to a slice before the core reset,
  // which follows with a ring read of a slice and a request on every port
  // waiting through it.
  task automatic power_on_ring_alone();
    bit [1:0]  status;
    bit [31:0] value;
    bit        replied;
    int        messages_before;
    int        waiting [4];
    ring_reset_release();
    wait_ring_ready();
    ring_read(STATION_TOP, REG_ID, value);
    if (value[31:8] != TOP_ID) fail($sformatf("top ID reads %06h before any core reset", value[31:8]));
    ring_expect_status(1'b1, STATION_TOP, REG_ID, RING_REJECTED);
    for (int station = 9; station < 16; station += 3) begin
      ring_expect_status(station == 12, 4'(station), REG_WALK, RING_NO_TARGET);
    end

    messages_before = ring_messages_done;
    idle(random_below(40));
    core_reset_assert();
    send_waiting(waiting);
    ring_idle(RING_CORE_GRACE + 1);
    fork
      ring_access(1'b0, 4'd2, REG_SEED0 + 8'd3, 32'd0, status, value, replied);
    join_none
    ring_idle(RESET_HOLD);
    if (!(ring_state == RING_SEND && ring_index == 0)) fail("ring message went in while the core was in reset");
    core_reset_release();
    check_waiting(waiting);
    while (ring_state != RING_IDLE || ring_messages_done < messages_before + 1) @(negedge ring_clk);
    if (!replied || status != RING_OK || value != {4'h0, RESET_SEED[3]}) begin
      fail($sformatf("ring read waiting through the core reset replied %s %08h",
                     replied ? ring_status_name(status) : "nothing", value));
    end
    if (ring_first_taken != ring_ready_rise) begin
      fail($sformatf("ring message waiting in reset taken at ring cycle %0d, ring_in_ready rose at %0d",
                     ring_first_taken, ring_ready_rise));
    end
  endtask

  // After either power-on: host traffic to every slice, with the register
  // reset values and write masks of two slices checked alongside it.
  task automatic test_single_reset();
    bit [31:0] value;
    ring_read(4'd7, REG_WALK, value);
    if (value != walk_reset_value()) fail($sformatf("slice 7 WALK reads %08h after power-on", value));
    queue_register_sweep(test_name == "core_alone" ? 2 : 4, test_name == "core_alone" ? 3 : 5);
    snoop_delay_min = 20;
    snoop_delay_max = 90;
    set_slices(1, -1, 0);
    set_mix(35, 15, 25, 15, 8, 2, 0);
    traffic_on      = 1'b1;
    ring_background = 1'b1;
    for (int count = 0; count < 8000 && (ring_checks.size() > 0 || ring_busy); count++) idle(1);
    ring_background_stop();
    idle(400);
    traffic_on = 1'b0;
  endtask

  // ==========================================================================
  // Test: back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    retry_window = 20000;
    watch_slices = 8'h12;

    // long random stretches of ready low on every output channel
    new_cluster(1);
    new_cluster(4);
    cluster_share[1] = 80;
    cluster_share[4] = 80;
    snoop_delay_min  = 20;
    snoop_delay_max  = 120;
    inject_wrong_host = 2;
    inject_duplicate  = 2;
    inject_generation = 2;
    set_slices(1, -1, 0);
    slice_weight[1]   = 4;
    slice_weight[4]   = 4;
    set_mix(30, 15, 20, 25, 8, 2, 0);
    ready_random  = 1'b1;
    ready_low_max = 400;
    traffic_on = 1'b1;
    idle(2500);
    ready_random = 1'b0;

    // every response channel stopped: the ingress queues fill
    for (int port = 0; port < 4; port++) begin
      rsp_hold[port]       = 1'b1;
      full_queue_max[port] = 0;
    end
    idle(400);
    for (int port = 0; port < 4; port++) begin
      rsp_hold[port] = 1'b0;
      if (full_queue_max[port] < 50) fail($sformatf("port %0d never saw a full ingress queue", port));
    end
    idle(300);
    drain(8000);
    if (inject_wrong_host != 0 || inject_duplicate != 0 || inject_generation != 0) fail("bench: stale completions not all sent");

    victim_buffer_full(4);
    shared_by_all(1);
  endtask

  // With snoops stopped, the victim buffer fills and the next evicting insert
  // waits, while other requests to the slice keep flowing.
  task automatic victim_buffer_full(int slice);
    bit [39:0] others [4];
    bit [39:0] line;
    int        waiting;
    int        inserted;
    int        victims_before;
    for (int count = 0; count < 4; count++) insert_line(3, slice, 4'(count), others[count]);
    new_cluster(slice);
    snoop_delay_min = 5;
    snoop_delay_max = 30;
    for (int port = 0; port < 4; port++) snp_hold[port] = 1'b1;
    victims_before = victims_per_slice[slice];
    waiting  = -1;
    inserted = 0;
    for (int count = 0; count < 80 && waiting < 0; count++) begin
      int id;
      if (!cluster_line(slice, 1'b0, 9'd0, line)) break;
      id = send(2, line, OP_READ_SHARED, 4'(random_below(16)));
      for (int wait_cycles = 0; wait_cycles < 150 && !requests[id].done; wait_cycles++) idle(1);
      if (!requests[id].done) waiting = id;
      else inserted++;
    end
    if (waiting < 0) begin
      fail("no insert waited with the snoops stopped");
    end else begin
      for (int count = 0; count < 4; count++) begin
        int id;
        id = send(3, others[count], count % 2 ? OP_LOOKUP : OP_READ_SHARED, 4'(count + 8));
        wait_request(id, 200);
      end
      if (requests[waiting].done) fail("the waiting insert finished with the snoops still stopped");
      note($sformatf("insert waited after %0d cluster inserts", inserted));
    end
    for (int port = 0; port < 4; port++) snp_hold[port] = 1'b0;
    if (waiting >= 0) wait_request(waiting, 2000);
    drain(4000);
    if (waiting >= 0 && victims_per_slice[slice] - victims_before < 17) begin
      fail($sformatf("an insert waited with only %0d victims at slice %0d", victims_per_slice[slice] - victims_before - 1, slice));
    end
  endtask

  // A line held by all 16 hosts, then evicted: 16 snoops on four ports.
  task automatic shared_by_all(int slice);
    bit [39:0] line;
    bit [39:0] filler;
    int        vid;
    int        id;
    set_walk(slice, 0, 2, n_cand);
    new_cluster(slice);
    if (!cluster_line(slice, 1'b0, 9'd0, line)) return;
    id = send(0, line, OP_READ_SHARED, 4'd0);
    wait_request(id, 200);
    for (int wave = 0; wave < 4; wave++) begin
      int gid;
      gid = group_total++;
      groups[gid] = '{line: line, base: dir_get(line), pending: wave == 0 ? 3 : 4};
      for (int port = 0; port < 4; port++) begin
        if (wave == 0 && port == 0) continue;
        id = send(port, line, OP_READ_SHARED, 4'(wave * 4 + port));
        requests[id].group = gid;
        group_members[gid].push_back(id);
      end
      wait_all_answered(400);
    end
    id = send(2, line, OP_LOOKUP, 4'd0);
    wait_request(id, 200);
    if (requests[id].sharers != 16'hFFFF) fail("line not shared by all 16 hosts");

    // age the line by two ticks, then fill the cluster around it
    idle(600);
    snoop_delay_min = 5;
    snoop_delay_max = 40;
    for (int count = 0; count < 40 && !victim_of_line.exists(line) && !victim_history.exists(line); count++) begin
      if (!cluster_line(slice, 1'b0, 9'd0, filler)) break;
      id = send(1 + count % 3, filler, OP_READ_SHARED, 4'(random_below(16)));
      wait_request(id, 300);
    end
    drain(3000);
    if (!victim_history.exists(line)) begin
      fail("the line shared by all hosts was never evicted");
    end else begin
      vid = victim_history[line][0];
      if (victims[vid].snooped != 16'hFFFF) fail($sformatf("line shared by all hosts snooped %04h", victims[vid].snooped));
    end
    set_walk(slice, 2, 2, n_cand);
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  // Every slice evicts from its cluster while the mix, the walk limits, the
  // snoop delays and the ready patterns vary.
  task automatic test_random();
    watch_slices = 8'(8'h01 << random_below(8)) | 8'(8'h01 << random_below(8)) | 8'h18;
    for (int slice = 0; slice < 8; slice++) begin
      new_cluster(slice);
      cluster_share[slice] = random_between(10, 60);
      slice_weight[slice]  = random_between(1, 4);
      queue_ring_check(1, 4'(slice), REG_WALK, (32'd2 << 12) | (32'(random_below(3)) << 8) | 32'(random_below(n_cand + 1)),
                       RING_OK, 0, 0);
    end
    snoop_delay_min   = 1;
    snoop_delay_max   = 150;
    inject_wrong_host = 1;
    inject_duplicate  = 1;
    inject_generation = 1;
    set_mix(25, 20, 25, 15, 8, 4, 1);
    ready_random       = 1'b1;
    ready_low_max      = 60;
    retry_window    = 2000;
    traffic_depth   = 2;
    traffic_on      = 1'b1;
    ring_background = 1'b1;
    idle(2500);
    set_mix(35, 10, 20, 25, 10, 0, 0);
    traffic_depth = 1;
    idle(2500);
    traffic_on = 1'b0;
    ring_background_stop();
  endtask

  // ==========================================================================
  // Test: snoop overtakes grant
  // ==========================================================================

  task automatic test_overtake();
    watch_slices = 8'hA0;
    overtake_case(5, 4'd0);
    overtake_case(7, 4'd6);
  endtask

  // The response of an insert is held on its port while the line is evicted,
  // so its snoop arrives first. The agent completes the snoop at once, voids
  // the grant, sends the request again and must end up holding the line.
  task automatic overtake_case(int slice, bit [3:0] host);
    bit [39:0] line;
    bit [39:0] filler;
    int        port;
    int        first;
    int        id;
    port = host[1:0];
    set_walk(slice, 0, 2, n_cand);
    new_cluster(slice);
    snoop_delay_min = 0;
    snoop_delay_max = 1;
    if (!cluster_line(slice, 1'b0, 9'd0, line)) return;

    rsp_hold[port] = 1'b1;
    first = send(port, line, OP_READ_SHARED, host);
    requests[first].resend = 1'b1;
    idle(600);
    if (requests[first].done) fail("bench: the held response was taken");

    for (int count = 0; count < 40 && !requests[first].void_grant; count++) begin
      int other;
      other = (port + 1 + count % 3) % 4;
      if (!cluster_line(slice, 1'b0, 9'd0, filler)) break;
      id = send(other, filler, OP_READ_SHARED, host + 4'(1 + count % 15));
      wait_request(id, 300);
      idle(4);
    end
    if (!requests[first].void_grant) fail($sformatf("line %010h never evicted while its grant was held", line));
    if (requests[first].done) fail("the held response was delivered before the snoop");

    rsp_hold[port] = 1'b0;
    for (int count = 0; count < 3000 && !(holdings.exists(line) && holdings[line][host]); count++) idle(1);
    if (!(holdings.exists(line) && holdings[line][host])) fail("the agent never regained the line after the void grant");
    wait_all_answered(400);
    id = send((port + 1) % 4, line, OP_LOOKUP, 4'd0);
    wait_request(id, 200);
    if (!requests[id].sharers[host]) fail("directory lost the host after the overtaken grant");
    drain(3000);
    set_walk(slice, 2, 2, n_cand);
  endtask

  // ==========================================================================
  // Test: ageing, registers and error injection in every slice
  // ==========================================================================

  // Lines are placed without walks, in an order that fixes their slots. In a
  // cluster, line (way w, slot j) has its slots in ways 0 to w-1 on slots
  // already taken, so it takes slot j of way w, the first free one.
  localparam int AGE_TICK = 256;

  bit [3:0][6:0] placed_pattern [8][6];
  bit [39:0]     age_line       [8][2][16];
  longint        age_start      = 0;

  function automatic bit pattern_clear(int slice, bit [3:0][6:0] pattern, int cluster);
    bit [39:0] lines [$];
    for (int other = 0; other < 6; other++) begin
      if (other == cluster) continue;
      for (int way = 0; way < 4; way++) begin
        if (placed_pattern[slice][other][way] == pattern[way]) return 1'b0;
      end
    end
    lines = present[slice];
    foreach (lines[i]) begin
      for (int way = 0; way < 4; way++) begin
        if (way_index(seeds[slice][way], lines[i])[8:2] == pattern[way]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void choose_pattern(int slice, int cluster);
    bit [3:0][6:0] pattern;
    for (int attempt = 0; attempt < 64; attempt++) begin
      for (int way = 0; way < 4; way++) pattern[way] = random32()[6:0];
      if (pattern_clear(slice, pattern, cluster)) break;
    end
    if (!pattern_clear(slice, pattern, cluster)) fail($sformatf("bench: no clear cluster at slice %0d", slice));
    placed_pattern[slice][cluster] = pattern;
  endfunction

  // A free line of the cluster whose full index is given in the ways of pin.
  function automatic bit placed_line(int slice, bit [3:0][6:0] pattern, bit [3:0] pin, bit [3:0][1:0] slot,
                                     output bit [39:0] line);
    equations_t equations;
    bit [36:0]  solution;
    line = '0;
    equations_clear(equations);
    for (int way = 0; way < 4; way++) begin
      if (pin[way]) equations_add_index(equations, seeds[slice][way], 0, {pattern[way], slot[way]});
      else          equations_add_index(equations, seeds[slice][way], 2, {pattern[way], 2'b00});
    end
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (!equations_solve(equations, {random32()[4:0], random32()}, solution)) return 1'b0;
      line = {solution[27:0], solution[36:28], 3'(slice)};
      for (int way = 0; way < 4; way++) begin
        bit [8:0] index;
        index = way_index(seeds[slice][way], line);
        if (index[8:2] != pattern[way] || (pin[way] && index[1:0] != slot[way])) begin
          fail("bench: placement solver gave a line off its slots");
          return 1'b0;
        end
      end
      if (line_free(line)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Line for slot (way, slot) of a cluster, with its slots in the ways below
  // among slots 0 to last_below, which earlier lines have taken.
  function automatic bit line_for_slot(int slice, int cluster, int way, int slot, int last_below,
                                       output bit [39:0] line);
    bit [3:0][1:0] slots;
    line = '0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      for (int below = 0; below < 4; below++) slots[below] = 2'(random_below(last_below + 1));
      slots[way] = 2'(slot);
      if (placed_line(slice, placed_pattern[slice][cluster], 4'((1 << (way + 1)) - 1), slots, line)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lines for the first count slots of every way, in placement order. A
  // pattern whose equations have no solution is replaced.
  function automatic bit cluster_lines(int slice, int cluster, int count, output bit [39:0] lines [16]);
    for (int attempt = 0; attempt < 16; attempt++) begin
      bit solved;
      solved = 1'b1;
      choose_pattern(slice, cluster);
      for (int way = 0; way < 4 && solved; way++) begin
        for (int slot = 0; slot < count && solved; slot++) begin
          solved = line_for_slot(slice, cluster, way, slot, count - 1, lines[count * way + slot]);
          for (int earlier = 0; earlier < count * way + slot && solved; earlier++) begin
            if (lines[earlier] == lines[count * way + slot]) solved = 1'b0;
          end
        end
      end
      if (solved) return 1'b1;
    end
    fail($sformatf("bench: no placement for cluster %0d at slice %0d", cluster, slice));
    return 1'b0;
  endfunction

  task automatic wait_until(longint when);
    while (cycle < when) @(negedge core_clk);
  endtask

  function automatic longint age_time(int ticks);
    return age_start + longint'(ticks) * AGE_TICK;
  endfunction

  // Both ageing clusters of a slice, sixteen lines each, sent on the slice's
  // own port so that the slice takes them in order.
  function automatic void age_fill(int slice);
    for (int cluster = 0; cluster < 2; cluster++) begin
      bit [39:0] lines [16];
      if (!cluster_lines(slice, cluster, 4, lines)) return;
      for (int k = 0; k < 16; k++) begin
        age_line[slice][cluster][k] = lines[k];
        void'(send(slice % 4, lines[k], OP_READ_SHARED, 4'(random_below(16))));
      end
    end
  endfunction

  // Every line of the cluster but the one in way 0, slot 0 gains a sharer,
  // which stamps its age.
  task automatic age_touch(int cluster);
    for (int slice = 0; slice < 8; slice++) begin
      for (int k = 1; k < 16; k++) begin
        bit [39:0] line;
        line = age_line[slice][cluster][k];
        void'(send(slice % 4, line, OP_READ_SHARED, pick_sharer(~dir_get(line).sharers)));
      end
    end
    wait_all_answered(2000);
  endtask

  // An insert pinned to the old line's slot finds the cluster full. Its walk
  // must evict the old line, the only candidate at distance 128.
  task automatic age_evict(int cluster, string reason);
    for (int slice = 0; slice < 8; slice++) begin
      bit [39:0]     line;
      bit [3:0][1:0] slots;
      slots = '0;
      if (!placed_line(slice, placed_pattern[slice][cluster], 4'b0001, slots, line)) begin
        fail($sformatf("bench: no line pinned to the old slot at slice %0d", slice));
        continue;
      end
      void'(send((slice + 1) % 4, line, OP_READ_SHARED, 4'(random_below(16))));
    end
    wait_all_answered(3000);
    drain(3000);
    for (int slice = 0; slice < 8; slice++) begin
      int younger;
      younger = 0;
      for (int k = 1; k < 16; k++) younger += int'(victim_history.exists(age_line[slice][cluster][k]));
      if (!victim_history.exists(age_line[slice][cluster][0]) || younger > 0) begin
        fail($sformatf("slice %0d evicted %0d younger lines%s of cluster %0d, where %s", slice, younger,
                       victim_history.exists(age_line[slice][cluster][0]) ? "" : " and kept the oldest",
                       cluster, reason));
      end
    end
  endtask

  // An error injected into the first write of each of the eight banks,
  // through fields a and b in turn. The line is looked up and then updated,
  // which writes it back corrected, so two reads count.
  task automatic inject_banks(int slice);
    bit [39:0] lines [16];
    bit [31:0] armed;
    int        port;
    port  = slice % 4;
    armed = '0;
    if (!cluster_lines(slice, 2, 2, lines)) return;
    for (int k = 0; k < 8; k++) begin
      bit [5:0] position;
      int       id;
      position = 6'(random_below(64));
      armed    = k % 2 == 0 ? {17'd0, 1'b0, 6'(random32()), 2'b01, position}
                            : {17'd0, 1'b1, position, 2'b00, 6'(random32())};
      ring_write_expect(4'(slice), REG_INJECT, armed, RING_OK, armed, 1'b1);
      id = send(port, lines[k], OP_READ_SHARED, 4'(random_below(16)));
      wait_request(id, 200);
      id = send(port, lines[k], OP_LOOKUP, 4'd0);
      wait_request(id, 200);
      id = send(port, lines[k], OP_READ_SHARED, pick_sharer(~dir_get(lines[k]).sharers));
      wait_request(id, 200);
      exp_ecc_corr[slice] += 2;
    end
    ring_expect(4'(slice), REG_INJECT, armed & ~32'h0000_4040);
  endtask

  // Placed clusters with every slot taken but slot 3 of way 3. An insert
  // whose own four slots are taken, and one of whose first-level lines has
  // the free slot in way 3, must move that line there and evict nothing.
  // With CAND_LIMIT 0, or MOVE_LIMIT 0, the free slot is out of reach and it
  // must evict one of its first-level lines instead. Each case has a cluster
  // of its own.
  bit [39:0] walk_slot [8][3][16];

  // The first-level line in way w is read as further candidate 3w + 1 to
  // 3w + 3, its slot in way 3 last.
  function automatic bit reaches_free(int slice, bit [39:0] first, int way);
    return way_index(seeds[slice][3], first)[1:0] == 2'd3 && 3 * way + 3 <= n_cand;
  endfunction

  function automatic bit walk_reaches_free(int slice, int step, bit [39:0] line);
    for (int way = 0; way < 3; way++) begin
      if (reaches_free(slice, walk_slot[slice][step][4 * way + way_index(seeds[slice][way], line)[1:0]], way)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic walk_limits();
    for (int step = 0; step < 3; step++) begin
      for (int slice = 0; slice < 8; slice++) begin
        bit [39:0] lines [16];
        bit        reachable;
        reachable = 1'b0;
        for (int attempt = 0; attempt < 16 && !reachable; attempt++) begin
          if (!cluster_lines(slice, 3 + step, 4, lines)) return;
          for (int k = 0; k < 12; k++) reachable |= reaches_free(slice, lines[k], k / 4);
        end
        for (int k = 0; k < 15; k++) begin
          walk_slot[slice][step][k] = lines[k];
          void'(send(slice % 4, lines[k], OP_READ_SHARED, 4'(random_below(16))));
        end
      end
    end
    wait_all_answered(2000);

    for (int step = 0; step < 3; step++) begin
      bit [39:0] line        [8];
      int        made_before [8];
      int        cand_limit;
      int        move_limit;
      cand_limit = step == 0 ? 0 : n_cand;
      move_limit = step == 1 ? 0 : 2;
      for (int slice = 0; slice < 8; slice++) begin
        ring_write_expect(4'(slice), REG_WALK, 32'(cand_limit) | (32'(move_limit) << 8), RING_OK,
                          32'(cand_limit) | (32'(move_limit) << 8), 1'b1);
      end
      for (int slice = 0; slice < 8; slice++) begin
        bit [3:0][1:0] slots;
        bit            found;
        made_before[slice] = victims_per_slice[slice];
        found              = 1'b0;
        for (int attempt = 0; attempt < 32 && !found; attempt++) begin
          slots[3] = 2'(random_below(3));
          found    = placed_line(slice, placed_pattern[slice][3 + step], 4'b1000, slots, line[slice]) &&
                     walk_reaches_free(slice, step, line[slice]);
        end
        if (!found) begin
          fail($sformatf("bench: no insert reaches the free slot at slice %0d", slice));
          return;
        end
        void'(send((slice + 1) % 4, line[slice], OP_READ_SHARED, 4'(random_below(16))));
      end
      wait_all_answered(1000);
      drain(3000);

      for (int slice = 0; slice < 8; slice++) begin
        int evicted;
        evicted = 0;
        for (int way = 0; way < 4; way++) begin
          evicted += int'(victim_history.exists(walk_slot[slice][step][4 * way + way_index(seeds[slice][way], line[slice])[1:0]]));
        end
        if (victims_per_slice[slice] - made_before[slice] != (step < 2 ? 1 : 0) || evicted != (step < 2 ? 1 : 0)) begin
          fail($sformatf("slice %0d made %0d victims, %0d of them first-level lines, with CAND_LIMIT %0d and MOVE_LIMIT %0d",
                         slice, victims_per_slice[slice] - made_before[slice], evicted, cand_limit, move_limit));
        end
      end
    end
  endtask

  task automatic test_ageing();
    bit [7:0] unknown_register [8];
    unknown_register = '{8'h06, 8'h07, 8'h11, 8'h0E, 8'h0F, 8'h10, 8'h80, 8'hFF};
    watch_slices     = 8'h41;
    snoop_delay_min  = 5;
    snoop_delay_max  = 40;

    // every slice emptied, at the fastest age rate and with a seed of its
    // own, and filled while the ring moves on to the next
    for (int slice = 6; slice < 8; slice++) begin
      int id;
      id = send(slice % 4, latency_line[slice], OP_INVALIDATE, 4'd0);
      wait_request(id, 200);
      latency_line_set[slice] = 1'b0;
    end
    for (int slice = 0; slice < 8; slice++) begin
      bit [27:0] seed;
      int        way;
      way  = (slice + 1) % 4;
      seed = random32()[27:0];
      ring_write_expect(4'(slice), REG_WALK, 32'(n_cand) | (32'd2 << 8), RING_OK, 32'(n_cand) | (32'd2 << 8), 1'b1);
      ring_write_expect(4'(slice), REG_SEED0 + 8'(way), {4'hA, seed}, RING_OK, {4'h0, seed}, 1'b1);
      seeds[slice][way] = seed;
      age_fill(slice);
    end
    wait_all_answered(2000);
    age_start = cycle;

    for (int slice = 0; slice < 8; slice++) inject_banks(slice);
    note($sformatf("errors injected into every bank by tick %0d", (cycle - age_start) / AGE_TICK));
    if (cycle > age_time(95)) fail("bench: error injection ran past the first touch");

    for (int slice = 0; slice < 8; slice++) begin
      queue_ring_check(slice % 2 == 1, 4'(slice), unknown_register[slice], 32'h55, RING_NO_TARGET, 0, 0);
    end
    ring_background = 1'b1;

    // Cluster 0 is evicted at tick 200, after the sweep has met its old line
    // with the counter at 128 or more, and cluster 1 at tick 260, after its
    // old line's distance has wrapped. Their other lines are touched 100
    // ticks before, so that they stay below 128.
    wait_until(age_time(100));
    age_touch(0);
    ring_background_stop();
    walk_limits();
    if (cycle > age_time(155)) fail("bench: the walk limit cases ran past the second touch");
    wait_until(age_time(160));
    age_touch(1);
    wait_until(age_time(200));
    age_evict(0, "the sweep holds the oldest at distance 128 once the counter passes 128");

    // counters of every slice while cluster 1 ages
    for (int slice = 0; slice < 8; slice++) begin
      ring_expect(4'(slice), REG_VALID, 32'(present[slice].size()));
      ring_expect(4'(slice), REG_STALE_CMP, 32'(exp_stale[slice]));
      ring_expect(4'(slice), REG_ECC_UNCORR, 32'd0);
    end

    wait_until(age_time(260));
    age_evict(1, "the sweep keeps the oldest at distance 128 past the wrap of the counter");
    for (int slice = 0; slice < 8; slice++) ring_expect(4'(slice), REG_ECC_CORR, 32'(exp_ecc_corr[slice]));
  endtask

  // ==========================================================================
  // Test: lookup bursts and seed writes under traffic
  // ==========================================================================

  // Lookups from all four ports to one slice at a time, at AGE_RATE 2.
  // The sweep then needs one issue slot in 32 cycles, so the slice must
  // take nine requests in ten or more.
  localparam int BURST_WINDOW = 300;

  int seed_rejected [8];

  task automatic lookup_bursts();
    bit [39:0] lines [8][8];
    real       lowest;
    lowest = 1.0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int k = 0; k < 8; k++) begin
        lines[slice][k] = fresh_line(slice);
        void'(send(k % 4, lines[slice][k], OP_READ_SHARED, 4'(k)));
      end
    end
    wait_all_answered(1000);

    for (int slice = 0; slice < 8; slice++) begin
      int     ids [$];
      int     taken;
      longint first;
      for (int n = 0; n < BURST_WINDOW / 4 + 24; n++) begin
        for (int port = 0; port < 4; port++) ids.push_back(send(port, lines[slice][(4 * n + port) % 8], OP_LOOKUP, 4'(port)));
      end
      first = cycle + 40;
      wait_all_answered(BURST_WINDOW + 400);
      taken = 0;
      foreach (ids[i]) begin
        if (requests[ids[i]].accepted >= first && requests[ids[i]].accepted < first + BURST_WINDOW) taken++;
      end
      if (real'(taken) / BURST_WINDOW < lowest) lowest = real'(taken) / BURST_WINDOW;
      if (taken * 10 < BURST_WINDOW * 9) begin
        fail($sformatf("slice %0d took %0d lookups in %0d cycles of a burst from four ports", slice, taken, BURST_WINDOW));
      end
    end
    note($sformatf("lookup bursts taken at %0.3f a cycle or more", lowest));
  endtask

  // A seed write under traffic is made with the new seed or refused with
  // the old one.
  function automatic void seed_reply(int slice, int way, bit [27:0] seed, bit [1:0] status, bit [31:0] value,
                                     bit replied);
    if (!replied) begin
      fail($sformatf("no reply to a seed write of slice %0d under traffic", slice));
    end else if (status == RING_OK && value == {4'h0, seed}) begin
      seeds[slice][way] = seed;
    end else if (status == RING_REJECTED && value == {4'h0, seeds[slice][way]}) begin
      seed_rejected[slice]++;
    end else begin
      fail($sformatf("seed write %07h to slice %0d under traffic replied %s %08h", seed, slice,
                     ring_status_name(status), value));
    end
  endfunction

  // A seed write to an empty slice while fresh lines are inserted and then
  // invalidated three requests later, with lookups that miss in between. The
  // write must wait until no request is in flight and is then made only if no
  // line is left, so that every request finds its line under the seed it was
  // placed with.
  task automatic seed_under_traffic(int slice, int writes);
    int port;
    port = slice % 4;
    for (int count = 0; count < writes; count++) begin
      bit [27:0] seed;
      bit [1:0]  status;
      bit [31:0] value;
      bit        replied;
      bit        done;
      int        way;
      way  = (slice + count) % 4;
      seed = random32()[27:0];
      done = 1'b0;
      fork
        begin
          ring_access(1'b1, 4'(slice), REG_SEED0 + 8'(way), {4'h0, seed}, status, value, replied);
          done = 1'b1;
        end
        begin
          while (!done) begin
            if (request_queue[port].size() < 2) begin
              bit [39:0] line;
              line = fresh_line(slice);
              void'(send(port, line, random_below(2) ? OP_READ_OWN : OP_READ_SHARED, 4'(random_below(16))));
              repeat (3) void'(send(port, fresh_line(slice), OP_LOOKUP, 4'd0));
              void'(send(port, line, OP_INVALIDATE, 4'd0));
              repeat (8) void'(send(port, fresh_line(slice), OP_LOOKUP, 4'd0));
            end
            @(negedge core_clk);
          end
        end
      join
      seed_reply(slice, way, seed, status, value, replied);
      wait_all_answered(400);
    end
  endtask

  task automatic test_bursts();
    watch_slices = 8'h18;

    // seed writes under traffic need empty slices
    for (int slice = 0; slice < 8; slice++) begin
      bit [39:0] lines [$];
      lines = present[slice];
      foreach (lines[i]) void'(send(slice % 4, lines[i], OP_INVALIDATE, 4'd0));
      latency_line_set[slice] = 1'b0;
    end
    wait_all_answered(400);
    begin
      int refused;
      refused = 0;
      for (int slice = 0; slice < 8; slice++) begin
        seed_rejected[slice] = 0;
        seed_under_traffic(slice, 3);
        refused += seed_rejected[slice];
      end
      note($sformatf("seed writes under traffic: %0d made, %0d refused", 24 - refused, refused));
    end

    for (int slice = 0; slice < 8; slice++) begin
      queue_ring_check(0, 4'(slice), REG_REJECTED, 0, RING_OK, 32'(seed_rejected[slice]), 1);
    end
    ring_background = 1'b1;
    lookup_bursts();
  endtask

  // ==========================================================================
  // Test: walk engines all busy
  // ==========================================================================

  // A new walk takes the lowest idle engine, so the last engines of a slice
  // walk only while the ones below hold walks of their own. Each walk here
  // gets a full cluster of its own with one slot freed, so the walks share
  // no slot and none restarts another.
  bit [39:0] race_line [6][16];

  function automatic int slot_of(int slice, int way, bit [39:0] line);
    return int'(way_index(seeds[slice][way], line)[1:0]);
  endfunction

  task automatic race_fill(int slice, int cluster);
    bit [39:0] lines [16];
    if (!cluster_lines(slice, cluster, 4, lines)) return;
    for (int k = 0; k < 16; k++) begin
      race_line[cluster][k] = lines[k];
      void'(send(slice % 4, lines[k], OP_READ_SHARED, 4'(random_below(16))));
    end
  endtask

  // Candidate 10 is the way-0 slot of the first-level line in way 2. The
  // insert is pinned in ways 0 to 2 so that this slot, in the bank of the
  // given parity, is the only free one its walk reads, and candidate 7, the
  // way-0 slot of the way-1 line, is not.
  function automatic bit tenth_candidate_insert(int slice, int cluster, int parity, output bit [39:0] line,
                                                output int free_slot);
    int start;
    line      = '0;
    free_slot = 0;
    start     = random_below(64);
    for (int step = 0; step < 64; step++) begin
      bit [3:0][1:0] slots;
      int            choice;
      choice    = (start + step) % 64;
      slots     = {2'(random_below(4)), 2'(choice / 16), 2'(choice / 4 % 4), 2'(choice % 4)};
      free_slot = slot_of(slice, 0, race_line[cluster][8 + slots[2]]);
      if (free_slot % 2 != parity || slots[0] == free_slot) continue;
      if (slot_of(slice, 0, race_line[cluster][4 + slots[1]]) == free_slot) continue;
      if (placed_line(slice, placed_pattern[slice][cluster], 4'b0111, slots, line)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lookups of lines whose slot in the given way lies in the bank of the
  // given parity, so that a walk read of that bank waits, while the inserts
  // go in on the slice's own port. The lookups start 40 cycles ahead of the
  // inserts and stop 200 cycles after the last insert is taken, or, with
  // walk_write set, at the reply to a WALK write sent at that point.
  task automatic bank_burst(int slice, int way, int parity, bit [39:0] insert [4], int count,
                            bit walk_write, bit [31:0] walk_value);
    bit [39:0] lines [8];
    int        last;
    int        port;
    bit        done;
    port = slice % 4;
    last = -1;
    done = 1'b0;
    for (int k = 0; k < 8; k++) begin
      do lines[k] = fresh_line(slice);
      while (way_index(seeds[slice][way], lines[k])[0] != 1'(parity));
    end
    fork
      begin
        idle(40);
        for (int n = 0; n < count; n++) last = send(port, insert[n], OP_READ_SHARED, 4'(random_below(16)));
        while (!requests[last].taken) @(negedge core_clk);
        if (walk_write) ring_write_expect(4'(slice), REG_WALK, walk_value, RING_OK, walk_value, 1'b1);
        else            idle(200);
        done = 1'b1;
      end
      begin
        while (!done) begin
          for (int other = 0; other < 4; other++) begin
            if ((other != port || (last >= 0 && requests[last].taken)) && request_queue[other].size() < 2) begin
              void'(send(other, lines[random_below(8)], OP_LOOKUP, 4'(other)));
            end
          end
          @(negedge core_clk);
        end
      end
    join
    wait_all_answered(1000);
    drain(3000);
  endtask

  // Four walks at once, each of which must move its way-2 line into the
  // free slot at candidate 10 and evict nothing. The lookups hold back
  // every read of candidate 10 until the four walks are open, so the last
  // runs in engine 3 and its first offer of the read loses the bank.
  task automatic last_engine_free(int slice);
    bit [39:0] insert [4];
    int        made_before;
    int        parity;
    int        next;
    parity = random_below(2);
    next   = 0;
    for (int walk = 0; walk < 4; walk++) begin
      bit found;
      int free_slot;
      found = 1'b0;
      while (!found && next < 6) begin
        race_fill(slice, next);
        found = tenth_candidate_insert(slice, next, parity, insert[walk], free_slot);
        if (found) void'(send(slice % 4, race_line[next][free_slot], OP_INVALIDATE, 4'd0));
        next++;
      end
      if (!found) begin
        fail($sformatf("bench: no insert with its free slot at candidate 10 in slice %0d", slice));
        return;
      end
    end
    wait_all_answered(2000);

    made_before = victims_per_slice[slice];
    bank_burst(slice, 0, parity, insert, 4, 1'b0, 0);
    if (victims_per_slice[slice] != made_before) begin
      fail($sformatf("slice %0d made %0d victims from four walks at once, each with a free slot at candidate 10",
                     slice, victims_per_slice[slice] - made_before));
    end
  endtask

  // Candidate 4 is the way-1 slot of the first-level line in way 0, and
  // its slot is the one freed. Lookups that read that bank in every cycle
  // hold back the read. Candidate 11, the way-1 slot of the way-2 line, is
  // put in the same bank where the cluster allows, so that the walks of the
  // lower engines wait for two reads there.
  function automatic bit fourth_candidate_insert(int slice, int cluster, int parity, output bit [39:0] line,
                                                 output int free_slot);
    int start;
    line      = '0;
    free_slot = 0;
    start     = random_below(64);
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 64; step++) begin
        bit [3:0][1:0] slots;
        int            choice;
        int            eleventh;
        choice    = (start + step) % 64;
        slots     = {2'(random_below(4)), 2'(choice / 16), 2'(choice / 4 % 4), 2'(choice % 4)};
        free_slot = slot_of(slice, 1, race_line[cluster][slots[0]]);
        eleventh  = slot_of(slice, 1, race_line[cluster][8 + slots[2]]);
        if (free_slot % 2 != parity || eleventh == free_slot || slots[1] == free_slot) continue;
        if (pass == 0 && eleventh % 2 != parity) continue;
        if (placed_line(slice, placed_pattern[slice][cluster], 4'b0111, slots, line)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Three walks whose free slot is candidate 4, inserted on the slice's own
  // port while the other ports send lookups that read candidate 4's bank in
  // every cycle. Requests win the bank over walks and lower engines over
  // higher ones, so the third walk, in engine 2, still waits for that read
  // when a write of CAND_LIMIT 0 lands. It must then drop the candidate and
  // evict one of its first-level lines.
  task automatic third_engine_limit(int slice);
    bit [39:0] insert  [4];
    int        cluster [3];
    int        next;
    int        parity;
    int        port;
    int        evicted;
    int        first_level;
    port   = slice % 4;
    parity = random_below(2);
    set_walk(slice, 7, 2, n_cand);
    // a cluster whose way-0 lines have no way-1 slot in the bank is left
    // full and the next one is tried
    next = 0;
    for (int walk = 0; walk < 3; walk++) begin
      bit found;
      int free_slot;
      found = 1'b0;
      while (!found && next < 6) begin
        race_fill(slice, next);
        found        = fourth_candidate_insert(slice, next, parity, insert[walk], free_slot);
        cluster[walk] = next;
        next++;
      end
      if (!found) begin
        fail($sformatf("bench: no insert with its free slot at candidate 4 in slice %0d", slice));
        return;
      end
      void'(send(port, race_line[cluster[walk]][4 + free_slot], OP_INVALIDATE, 4'd0));
    end
    wait_all_answered(2000);
    bank_burst(slice, 1, parity, insert, 3, 1'b1, 32'h7200);

    evicted     = 0;
    first_level = 0;
    for (int k = 0; k < 16; k++) evicted += int'(victim_history.exists(race_line[cluster[2]][k]));
    for (int way = 0; way < 4; way++) begin
      first_level += int'(victim_history.exists(race_line[cluster[2]][4 * way + slot_of(slice, way, insert[2])]));
    end
    if (evicted != 1 || first_level != 1) begin
      fail($sformatf("slice %0d evicted %0d lines, %0d of them first-level, for the third of three walks with CAND_LIMIT written to 0 while its free candidate waited",
                     slice, evicted, first_level));
    end
    set_walk(slice, 2, 2, n_cand);
  endtask

  // Seed writes to an empty slice, each met by a steady stream on the
  // slice's own port: an insert, two lookups, an invalidate of the inserted
  // line and four more lookups, over and over. The stream starts one cycle
  // later from the write's first ring edge in every round, so that over the
  // eight rounds an insert is in flight as the write arrives with its
  // invalidate still outside the slice. The write must wait for the insert
  // and be refused, or be made after the invalidate. It is a write of way 0,
  // because an insert into an empty slice takes way 0.
  task automatic seed_write_offsets(int slice);
    bit [39:0] lines [$];
    int        port;
    port  = slice % 4;
    lines = present[slice];
    foreach (lines[i]) void'(send(port, lines[i], OP_INVALIDATE, 4'd0));
    if (slice >= 6) latency_line_set[slice] = 1'b0;
    wait_all_answered(400);

    for (int offset = 0; offset < 8; offset++) begin
      bit [27:0] seed;
      bit [1:0]  status;
      bit [31:0] value;
      bit        replied;
      bit        done;
      int        way;
      way  = 0;
      seed = random32()[27:0];
      done = 1'b0;
      @(negedge ring_clk);
      fork
        begin
          ring_access(1'b1, 4'(slice), REG_SEED0 + 8'(way), {4'h0, seed}, status, value, replied);
          done = 1'b1;
        end
        begin
          idle(offset);
          while (!done) begin
            if (request_queue[port].size() == 0) begin
              bit [39:0] line;
              line = fresh_line(slice);
              void'(send(port, line, OP_READ_SHARED, 4'(random_below(16))));
              repeat (2) void'(send(port, fresh_line(slice), OP_LOOKUP, 4'd0));
              void'(send(port, line, OP_INVALIDATE, 4'd0));
              repeat (4) void'(send(port, fresh_line(slice), OP_LOOKUP, 4'd0));
            end
            @(negedge core_clk);
          end
        end
      join
      seed_reply(slice, way, seed, status, value, replied);
      wait_all_answered(400);
    end
    ring_expect(4'(slice), REG_REJECTED, 32'(seed_rejected[slice]));
  endtask

  // Slice 5 with its victim buffer full and the snoops stopped, so that an
  // evicting walk waits in engine 0 and each later walk runs in engine 1.
  // That walk moves the way-2 line of its insert into the free way-0 slot
  // at candidate 10. A second insert whose way-0 slot is that one follows
  // the first after a stream of lookups one longer in each round, so that in
  // some round it issues in the cycle before the walk claims. It must not
  // take the slot with the view it read before the move.

  // Slots of the cluster at race_line[0]: free[0] at candidate 10, free[1]
  // at candidate 11, and free[3] a way-3 slot that neither the walk nor the
  // second insert reads first, so that neither of them evicts.
  function automatic bit stolen_slot_inserts(int slice, output bit [39:0] insert, output bit [39:0] thief,
                                             output bit [3:0][1:0] free);
    int start;
    insert = '0;
    thief  = '0;
    free   = '0;
    start  = random_below(256);
    for (int step = 0; step < 256; step++) begin
      bit [3:0][1:0] slots;
      bit [3:0][1:0] other;
      bit [3:0]      used;
      bit [39:0]     moved;
      bit [39:0]     first;
      bit [39:0]     second;
      int            choice;
      choice = (start + step) % 256;
      slots  = {2'(choice / 64), 2'(choice / 16 % 4), 2'(choice / 4 % 4), 2'(choice % 4)};
      first  = race_line[0][slots[0]];
      second = race_line[0][4 + slots[1]];
      moved  = race_line[0][8 + slots[2]];
      free[0] = 2'(slot_of(slice, 0, moved));
      free[1] = 2'(slot_of(slice, 1, moved));
      if (slots[0] == free[0] || slots[1] == free[1]) continue;
      if (slot_of(slice, 1, first) == free[1] || slot_of(slice, 0, second) == free[0]) continue;
      used = (4'd1 << slots[3]) | (4'd1 << slot_of(slice, 3, first)) | (4'd1 << slot_of(slice, 3, second));
      if (used == 4'hF) continue;
      for (int slot = 3; slot >= 0; slot--) if (!used[slot]) free[3] = 2'(slot);
      if (!placed_line(slice, placed_pattern[slice][0], 4'hF, slots, insert)) continue;
      other = {free[3], 2'(slots[2] + 2'd1), 2'(free[1] + 2'd1), free[0]};
      if (placed_line(slice, placed_pattern[slice][0], 4'hF, other, thief)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic stolen_slot(int slice);
    bit [39:0] line;
    int        port;
    int        waiting;
    port            = slice % 4;
    waiting         = -1;
    snoop_delay_min = 5;
    snoop_delay_max = 30;

    // victim buffer filled from a cluster, until an insert waits
    new_cluster(slice);
    for (int each = 0; each < 4; each++) snp_hold[each] = 1'b1;
    for (int count = 0; count < 80 && waiting < 0; count++) begin
      int id;
      if (!cluster_line(slice, 1'b0, 9'd0, line)) break;
      id = send(port, line, OP_READ_SHARED, 4'(random_below(16)));
      for (int wait_cycles = 0; wait_cycles < 150 && !requests[id].done; wait_cycles++) idle(1);
      if (!requests[id].done) waiting = id;
    end
    if (waiting < 0) begin
      fail($sformatf("bench: no insert waited for the victim buffer at slice %0d", slice));
      return;
    end

    for (int lookups = 10; lookups < 30; lookups++) begin
      bit [39:0]     insert;
      bit [39:0]     thief;
      bit [3:0][1:0] free;
      race_fill(slice, 0);
      wait_all_answered(400, 1);
      if (!stolen_slot_inserts(slice, insert, thief, free)) begin
        fail($sformatf("bench: no pair of inserts for a stolen slot in slice %0d", slice));
        break;
      end
      void'(send(port, race_line[0][free[0]], OP_INVALIDATE, 4'd0));
      void'(send(port, race_line[0][4 + free[1]], OP_INVALIDATE, 4'd0));
      void'(send(port, race_line[0][12 + free[3]], OP_INVALIDATE, 4'd0));
      wait_all_answered(400, 1);

      void'(send(port, insert, OP_READ_SHARED, 4'(random_below(16))));
      repeat (lookups) void'(send(port, fresh_line(slice), OP_LOOKUP, 4'd0));
      void'(send(port, thief, OP_READ_SHARED, 4'(random_below(16))));
      repeat (4) void'(send(port, fresh_line(slice), OP_LOOKUP, 4'd0));
      wait_all_answered(600, 1);

      // every line of the cluster invalidated against the model
      for (int k = 0; k < 16; k++) void'(send(port, race_line[0][k], OP_INVALIDATE, 4'd0));
      void'(send(port, insert, OP_INVALIDATE, 4'd0));
      void'(send(port, thief, OP_INVALIDATE, 4'd0));
      wait_all_answered(400, 1);
    end

    for (int each = 0; each < 4; each++) snp_hold[each] = 1'b0;
    wait_request(waiting, 2000);
  endtask

  task automatic test_engine_race();
    watch_slices |= 8'hA1;
    ring_checks_finish();
    last_engine_free(0);
    last_engine_free(7);
    third_engine_limit(7);
    seed_write_offsets(7);
    stolen_slot(5);
  endtask

  // ==========================================================================
  // Test: no transfer while the slices are held in core reset
  // ==========================================================================

  // The slices leave core reset SLICE_HOLD ring cycles after core_rst_n
  // rises. Until then no port may take a request or a completion, so every
  // transfer from the rise on is checked against that count. The run
  // reset_accept offers a completion and a request on every port from the
  // rise, at power-on and after a core reset in mid-traffic. The watch is
  // on from time 0, since the power-on reset need not show a falling edge.
  bit     held_watch         = 1'b1;
  longint held_release_ring  = -1;
  longint held_release_cycle = 0;
  longint held_first_taken   = -1;
  int     held_requests      [4];
  int     held_stale         [8] = '{default: 0};

  always @(negedge core_rst_n) begin
    held_watch        = 1'b1;
    held_release_ring = -1;
  end

  always @(posedge core_rst_n) begin
    if (held_watch) begin
      held_release_ring  = ring_cycle;
      held_release_cycle = cycle;
      held_first_taken   = -1;
      if (test_name == "reset_accept") offer_at_release();
    end
  end

  // Valid and ready are read before the edge's updates, so each hit is a
  // transfer on this edge.
  always @(posedge core_clk) begin
    if (held_release_ring >= 0) begin
      if (ring_cycle - held_release_ring >= SLICE_HOLD) held_watch = 1'b0;
      for (int port = 0; port < 4; port++) begin
        if (held_watch && req_valid[port] === 1'b1 && req_ready[port] === 1'b1) begin
          fail($sformatf("hp%0d took a request %0d ring cycles after core_rst_n rose, with the slices held %0d",
                         port, ring_cycle - held_release_ring, SLICE_HOLD));
        end
        if (cmp_valid[port] === 1'b1 && cmp_ready[port] === 1'b1) begin
          if (held_watch) begin
            fail($sformatf("hp%0d took a completion %0d ring cycles after core_rst_n rose, with the slices held %0d",
                           port, ring_cycle - held_release_ring, SLICE_HOLD));
          end
          if (held_first_taken < 0) held_first_taken = cycle;
        end
      end
    end
  end

  // A stale completion to a different slice on each port, and an insert
  // into another slice, both waiting from the rise of core_rst_n.
  function automatic void offer_at_release();
    for (int port = 0; port < 4; port++) begin
      int slice;
      slice = (port * 3 + 2) % 8;
      queue_completion(port, {3'(slice), 4'(port + 5), 5'(port * 7)}, 4'(port * 4 + 1), 0, -1);
      held_stale[slice]++;
      held_requests[port] = send(port, fresh_line((port * 5 + 1) % 8), OP_READ_SHARED, 4'(port + 10));
    end
  endfunction

  // Every offer is taken once the slices are out, and only then.
  task automatic check_offers(string when);
    for (int count = 0; count < 400 && held_first_taken < 0; count++) idle(1);
    if (held_first_taken < 0) begin
      fail($sformatf("no completion taken within 400 cycles of the slices leaving core reset (%s)", when));
    end else begin
      note($sformatf("first completion taken %0d cycles after core_rst_n rose (%s)",
                     held_first_taken + 1 - held_release_cycle, when));
    end
    wait_core_ready();
    for (int port = 0; port < 4; port++) wait_request(held_requests[port], 400);
    idle(20);
    for (int port = 0; port < 4; port++) begin
      if (cmp_busy[port] || cmp_queue[port].size() > 0) fail($sformatf("completion still waiting on hp%0d (%s)", port, when));
    end
    for (int slice = 0; slice < 8; slice++) begin
      if (held_stale[slice] > 0) begin
        if (exp_stale[slice] != held_stale[slice]) begin
          fail($sformatf("bench: %0d of %0d completions to slice %0d taken (%s)", exp_stale[slice],
                         held_stale[slice], slice, when));
        end
        ring_expect(4'(slice), REG_STALE_CMP, 32'(held_stale[slice]));
      end
    end
  endtask

  task automatic test_reset_accept();
    check_offers("power-on");

    // snoops outstanding at a core reset alone
    snoop_delay_min = 150;
    snoop_delay_max = 400;
    set_slices(1, -1, 0);
    set_mix(40, 10, 20, 15, 10, 5, 0);
    traffic_on = 1'b1;
    idle(1500);
    traffic_on = 1'b0;
    core_reset_assert();
    for (int slice = 0; slice < 8; slice++) held_stale[slice] = 0;
    ring_idle(RESET_HOLD);
    core_reset_release();
    check_offers("core reset in mid-traffic");
    wait_ring_ready();

    traffic_on = 1'b1;
    idle(1000);
    traffic_on = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "routing":      test_routing();
      "core_reset":   test_core_reset();
      "ring":         test_ring();
      "core_alone":   test_single_reset();
      "ring_alone":   test_single_reset();
      "backpressure": test_backpressure();
      "overtake":     test_overtake();
      "random":       test_random();
      "ageing":       test_ageing();
      "bursts":       test_bursts();
      "reset_accept": test_reset_accept();
      "engine_race":  test_engine_race();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask


  initial begin
    int     test_hash;
    longint limit_ns;

    void'($value$plusargs("test=%s", test_name));

    // the pin that a single-reset run never resets is high from time 0
    core_rst_n = test_name == "ring_alone";
    ring_rst_n = test_name == "core_alone";

    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace_on = $value$plusargs("trace=%h", trace_line);
    test_hash = 0;
    for (int i = 0; i < test_name.len(); i++) test_hash = test_hash * 31 + test_name[i];
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(test_hash) << 20) ^ 64'(run_seed);
    if (random_state == 64'd0) random_state = 64'd1;
    ring_phase = 0.137 + real'(random_below(9000)) / 1000.0;

    for (int port = 0; port < 4; port++) begin
      bus_request[port]       = -1;
      next_tag[port]          = 0;
      cmp_busy[port]          = 1'b0;
      rsp_hold[port]          = 1'b0;
      snp_hold[port]          = 1'b0;
      rsp_state[port]         = 1'b1;
      snp_state[port]         = 1'b1;
      rsp_switch[port]        = 0;
      snp_switch[port]        = 0;
      rsp_waiting[port]       = 1'b0;
      snp_waiting[port]       = 1'b0;
      rsp_last[port]          = '0;
      snp_last[port]          = '0;
      full_queue_run[port]    = 0;
      full_queue_max[port]    = 0;
      first_ready_cycle[port] = -1;
      first_accept_cycle[port] = -1;
      cmp_ready_first[port]   = -1;
      for (int tag = 0; tag < 2048; tag++) tag_owner[port][tag] = -1;
    end
    for (int slice = 0; slice < 8; slice++) begin
      exp_stale[slice]         = 0;
      exp_ecc_corr[slice]      = 0;
      poisoned_slice[slice]    = 1'b0;
      cluster_set[slice]       = 1'b0;
      cluster_share[slice]     = 0;
      slice_weight[slice]      = 1;
      latency_line_set[slice]  = 1'b0;
      latency_line[slice]      = '0;
      victims_per_slice[slice] = 0;
      evictions_base[slice]    = 0;
      for (int way = 0; way < 4; way++) begin
        seeds[slice][way]           = RESET_SEED[way];
        cluster_pattern[slice][way] = '0;
      end
      for (int entry = 0; entry < 16; entry++) begin
        entry_live[slice][entry]       = -1;
        entry_generation[slice][entry] = -1;
      end
    end
    set_mix(25, 20, 25, 15, 10, 5, 0);
    old_completion = '{default: 0};

    fork
      forever begin
        #(core_period / 2.0) core_clk = 1'b1;
        #(core_period - core_period / 2.0) core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0) ring_clk = 1'b1;
          #(ring_period / 2.0) ring_clk = 1'b0;
        end
      end
    join_none

    // watchdog
    limit_ns = test_name == "ageing" ? 110000 : 60000;
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog after %0d ns", limit_ns));
        $finish;
      end
    join_none

    // Both resets from time zero and released in a random order, or in the
    // single-reset runs one reset alone
    idle(4);
    checks_armed      = 1'b1;
    ring_checks_armed = 1'b1;
    ring_idle(RESET_HOLD);
    case (test_name)
      "core_alone": power_on_core_alone();
      "ring_alone": power_on_ring_alone();
      default: begin
        if (random_below(2) == 0) begin
          ring_reset_release();
          core_reset_release();
        end else begin
          core_reset_release();
          ring_idle(2);
          ring_reset_release();
        end
      end
    endcase
    wait_core_ready();
    wait_ring_ready();

    // identity and candidate count
    begin
      bit [31:0] id_value;
      ring_read(STATION_TOP, REG_ID, id_value);
      if (id_value[31:8] != TOP_ID) fail($sformatf("top ID reads %06h, expected %06h", id_value[31:8], TOP_ID));
      n_cand = id_value[7:0];
      if (n_cand < 8 || n_cand > 24) fail($sformatf("N_CAND reads %0d, outside 8 to 24", n_cand));
    end

    measure_far_latency();

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      drain(8000);
      run_test(then_name);
    end

    final_checks();
    note($sformatf("%0d requests, %0d victims, %0d RETRY, %0d void grants, %0d ring messages, %0d cycles",
                   request_total, victim_total, retry_list.size(), void_grants, ring_messages, cycle));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    $finish;
  end

endmodule
