// ============================================================================
// qsf_slice_tb.sv  Self-checking testbench of one directory slice
// ============================================================================

`timescale 1ns/1ps

module qsf_slice_tb;

  import qsf_slice_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [2:0] SLICE_ID     = 3'd5;
  localparam int         ENTRIES      = 2048;
  localparam int         GRACE        = 24;     // cycles a freed buffer entry may still retry
  localparam int         LATE_LIMIT   = 16;
  localparam int         LATE_BURST   = 200;
  localparam int         LOOKUP_EDGES = 5;      // accepting edge to response edge, idle slice
  localparam int         BURST_TAGS   = 1792;   // vectors use the tags below, bursts the rest
  localparam int         MAX_RECORDS  = 8192;
  localparam int         ERROR_PRINTS = 25;
  localparam int         RING_AFTER   = 12;     // ring cycles the ring reset outlasts a core reset
  localparam int         RING_SETTLE  = 24;     // ring cycles an unreset station may still send

  localparam int ABSENT  = 0;
  localparam int PRESENT = 1;
  localparam int GONE    = 2;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  real  core_period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_rst_out_n;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [57:0] req_data = '0;
  logic [1:0]  req_port = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [29:0] rsp_data;
  logic [1:0]  rsp_port;
  logic        snp_valid;
  logic        snp_ready = 1'b1;
  logic [55:0] snp_data;
  logic        cmp_valid = 1'b0;
  logic        cmp_ready;
  logic [17:0] cmp_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

`ifdef QSF_SLICE_N_CAND
  qsf_slice #(.N_CAND(`QSF_SLICE_N_CAND)) dut (
`else
  qsf_slice dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_rst_out_n (ring_rst_out_n),
    .slice_id       (SLICE_ID),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_port       (req_port),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_port       (rsp_port),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_data       (snp_data),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int    errors = 0;
  string test_name;
  string cases;
  bit    trace = 1'b0;
  int    n_cand = 0;
  int    minimum = 400;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  logic [63:0] prng = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[47:16];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  class Request;
    int          id;
    logic [39:0] addr;
    logic [2:0]  op;
    logic [3:0]  host;
    logic [10:0] tag;
    logic [1:0]  port;
    int          issue;
    bit          late_ok;
    int          accept;
    bit          responded;
    logic [2:0]  status;
    logic [15:0] sharers;
    int          rsp_cycle;
    bit          fresh;
    bit          timed;
    bit          exact;
    logic [2:0]  exp_status;
    logic [15:0] exp_sharers;
  endclass

  class Line;
    logic [39:0] addr;
    int          state;
    logic [1:0]  dir_state;
    logic [15:0] sharers;
    Request      pending[$];
    int          victim;
    logic [15:0] cut_sharers;
    int          evict_pending;
    int          insert_rsp;
  endclass

  class Victim;
    int          id;
    logic [39:0] addr;
    logic [11:0] bitag;
    int          first_snoop;
    bit          known;
    logic [15:0] expected;
    logic [15:0] snooped;
    logic [15:0] completed;
    int          last_host;
    int          last_cmp;
    bit          freed;
    int          free_cycle;
  endclass

  typedef struct {
    int          due;
    logic [11:0] bitag;
    logic [3:0]  host;
    logic [1:0]  status;
    bit          stale;
    bit          free_entry;
    int          victim;
  } completion_t;

  Line         lines[logic [39:0]];
  Request      outstanding[int];
  Victim       victims[int];
  int          live_entry[16];
  bit          generation_seen[16];
  logic [4:0]  last_generation[16];
  logic [39:0] present_list[$];
  int          present_position[logic [39:0]];
  completion_t completions[$];
  int          free_tags[$];
  Request      request_queue[$];

  int  cycle = 0;
  int  next_request_id = 0;
  int  next_victim_id = 0;
  int  accepted = 0;
  int  responses = 0;
  int  snoops = 0;
  int  stale_sent = 0;
  int  evictions = 0;
  int  evictions_base = 0;      // victims before the last core reset or clearing write of EVICTIONS
  bit  allow_error = 1'b0;
  int  agent_delay = 64;

  // traffic mix of the random source
  bit          traffic = 1'b0;
  int          mix_insert = 25;
  int          mix_release = 25;
  bit          one_per_line = 1'b1;
  int          odd_percent = 0;
  int          collide_percent = 0;
  int          stale_percent = 0;
  bit          random_delay = 1'b0;
  logic [39:0] recent[8];

  // lookup bursts of the vectors
  int          burst_from = 0;
  int          burst_to = 0;
  int          burst_taken = 0;
  bit          burst_first = 1'b0;
  int          tag_floor = 0;

  // ==========================================================================
  // Directed vectors
  // ==========================================================================

  logic [127:0] records [MAX_RECORDS];
  int           files_played = 0;
  int           snoop_records[$];
  bit           snoop_used[$];
  int           snoop_next = 0;
  bit           strict_snoops = 1'b0;
  int           victim_bitag[int];

  // ==========================================================================
  // Line bookkeeping
  // ==========================================================================

  function automatic Line get_line(logic [39:0] addr);
    Line line;
    if (lines.exists(addr)) begin
      return lines[addr];
    end
    line = new();
    line.addr          = addr;
    line.state         = ABSENT;
    line.dir_state     = 2'd0;
    line.sharers       = '0;
    line.victim        = -1;
    line.evict_pending = -1;
    line.insert_rsp    = -1000000;
    lines[addr] = line;
    return line;
  endfunction

  function automatic void add_present(logic [39:0] addr);
    if (present_position.exists(addr)) begin
      return;
    end
    present_position[addr] = present_list.size();
    present_list.push_back(addr);
  endfunction

  function automatic void remove_present(logic [39:0] addr);
    int          position;
    logic [39:0] last;
    if (!present_position.exists(addr)) begin
      return;
    end
    position = present_position[addr];
    last = present_list[present_list.size() - 1];
    present_list[position] = last;
    present_position[last] = position;
    void'(present_list.pop_back());
    present_position.delete(addr);
  endfunction

  // ==========================================================================
  // Evaluation of one line's requests in acceptance order
  // ==========================================================================

  function automatic void check_victim_done(Victim victim);
    if (victim.freed || !victim.known) begin
      return;
    end
    if (victim.snooped == victim.expected && victim.completed == victim.expected) begin
      victim.freed      = 1'b1;
      victim.free_cycle = victim.last_cmp;
      if (live_entry[victim.bitag[8:5]] == victim.id) begin
        live_entry[victim.bitag[8:5]] = -1;
      end
    end
  endfunction

  function automatic void apply_cut(Line line, Victim victim);
    if (line.state != PRESENT) begin
      fail($sformatf("snoop for line %010h, which is not in the directory", line.addr));
    end
    victim.known    = 1'b1;
    victim.expected = line.sharers;
    if ((victim.snooped & ~victim.expected) != 0
        || (victim.freed && victim.snooped != victim.expected)) begin
      fail($sformatf("line %010h snooped hosts %04h, sharers are %04h",
                     line.addr, victim.snooped, victim.expected));
    end
    line.state  = GONE;
    line.victim = victim.id;
    remove_present(line.addr);
    check_victim_done(victim);
  endfunction

  function automatic void cut_by_retry(Line line);
    if (line.evict_pending >= 0) begin
      Victim victim = victims[line.evict_pending];
      line.evict_pending = -1;
      apply_cut(line, victim);
      return;
    end
    line.state       = GONE;
    line.victim      = -1;
    line.cut_sharers = line.sharers;
    remove_present(line.addr);
  endfunction

  function automatic void expect_response(Request request, logic [2:0] status, logic [15:0] sharers);
    if (request.status != status || request.sharers != sharers) begin
      fail($sformatf("%s %010h host %0d tag %0d accepted at cycle %0d: got %s %04h, expected %s %04h",
                     op_name(request.op), request.addr, request.host, request.tag, request.accept,
                     status_name(request.status), request.sharers, status_name(status), sharers));
    end
  endfunction

  function automatic void handle_retry(Line line, Request request);
    if (request.sharers != 0) begin
      fail($sformatf("RETRY for %010h with sharers %04h", request.addr, request.sharers));
    end
    if (line.insert_rsp >= request.accept) begin
      return;
    end
    case (line.state)
      GONE: begin
        Victim victim;
        if (line.victim < 0) begin
          return;
        end
        victim = victims[line.victim];
        if (!victim.freed || request.accept < victim.free_cycle + GRACE) begin
          return;
        end
        fail($sformatf("RETRY for %010h accepted at cycle %0d, its buffer entry was freed at cycle %0d",
                       request.addr, request.accept, victim.free_cycle));
      end
      PRESENT: begin
        cut_by_retry(line);
      end
      default: begin
        fail($sformatf("RETRY for %010h (%s, cycle %0d) with no walk and not in the victim buffer",
                       request.addr, op_name(request.op), request.accept));
      end
    endcase
  endfunction

  function automatic void evaluate(Line line, Request request);
    bit reserved = request.op > OP_INVALIDATE;
    if (request.addr[2:0] != SLICE_ID) begin
      expect_response(request, ST_ERROR, 16'h0000);
      return;
    end
    if (request.status == ST_ERROR && (reserved || allow_error)) begin
      if (request.sharers != 0) begin
        fail($sformatf("ERROR for %010h with sharers %04h", request.addr, request.sharers));
      end
      return;
    end
    if (request.status == ST_RETRY) begin
      handle_retry(line, request);
      return;
    end
    if (line.state == GONE) begin
      bit open = line.victim < 0;
      if (!open) begin
        open = !victims[line.victim].freed || request.accept < victims[line.victim].free_cycle;
      end
      if (open) begin
        fail($sformatf("%s %010h accepted at cycle %0d answered %s while the line is in the victim buffer",
                       op_name(request.op), request.addr, request.accept, status_name(request.status)));
        return;
      end
      line.state  = ABSENT;
      line.victim = -1;
    end
    if (reserved) begin
      expect_response(request, ST_ERROR, 16'h0000);
      return;
    end

    if (line.state == ABSENT) begin
      expect_response(request, ST_MISS, 16'h0000);
      if (request.op == OP_READ_SHARED || request.op == OP_READ_OWN) begin
        line.state      = PRESENT;
        line.dir_state  = (request.op == OP_READ_SHARED) ? 2'd1 : 2'd2;
        line.sharers    = 16'h0001 << request.host;
        line.insert_rsp = request.rsp_cycle;
        add_present(line.addr);
      end
      return;
    end

    expect_response(request, {1'b0, line.dir_state}, line.sharers);
    case (request.op)
      OP_READ_SHARED: begin
        if (!(line.dir_state == 2'd2 && line.sharers == (16'h0001 << request.host))) begin
          line.dir_state = 2'd1;
          line.sharers   = line.sharers | (16'h0001 << request.host);
        end
      end
      OP_READ_OWN: begin
        line.dir_state = 2'd2;
        line.sharers   = 16'h0001 << request.host;
      end
      OP_RELEASE: begin
        line.sharers = line.sharers & ~(16'h0001 << request.host);
      end
      OP_INVALIDATE: begin
        line.sharers = '0;
      end
      default: begin
      end
    endcase
    if (line.sharers == 0) begin
      line.state = ABSENT;
      remove_present(line.addr);
    end
  endfunction

  function automatic void try_resolve(Line line);
    forever begin
      bit cut_open = line.evict_pending >= 0;
      int cut_cycle = cut_open ? victims[line.evict_pending].first_snoop : 0;
      bit head_done = 1'b0;
      bit head_before = 1'b0;
      if (line.pending.size() > 0) begin
        head_done   = line.pending[0].responded;
        head_before = !cut_open || line.pending[0].accept < cut_cycle;
      end
      if (head_done && head_before) begin
        Request request = line.pending.pop_front();
        evaluate(line, request);
        continue;
      end
      if (cut_open && !head_before) begin
        Victim cut = victims[line.evict_pending];
        line.evict_pending = -1;
        apply_cut(line, cut);
        continue;
      end
      break;
    end
  endfunction

  // ==========================================================================
  // Transfers seen at the ports
  // ==========================================================================

  function automatic void on_accept(Request request);
    Line line = get_line(request.addr);
    request.accept = cycle;
    if (request.issue >= 0) begin
      if (cycle - request.issue > (request.late_ok ? LATE_BURST : LATE_LIMIT)) begin
        fail($sformatf("request tag %0d scheduled for cycle %0d was accepted at cycle %0d",
                       request.tag, request.issue, cycle));
      end
    end
    if (outstanding.exists(int'(request.tag))) begin
      fail($sformatf("transaction tag %0d sent again while outstanding", request.tag));
    end
    outstanding[int'(request.tag)] = request;
    line.pending.push_back(request);
    if (trace) begin
      $display("%0d accept tag %0d %s %010h host %0d port %0d", cycle, request.tag, op_name(request.op),
               request.addr, request.host, request.port);
    end
    accepted++;
  endfunction

  function automatic void on_response(logic [29:0] data, logic [1:0] port);
    Request request;
    Line    line;
    int     tag = int'(data[29:19]);
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response with tag %0d that no outstanding request carries", tag));
      return;
    end
    request = outstanding[tag];
    outstanding.delete(tag);
    if (trace) begin
      $display("%0d response tag %0d %s %04h", cycle, tag, status_name(data[18:16]), data[15:0]);
    end
    responses++;
    request.responded = 1'b1;
    request.status    = data[18:16];
    request.sharers   = data[15:0];
    request.rsp_cycle = cycle;
    if (port != request.port) begin
      fail($sformatf("response for tag %0d on port %0d, request came on port %0d", tag, port, request.port));
    end
    if (request.status > ST_ERROR) begin
      fail($sformatf("reserved status %0d for tag %0d", request.status, tag));
    end
    if (request.exact) begin
      expect_response(request, request.exp_status, request.exp_sharers);
    end
    if (request.timed && cycle - request.accept > LOOKUP_EDGES) begin
      fail($sformatf("lookup on an idle slice answered %0d cycles after it was taken, at most %0d allowed",
                     cycle - request.accept, LOOKUP_EDGES));
    end
    line = lines[request.addr];
    foreach (line.pending[i]) begin
      if (line.pending[i] == request) begin
        break;
      end
      // A RETRY may leave ahead of the response of the walking insert it met.
      if (!line.pending[i].responded && line.pending[i].port == request.port
          && !(request.status == ST_RETRY
               && (line.pending[i].op == OP_READ_SHARED || line.pending[i].op == OP_READ_OWN))) begin
        fail($sformatf("response for tag %0d passed tag %0d of the same line and port",
                       tag, line.pending[i].tag));
      end
    end
    if (request.issue < 0) begin
      free_tags.push_back(tag);
    end
    try_resolve(line);
  endfunction

  function automatic void schedule_completions(Victim victim, logic [3:0] host, int delay,
                                               logic [3:0] plan, logic [3:0] extra_host);
    completion_t normal;
    completion_t extra;
    normal.due        = cycle + delay;
    normal.bitag      = victim.bitag;
    normal.host       = host;
    normal.status     = 2'(random32());
    normal.stale      = 1'b0;
    normal.free_entry = 1'b0;
    normal.victim     = victim.id;
    completions.push_back(normal);
    extra = normal;
    extra.stale  = 1'b1;
    extra.victim = -1;
    case (plan)
      CMP_DUPLICATE: begin
        extra.due = normal.due + 3;
        completions.push_back(extra);
      end
      CMP_WRONG_HOST: begin
        extra.due  = normal.due + 1;
        extra.host = extra_host;
        completions.push_back(extra);
      end
      CMP_WRONG_GENERATION: begin
        extra.due        = normal.due - 1;
        extra.bitag[4:0] = victim.bitag[4:0] + 5'd1;
        completions.push_back(extra);
      end
      CMP_FREE_ENTRY: begin
        extra.due        = normal.due + 1;
        extra.free_entry = 1'b1;
        completions.push_back(extra);
      end
      default: begin
      end
    endcase
  endfunction

  // Victims decided close together may send their snoops in either order,
  // so a snoop may match the next expected snoop of any of the four oldest
  // victims still open. Each victim's own snoops stay in order.
  function automatic int find_snoop_record(logic [39:0] addr, logic [3:0] host);
    int seen[int];
    int oldest = -1;
    for (int j = snoop_next; j < snoop_records.size(); j++) begin
      logic [127:0] record = records[snoop_records[j]];
      int           number = int'(record[123:108]);
      if (snoop_used[j]) begin
        continue;
      end
      if (oldest < 0) begin
        oldest = number;
      end
      if (number > oldest + 3) begin
        break;
      end
      if (seen.exists(number)) begin
        continue;
      end
      seen[number] = 1;
      if (record[107:68] == addr && record[67:64] == host) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void on_snoop(logic [55:0] data);
    logic [39:0] addr  = data[55:16];
    logic [3:0]  host  = data[15:12];
    logic [11:0] bitag = data[11:0];
    logic [3:0]  entry = bitag[8:5];
    int          delay = agent_delay;
    logic [3:0]  plan  = CMP_NORMAL;
    logic [3:0]  extra = '0;
    Victim       victim;
    snoops++;
    if (trace) begin
      $display("%0d snoop %010h host %0d tag %03h", cycle, addr, host, bitag);
    end
    if (bitag[11:9] != SLICE_ID) begin
      fail($sformatf("snoop tag %03h names slice %0d", bitag, bitag[11:9]));
    end

    // exact order from the vectors
    if (strict_snoops) begin
      int match = find_snoop_record(addr, host);
      if (match < 0) begin
        if (snoop_next < snoop_records.size()) begin
          fail($sformatf("snoop %010h host %0d, expected %010h host %0d", addr, host,
                         records[snoop_records[snoop_next]][107:68], records[snoop_records[snoop_next]][67:64]));
        end else begin
          fail($sformatf("unexpected snoop %010h host %0d", addr, host));
        end
      end else begin
        logic [127:0] record = records[snoop_records[match]];
        int           number = int'(record[123:108]);
        snoop_used[match] = 1'b1;
        while (snoop_next < snoop_records.size() && snoop_used[snoop_next]) begin
          snoop_next++;
        end
        if (victim_bitag.exists(number) && victim_bitag[number] != int'(bitag)) begin
          fail($sformatf("snoops of one victim carry tags %03h and %03h", victim_bitag[number], bitag));
        end
        victim_bitag[number] = int'(bitag);
        delay = int'(record[63:48]);
        plan  = record[47:44];
        extra = record[43:40];
      end
    end else if (stale_percent > 0 && below(100) < stale_percent) begin
      plan = (below(2) == 0) ? CMP_DUPLICATE : CMP_WRONG_GENERATION;
      if (below(3) == 0) begin
        plan = CMP_FREE_ENTRY;
      end
    end
    if (random_delay) begin
      delay = 8 + below(200);
    end

    if (live_entry[entry] >= 0) begin
      victim = victims[live_entry[entry]];
      if (victim.bitag != bitag && !victim.known && victim.completed == victim.snooped) begin
        // Its sharers are not settled yet, but every snoop it sent has
        // completed, so the slice may reuse the entry.
        victim.freed      = 1'b1;
        victim.free_cycle = victim.last_cmp;
        live_entry[entry] = -1;
      end
    end
    if (live_entry[entry] >= 0) begin
      victim = victims[live_entry[entry]];
      if (victim.bitag != bitag || victim.addr != addr) begin
        fail($sformatf("snoop %010h tag %03h reuses buffer entry %0d of live victim %010h tag %03h",
                       addr, bitag, entry, victim.addr, victim.bitag));
        return;
      end
      if (int'(host) <= victim.last_host) begin
        fail($sformatf("snoops of %010h not lowest host first: host %0d after %0d",
                       addr, host, victim.last_host));
      end
      if (victim.known && !victim.expected[host]) begin
        fail($sformatf("snoop of %010h to host %0d, sharers are %04h", addr, host, victim.expected));
      end
      victim.snooped[host] = 1'b1;
      victim.last_host     = int'(host);
      schedule_completions(victim, host, delay, plan, extra);
      return;
    end

    if (generation_seen[entry] && bitag[4:0] != last_generation[entry] + 5'd1) begin
      fail($sformatf("buffer entry %0d reused with generation %0d after %0d",
                     entry, bitag[4:0], last_generation[entry]));
    end
    generation_seen[entry] = 1'b1;
    last_generation[entry] = bitag[4:0];
    evictions++;
    victim = new();
    victim.id          = next_victim_id++;
    victim.addr        = addr;
    victim.bitag       = bitag;
    victim.first_snoop = cycle;
    victim.snooped     = 16'h0001 << host;
    victim.completed   = '0;
    victim.last_host   = int'(host);
    victim.last_cmp    = cycle;
    victims[victim.id] = victim;
    live_entry[entry]  = victim.id;
    begin
      Line line = get_line(addr);
      if (line.state == GONE && line.victim < 0) begin
        victim.known    = 1'b1;
        victim.expected = line.cut_sharers;
        line.victim     = victim.id;
        if (!victim.expected[host]) begin
          fail($sformatf("snoop of %010h to host %0d, sharers were %04h", addr, host, victim.expected));
        end
      end else if (line.state == GONE && !victims[line.victim].freed) begin
        fail($sformatf("line %010h evicted again while in the victim buffer", addr));
      end else begin
        if (line.evict_pending >= 0) begin
          fail($sformatf("line %010h has two victims open", addr));
        end
        line.evict_pending = victim.id;
        try_resolve(line);
      end
    end
    schedule_completions(victim, host, delay, plan, extra);
  endfunction

  function automatic void on_completion(completion_t completion);
    if (trace) begin
      $display("%0d completion tag %03h host %0d%s", cycle, completion.bitag, completion.host,
               completion.stale ? " stale" : "");
    end
    if (completion.stale) begin
      stale_sent++;
      return;
    end
    if (victims.exists(completion.victim)) begin
      Victim victim = victims[completion.victim];
      victim.completed[completion.host] = 1'b1;
      victim.last_cmp = cycle;
      check_victim_done(victim);
    end
  endfunction

  // ==========================================================================
  // Request source
  // ==========================================================================

  function automatic logic [39:0] fresh_line();
    logic [31:0] high = random32();
    logic [31:0] low = random32();
    return {high[27:0], low[8:0], SLICE_ID};
  endfunction

  function automatic bit pick_present(output Line line);
    for (int attempt = 0; attempt < 8 && present_list.size() > 0; attempt++) begin
      line = lines[present_list[below(present_list.size())]];
      if (line.state == PRESENT && line.evict_pending < 0
          && (!one_per_line || line.pending.size() == 0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic Request random_request();
    Request      request = new();
    Line         line;
    int          choice = below(100);
    logic [3:0]  host = 4'(below(16));
    request.issue = -1;
    request.port  = 2'(below(4));
    request.tag   = 11'(free_tags.pop_front());
    request.host  = host;
    if (collide_percent > 0 && below(100) < collide_percent) begin
      request.addr = recent[below(8)];
      request.op   = 3'(below(5));
    end else if (choice >= mix_insert && pick_present(line)) begin
      request.addr = line.addr;
      if (choice < mix_insert + mix_release) begin
        logic [15:0] sharers = line.sharers;
        int          start = below(16);
        request.op = (below(10) == 0) ? OP_INVALIDATE : OP_RELEASE;
        for (int k = 0; k < 16; k++) begin
          if (sharers[(start + k) % 16]) begin
            request.host = 4'((start + k) % 16);
            break;
          end
        end
      end else begin
        int kind = below(10);
        request.op = (kind < 4) ? OP_LOOKUP : (kind < 7) ? OP_READ_SHARED : OP_READ_OWN;
      end
    end else begin
      request.addr  = fresh_line();
      request.op    = (below(2) == 0) ? OP_READ_SHARED : OP_READ_OWN;
      request.fresh = 1'b1;
    end
    if (odd_percent > 0 && below(100) < odd_percent) begin
      if (below(2) == 0) begin
        request.op = 3'(5 + below(3));
      end else begin
        request.addr[2:0] = SLICE_ID + 3'(1 + below(7));
      end
    end
    recent[below(8)] = request.addr;
    return request;
  endfunction

  // A burst fills every cycle that the vectors leave free with a lookup.
  // Lookups change no entry and no age, so the vectors' outcomes hold.
  function automatic Request burst_request();
    Request request = new();
    request.issue = -1;
    request.port  = 2'(below(4));
    request.tag   = 11'(free_tags.pop_front());
    request.host  = 4'(below(16));
    request.op    = OP_LOOKUP;
    request.addr  = (present_list.size() > 0) ? present_list[below(present_list.size())] : fresh_line();
    request.timed = burst_first;
    burst_first   = 1'b0;
    return request;
  endfunction

  // The slice takes one request a cycle. The ageing sweep may take one
  // issue slot in seven at AGE_RATE 0, and walks take a few more, so a burst
  // must see a request taken on three cycles in four.
  function automatic void check_burst();
    int length = burst_to - burst_from;
    $display("lookup burst of %0d cycles from cycle %0d: %0d requests taken", length, burst_from,
             burst_taken);
    if (burst_taken * 4 < length * 3) begin
      fail($sformatf("only %0d requests taken in a burst of %0d cycles", burst_taken, length));
    end
    burst_from = 0;
    burst_to   = 0;
  endfunction

  // ==========================================================================
  // Core-side monitor, driver and agent
  // ==========================================================================

  // Every input of the slice changes on a falling edge, and the transfers of
  // the coming rising edge are taken from the values that stand then, so the
  // testbench never races the clock edge.

  Request      presented;
  bit          presenting = 1'b0;

  // issue cycle of the next queued request, -2 when none is queued
  function automatic int head_issue();
    if (request_queue.size() == 0) begin
      return -2;
    end
    return request_queue[0].issue;
  endfunction
  completion_t offered;
  bit          offering = 1'b0;
  bit          hold_core_reset = 1'b1;
  bit          core_was_reset = 1'b0;
  int          reset_age = 0;
  bit          rsp_held = 1'b0;
  bit          snp_held = 1'b0;
  logic [31:0] rsp_last;
  logic [55:0] snp_last;
  int          cmp_low = 0;
  bit          pressure = 1'b0;
  bit          rsp_stall = 1'b0;
  int          pressure_left = 0;
  bit          measure = 1'b0;
  int          measure_cycles = 0;
  int          measure_accepts = 0;
  int          measure_inserts = 0;
  int          measure_evictions = 0;

  always @(negedge core_clk) begin
    core_rst_n = !hold_core_reset;
    if (!core_rst_n) begin
      core_was_reset = 1'b1;
    end

    // A core that was never reset holds any state, so its outputs are
    // neither taken nor judged.
    if (!core_was_reset) begin
      req_valid = 1'b0;
      cmp_valid = 1'b0;
    end else if (!core_rst_n) begin
      cycle = -1;
      // The slice may register its reset input once, so its outputs fall
      // one cycle later than a register reset directly would.
      if (reset_age > 1 && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || snp_valid !== 1'b0
                            || cmp_ready !== 1'b0)) begin
        fail($sformatf("outputs during core reset: req_ready %b rsp_valid %b snp_valid %b cmp_ready %b",
                       req_ready, rsp_valid, snp_valid, cmp_ready));
      end
      reset_age++;
      rsp_held  = 1'b0;
      snp_held  = 1'b0;
      cmp_valid = 1'b0;
      offering  = 1'b0;
      if (!presenting && head_issue() == -1) begin
        presented  = request_queue.pop_front();
        presenting = 1'b1;
        req_data   = request_word(presented.addr, presented.op, presented.host, presented.tag);
        req_port   = presented.port;
      end
      req_valid = presenting;
    end else begin
      cycle++;
      reset_age = 0;

      // outputs are known and hold until taken
      if ($isunknown({req_ready, rsp_valid, snp_valid, cmp_ready})
          || (rsp_valid && $isunknown({rsp_data, rsp_port})) || (snp_valid && $isunknown(snp_data))) begin
        fail("unknown value on a slice output");
      end
      if (rsp_held && (rsp_valid !== 1'b1 || {rsp_port, rsp_data} !== rsp_last)) begin
        fail("response changed or dropped before it was taken");
      end
      if (snp_held && (snp_valid !== 1'b1 || snp_data !== snp_last)) begin
        fail("snoop changed or dropped before it was taken");
      end
      cmp_low = cmp_ready ? 0 : cmp_low + 1;
      if (cmp_low == 64) begin
        fail("cmp_ready low for 64 cycles");
      end

      // back-pressure in long stretches
      if (pressure) begin
        if (pressure_left == 0) begin
          automatic int which = below(3);
          rsp_ready = which != 1;
          snp_ready = which != 2;
          pressure_left = (which == 0) ? 10 + below(150) : 20 + below(300);
        end else begin
          pressure_left--;
        end
      end else begin
        rsp_ready = !rsp_stall;
        snp_ready = 1'b1;
      end

      // request for the coming edge
      if (!presenting) begin
        if (request_queue.size() > 0 && head_issue() <= cycle) begin
          presented  = request_queue.pop_front();
          presenting = 1'b1;
        end else if (traffic && request_queue.size() == 0 && free_tags.size() > 0) begin
          presented  = random_request();
          presenting = 1'b1;
        end else if (cycle >= burst_from && cycle < burst_to && request_queue.size() == 0
                     && free_tags.size() > 0) begin
          presented  = burst_request();
          presenting = 1'b1;
        end
        if (presenting) begin
          presented.id = next_request_id++;
          req_data = request_word(presented.addr, presented.op, presented.host, presented.tag);
          req_port = presented.port;
        end
      end
      req_valid = presenting;

      // completion for the coming edge
      if (!offering && completions.size() > 0) begin
        automatic int best = -1;
        foreach (completions[i]) begin
          if (completions[i].due <= cycle && (best < 0 || completions[i].due < completions[best].due)) begin
            best = i;
          end
        end
        if (best >= 0) begin
          offered = completions[best];
          completions.delete(best);
          if (offered.free_entry) begin
            for (int e = 0; e < 16; e++) begin
              if (live_entry[e] < 0 && generation_seen[e]) begin
                offered.bitag = {SLICE_ID, 4'(e), last_generation[e]};
                break;
              end
            end
          end
          offering = 1'b1;
        end
      end
      cmp_valid = offering;
      cmp_data  = {offered.bitag, offered.host, offered.status};

      // transfers on the coming edge
      rsp_held = rsp_valid && !rsp_ready;
      rsp_last = {rsp_port, rsp_data};
      snp_held = snp_valid && !snp_ready;
      snp_last = snp_data;
      if (cycle == burst_to && burst_to > burst_from) begin
        check_burst();
      end
      if (req_valid && req_ready) begin
        if (cycle >= burst_from && cycle < burst_to) begin
          burst_taken++;
        end
        on_accept(presented);
        if (measure) begin
          measure_accepts++;
          if (presented.fresh) begin
            measure_inserts++;
          end
        end
        presenting = 1'b0;
      end
      if (rsp_valid && rsp_ready) begin
        on_response(rsp_data, rsp_port);
      end
      if (snp_valid && snp_ready) begin
        automatic int evictions_before = evictions;
        on_snoop(snp_data);
        if (measure) begin
          measure_evictions += evictions - evictions_before;
        end
      end
      if (cmp_valid && cmp_ready) begin
        on_completion(offered);
        offering = 1'b0;
      end
      if (measure) begin
        measure_cycles++;
      end
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic [7:0]  ring_bytes[$];
  logic [47:0] ring_replies[$];
  logic [47:0] ring_partial;
  int          ring_count = 0;
  realtime     ring_longest = 0.0;
  bit          hold_ring_reset = 1'b1;
  logic        ring_rst_sampled = 1'b0;
  int          ring_edges = 0;
  bit          ring_judged = 1'b1;

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges > 2 && ring_rst_out_n !== ring_rst_sampled) begin
      fail("ring_rst_out_n does not follow ring_rst_n by one ring cycle");
    end
    if (!ring_rst_sampled && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end
    if (!ring_judged) begin
      ring_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_partial = {ring_partial[39:0], ring_out_data};
      ring_count++;
      if (ring_count == 6) begin
        ring_replies.push_back(ring_partial);
        ring_count = 0;
      end
    end else if (ring_count != 0) begin
      fail($sformatf("ring message out stopped after %0d bytes", ring_count));
      ring_count = 0;
    end

    ring_rst_n       = !hold_ring_reset;
    ring_rst_sampled = ring_rst_n;
    ring_in_valid    = ring_bytes.size() > 0;
    if (ring_in_valid) begin
      ring_in_data = ring_bytes.pop_front();
    end
  end

  task automatic ring_send(input logic [47:0] message, input int bytes);
    for (int i = 0; i < bytes; i++) begin
      ring_bytes.push_back(message[47 - 8 * i -: 8]);
    end
    while (ring_bytes.size() > 0) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(input bit write, input logic [3:0] station, input logic [7:0] register,
                             input logic [31:0] data, output logic [47:0] reply, output bit got);
    logic [47:0] message = {1'b0, write, 2'b00, station, register, data};
    realtime     start = $realtime;
    ring_replies.delete();
    ring_send(message, 6);
    got = 1'b0;
    for (int t = 0; t < 2000 && ring_replies.size() == 0; t++) begin
      @(negedge ring_clk);
    end
    if (ring_replies.size() > 0) begin
      reply = ring_replies.pop_front();
      got   = 1'b1;
      if ($realtime - start > ring_longest) begin
        ring_longest = $realtime - start;
      end
    end
  endtask

  // Checks one access. A counter may exceed its expected value by slack.
  task automatic ring_check(input bit write, input logic [3:0] station, input logic [7:0] register,
                            input logic [31:0] data, input logic [1:0] status, input logic [31:0] value,
                            input int slack);
    logic [47:0] reply;
    bit          got;
    ring_access(write, station, register, data, reply, got);
    if (!got) begin
      fail($sformatf("no ring reply to %s of register %02h at station %0d",
                     write ? "write" : "read", register, station));
      return;
    end
    if (station != {1'b0, SLICE_ID}) begin
      if (reply !== {1'b0, write, 2'b00, station, register, data}) begin
        fail($sformatf("message to station %0d came back as %012h", station, reply));
      end
      return;
    end
    if (reply[47:40] !== {1'b1, write, status, station} || reply[39:32] !== register) begin
      fail($sformatf("ring reply header %02h register %02h to %s of %02h, expected status %0d",
                     reply[47:40], reply[39:32], write ? "write" : "read", register, status));
    end
    if (reply[31:0] < value || reply[31:0] - value > slack) begin
      fail($sformatf("register %02h reads %08h, expected %08h%s", register, reply[31:0], value,
                     slack != 0 ? $sformatf(" to %08h", value + slack) : ""));
    end
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    logic [47:0] reply;
    bit          got;
    ring_access(1'b0, {1'b0, SLICE_ID}, register, 32'h0, reply, got);
    value = reply[31:0];
    if (!got || reply[47:40] !== {2'b10, RING_OK, 1'b0, SLICE_ID}) begin
      fail($sformatf("ring read of register %02h failed (%012h)", register, reply));
    end
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data, output logic [1:0] status);
    logic [47:0] reply;
    bit          got;
    ring_access(1'b1, {1'b0, SLICE_ID}, register, data, reply, got);
    status = reply[45:44];
    if (!got) begin
      fail($sformatf("no reply to the write of register %02h", register));
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void clear_scoreboard();
    evictions_base = evictions;
    lines.delete();
    outstanding.delete();
    victims.delete();
    present_list.delete();
    present_position.delete();
    completions.delete();
    request_queue.delete();
    free_tags.delete();
    for (int t = tag_floor; t < 2048; t++) begin
      free_tags.push_back(t);
    end
    for (int e = 0; e < 16; e++) begin
      live_entry[e]      = -1;
      generation_seen[e] = 1'b0;
    end
    presenting  = 1'b0;
    offering    = 1'b0;
    allow_error = 1'b0;
    burst_from  = 0;
    burst_to    = 0;
    for (int i = 0; i < 8; i++) begin
      recent[i] = fresh_line();
    end
  endfunction

  // Core reset as the top delivers it: the ring reset falls with it and
  // rises RING_AFTER ring cycles after it, so the station's core side has
  // seen its ring reset when it starts and serves the ring.
  task automatic core_reset(input int length);
    hold_core_reset = 1'b1;
    hold_ring_reset = 1'b1;
    clear_scoreboard();
    @(negedge ring_clk);
    core_cycles(length + 1);
    clear_scoreboard();
    hold_core_reset = 1'b0;
    repeat (RING_AFTER) @(negedge ring_clk);
    hold_ring_reset = 1'b0;
    @(negedge ring_clk);
    core_cycles(1);
  endtask

  // Ring reset alone of the given length, with the first message after it
  // already waiting, so that its first byte goes in on the first cycle out
  // of reset. The reply is returned.
  task automatic ring_reset_then(input int length, input bit write, input logic [7:0] register,
                                 input logic [31:0] data, output logic [47:0] reply, output bit got);
    logic [47:0] message = {1'b0, write, 2'b00, 1'b0, SLICE_ID, register, data};
    hold_ring_reset = 1'b1;
    ring_bytes.delete();
    repeat (length) @(negedge ring_clk);
    if (ring_replies.size() != 0) begin
      fail("a message cut off by ring reset was answered");
    end
    ring_replies.delete();
    for (int i = 0; i < 6; i++) begin
      ring_bytes.push_back(message[47 - 8 * i -: 8]);
    end
    hold_ring_reset = 1'b0;
    got = 1'b0;
    for (int t = 0; t < 2000 && ring_replies.size() == 0; t++) begin
      @(negedge ring_clk);
    end
    if (ring_replies.size() > 0) begin
      reply = ring_replies.pop_front();
      got   = 1'b1;
    end
  endtask

  // Every access to a station that is not to serve the ring must come back
  // RESET_ABORT with data 0, and must reach no register.
  task automatic ring_abort(input bit write, input logic [7:0] register, input logic [31:0] data,
                            input string when);
    logic [47:0] reply;
    bit          got;
    ring_access(write, {1'b0, SLICE_ID}, register, data, reply, got);
    if (!got) begin
      fail($sformatf("no ring reply to %s of register %02h %s", write ? "write" : "read", register, when));
    end else if (reply !== {1'b1, write, RING_RESET_ABORT, 1'b0, SLICE_ID, register, 32'h0}) begin
      fail($sformatf("%s of register %02h %s answered %012h, not RESET_ABORT", write ? "write" : "read",
                     register, when, reply));
    end
  endtask

  function automatic int open_victims();
    int count = 0;
    foreach (victims[i]) begin
      if (!victims[i].freed) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    traffic = 1'b0;
    while ((outstanding.size() > 0 || request_queue.size() > 0 || presenting
            || open_victims() > 0 || completions.size() > 0 || offering) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not quiet after %0d cycles: %0d requests, %0d victims, %0d completions open",
                     limit, outstanding.size(), open_victims(), completions.size()));
      foreach (outstanding[tag]) begin
        $display("  open: tag %0d %s %010h accepted at cycle %0d", tag, op_name(outstanding[tag].op),
                 outstanding[tag].addr, outstanding[tag].accept);
        break;
      end
    end
    core_cycles(40);
  endtask

  // EVICTIONS as the scoreboard counts it: each victim once, at its first
  // snoop, since the last core reset or clearing write, saturating
  function automatic int expected_evictions();
    int count = evictions - evictions_base;
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  task automatic check_counters(input int stale, input int rejected);
    logic [31:0] value;
    ring_read(REG_EVICTIONS, value);
    if (value != 32'(expected_evictions())) begin
      fail($sformatf("EVICTIONS reads %0d, %0d victims were snooped since its last reset or clear",
                     value, evictions - evictions_base));
    end
    ring_read(REG_VALID, value);
    if (value != present_list.size()) begin
      fail($sformatf("VALID reads %0d, the directory holds %0d lines", value, present_list.size()));
    end
    ring_read(REG_STALE_CMP, value);
    if (value != stale) begin
      fail($sformatf("STALE_CMP reads %0d, %0d stale completions were sent", value, stale));
    end
    ring_read(REG_REJECTED, value);
    if (value != rejected) begin
      fail($sformatf("REJECTED reads %0d, expected %0d", value, rejected));
    end
    if (!allow_error) begin
      ring_read(REG_ECC_CORR, value);
      if (value != 0) begin
        fail($sformatf("ECC_CORR reads %0d without injected errors", value));
      end
      ring_read(REG_ECC_UNCORR, value);
      if (value != 0) begin
        fail($sformatf("ECC_UNCORR reads %0d without injected errors", value));
      end
    end
  endtask

  // WALK after core reset: AGE_RATE 2, MOVE_LIMIT 2, CAND_LIMIT N_CAND
  function automatic logic [31:0] walk_reset();
    return 32'h0000_2200 | 32'(n_cand);
  endfunction

  // N_CAND is a parameter of the slice that its ports do not show, so it is
  // taken from the reset value of CAND_LIMIT.
  task automatic read_n_cand();
    logic [31:0] value;
    ring_read(REG_WALK, value);
    take_n_cand(value);
  endtask

  function automatic void take_n_cand(input logic [31:0] value);
    n_cand = int'(value[4:0]);
    if (n_cand < 8 || n_cand > 24) begin
      fail($sformatf("CAND_LIMIT resets to %0d, outside N_CAND 8 to 24", n_cand));
    end
    if (value != walk_reset()) begin
      fail($sformatf("WALK resets to %08h, expected %08h", value, walk_reset()));
    end
    $display("N_CAND %0d", n_cand);
  endfunction

  task automatic fill_to(input int target, input int limit);
    int start = cycle;
    mix_insert  = 100;
    mix_release = 0;
    traffic     = 1'b1;
    while (present_list.size() < target && cycle - start < limit) begin
      @(negedge core_clk);
    end
    if (present_list.size() < target) begin
      fail($sformatf("directory holds %0d lines after %0d cycles of inserts, %0d wanted",
                     present_list.size(), limit, target));
    end
  endtask

  function automatic Request make_request(logic [39:0] addr, logic [2:0] op, logic [3:0] host,
                                          logic [1:0] port);
    Request request = new();
    request.addr  = addr;
    request.op    = op;
    request.host  = host;
    request.port  = port;
    request.tag   = 11'(free_tags.pop_front());
    request.issue = -1;
    return request;
  endfunction

  task automatic send(input logic [39:0] addr, input logic [2:0] op, input logic [3:0] host);
    Request request = make_request(addr, op, host, 2'(below(4)));
    request.issue = -1;
    request_queue.push_back(request);
  endtask

  task automatic settle(input int limit);
    int waited = 0;
    while ((outstanding.size() > 0 || request_queue.size() > 0 || presenting) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload(input bit evict_all);
    real figure;
    int  target = evict_all ? ENTRIES : (ENTRIES * 9 + 9) / 10;
    agent_delay = 64;
    fill_to(target, evict_all ? 60000 : 30000);
    mix_insert  = 25;
    mix_release = evict_all ? 0 : 25;
    fork
      core_cycles(1500);
      evictions_under_traffic(4);
    join
    measure = 1'b1;
    core_cycles(6000);
    measure = 1'b0;
    figure = real'(measure_accepts) / real'(measure_cycles);
    $display("window of %0d cycles: %0d requests, %0d inserts, %0d evictions, directory %0d lines",
             measure_cycles, measure_accepts, measure_inserts, measure_evictions, present_list.size());
    if (evict_all) begin
      if (measure_evictions < measure_inserts - 40) begin
        fail($sformatf("only %0d of %0d inserts evicted", measure_evictions, measure_inserts));
      end
      $display("FIGURE evict_all_throughput %0.3f", figure);
    end else begin
      $display("FIGURE slice_throughput %0.3f", figure);
    end
    drain(20000);
    check_counters(0, 0);
    if (evict_all && present_list.size() != ENTRIES) begin
      fail($sformatf("directory holds %0d lines after the all-evicting run", present_list.size()));
    end
  endtask

  // EVICTIONS read while the traffic runs. A victim is counted when it is
  // written into the buffer, before its first snoop, so a read finds at
  // least the victims snooped before it started and at most those snooped
  // by its reply and the 16 that the buffer may hold unsnooped. Reads never
  // fall while nothing clears the counter.
  task automatic evictions_under_traffic(input int reads);
    logic [31:0] value;
    logic [31:0] last = 0;
    for (int k = 0; k < reads; k++) begin
      int low = expected_evictions();
      ring_read(REG_EVICTIONS, value);
      $display("EVICTIONS under traffic reads %0d: %0d victims snooped before the read, %0d by its reply",
               value, low, expected_evictions());
      if (value < low || value > expected_evictions() + 16 || value < last) begin
        fail($sformatf("EVICTIONS under traffic reads %0d: %0d victims snooped before the read, %0d by its reply, %0d read before",
                       value, low, expected_evictions(), last));
      end
      last = value;
    end
  endtask

  task automatic play(input string path);
    logic [127:0] header;
    int           count;
    records[0] = '0;
    $readmemh(path, records);
    header = records[0];
    count  = int'(header[31:0]);
    if (header[127:124] != REC_HEADER || header[95:64] != REC_MAGIC || header[63:56] != 8'(SLICE_ID)
        || count < 2 || count > MAX_RECORDS) begin
      fail($sformatf("%s is not a vector file for slice %0d", path, SLICE_ID));
      return;
    end
    if (int'(header[55:48]) != n_cand) begin
      fail($sformatf("%s was generated for N_CAND %0d, the slice has N_CAND %0d",
                     path, header[55:48], n_cand));
      return;
    end
    snoop_records.delete();
    snoop_used.delete();
    for (int i = 1; i < count; i++) begin
      if (records[i][127:124] == REC_SNP) begin
        snoop_records.push_back(i);
        snoop_used.push_back(1'b0);
      end
    end
    snoop_next    = 0;
    strict_snoops = 1'b1;
    victim_bitag.delete();
    tag_floor     = BURST_TAGS;
    free_tags.delete();
    for (int t = tag_floor; t < 2048; t++) begin
      free_tags.push_back(t);
    end
    if (files_played == 0) begin
      minimum = 0;
    end
    files_played++;
    for (int i = 1; i < count; i++) begin
      if (records[i][127:124] == REC_REQ) begin
        minimum++;
      end
    end

    for (int i = 1; i < count; i++) begin
      logic [127:0] record = records[i];
      int           when   = int'(record[123:92]);
      case (record[127:124])
        REC_REQ: begin
          Request request = new();
          while (cycle < when - 2) begin
            @(negedge core_clk);
          end
          request.addr        = record[89:50];
          request.op          = record[49:47];
          request.host        = record[46:43];
          request.tag         = record[42:32];
          request.port        = record[91:90];
          request.issue       = when;
          request.late_ok     = record[29];
          request.exact       = record[31:30] == 2'd0;
          request.exp_status  = record[18:16];
          request.exp_sharers = record[15:0];
          request_queue.push_back(request);
        end
        REC_RING: begin
          while (cycle < when) begin
            @(negedge core_clk);
          end
          if (record[83:76] == REG_INJECT && record[91] && (record[50] || record[58])) begin
            allow_error = 1'b1;
          end
          ring_check(record[91], record[87:84], record[83:76], record[75:44], record[43:42],
                     record[41:10], int'(record[9:0]));
        end
        REC_RESET: begin
          while (cycle < when) begin
            @(negedge core_clk);
          end
          if (outstanding.size() > 0 || open_victims() > 0) begin
            fail($sformatf("record %0d: reset with %0d requests and %0d victims open",
                           i, outstanding.size(), open_victims()));
          end
          while (snoop_next < snoop_records.size() && snoop_records[snoop_next] < i) begin
            if (!snoop_used[snoop_next]) begin
              fail($sformatf("expected snoop %010h host %0d never came",
                             records[snoop_records[snoop_next]][107:68],
                             records[snoop_records[snoop_next]][67:64]));
            end
            snoop_next++;
          end
          strict_snoops = 1'b1;
          agent_delay   = 64;
          core_reset(int'(record[91:76]));
        end
        REC_LOOSE: begin
          strict_snoops = 1'b0;
          agent_delay   = int'(record[63:48]);
        end
        REC_BURST: begin
          while (cycle < when - 1) begin
            @(negedge core_clk);
          end
          burst_from  = when;
          burst_to    = when + int'(record[91:60]);
          burst_taken = 0;
          burst_first = 1'b1;
        end
        REC_END: begin
          while (cycle < when) begin
            @(negedge core_clk);
          end
        end
        default: begin
        end
      endcase
    end
    drain(20000);
    tag_floor = 0;
    if (snoop_next < snoop_records.size()) begin
      fail($sformatf("%0d expected snoops never came, the first %010h host %0d",
                     snoop_records.size() - snoop_next, records[snoop_records[snoop_next]][107:68],
                     records[snoop_records[snoop_next]][67:64]));
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    int          shared_lines = 0;

    // the oldest lines are held by all 16 hosts
    for (int k = 0; k < 12; k++) begin
      logic [39:0] addr = fresh_line();
      for (int h = 0; h < 16; h++) begin
        send(addr, OP_READ_SHARED, 4'(h));
      end
    end
    settle(4000);
    agent_delay = 64;
    fill_to(1740, 30000);

    agent_delay     = 300;
    stale_percent   = 5;
    mix_insert      = 30;
    mix_release     = 10;
    collide_percent = 5;
    pressure        = 1'b1;
    traffic         = 1'b1;
    core_cycles(9000);
    pressure = 1'b0;
    traffic  = 1'b0;
    agent_delay   = 30;
    stale_percent = 0;
    drain(40000);
    check_counters(stale_sent, 0);
  endtask

  task automatic run_ecc_ring();
    logic [31:0] value;
    logic [1:0]  status;
    int          rejected = 0;
    int          accepted_seeds = 0;
    logic [27:0] seed [4];
    for (int w = 0; w < 4; w++) begin
      seed[w] = RESET_SEED[w];
    end

    // Seed writes racing an insert into the empty directory. A ring write
    // reaches the core about 50 cycles after it starts, so the inserts are
    // spread two cycles apart around that point, and some writes meet an
    // insert still in flight and must wait for it.
    for (int trial = 0; trial < 24; trial++) begin
      logic [39:0] addr = fresh_line();
      logic [31:0] drawn = random32();
      logic [27:0] value28 = drawn[27:0];
      int          way = trial % 4;
      int          offset = 30 + trial * 2;
      fork
        begin
          core_cycles(offset);
          send(addr, OP_READ_SHARED, 4'(trial % 16));
        end
        begin
          ring_write(REG_SEED0 + 8'(way), {4'h0, value28}, status);
        end
      join
      settle(2000);
      if (status == RING_OK) begin
        seed[way] = value28;
        accepted_seeds++;
      end else if (status == RING_REJECTED) begin
        rejected++;
      end else begin
        fail($sformatf("seed write answered status %0d", status));
      end
      ring_read(REG_SEED0 + 8'(way), value);
      if (value != {4'h0, seed[way]}) begin
        fail($sformatf("SEED%0d reads %07h after a write answered %0d", way, value, status));
      end
      send(addr, OP_LOOKUP, 4'(trial % 16));
      send(addr, OP_INVALIDATE, 4'(trial % 16));
      send(addr, OP_LOOKUP, 4'(trial % 16));
      settle(2000);
    end
    $display("seed writes racing an insert: %0d taken, %0d rejected", accepted_seeds, rejected);

    // rejected while lines are held
    for (int k = 0; k < 20; k++) begin
      send(fresh_line(), OP_READ_OWN, 4'(k));
    end
    settle(2000);
    ring_write(REG_SEED0 + 8'd1, 32'h0123456, status);
    if (status != RING_REJECTED) begin
      fail("seed write with valid lines was not rejected");
    end
    rejected++;

    // single-bit errors under traffic stay invisible
    agent_delay = 64;
    fill_to(1000, 20000);
    mix_insert  = 25;
    mix_release = 25;
    traffic     = 1'b1;
    for (int k = 0; k < 12; k++) begin
      ring_write(REG_INJECT, {25'h0, 1'b1, 6'(below(64))}, status);
      core_cycles(200);
    end
    traffic = 1'b0;
    drain(20000);
    ring_read(REG_ECC_CORR, value);
    $display("corrected errors seen under traffic: %0d", value);
    ring_read(REG_ECC_UNCORR, value);
    if (value != 0) begin
      fail($sformatf("ECC_UNCORR reads %0d after single-bit injections", value));
    end
    ring_write(REG_ECC_CORR, 32'h0, status);
    check_counters(0, rejected);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [1:0]  status;
    logic [47:0] reply;
    bit          got;
    int          waited;
    Request      early;
    logic [39:0] held[$];

    // core reset alone in mid-traffic, with victims and snoops open
    ring_write(REG_WALK, 32'h0000_0000, status);
    agent_delay = 120;
    fill_to(1700, 20000);
    mix_insert  = 25;
    mix_release = 25;
    traffic     = 1'b1;
    core_cycles(300 + below(200));
    traffic         = 1'b0;
    hold_core_reset = 1'b1;
    held            = present_list;
    clear_scoreboard();
    early = make_request(fresh_line(), OP_READ_OWN, 4'd9, 2'd2);
    request_queue.push_back(early);

    // a ring access that meets the core reset
    core_cycles(12);
    ring_abort(1'b0, REG_WALK, 32'h0, "during a core reset");

    // a request and a ring access from the first cycle after it
    hold_core_reset = 1'b0;
    core_cycles(1);
    waited = 0;
    fork
      while (early.accept == 0 && !outstanding.exists(int'(early.tag)) && waited < 3000) begin
        @(negedge core_clk);
        waited++;
      end
      ring_abort(1'b0, REG_WALK, 32'h0, "in the first cycle after a core reset alone");
    join
    if (waited < 256) begin
      fail($sformatf("request accepted %0d cycles after core reset, before the init sweep ends", waited));
    end
    $display("first request after core reset accepted after %0d cycles", waited);
    begin
      completion_t old;
      old.due = cycle; old.bitag = {SLICE_ID, 4'd3, 5'd0}; old.host = 4'd1; old.status = 2'd0;
      old.stale = 1'b1; old.free_entry = 1'b0; old.victim = -1;
      completions.push_back(old);
    end
    settle(2000);

    // every line held before the reset is gone
    foreach (held[i]) begin
      send(held[i], OP_LOOKUP, 4'(i));
    end
    settle(6000);

    // The core reset ended after the station's last ring reset, so every
    // access is refused until the next one. The writes must not land.
    ring_abort(1'b1, REG_WALK, 32'h0000_0003, "after a core reset alone");
    ring_abort(1'b1, REG_INJECT, 32'h0000_4242, "after a core reset alone");
    ring_abort(1'b0, REG_VALID, 32'h0, "after a core reset alone");

    // A ring reset in mid-traffic ends the refusals. The access in its first
    // cycle finds WALK at its reset value, so no refused write landed.
    fill_to(700, 20000);
    mix_insert  = 25;
    mix_release = 25;
    traffic     = 1'b1;
    core_cycles(200);
    ring_reset_then(8, 1'b0, REG_WALK, 32'h0, reply, got);
    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_WALK, walk_reset()}) begin
      fail($sformatf("ring access in the first cycle after the ring reset that follows a core reset answered %012h",
                     reply));
    end
    ring_read(REG_INJECT, value);
    if (value != 0) begin
      fail($sformatf("INJECT reads %08h after a refused write", value));
    end

    // ring reset alone in mid-traffic, a lost message and an access in its
    // first cycle, which finds WALK as last written
    ring_write(REG_WALK, 32'h0000_0206, status);
    core_cycles(200);
    for (int i = 0; i < 6; i++) begin
      logic [47:0] message = {2'b01, 2'b00, 1'b0, SLICE_ID, REG_WALK, 32'h0000_0003};
      ring_bytes.push_back(message[47 - 8 * i -: 8]);
    end
    repeat (3) @(negedge ring_clk);
    ring_reset_then(8, 1'b0, REG_WALK, 32'h0, reply, got);
    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_WALK, 32'h0000_0206}) begin
      fail($sformatf("ring access in the first cycle after ring reset answered %012h", reply));
    end
    core_cycles(2000);
    traffic = 1'b0;
    drain(20000);
    check_counters(stale_sent, 0);
  endtask

  // The ring pin stays high from time 0, so the station's ring side is never
  // reset and may hold any state. It is given RING_SETTLE ring cycles to
  // finish what it holds, and one access during the core reset, which its
  // ring side answers itself, leaves it idle with no request raised.
  task automatic run_core_alone();
    logic [31:0] value;
    logic [1:0]  status;
    logic [47:0] reply;
    bit          got;

    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_judged = 1'b1;
    ring_abort(1'b0, REG_WALK, 32'h0, "during the power-on core reset");
    hold_core_reset = 1'b0;
    core_cycles(1);

    // host traffic runs while every access is refused
    agent_delay = 64;
    fork
      begin
        fill_to(600, 20000);
        mix_insert  = 25;
        mix_release = 25;
        core_cycles(1500);
      end
      begin
        ring_abort(1'b0, REG_WALK, 32'h0, "with the ring never reset");
        ring_abort(1'b1, REG_WALK, 32'h0000_0003, "with the ring never reset");
        ring_abort(1'b1, REG_INJECT, 32'h0000_4242, "with the ring never reset");
        ring_abort(1'b1, REG_SEED0 + 8'd1, 32'h0123_4567, "with the ring never reset");
        ring_abort(1'b0, REG_VALID, 32'h0, "with the ring never reset");
      end
    join
    ring_abort(1'b0, REG_SEED0 + 8'd1, 32'h0, "with the ring never reset");

    // the first ring reset ends the refusals, from its first cycle on
    ring_reset_then(16, 1'b0, REG_WALK, 32'h0, reply, got);
    if (!got || reply[47:32] !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_WALK}) begin
      fail($sformatf("ring access in the first cycle after the first ring reset answered %012h", reply));
    end
    take_n_cand(reply[31:0]);
    ring_read(REG_INJECT, value);
    if (value != 0) begin
      fail($sformatf("INJECT reads %08h after a refused write", value));
    end
    ring_read(REG_SEED0 + 8'd1, value);
    if (value != {4'h0, RESET_SEED[1]}) begin
      fail($sformatf("SEED1 reads %08h after a refused write", value));
    end
    ring_write(REG_WALK, 32'h0000_1205, status);
    ring_read(REG_WALK, value);
    if (status != RING_OK || value != 32'h0000_1205) begin
      fail($sformatf("WALK write answered %0d and reads %08h after the ring reset", status, value));
    end
    core_cycles(1000);
    traffic = 1'b0;
    drain(20000);
    check_counters(stale_sent, 0);
  endtask

  // The core pin stays high from time 0, so the core is never reset and its
  // outputs are not judged. The ring works without it, and messages to other
  // stations pass unchanged. No message goes to this station before the
  // core reset that follows, which comes as the top delivers it.
  task automatic run_ring_alone();
    logic [31:0] value;
    logic [1:0]  status;
    logic [47:0] reply;
    bit          got;
    int          waited;
    Request      early;

    repeat (20) @(negedge ring_clk);
    hold_ring_reset = 1'b0;
    @(negedge ring_clk);
    ring_check(1'b0, 4'd2, REG_WALK, 32'h0, RING_OK, 32'h0, 0);
    ring_check(1'b1, 4'd8, 8'h00, 32'h1234_5678, RING_OK, 32'h0, 0);
    ring_check(1'b1, 4'd6, REG_WALK, 32'hFFFF_FFFF, RING_OK, 32'h0, 0);
    ring_check(1'b0, 4'd13, REG_VALID, 32'h0, RING_OK, 32'h0, 0);

    // core reset with the ring reset around its end, a request waiting from
    // its first cycle and an access in the first cycle after the ring reset
    hold_core_reset = 1'b1;
    hold_ring_reset = 1'b1;
    clear_scoreboard();
    @(negedge ring_clk);
    core_cycles(17);
    early = make_request(fresh_line(), OP_READ_SHARED, 4'd6, 2'd1);
    request_queue.push_back(early);
    hold_core_reset = 1'b0;
    ring_reset_then(RING_AFTER, 1'b0, REG_WALK, 32'h0, reply, got);
    if (!got || reply[47:32] !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_WALK}) begin
      fail($sformatf("ring access in the first cycle after the resets answered %012h", reply));
    end
    take_n_cand(reply[31:0]);
    waited = 0;
    while (early.accept == 0 && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (early.accept == 0) begin
      fail("request waiting from the first cycle after core reset was never taken");
    end else if (early.accept < 256) begin
      fail($sformatf("request accepted %0d cycles after core reset, before the init sweep ends", early.accept));
    end

    // host traffic and register accesses
    agent_delay = 64;
    fill_to(600, 20000);
    mix_insert  = 25;
    mix_release = 25;
    ring_write(REG_WALK, 32'h0000_2104, status);
    ring_read(REG_WALK, value);
    if (status != RING_OK || value != 32'h0000_2104) begin
      fail($sformatf("WALK write answered %0d and reads %08h", status, value));
    end
    core_cycles(1000);
    traffic = 1'b0;
    drain(20000);
    check_counters(stale_sent, 0);
  endtask

  task automatic run_random();
    logic [1:0] status;
    odd_percent     = 2;
    collide_percent = 8;
    stale_percent   = 3;
    random_delay    = 1'b1;
    fill_to(1300 + below(700), 30000);
    mix_insert  = 15 + below(30);
    mix_release = 10 + below(30);
    pressure    = 1'b1;
    traffic     = 1'b1;
    for (int k = 0; k < 5; k++) begin
      ring_write(REG_WALK, {17'h0, 3'(below(3)), 2'b00, 2'(below(4)), 3'b000, 5'(below(32))}, status);
      core_cycles(2000);
    end
    pressure = 1'b0;
    traffic  = 1'b0;
    drain(40000);
    check_counters(stale_sent, 0);
  endtask

  // ==========================================================================
  // Held response places across a core reset
  // ==========================================================================

  // Every seed is written 0, so each way indexes set addr[11:3], the fifth
  // line of a set walks and evicts, and the bank is addr[3].
  //
  // Each round starts from a core reset, so the sixteen walks that fill the
  // victim buffer, whose responses all pass through the queue, leave its tail
  // at slot 0. With rsp_ready low, three lookups take the output register and
  // slots 0 and 1, and the follower of a walk that cannot evict takes a held
  // place at slot 2. After the next reset a walk of the same engine and its
  // follower take slots 0 and 1, and lookups follow after a gap. A held flag
  // left from before the reset takes the fill if the first lookup writes
  // slot 2 on the same edge, so the gaps of the rounds run around the one
  // that does, found from a walk's latency.
  localparam int HELD_STREAM = 6;
  localparam int HELD_SPREAD = 3;
  localparam int WALK_TO_GAP = 7;      // walk latency less the gap that meets its fill

  int held_tag = 0;

  function automatic logic [39:0] set_line(int set);
    held_tag++;
    return {28'(held_tag), 9'(set), SLICE_ID};
  endfunction

  task automatic zero_seeds();
    logic [1:0] status;
    for (int way = 0; way < 4; way++) begin
      ring_write(REG_SEED0 + 8'(way), 32'h0, status);
      if (status != RING_OK) begin
        fail($sformatf("SEED%0d write of 0 answered status %0d", way, status));
      end
    end
  endtask

  task automatic fill_set(int set, int count);
    for (int k = 0; k < count; k++) begin
      send(set_line(set), OP_READ_SHARED, 4'(k));
    end
    settle(2000);
  endtask

  function automatic Request queue_at(logic [39:0] addr, logic [2:0] op, int issue);
    Request request = make_request(addr, op, 4'(below(16)), 2'(below(4)));
    request.issue   = issue;
    request.late_ok = 1'b1;
    request_queue.push_back(request);
    return request;
  endfunction

  task automatic check_answered(string when);
    foreach (outstanding[tag]) begin
      fail($sformatf("tag %0d (%s %010h) never answered %s", tag, op_name(outstanding[tag].op),
                     outstanding[tag].addr, when));
    end
  endtask

  // walk, its follower, then a lookup every cycle after the gap
  task automatic walk_and_lookups(input int gap, output int latency);
    logic [39:0] line;
    Request      walk;
    int          start;
    zero_seeds();
    fill_set(2, 4);
    line  = set_line(2);
    start = cycle + 4;
    walk  = queue_at(line, OP_READ_OWN, start);
    void'(queue_at(line, OP_LOOKUP, start + 1));
    for (int k = 0; k < HELD_STREAM; k++) begin
      void'(queue_at(fresh_line() | 40'h8, OP_LOOKUP, start + 2 + gap + k));
    end
    settle(2000);
    check_answered($sformatf("after a walk with a gap of %0d", gap));
    latency = walk.rsp_cycle - walk.accept;
  endtask

  task automatic held_place();
    logic [39:0] line;
    int          start;
    zero_seeds();
    fill_set(4, 4);
    for (int k = 0; k < 40 && open_victims() < 16; k++) begin
      send(set_line(4), OP_READ_SHARED, 4'(k));
      settle(2000);
      core_cycles(8);
    end
    if (open_victims() != 16) begin
      fail($sformatf("victim buffer holds %0d victims, 16 wanted", open_victims()));
    end

    rsp_stall = 1'b1;
    line  = set_line(4);
    start = cycle + 4;
    for (int k = 0; k < 3; k++) begin
      void'(queue_at(fresh_line() | 40'h8, OP_LOOKUP, start + k));
    end
    void'(queue_at(line, OP_READ_OWN, start + 3));
    void'(queue_at(line, OP_LOOKUP, start + 4));
    core_cycles(24);
    if (outstanding.size() != 5 || rsp_valid !== 1'b1) begin
      fail($sformatf("%0d requests open with rsp_valid %b before the core reset", outstanding.size(), rsp_valid));
    end
    rsp_stall = 1'b0;
  endtask

  task automatic run_held_reset();
    int latency;
    int center;

    // no completion comes, so victims stay until the next reset
    agent_delay = 1000000;
    core_reset(16);
    walk_and_lookups(0, latency);
    center = latency - WALK_TO_GAP;
    $display("walk answered %0d cycles after it was taken, gaps %0d to %0d", latency,
             center - HELD_SPREAD, center + HELD_SPREAD);
    for (int gap = center - HELD_SPREAD; gap <= center + HELD_SPREAD; gap++) begin
      core_reset(16);
      held_place();
      core_reset(4 + below(8));
      walk_and_lookups(gap < 0 ? 0 : gap, latency);
    end

    // the last victims are dropped by a reset
    agent_delay = 64;
    core_reset(16);
  endtask

  // ==========================================================================
  // ECO 1: EVICTIONS
  // ==========================================================================

  // Every seed is written 0, so each way indexes set addr[11:3] and a set
  // holds four lines. With CAND_LIMIT 0 and MOVE_LIMIT 0 an insert into a
  // full set evicts one of its four lines, so each insert below is exactly
  // one victim. AGE_RATE 7 keeps the ageing sweep out of the way.
  localparam logic [31:0] EVICT_WALK = 32'h0000_7000;
  localparam int          EDGE_SET   = 9;
  localparam int          RESET_SETS = 4;
  localparam int          SAT_SETS   = 64;

  int evict_turn = 0;

  task automatic evict_setup(input int first_set, input int sets);
    logic [1:0] status;
    zero_seeds();
    ring_write(REG_WALK, EVICT_WALK, status);
    if (status != RING_OK) begin
      fail($sformatf("WALK write of %08h answered status %0d", EVICT_WALK, status));
    end
    for (int set = 0; set < sets; set++) begin
      for (int k = 0; k < 4; k++) begin
        while (request_queue.size() >= 4 || free_tags.size() == 0) @(negedge core_clk);
        send(set_line(first_set + set), OP_READ_SHARED, 4'(k));
      end
    end
    settle(20000);
    if (present_list.size() != 4 * sets) begin
      fail($sformatf("%0d lines held after filling %0d sets, %0d wanted", present_list.size(), sets, 4 * sets));
    end
    evict_turn = 0;
  endtask

  // count inserts into the full sets, one set after another
  task automatic evict_lines(input int count, input int first_set, input int sets);
    for (int k = 0; k < count; k++) begin
      while (request_queue.size() >= 4 || free_tags.size() == 0) @(negedge core_clk);
      send(set_line(first_set + evict_turn), OP_READ_SHARED, 4'(below(16)));
      evict_turn = (evict_turn + 1) % sets;
    end
  endtask

  task automatic expect_evictions(input int count, input string when);
    logic [31:0] value;
    ring_read(REG_EVICTIONS, value);
    if (expected_evictions() != count) begin
      fail($sformatf("bench: %0d victims snooped %s, %0d wanted", expected_evictions(), when, count));
    end
    if (value != 32'(count)) begin
      fail($sformatf("EVICTIONS reads %0d %s, expected %0d", value, when, count));
    end
  endtask

  // One access to EVICTIONS and one evicting insert, accepted offset
  // cycles after the access's first byte is queued. Returns the reply's
  // value, the count once the victim is in, and the accepting offset.
  task automatic edge_trial(input bit write, input int offset, output logic [31:0] at_access,
                            output logic [31:0] after, output int accepted_at);
    logic [47:0] reply;
    bit          got;
    Request      insert;
    int          start;
    @(negedge ring_clk);
    start  = cycle;
    insert = queue_at(set_line(EDGE_SET), OP_READ_SHARED, start + offset);
    ring_access(write, {1'b0, SLICE_ID}, REG_EVICTIONS, 32'hFFFF_FFFF, reply, got);
    if (!got || reply[47:40] !== {1'b1, write, RING_OK, 1'b0, SLICE_ID} || reply[39:32] !== REG_EVICTIONS) begin
      fail($sformatf("EVICTIONS %s answered %012h", write ? "write" : "read", reply));
    end
    at_access = reply[31:0];
    drain(4000);
    ring_read(REG_EVICTIONS, after);
    accepted_at = insert.accept - start;
  endtask

  // A clearing write whose edge the victim meets at offset. The counter
  // holds at least one victim before it, so a write that kept the old count
  // would show more than 1. Returns 1 when the reply shows the victim.
  task automatic edge_write(input int offset, output bit met, output int accepted_at, output bit counted);
    logic [31:0] at_write;
    logic [31:0] after;
    evict_lines(1, EDGE_SET, 1);
    drain(4000);
    edge_trial(1'b1, offset, at_write, after, accepted_at);
    if (at_write > 1 || after > 1 || at_write > after) begin
      fail($sformatf("clearing write of EVICTIONS with a victim accepted %0d cycles after it started: reply %0d, then %0d",
                     accepted_at, at_write, after));
    end
    met     = at_write == 1;
    counted = after == 1;
    evictions_base = evictions - int'(after > 1 ? 1 : after);
    if (trace) begin
      $display("edge write: insert at +%0d, reply %0d, then %0d", accepted_at, at_write, after);
    end
  endtask

  // A read after a clear, with the victim at offset. Returns its value.
  task automatic edge_read(input int offset, output logic [31:0] at_read, output int accepted_at);
    logic [31:0] after;
    logic [1:0]  status;
    ring_write(REG_EVICTIONS, 32'h0, status);
    evictions_base = evictions;
    edge_trial(1'b0, offset, at_read, after, accepted_at);
    if (at_read > 1 || after != 1) begin
      fail($sformatf("EVICTIONS read with a victim accepted %0d cycles after it started: reply %0d, then %0d",
                     accepted_at, at_read, after));
    end
    if (trace) begin
      $display("edge read: insert at +%0d, reply %0d, then %0d", accepted_at, at_read, after);
    end
  endtask

  // Table 5-1 rows 13 and 14. The ring access lands at one core edge whose
  // place the clocks' phase moves by a cycle, so the sweep first finds the
  // offsets around the write's edge, then repeats them until a write's reply
  // shows the victim: that victim was taken at the write's edge and must
  // stay counted. A read between two such writes at the same offset meets
  // the victim at its own edge and must include it.
  task automatic run_evict_edge();
    bit met;
    bit counted;
    bit met_once = 1'b0;
    bit bracketed = 1'b0;
    int at;
    int cleared_last = -1000;
    int counted_first = 1000;
    int meet_offset = -1;
    int trials = 0;
    logic [31:0] at_read;
    int stale_base;
    core_reset(16);
    stale_base = stale_sent;
    expect_evictions(0, "after a core reset");
    evict_setup(EDGE_SET, 1);
    agent_delay = 16;

    // coarse sweep: cleared while the victim is early, counted once late
    for (int offset = 0; offset <= 160; offset += 8) begin
      edge_write(offset, met, at, counted);
      trials++;
      if (met) begin
        met_once    = 1'b1;
        meet_offset = at;
      end
      if (counted) begin
        counted_first = at < counted_first ? at : counted_first;
      end else begin
        if (at > counted_first) begin
          fail($sformatf("victim at +%0d cleared by the write, one at +%0d was counted", at, counted_first));
        end
        cleared_last = at > cleared_last ? at : cleared_last;
      end
    end
    if (cleared_last < 0 || counted_first > 160) begin
      fail($sformatf("sweep did not reach both sides of the clearing write: cleared up to +%0d, counted from +%0d",
                     cleared_last, counted_first));
      return;
    end

    // fine sweep between them
    for (int offset = cleared_last + 1; offset < counted_first; offset++) begin
      edge_write(offset, met, at, counted);
      trials++;
      if (met) begin
        met_once    = 1'b1;
        meet_offset = at;
      end
      if (counted && at < counted_first) begin
        counted_first = at;
      end
    end

    // around the meeting offset, until a write meets the victim and a read
    // between two meeting writes is found
    for (int round = 0; round < 16 && !bracketed; round++) begin
      for (int delta = 0; delta < 3 && !bracketed; delta++) begin
        int offset = (meet_offset >= 0 ? meet_offset : counted_first) + (delta == 0 ? 0 : delta == 1 ? -1 : 1);
        edge_write(offset, met, at, counted);
        trials++;
        if (met) begin
          int at_r;
          int at_w;
          met_once    = 1'b1;
          meet_offset = at;
          edge_read(at, at_read, at_r);
          edge_write(at, met, at_w, counted);
          trials += 2;
          if (met && at_r == at && at_w == at) begin
            bracketed = 1'b1;
            $display("EVICTIONS read at the edge of a victim accepted at +%0d reads %0d", at, at_read);
            if (at_read != 1) begin
              fail($sformatf("EVICTIONS read carried out at the edge at which a victim was taken replied %0d, not 1",
                             at_read));
            end
          end
        end
      end
      repeat (120) @(negedge ring_clk);
    end
    $display("EVICTIONS edge: %0d write trials and reads; cleared up to +%0d, counted from +%0d, met at +%0d",
             trials, cleared_last, counted_first, meet_offset);
    if (!met_once) begin
      fail("no clearing write of EVICTIONS replied 1: a victim taken at the write's edge was not counted");
    end else if (!bracketed) begin
      fail("no EVICTIONS read fell between two clearing writes that met their victims");
    end
    check_counters(stale_sent - stale_base, 0);
  endtask

  // The count across a ring reset alone, which leaves it and counts the
  // victims taken while it holds, and across a core reset alone, which
  // clears it with victims open.
  task automatic run_evict_resets();
    logic [31:0] value;
    logic [1:0]  status;
    logic [47:0] reply;
    bit          got;
    int          stale_base;
    core_reset(16);
    stale_base = stale_sent;
    expect_evictions(0, "after a core reset with the ring's");
    // the addresses beside EVICTIONS and above it hold no register
    ring_check(1'b1, {1'b0, SLICE_ID}, 8'h0E, 32'h0000_0001, RING_NO_TARGET, 32'h0, 0);
    ring_check(1'b0, {1'b0, SLICE_ID}, 8'h10, 32'h0, RING_NO_TARGET, 32'h0, 0);
    ring_check(1'b1, {1'b0, SLICE_ID}, 8'h13, 32'h0123_4567, RING_NO_TARGET, 32'h0, 0);
    ring_check(1'b0, {1'b0, SLICE_ID}, 8'h1D, 32'h0, RING_NO_TARGET, 32'h0, 0);
    evict_setup(0, RESET_SETS);
    agent_delay = 24;
    evict_lines(5, 0, RESET_SETS);
    drain(4000);
    expect_evictions(5, "after five victims");

    // ring reset alone, three victims taken while it holds
    fork
      ring_reset_then(40, 1'b0, REG_EVICTIONS, 32'h0, reply, got);
      begin
        core_cycles(30);
        evict_lines(3, 0, RESET_SETS);
        settle(2000);
      end
    join
    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_EVICTIONS, 32'd8}) begin
      fail($sformatf("EVICTIONS read in the first cycle after a ring reset alone answered %012h, expected 8", reply));
    end
    drain(4000);
    expect_evictions(8, "after a ring reset alone");

    // a clear, two victims, and a ring reset alone with nothing moving
    ring_write(REG_EVICTIONS, 32'h0000_0007, status);
    evictions_base = evictions;
    if (status != RING_OK) begin
      fail($sformatf("EVICTIONS write answered status %0d", status));
    end
    evict_lines(2, 0, RESET_SETS);
    drain(4000);
    ring_reset_then(8, 1'b0, REG_EVICTIONS, 32'h0, reply, got);
    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_EVICTIONS, 32'd2}) begin
      fail($sformatf("EVICTIONS read after a clear, two victims and a ring reset alone answered %012h", reply));
    end

    // core reset alone with four victims open and three counted before
    agent_delay = 1000000;
    evict_lines(4, 0, RESET_SETS);
    settle(2000);
    core_cycles(40);
    if (open_victims() != 4) begin
      fail($sformatf("bench: %0d victims open before the core reset, 4 wanted", open_victims()));
    end
    ring_read(REG_EVICTIONS, value);
    if (value != 32'd6) begin
      fail($sformatf("EVICTIONS reads %0d with four victims open, expected 6", value));
    end
    hold_core_reset = 1'b1;
    clear_scoreboard();
    stale_base  = stale_sent;
    agent_delay = 24;
    core_cycles(12);
    ring_abort(1'b0, REG_EVICTIONS, 32'h0, "during a core reset alone");
    hold_core_reset = 1'b0;
    core_cycles(1);
    ring_abort(1'b1, REG_EVICTIONS, 32'h0, "after a core reset alone");
    ring_reset_then(8, 1'b0, REG_EVICTIONS, 32'h0, reply, got);
    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_EVICTIONS, 32'd0}) begin
      fail($sformatf("EVICTIONS read after a core reset alone answered %012h, expected 0", reply));
    end
    core_cycles(400);

    // counting starts again from 0
    evict_setup(0, RESET_SETS);
    evict_lines(3, 0, RESET_SETS);
    drain(4000);
    expect_evictions(3, "after the core reset alone and three victims");
    check_counters(stale_sent - stale_base, 0);
  endtask

  // Saturation, reached with real victims: 65,534 read exactly, then one
  // more reads 0xFFFF, three more stay at 0xFFFF, and a clear starts again.
  task automatic run_evict_saturate();
    logic [1:0] status;
    logic [31:0] value;
    int start;
    int stale_base;
    core_reset(16);
    stale_base = stale_sent;
    evict_setup(0, SAT_SETS);
    agent_delay = 4;
    start = cycle;
    evict_lines(32'hFFFE, 0, SAT_SETS);
    drain(20000);
    $display("EVICTIONS saturation: %0d victims in %0d cycles", evictions - evictions_base, cycle - start);
    expect_evictions(32'hFFFE, "one below saturation");
    evict_lines(1, 0, SAT_SETS);
    drain(4000);
    expect_evictions(32'hFFFF, "at saturation");
    evict_lines(3, 0, SAT_SETS);
    drain(4000);
    ring_read(REG_EVICTIONS, value);
    if (value != 32'hFFFF || evictions - evictions_base != 32'h10002) begin
      fail($sformatf("EVICTIONS reads %08h after %0d victims, expected 0000ffff", value, evictions - evictions_base));
    end
    ring_write(REG_EVICTIONS, 32'hFFFF_FFFF, status);
    evictions_base = evictions;
    if (status != RING_OK) begin
      fail($sformatf("EVICTIONS write at saturation answered status %0d", status));
    end
    expect_evictions(0, "after a clear at saturation");
    evict_lines(1, 0, SAT_SETS);
    drain(4000);
    expect_evictions(1, "after a clear at saturation and one victim");
    check_counters(stale_sent - stale_base, 0);
  endtask

  // ==========================================================================
  // Ties across an age tick and repeated slots in a walk tree
  // ==========================================================================

  // Each trial starts from a core reset with the reset seeds. The lines of
  // the new line's tree are placed by inserts into free slots, all inside
  // one interval of the age counter, so every candidate is equally old and
  // the victim must be candidate 0 whatever the moment of the tick. The
  // counter starts with the init sweep, 256 cycles before req_ready rises,
  // and the insert is swept across the estimated tick.
  localparam int TIE_FROM  = -40;
  localparam int TIE_TO    = 16;
  localparam int TIE_STEP  = 2;
  localparam int TIE_INIT  = 256;
  localparam int FILL_GAP  = 64;       // cycles after the first tick before the fill starts
  localparam int SET_SLOTS = 512;

  localparam logic [31:0] TIE_WALK   = 32'h0000_210C;   // CAND_LIMIT 12, MOVE_LIMIT 1, AGE_RATE 2
  localparam logic [31:0] CHAIN_WALK = 32'h0000_2218;   // CAND_LIMIT 24, MOVE_LIMIT 2, AGE_RATE 2

  logic [39:0] shadow[int];            // way * SET_SLOTS + index to the line placed there
  int          cand_slot[$];
  int          cand_depth[$];
  bit          cand_skip[$];

  function automatic int slot_of(logic [39:0] addr, int way);
    return way * SET_SLOTS + int'(way_index(RESET_SEED[way], addr));
  endfunction

  function automatic string slot_name(int slot);
    return $sformatf("way %0d index %0d", slot / SET_SLOTS, slot % SET_SLOTS);
  endfunction

  function automatic logic [39:0] line_for(int slot);
    logic [27:0] tag = 28'(random32());
    logic [8:0]  base = 9'(slot % SET_SLOTS) ^ way_hash(RESET_SEED[slot / SET_SLOTS], tag);
    return {tag, base, SLICE_ID};
  endfunction

  // A line lands in its first free way, so its slots in the lower ways are
  // filled first.
  task automatic place(input int slot, input int depth);
    logic [39:0] addr;
    if (shadow.exists(slot)) begin
      return;
    end
    if (depth > 4) begin
      fail($sformatf("bench: could not place a line in %s", slot_name(slot)));
      return;
    end
    addr = line_for(slot);
    for (int lower = 0; lower < slot / SET_SLOTS; lower++) begin
      place(slot_of(addr, lower), depth + 1);
    end
    shadow[slot] = addr;
    send(addr, OP_READ_SHARED, 4'(below(16)));
  endtask

  // Breadth-first tree of interface section 4.3. A later candidate that
  // repeats a first-level slot keeps its number but has no children.
  function automatic void build_tree(logic [39:0] addr, int limit);
    int level[$];
    int next[$];
    int further = 0;
    cand_slot.delete();
    cand_depth.delete();
    cand_skip.delete();
    for (int way = 0; way < 4; way++) begin
      cand_slot.push_back(slot_of(addr, way));
      cand_depth.push_back(1);
      cand_skip.push_back(1'b0);
      level.push_back(way);
    end
    while (level.size() > 0 && further < limit) begin
      next.delete();
      foreach (level[k]) begin
        int parent = level[k];
        if (cand_skip[parent] || !shadow.exists(cand_slot[parent])) begin
          continue;
        end
        for (int way = 0; way < 4 && further < limit; way++) begin
          int child;
          if (way == cand_slot[parent] / SET_SLOTS) begin
            continue;
          end
          child = slot_of(shadow[cand_slot[parent]], way);
          cand_slot.push_back(child);
          cand_depth.push_back(cand_depth[parent] + 1);
          cand_skip.push_back(child == cand_slot[0] || child == cand_slot[1]
                              || child == cand_slot[2] || child == cand_slot[3]);
          next.push_back(cand_slot.size() - 1);
          further++;
        end
      end
      level = next;
    end
  endfunction

  task automatic fill_tree(input logic [39:0] addr, input int limit);
    for (int round = 0; round < 200; round++) begin
      int open = -1;
      build_tree(addr, limit);
      foreach (cand_slot[i]) begin
        if (open < 0 && !cand_skip[i] && !shadow.exists(cand_slot[i])) begin
          open = i;
        end
      end
      if (open < 0) begin
        return;
      end
      place(cand_slot[open], 0);
    end
    fail("bench: the candidate tree did not fill");
  endtask

  function automatic int candidate_of(logic [39:0] addr);
    foreach (cand_slot[i]) begin
      if (!cand_skip[i] && shadow.exists(cand_slot[i]) && shadow[cand_slot[i]] == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Relocation case of interface section 4.3: A sits in the new line's
  // way-0 slot S, and B, whose way-0 slot is also S, sits in A's way-1 slot
  // M. Candidate 4 is then M and candidate 16, B's way-0 slot, is S again.
  task automatic place_chain(input logic [39:0] addr, output logic [39:0] line_a,
                             output logic [39:0] line_b);
    int          s = slot_of(addr, 0);
    logic [27:0] step = 0;
    line_a = line_for(s);
    for (int k = 0; k < 100000; k++) begin
      logic [27:0] tried = 28'(random32());
      if (tried != 0 && way_hash(RESET_SEED[0], tried) == way_hash(RESET_SEED[1], tried)) begin
        step = tried;
        break;
      end
    end
    line_b = {line_a[39:12] ^ step, line_a[11:3] ^ way_hash(RESET_SEED[0], step), SLICE_ID};
    if (step == 0 || slot_of(line_b, 0) != s || slot_of(line_b, 1) != slot_of(line_a, 1)) begin
      fail("bench: no line shares both its way-0 and way-1 slots with A");
    end
    shadow[s] = line_a;
    send(line_a, OP_READ_SHARED, 4'd1);
    shadow[slot_of(line_a, 1)] = line_b;
    send(line_b, OP_READ_SHARED, 4'd2);
  endtask

  // One trial: fill after the first tick, insert offset cycles from the
  // estimated second one, then look every line up once the victim is gone.
  task automatic tie_trial(input int offset, input logic [31:0] walk, input bit chain, inout int missed);
    logic [1:0]  status;
    logic [39:0] addr;
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] expected;
    logic [39:0] looked[$];
    Request      insert;
    Request      probes[$];
    int          ready;
    int          period;
    int          tick;
    int          first_victim;
    int          found;
    int          limit = int'(walk[4:0]) < n_cand ? int'(walk[4:0]) : n_cand;

    core_reset(16);
    strict_snoops = 1'b0;
    shadow.delete();
    while (req_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    ready  = cycle;
    period = 256 << walk[14:12];
    ring_write(REG_WALK, walk, status);
    if (status != RING_OK) begin
      fail($sformatf("WALK write of %08h answered status %0d", walk, status));
    end
    agent_delay = 16;
    while (cycle < ready - TIE_INIT + period + FILL_GAP) begin
      @(negedge core_clk);
    end

    // lines of the tree, all in one interval
    addr = fresh_line();
    if (chain) begin
      place_chain(addr, line_a, line_b);
    end
    fill_tree(addr, limit);
    settle(2000);
    tick = ready - TIE_INIT + 2 * period;
    if (cycle > tick + TIE_FROM - 8) begin
      fail($sformatf("bench: the fill ended at cycle %0d, into the tick expected at %0d", cycle, tick));
    end
    if (evictions != evictions_base) begin
      fail("bench: an insert of the fill walked and evicted");
    end
    expected = shadow[cand_slot[0]];
    if (chain && (cand_slot[4] != slot_of(line_a, 1) || cand_slot[16] != cand_slot[0] || !cand_skip[16])) begin
      fail("bench: candidate 16 does not repeat the new line's way-0 slot");
    end

    // the insert near the tick
    first_victim = next_victim_id;
    insert = make_request(addr, OP_READ_SHARED, 4'd5, 2'(below(4)));
    insert.issue   = tick + offset;
    insert.late_ok = 1'b1;
    request_queue.push_back(insert);
    settle(4000);
    drain(4000);

    found = 0;
    for (int id = first_victim; id < next_victim_id; id++) begin
      found++;
      if (victims[id].addr != expected) begin
        int position = candidate_of(victims[id].addr);
        missed++;
        fail($sformatf("insert %010h at tick %0d offset %0d evicted %010h, candidate %0d (%s), expected candidate 0 (%010h): equal ages must tie to the earliest",
                       addr, tick, offset, victims[id].addr, position,
                       position < 0 ? "not in the tree" : slot_name(cand_slot[position]), expected));
      end
    end
    if (found != 1) begin
      fail($sformatf("insert %010h at tick %0d offset %0d made %0d victims, 1 expected", addr, tick, offset, found));
    end
    if (insert.status != ST_MISS) begin
      fail($sformatf("insert %010h answered %s", addr, status_name(insert.status)));
    end

    // every line once more: the new line and the rest hit, the victim misses
    looked.push_back(addr);
    foreach (shadow[slot]) begin
      looked.push_back(shadow[slot]);
    end
    foreach (looked[k]) begin
      Request probe = make_request(looked[k], OP_LOOKUP, 4'(below(16)), 2'(below(4)));
      request_queue.push_back(probe);
      probes.push_back(probe);
    end
    settle(4000);
    foreach (probes[k]) begin
      if (probes[k].addr == addr && probes[k].status != ST_SHARED) begin
        fail($sformatf("new line %010h inserted at tick %0d offset %0d is lost: LOOKUP answered %s",
                       addr, tick, offset, status_name(probes[k].status)));
      end else if (probes[k].addr == expected && probes[k].status != ST_MISS) begin
        fail($sformatf("line %010h of candidate 0 is still tracked after the insert at tick %0d offset %0d: LOOKUP answered %s",
                       expected, tick, offset, status_name(probes[k].status)));
      end else if (chain && probes[k].addr == line_b && probes[k].status != ST_SHARED) begin
        fail($sformatf("line %010h of candidate 4 left its slot at tick %0d offset %0d: LOOKUP answered %s",
                       line_b, tick, offset, status_name(probes[k].status)));
      end
    end
    drain(4000);
  endtask

  task automatic run_tie(input logic [31:0] walk, input bit chain);
    int missed = 0;
    int trials = 0;
    if (chain && n_cand <= 12) begin
      fail($sformatf("a walk tree with a third level needs N_CAND above 12, the slice has %0d", n_cand));
      return;
    end
    for (int offset = TIE_FROM; offset <= TIE_TO; offset += TIE_STEP) begin
      tie_trial(offset, walk, chain, missed);
      trials++;
    end
    $display("%s: %0d of %0d inserts around an age tick evicted a later candidate",
             chain ? "chain_repeat" : "tie_tick", missed, trials);
  endtask

  // ==========================================================================
  // RETRY beside a walk that waits for the victim buffer
  // ==========================================================================

  // With CAND_LIMIT 0 and MOVE_LIMIT 0 an insert into a full set evicts at
  // once. Sixteen victims whose completions are held fill the buffer, so the
  // walk of X waits until the bench lets the completions go.
  localparam int RETRY_SETS  = 8;
  localparam int RETRY_BOUND = 16;     // accepting edge to response edge beside a waiting walk
  localparam int RETRY_HOLD  = 300;
  localparam int RETRY_FREE  = 64;     // first completion to the waiting insert's response

  task automatic run_retry_walk();
    logic [39:0] line;
    Request      walker;
    Request      retry;
    Request      reserved;
    Request      hits[$];
    int          start;
    int          port;
    int          released;
    int          stale_base;

    core_reset(16);
    strict_snoops = 1'b0;
    stale_base = stale_sent;
    evict_setup(0, RETRY_SETS);
    agent_delay = 1000000;
    evict_lines(16, 0, RETRY_SETS);
    settle(4000);
    for (int waited = 0; waited < 400 && open_victims() < 16; waited++) begin
      @(negedge core_clk);
    end
    if (open_victims() != 16) begin
      fail($sformatf("bench: %0d victims open, 16 wanted to fill the buffer", open_victims()));
      return;
    end

    line   = set_line(below(RETRY_SETS));
    port   = below(4);
    start  = cycle + 4;
    walker = make_request(line, OP_READ_OWN, 4'(below(16)), 2'(port));
    walker.issue = start;
    walker.late_ok = 1'b1;
    request_queue.push_back(walker);
    retry = make_request(line, OP_LOOKUP, 4'(below(16)), 2'(port));
    retry.issue = start + 40;
    retry.late_ok = 1'b1;
    request_queue.push_back(retry);
    reserved = make_request(line, 3'd5 + 3'(below(3)), 4'(below(16)), 2'(port));
    reserved.issue = start + 41;
    reserved.late_ok = 1'b1;
    request_queue.push_back(reserved);
    for (int k = 0; k < 6; k++) begin
      Request hit = make_request(present_list[below(present_list.size())], OP_LOOKUP, 4'(below(16)),
                                 2'(below(4)));
      hit.issue   = start + 42 + k;
      hit.late_ok = 1'b1;
      request_queue.push_back(hit);
      hits.push_back(hit);
    end
    while (cycle < start + RETRY_HOLD) begin
      @(negedge core_clk);
    end

    // while the walk waits
    if (!retry.responded || retry.status != ST_RETRY || retry.rsp_cycle - retry.accept > RETRY_BOUND) begin
      fail($sformatf("LOOKUP of %010h beside its waiting insert: %s %0d cycles after it was taken, expected RETRY within %0d",
                     line, retry.responded ? status_name(retry.status) : "no response",
                     retry.responded ? retry.rsp_cycle - retry.accept : cycle - retry.accept, RETRY_BOUND));
    end
    foreach (hits[k]) begin
      if (!hits[k].responded || hits[k].rsp_cycle - hits[k].accept > RETRY_BOUND) begin
        fail($sformatf("LOOKUP of resident line %010h held behind a waiting walk: %s after %0d cycles, at most %0d",
                       hits[k].addr, hits[k].responded ? "answered" : "no response",
                       hits[k].responded ? hits[k].rsp_cycle - hits[k].accept : cycle - hits[k].accept,
                       RETRY_BOUND));
      end
    end
    if (walker.responded) begin
      fail($sformatf("READ_OWN %010h answered %s while the victim buffer was full",
                     line, status_name(walker.status)));
    end
    if (reserved.responded) begin
      fail($sformatf("reserved opcode to %010h answered before the waiting insert of the same line and port",
                     line));
    end

    // completions free the buffer
    released = cycle;
    foreach (completions[i]) begin
      completions[i].due = cycle;
    end
    agent_delay = 16;
    settle(4000);
    if (!walker.responded || walker.status != ST_MISS || walker.rsp_cycle - released > RETRY_FREE) begin
      fail($sformatf("READ_OWN %010h: %s %0d cycles after the completions were let go, expected MISS within %0d",
                     line, walker.responded ? status_name(walker.status) : "no response",
                     (walker.responded ? walker.rsp_cycle : cycle) - released, RETRY_FREE));
    end
    if (!reserved.responded || reserved.status != ST_ERROR || reserved.rsp_cycle < walker.rsp_cycle) begin
      fail($sformatf("reserved opcode to %010h: %s at cycle %0d, expected ERROR after the insert's response at cycle %0d",
                     line, reserved.responded ? status_name(reserved.status) : "no response",
                     reserved.rsp_cycle, walker.rsp_cycle));
    end
    $display("retry_walk: RETRY after %0d cycles, lookups after at most %0d, insert answered %0d cycles after the completions",
             retry.rsp_cycle - retry.accept, max_wait(hits), walker.rsp_cycle - released);
    drain(20000);
    check_counters(stale_sent - stale_base, 0);
  endtask

  // ==========================================================================
  // Errors held behind a waiting walk, with the response queue full
  // ==========================================================================

  // The walk of X waits for the victim buffer as in retry_walk, and every
  // reserved opcode to X on X's port must answer after X. With rsp_ready
  // low, two lookups stand in the output register and the queue when the
  // first reserved opcode arrives, and must still leave once rsp_ready
  // rises. Six reserved opcodes and the place kept for X then take seven
  // queue places, a lookup takes the output register and the next one the
  // eighth place, which must leave right behind it.
  localparam int FULL_ERRORS = 6;
  localparam int FULL_STALL  = 40;     // cycles rsp_ready stays low

  function automatic Request queue_on(logic [39:0] addr, logic [2:0] op, int port, int issue);
    Request request = make_request(addr, op, 4'(below(16)), 2'(port));
    request.issue   = issue;
    request.late_ok = 1'b1;
    request_queue.push_back(request);
    return request;
  endfunction

  function automatic Request resident_lookup(int issue);
    return queue_on(present_list[below(present_list.size())], OP_LOOKUP, below(4), issue);
  endfunction

  task automatic check_left(Request lookups[$], int released, string when);
    foreach (lookups[k]) begin
      if (!lookups[k].responded || lookups[k].rsp_cycle - released > RETRY_BOUND) begin
        fail($sformatf("LOOKUP of resident line %010h %s: %s %0d cycles after rsp_ready rose, at most %0d",
                       lookups[k].addr, when, lookups[k].responded ? "answered" : "no response",
                       (lookups[k].responded ? lookups[k].rsp_cycle : cycle) - released, RETRY_BOUND));
      end
    end
  endtask

  task automatic run_queue_full();
    logic [39:0] line;
    Request      walker;
    Request      errors[$];
    Request      ahead[$];
    Request      last[$];
    int          start;
    int          port;
    int          ahead_released;
    int          last_released;
    int          released;
    int          stale_base;

    core_reset(16);
    strict_snoops = 1'b0;
    stale_base = stale_sent;
    evict_setup(0, RETRY_SETS);
    agent_delay = 1000000;
    evict_lines(16, 0, RETRY_SETS);
    settle(4000);
    for (int waited = 0; waited < 400 && open_victims() < 16; waited++) begin
      @(negedge core_clk);
    end
    if (open_victims() != 16) begin
      fail($sformatf("bench: %0d victims open, 16 wanted to fill the buffer", open_victims()));
      return;
    end

    // lookups queued ahead of the first reserved opcode
    line      = set_line(below(RETRY_SETS));
    port      = below(4);
    rsp_stall = 1'b1;
    start     = cycle + 4;
    ahead.push_back(resident_lookup(start));
    ahead.push_back(resident_lookup(start + 1));
    walker = queue_on(line, OP_READ_OWN, port, start + 2);
    for (int k = 0; k < FULL_ERRORS - 1; k++) begin
      errors.push_back(queue_on(line, 3'd5 + 3'(below(3)), port, start + 40 + k));
    end
    while (cycle < start + 40 + FULL_STALL) begin
      @(negedge core_clk);
    end
    if (outstanding.size() != FULL_ERRORS + 2) begin
      fail($sformatf("bench: %0d requests open with rsp_ready low, %0d expected", outstanding.size(),
                     FULL_ERRORS + 2));
    end
    rsp_stall      = 1'b0;
    ahead_released = cycle;
    core_cycles(RETRY_BOUND + 4);
    check_left(ahead, ahead_released, "queued before a reserved opcode met its walking line");

    // all eight places taken, the oldest free one last
    rsp_stall = 1'b1;
    start     = cycle + 4;
    errors.push_back(queue_on(line, 3'd5 + 3'(below(3)), port, start));
    last.push_back(resident_lookup(start + 8));
    last.push_back(resident_lookup(start + 9));
    while (cycle < start + FULL_STALL) begin
      @(negedge core_clk);
    end
    if (outstanding.size() != FULL_ERRORS + 3) begin
      fail($sformatf("bench: %0d requests open with rsp_ready low, %0d expected", outstanding.size(),
                     FULL_ERRORS + 3));
    end
    rsp_stall     = 1'b0;
    last_released = cycle;
    core_cycles(RETRY_BOUND + 4);
    check_left(last, last_released, "behind seven places held for a walk");
    if (walker.responded) begin
      fail($sformatf("READ_OWN %010h answered %s while the victim buffer was full",
                     line, status_name(walker.status)));
    end
    foreach (errors[k]) begin
      if (errors[k].responded) begin
        fail($sformatf("reserved opcode %0d of %0d to %010h answered before the waiting insert of the same line and port",
                       k + 1, FULL_ERRORS, line));
      end
    end

    // completions free the buffer
    released = cycle;
    foreach (completions[i]) begin
      completions[i].due = cycle;
    end
    agent_delay = 16;
    settle(4000);
    if (!walker.responded || walker.status != ST_MISS || walker.rsp_cycle - released > RETRY_FREE) begin
      fail($sformatf("READ_OWN %010h: %s %0d cycles after the completions were let go, expected MISS within %0d",
                     line, walker.responded ? status_name(walker.status) : "no response",
                     (walker.responded ? walker.rsp_cycle : cycle) - released, RETRY_FREE));
    end
    foreach (errors[k]) begin
      if (!errors[k].responded || errors[k].status != ST_ERROR || errors[k].rsp_cycle < walker.rsp_cycle) begin
        fail($sformatf("reserved opcode %0d of %0d to %010h: %s at cycle %0d, expected ERROR after the insert's response at cycle %0d",
                       k + 1, FULL_ERRORS, line, errors[k].responded ? status_name(errors[k].status) : "no response",
                       errors[k].rsp_cycle, walker.rsp_cycle));
      end
    end
    $display("queue_full: lookups left %0d and %0d cycles after rsp_ready rose, insert answered %0d cycles after the completions",
             last_answer(ahead) - ahead_released, last_answer(last) - last_released, walker.rsp_cycle - released);
    drain(20000);
    check_counters(stale_sent - stale_base, 0);
  endtask

  function automatic int last_answer(Request requests[$]);
    int latest = 0;
    foreach (requests[k]) begin
      if (requests[k].responded && requests[k].rsp_cycle > latest) begin
        latest = requests[k].rsp_cycle;
      end
    end
    return latest;
  endfunction

  // ==========================================================================
  // Held places of two walks at once
  // ==========================================================================

  // X and Y, in different sets, both wait for the victim buffer, and a
  // reserved opcode to each on its own port must answer after its insert.
  // With rsp_ready low, four lookups fill the output register and three
  // queue places. The held place of X then lands at place 3 with its error
  // at place 4, and the place of Y is taken behind all five.
  localparam int TWO_LOOKUPS = 4;

  task automatic run_two_walks();
    logic [39:0] inserted[2];
    int          ports[2];
    int          sets[2];
    Request      walkers[2];
    Request      errors[2];
    Request      ahead[$];
    int          start;
    int          released;
    int          stale_base;

    core_reset(16);
    strict_snoops = 1'b0;
    stale_base = stale_sent;
    evict_setup(0, RETRY_SETS);
    agent_delay = 1000000;
    evict_lines(16, 0, RETRY_SETS);
    settle(4000);
    for (int waited = 0; waited < 400 && open_victims() < 16; waited++) begin
      @(negedge core_clk);
    end
    if (open_victims() != 16) begin
      fail($sformatf("bench: %0d victims open, 16 wanted to fill the buffer", open_victims()));
      return;
    end

    // two inserts wait, each with an error held behind it
    sets[0] = below(RETRY_SETS);
    sets[1] = (sets[0] + 1 + below(RETRY_SETS - 1)) % RETRY_SETS;
    rsp_stall = 1'b1;
    start     = cycle + 4;
    for (int k = 0; k < TWO_LOOKUPS; k++) begin
      ahead.push_back(resident_lookup(start + k));
    end
    foreach (walkers[w]) begin
      inserted[w] = set_line(sets[w]);
      ports[w]    = below(4);
      walkers[w]  = queue_on(inserted[w], OP_READ_OWN, ports[w], start + TWO_LOOKUPS + w);
      errors[w]   = queue_on(inserted[w], 3'd5 + 3'(below(3)), ports[w], start + 40 + 4 * w);
    end
    while (cycle < start + 40 + FULL_STALL) begin
      @(negedge core_clk);
    end
    if (outstanding.size() != TWO_LOOKUPS + 4) begin
      fail($sformatf("bench: %0d requests open with rsp_ready low, %0d expected", outstanding.size(),
                     TWO_LOOKUPS + 4));
    end
    rsp_stall = 1'b0;
    released  = cycle;
    core_cycles(RETRY_BOUND + 4);
    check_left(ahead, released, "queued before two walks took held places");
    foreach (walkers[w]) begin
      if (walkers[w].responded || errors[w].responded) begin
        fail($sformatf("%010h answered while the victim buffer was full", inserted[w]));
      end
    end

    // completions free the buffer
    released = cycle;
    foreach (completions[i]) begin
      completions[i].due = cycle;
    end
    agent_delay = 16;
    settle(4000);
    foreach (walkers[w]) begin
      if (!walkers[w].responded || walkers[w].status != ST_MISS || walkers[w].rsp_cycle - released > RETRY_FREE) begin
        fail($sformatf("READ_OWN %010h: %s %0d cycles after the completions were let go, expected MISS within %0d",
                       inserted[w], walkers[w].responded ? status_name(walkers[w].status) : "no response",
                       (walkers[w].responded ? walkers[w].rsp_cycle : cycle) - released, RETRY_FREE));
      end
      if (!errors[w].responded || errors[w].status != ST_ERROR || errors[w].rsp_cycle < walkers[w].rsp_cycle) begin
        fail($sformatf("reserved opcode to %010h: %s at cycle %0d, expected ERROR after the insert's response at cycle %0d",
                       inserted[w], errors[w].responded ? status_name(errors[w].status) : "no response",
                       errors[w].rsp_cycle, walkers[w].rsp_cycle));
      end
    end
    $display("two_walks: inserts answered %0d and %0d cycles after the completions, errors %0d and %0d",
             walkers[0].rsp_cycle - released, walkers[1].rsp_cycle - released,
             errors[0].rsp_cycle - released, errors[1].rsp_cycle - released);
    drain(20000);
    check_counters(stale_sent - stale_base, 0);
  endtask

  function automatic int max_wait(Request requests[$]);
    int most = 0;
    foreach (requests[k]) begin
      if (requests[k].responded && requests[k].rsp_cycle - requests[k].accept > most) begin
        most = requests[k].rsp_cycle - requests[k].accept;
      end
    end
    return most;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  int watchdog_cycles = 400000;

  task automatic run_then(input string name);
    case (name)
      "held_reset": run_held_reset();
      "engine_race": begin
        core_reset(16);
        play({cases, "/slice_engine_race.hex"});
      end
      "tracker_overlap": begin
        core_reset(16);
        play({cases, "/slice_tracker_overlap.hex"});
      end
      "evict_edge":     run_evict_edge();
      "evict_resets":   run_evict_resets();
      "evict_saturate": run_evict_saturate();
      "tie_tick":       run_tie(TIE_WALK, 1'b0);
      "chain_repeat":   run_tie(CHAIN_WALK, 1'b1);
      "retry_walk":     run_retry_walk();
      "queue_full":     run_queue_full();
      "two_walks":      run_two_walks();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int    seed_value;
    string then_name;
    $timeformat(-9, 1, " ns", 12);
    trace = $test$plusargs("trace");
    if ($test$plusargs("then=evict_saturate") || $test$plusargs("then2=evict_saturate")
        || $test$plusargs("test=evict_saturate")) begin
      watchdog_cycles = 1500000;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      prng = prng ^ {32'h0, seed_value} ^ ({32'h0, seed_value} << 29);
      void'(random32());
    end
    clear_scoreboard();

    // Power-on. The two single-reset runs hold the other pin high from time
    // 0. Every other run starts as the top delivers it: the core reset ends
    // while the ring reset still holds, and the ring reset RING_AFTER ring
    // cycles later.
    case (test_name)
      "core_alone": begin
        hold_ring_reset  = 1'b0;
        ring_rst_n       = 1'b1;
        ring_rst_sampled = 1'b1;
        ring_judged      = 1'b0;
      end
      "ring_alone": begin
        hold_core_reset = 1'b0;
        core_rst_n      = 1'b1;
      end
      default: begin
        repeat (4) @(negedge ring_clk);
        hold_core_reset = 1'b0;
        repeat (RING_AFTER) @(negedge ring_clk);
        hold_ring_reset = 1'b0;
        @(negedge core_clk);
        read_n_cand();
      end
    endcase

    case (test_name)
      "workload":     run_workload(1'b0);
      "evict_all":    run_workload(1'b1);
      "directed": begin
        play({cases, "/slice_directed.hex"});
        core_reset(16);
        play({cases, "/slice_ageing.hex"});
      end
      "collide":      play({cases, "/slice_collide.hex"});
      "walk_race":    play({cases, "/slice_walk_race.hex"});
      "engine_race":  play({cases, "/slice_engine_race.hex"});
      "tracker_overlap": play({cases, "/slice_tracker_overlap.hex"});
      "backpressure": run_backpressure();
      "ecc_ring": begin
        run_ecc_ring();
        core_reset(16);
        play({cases, "/slice_ecc.hex"});
      end
      "resets":       run_resets();
      "core_alone":   run_core_alone();
      "ring_alone":   run_ring_alone();
      "random":       run_random();
      "held_reset": begin
        minimum = 200;
        run_held_reset();
      end
      "evict_edge", "evict_resets", "evict_saturate", "tie_tick", "chain_repeat", "retry_walk",
      "queue_full", "two_walks": begin
        minimum = 20;
        run_then(test_name);
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // The bench takes twelve runs at most, so a run may go on to a second
    // and a third test after the first.
    if ($value$plusargs("then=%s", then_name)) begin
      run_then(then_name);
    end
    if ($value$plusargs("then2=%s", then_name)) begin
      run_then(then_name);
    end

    foreach (lines[addr]) begin
      if (lines[addr].state == GONE && lines[addr].victim < 0) begin
        fail($sformatf("line %010h answered RETRY as if evicted but was never snooped", addr));
      end
    end
    $display("longest ring access %0.0f ns", ring_longest);
    $display("%s: %0d requests, %0d responses, %0d snoops, %0d evictions, %0d stale completions, %0d cycles",
             test_name, accepted, responses, snoops, evictions, stale_sent, cycle);
    if (responses < minimum) begin
      fail($sformatf("only %0d responses seen", responses));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    int total;
    total = 0;
    forever begin
      @(negedge core_clk);
      total++;
      if (total == watchdog_cycles) begin
        $display("ERROR: watchdog expired after %0d core cycles", total);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
