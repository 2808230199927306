--- a/tb/qsf_slice_tb_pkg.sv
+++ b/tb/qsf_slice_tb_pkg.sv
@@ -35,6 +35,7 @@
   localparam logic [7:0] REG_STALE_CMP  = 8'h0A;
   localparam logic [7:0] REG_REJECTED   = 8'h0B;
   localparam logic [7:0] REG_VALID      = 8'h0C;
+  localparam logic [7:0] REG_EVICTIONS  = 8'h0D;
 
   localparam logic [27:0] RESET_SEED [4] = '{28'h5A3C96E, 28'hB1E4D27, 28'h2D7F0B9, 28'hE6918C5};
 
--- a/tb/qsf_slice_tb.sv
+++ b/tb/qsf_slice_tb.sv
@@ -225,6 +225,7 @@
   int  snoops = 0;
   int  stale_sent = 0;
   int  evictions = 0;
+  int  evictions_base = 0;      // victims before the last core reset or clearing write of EVICTIONS
   bit  allow_error = 1'b0;
   int  agent_delay = 64;
 
@@ -1178,6 +1179,7 @@
   endtask
 
   function automatic void clear_scoreboard();
+    evictions_base = evictions;
     lines.delete();
     outstanding.delete();
     victims.delete();
@@ -1292,8 +1294,20 @@
     core_cycles(40);
   endtask
 
+  // EVICTIONS as the scoreboard counts it: each victim once, at its first
+  // snoop, since the last core reset or clearing write, saturating
+  function automatic int expected_evictions();
+    int count = evictions - evictions_base;
+    return count > 32'hFFFF ? 32'hFFFF : count;
+  endfunction
+
   task automatic check_counters(input int stale, input int rejected);
     logic [31:0] value;
+    ring_read(REG_EVICTIONS, value);
+    if (value != 32'(expected_evictions())) begin
+      fail($sformatf("EVICTIONS reads %0d, %0d victims were snooped since its last reset or clear",
+                     value, evictions - evictions_base));
+    end
     ring_read(REG_VALID, value);
     if (value != present_list.size()) begin
       fail($sformatf("VALID reads %0d, the directory holds %0d lines", value, present_list.size()));
@@ -1393,7 +1407,10 @@
     fill_to(target, evict_all ? 60000 : 30000);
     mix_insert  = 25;
     mix_release = evict_all ? 0 : 25;
-    core_cycles(1500);
+    fork
+      core_cycles(1500);
+      evictions_under_traffic(4);
+    join
     measure = 1'b1;
     core_cycles(6000);
     measure = 1'b0;
@@ -1415,6 +1432,27 @@
     end
   endtask
 
+  // EVICTIONS read while the traffic runs. A victim is counted when it is
+  // written into the buffer, before its first snoop, so a read finds at
+  // least the victims snooped before it started and at most those snooped
+  // by its reply and the 16 that the buffer may hold unsnooped. Reads never
+  // fall while nothing clears the counter.
+  task automatic evictions_under_traffic(input int reads);
+    logic [31:0] value;
+    logic [31:0] last = 0;
+    for (int k = 0; k < reads; k++) begin
+      int low = expected_evictions();
+      ring_read(REG_EVICTIONS, value);
+      $display("EVICTIONS under traffic reads %0d: %0d victims snooped before the read, %0d by its reply",
+               value, low, expected_evictions());
+      if (value < low || value > expected_evictions() + 16 || value < last) begin
+        fail($sformatf("EVICTIONS under traffic reads %0d: %0d victims snooped before the read, %0d by its reply, %0d read before",
+                       value, low, expected_evictions(), last));
+      end
+      last = value;
+    end
+  endtask
+
   task automatic play(input string path);
     logic [127:0] header;
     int           count;
@@ -2026,16 +2064,372 @@
   endtask
 
   // ==========================================================================
+  // ECO 1: EVICTIONS
+  // ==========================================================================
+
+  // Every seed is written 0, so each way indexes set addr[11:3] and a set
+  // holds four lines. With CAND_LIMIT 0 and MOVE_LIMIT 0 an insert into a
+  // full set evicts one of its four lines, so each insert below is exactly
+  // one victim. AGE_RATE 7 keeps the ageing sweep out of the way.
+  localparam logic [31:0] EVICT_WALK = 32'h0000_7000;
+  localparam int          EDGE_SET   = 9;
+  localparam int          RESET_SETS = 4;
+  localparam int          SAT_SETS   = 64;
+
+  int evict_turn = 0;
+
+  task automatic evict_setup(input int first_set, input int sets);
+    logic [1:0] status;
+    zero_seeds();
+    ring_write(REG_WALK, EVICT_WALK, status);
+    if (status != RING_OK) begin
+      fail($sformatf("WALK write of %08h answered status %0d", EVICT_WALK, status));
+    end
+    for (int set = 0; set < sets; set++) begin
+      for (int k = 0; k < 4; k++) begin
+        while (request_queue.size() >= 4 || free_tags.size() == 0) @(negedge core_clk);
+        send(set_line(first_set + set), OP_READ_SHARED, 4'(k));
+      end
+    end
+    settle(20000);
+    if (present_list.size() != 4 * sets) begin
+      fail($sformatf("%0d lines held after filling %0d sets, %0d wanted", present_list.size(), sets, 4 * sets));
+    end
+    evict_turn = 0;
+  endtask
+
+  // count inserts into the full sets, one set after another
+  task automatic evict_lines(input int count, input int first_set, input int sets);
+    for (int k = 0; k < count; k++) begin
+      while (request_queue.size() >= 4 || free_tags.size() == 0) @(negedge core_clk);
+      send(set_line(first_set + evict_turn), OP_READ_SHARED, 4'(below(16)));
+      evict_turn = (evict_turn + 1) % sets;
+    end
+  endtask
+
+  task automatic expect_evictions(input int count, input string when);
+    logic [31:0] value;
+    ring_read(REG_EVICTIONS, value);
+    if (expected_evictions() != count) begin
+      fail($sformatf("bench: %0d victims snooped %s, %0d wanted", expected_evictions(), when, count));
+    end
+    if (value != 32'(count)) begin
+      fail($sformatf("EVICTIONS reads %0d %s, expected %0d", value, when, count));
+    end
+  endtask
+
+  // One access to EVICTIONS and one evicting insert, accepted offset
+  // cycles after the access's first byte is queued. Returns the reply's
+  // value, the count once the victim is in, and the accepting offset.
+  task automatic edge_trial(input bit write, input int offset, output logic [31:0] at_access,
+                            output logic [31:0] after, output int accepted_at);
+    logic [47:0] reply;
+    bit          got;
+    Request      insert;
+    int          start;
+    @(negedge ring_clk);
+    start  = cycle;
+    insert = queue_at(set_line(EDGE_SET), OP_READ_SHARED, start + offset);
+    ring_access(write, {1'b0, SLICE_ID}, REG_EVICTIONS, 32'hFFFF_FFFF, reply, got);
+    if (!got || reply[47:40] !== {1'b1, write, RING_OK, 1'b0, SLICE_ID} || reply[39:32] !== REG_EVICTIONS) begin
+      fail($sformatf("EVICTIONS %s answered %012h", write ? "write" : "read", reply));
+    end
+    at_access = reply[31:0];
+    drain(4000);
+    ring_read(REG_EVICTIONS, after);
+    accepted_at = insert.accept - start;
+  endtask
+
+  // A clearing write whose edge the victim meets at offset. The counter
+  // holds at least one victim before it, so a write that kept the old count
+  // would show more than 1. Returns 1 when the reply shows the victim.
+  task automatic edge_write(input int offset, output bit met, output int accepted_at, output bit counted);
+    logic [31:0] at_write;
+    logic [31:0] after;
+    evict_lines(1, EDGE_SET, 1);
+    drain(4000);
+    edge_trial(1'b1, offset, at_write, after, accepted_at);
+    if (at_write > 1 || after > 1 || at_write > after) begin
+      fail($sformatf("clearing write of EVICTIONS with a victim accepted %0d cycles after it started: reply %0d, then %0d",
+                     accepted_at, at_write, after));
+    end
+    met     = at_write == 1;
+    counted = after == 1;
+    evictions_base = evictions - int'(after > 1 ? 1 : after);
+    if (trace) begin
+      $display("edge write: insert at +%0d, reply %0d, then %0d", accepted_at, at_write, after);
+    end
+  endtask
+
+  // A read after a clear, with the victim at offset. Returns its value.
+  task automatic edge_read(input int offset, output logic [31:0] at_read, output int accepted_at);
+    logic [31:0] after;
+    logic [1:0]  status;
+    ring_write(REG_EVICTIONS, 32'h0, status);
+    evictions_base = evictions;
+    edge_trial(1'b0, offset, at_read, after, accepted_at);
+    if (at_read > 1 || after != 1) begin
+      fail($sformatf("EVICTIONS read with a victim accepted %0d cycles after it started: reply %0d, then %0d",
+                     accepted_at, at_read, after));
+    end
+    if (trace) begin
+      $display("edge read: insert at +%0d, reply %0d, then %0d", accepted_at, at_read, after);
+    end
+  endtask
+
+  // Table 5-1 rows 13 and 14. The ring access lands at one core edge whose
+  // place the clocks' phase moves by a cycle, so the sweep first finds the
+  // offsets around the write's edge, then repeats them until a write's reply
+  // shows the victim: that victim was taken at the write's edge and must
+  // stay counted. A read between two such writes at the same offset meets
+  // the victim at its own edge and must include it.
+  task automatic run_evict_edge();
+    bit met;
+    bit counted;
+    bit met_once = 1'b0;
+    bit bracketed = 1'b0;
+    int at;
+    int cleared_last = -1000;
+    int counted_first = 1000;
+    int meet_offset = -1;
+    int trials = 0;
+    logic [31:0] at_read;
+    int stale_base;
+    core_reset(16);
+    stale_base = stale_sent;
+    expect_evictions(0, "after a core reset");
+    evict_setup(EDGE_SET, 1);
+    agent_delay = 16;
+
+    // coarse sweep: cleared while the victim is early, counted once late
+    for (int offset = 0; offset <= 160; offset += 8) begin
+      edge_write(offset, met, at, counted);
+      trials++;
+      if (met) begin
+        met_once    = 1'b1;
+        meet_offset = at;
+      end
+      if (counted) begin
+        counted_first = at < counted_first ? at : counted_first;
+      end else begin
+        if (at > counted_first) begin
+          fail($sformatf("victim at +%0d cleared by the write, one at +%0d was counted", at, counted_first));
+        end
+        cleared_last = at > cleared_last ? at : cleared_last;
+      end
+    end
+    if (cleared_last < 0 || counted_first > 160) begin
+      fail($sformatf("sweep did not reach both sides of the clearing write: cleared up to +%0d, counted from +%0d",
+                     cleared_last, counted_first));
+      return;
+    end
+
+    // fine sweep between them
+    for (int offset = cleared_last + 1; offset < counted_first; offset++) begin
+      edge_write(offset, met, at, counted);
+      trials++;
+      if (met) begin
+        met_once    = 1'b1;
+        meet_offset = at;
+      end
+      if (counted && at < counted_first) begin
+        counted_first = at;
+      end
+    end
+
+    // around the meeting offset, until a write meets the victim and a read
+    // between two meeting writes is found
+    for (int round = 0; round < 16 && !bracketed; round++) begin
+      for (int delta = 0; delta < 3 && !bracketed; delta++) begin
+        int offset = (meet_offset >= 0 ? meet_offset : counted_first) + (delta == 0 ? 0 : delta == 1 ? -1 : 1);
+        edge_write(offset, met, at, counted);
+        trials++;
+        if (met) begin
+          int at_r;
+          int at_w;
+          met_once    = 1'b1;
+          meet_offset = at;
+          edge_read(at, at_read, at_r);
+          edge_write(at, met, at_w, counted);
+          trials += 2;
+          if (met && at_r == at && at_w == at) begin
+            bracketed = 1'b1;
+            $display("EVICTIONS read at the edge of a victim accepted at +%0d reads %0d", at, at_read);
+            if (at_read != 1) begin
+              fail($sformatf("EVICTIONS read carried out at the edge at which a victim was taken replied %0d, not 1",
+                             at_read));
+            end
+          end
+        end
+      end
+      repeat (120) @(negedge ring_clk);
+    end
+    $display("EVICTIONS edge: %0d write trials and reads; cleared up to +%0d, counted from +%0d, met at +%0d",
+             trials, cleared_last, counted_first, meet_offset);
+    if (!met_once) begin
+      fail("no clearing write of EVICTIONS replied 1: a victim taken at the write's edge was not counted");
+    end else if (!bracketed) begin
+      fail("no EVICTIONS read fell between two clearing writes that met their victims");
+    end
+    check_counters(stale_sent - stale_base, 0);
+  endtask
+
+  // The count across a ring reset alone, which leaves it and counts the
+  // victims taken while it holds, and across a core reset alone, which
+  // clears it with victims open.
+  task automatic run_evict_resets();
+    logic [31:0] value;
+    logic [1:0]  status;
+    logic [47:0] reply;
+    bit          got;
+    int          stale_base;
+    core_reset(16);
+    stale_base = stale_sent;
+    expect_evictions(0, "after a core reset with the ring's");
+    // the addresses beside EVICTIONS and above it hold no register
+    ring_check(1'b1, {1'b0, SLICE_ID}, 8'h0E, 32'h0000_0001, RING_NO_TARGET, 32'h0, 0);
+    ring_check(1'b0, {1'b0, SLICE_ID}, 8'h10, 32'h0, RING_NO_TARGET, 32'h0, 0);
+    ring_check(1'b1, {1'b0, SLICE_ID}, 8'h13, 32'h0123_4567, RING_NO_TARGET, 32'h0, 0);
+    ring_check(1'b0, {1'b0, SLICE_ID}, 8'h1D, 32'h0, RING_NO_TARGET, 32'h0, 0);
+    evict_setup(0, RESET_SETS);
+    agent_delay = 24;
+    evict_lines(5, 0, RESET_SETS);
+    drain(4000);
+    expect_evictions(5, "after five victims");
+
+    // ring reset alone, three victims taken while it holds
+    fork
+      ring_reset_then(40, 1'b0, REG_EVICTIONS, 32'h0, reply, got);
+      begin
+        core_cycles(30);
+        evict_lines(3, 0, RESET_SETS);
+        settle(2000);
+      end
+    join
+    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_EVICTIONS, 32'd8}) begin
+      fail($sformatf("EVICTIONS read in the first cycle after a ring reset alone answered %012h, expected 8", reply));
+    end
+    drain(4000);
+    expect_evictions(8, "after a ring reset alone");
+
+    // a clear, two victims, and a ring reset alone with nothing moving
+    ring_write(REG_EVICTIONS, 32'h0000_0007, status);
+    evictions_base = evictions;
+    if (status != RING_OK) begin
+      fail($sformatf("EVICTIONS write answered status %0d", status));
+    end
+    evict_lines(2, 0, RESET_SETS);
+    drain(4000);
+    ring_reset_then(8, 1'b0, REG_EVICTIONS, 32'h0, reply, got);
+    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_EVICTIONS, 32'd2}) begin
+      fail($sformatf("EVICTIONS read after a clear, two victims and a ring reset alone answered %012h", reply));
+    end
+
+    // core reset alone with four victims open and three counted before
+    agent_delay = 1000000;
+    evict_lines(4, 0, RESET_SETS);
+    settle(2000);
+    core_cycles(40);
+    if (open_victims() != 4) begin
+      fail($sformatf("bench: %0d victims open before the core reset, 4 wanted", open_victims()));
+    end
+    ring_read(REG_EVICTIONS, value);
+    if (value != 32'd6) begin
+      fail($sformatf("EVICTIONS reads %0d with four victims open, expected 6", value));
+    end
+    hold_core_reset = 1'b1;
+    clear_scoreboard();
+    stale_base  = stale_sent;
+    agent_delay = 24;
+    core_cycles(12);
+    ring_abort(1'b0, REG_EVICTIONS, 32'h0, "during a core reset alone");
+    hold_core_reset = 1'b0;
+    core_cycles(1);
+    ring_abort(1'b1, REG_EVICTIONS, 32'h0, "after a core reset alone");
+    ring_reset_then(8, 1'b0, REG_EVICTIONS, 32'h0, reply, got);
+    if (!got || reply !== {2'b10, RING_OK, 1'b0, SLICE_ID, REG_EVICTIONS, 32'd0}) begin
+      fail($sformatf("EVICTIONS read after a core reset alone answered %012h, expected 0", reply));
+    end
+    core_cycles(400);
+
+    // counting starts again from 0
+    evict_setup(0, RESET_SETS);
+    evict_lines(3, 0, RESET_SETS);
+    drain(4000);
+    expect_evictions(3, "after the core reset alone and three victims");
+    check_counters(stale_sent - stale_base, 0);
+  endtask
+
+  // Saturation, reached with real victims: 65,534 read exactly, then one
+  // more reads 0xFFFF, three more stay at 0xFFFF, and a clear starts again.
+  task automatic run_evict_saturate();
+    logic [1:0] status;
+    logic [31:0] value;
+    int start;
+    int stale_base;
+    core_reset(16);
+    stale_base = stale_sent;
+    evict_setup(0, SAT_SETS);
+    agent_delay = 4;
+    start = cycle;
+    evict_lines(32'hFFFE, 0, SAT_SETS);
+    drain(20000);
+    $display("EVICTIONS saturation: %0d victims in %0d cycles", evictions - evictions_base, cycle - start);
+    expect_evictions(32'hFFFE, "one below saturation");
+    evict_lines(1, 0, SAT_SETS);
+    drain(4000);
+    expect_evictions(32'hFFFF, "at saturation");
+    evict_lines(3, 0, SAT_SETS);
+    drain(4000);
+    ring_read(REG_EVICTIONS, value);
+    if (value != 32'hFFFF || evictions - evictions_base != 32'h10002) begin
+      fail($sformatf("EVICTIONS reads %08h after %0d victims, expected 0000ffff", value, evictions - evictions_base));
+    end
+    ring_write(REG_EVICTIONS, 32'hFFFF_FFFF, status);
+    evictions_base = evictions;
+    if (status != RING_OK) begin
+      fail($sformatf("EVICTIONS write at saturation answered status %0d", status));
+    end
+    expect_evictions(0, "after a clear at saturation");
+    evict_lines(1, 0, SAT_SETS);
+    drain(4000);
+    expect_evictions(1, "after a clear at saturation and one victim");
+    check_counters(stale_sent - stale_base, 0);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
   int watchdog_cycles = 400000;
 
+  task automatic run_then(input string name);
+    case (name)
+      "held_reset": run_held_reset();
+      "engine_race": begin
+        core_reset(16);
+        play({cases, "/slice_engine_race.hex"});
+      end
+      "tracker_overlap": begin
+        core_reset(16);
+        play({cases, "/slice_tracker_overlap.hex"});
+      end
+      "evict_edge":     run_evict_edge();
+      "evict_resets":   run_evict_resets();
+      "evict_saturate": run_evict_saturate();
+      default:      fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     int    seed_value;
     string then_name;
     $timeformat(-9, 1, " ns", 12);
     trace = $test$plusargs("trace");
+    if ($test$plusargs("then=evict_saturate") || $test$plusargs("then2=evict_saturate")
+        || $test$plusargs("test=evict_saturate")) begin
+      watchdog_cycles = 1500000;
+    end
     if (!$value$plusargs("cases=%s", cases)) begin
       cases = "tests/cases";
     end
@@ -2099,24 +2493,20 @@
         minimum = 200;
         run_held_reset();
       end
+      "evict_edge", "evict_resets", "evict_saturate": begin
+        minimum = 20;
+        run_then(test_name);
+      end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
     // The bench takes twelve runs at most, so a run may go on to a second
-    // test after the first.
+    // and a third test after the first.
     if ($value$plusargs("then=%s", then_name)) begin
-      case (then_name)
-        "held_reset": run_held_reset();
-        "engine_race": begin
-          core_reset(16);
-          play({cases, "/slice_engine_race.hex"});
-        end
-        "tracker_overlap": begin
-          core_reset(16);
-          play({cases, "/slice_tracker_overlap.hex"});
-        end
-        default:      fail($sformatf("unknown test %s", then_name));
-      endcase
+      run_then(then_name);
+    end
+    if ($value$plusargs("then2=%s", then_name)) begin
+      run_then(then_name);
     end
 
     foreach (lines[addr]) begin
--- a/tb/qsf_top_tb_pkg.sv
+++ b/tb/qsf_top_tb_pkg.sv
@@ -47,6 +47,7 @@
   localparam bit [7:0] REG_STALE_CMP  = 8'h0A;
   localparam bit [7:0] REG_REJECTED   = 8'h0B;
   localparam bit [7:0] REG_VALID      = 8'h0C;
+  localparam bit [7:0] REG_EVICTIONS  = 8'h0D;
 
   // top register
   localparam bit [7:0]  REG_ID  = 8'h00;
--- a/tb/qsf_top_tb.sv
+++ b/tb/qsf_top_tb.sv
@@ -252,6 +252,7 @@
   bit [15:0] snooped_hosts   = '0;
   bit [7:0]  victim_slices   = '0;
   int      victims_per_slice [8];
+  int      evictions_base    [8];     // victims before the last core reset or clear of EVICTIONS
 
   // completions
   typedef struct {
@@ -1116,6 +1117,14 @@
 
   // Everything in flight is dropped by the filter, and the agent drops the
   // completions of snoops sent before the reset.
+  // EVICTIONS of a slice as the bench counts victims: one at each victim's
+  // first snoop since the last core reset or clearing write, saturating
+  function automatic int exp_evictions(int slice);
+    int count;
+    count = victims_per_slice[slice] - evictions_base[slice];
+    return count > 32'hFFFF ? 32'hFFFF : count;
+  endfunction
+
   function automatic void bench_core_reset();
     foreach (line_flight[line]) begin
       int flight [$];
@@ -1151,6 +1160,7 @@
       poisoned_slice[slice]   = 1'b0;
       exp_stale[slice]        = 0;
       exp_ecc_corr[slice]     = 0;
+      evictions_base[slice]   = victims_per_slice[slice];
       latency_line_set[slice] = 1'b0;
       for (int way = 0; way < 4; way++) seeds[slice][way] = RESET_SEED[way];
       for (int entry = 0; entry < 16; entry++) begin
@@ -1735,6 +1745,7 @@
     #(real'(random_below(1000)) * core_period / 1000.0);
     core_rst_n         = 1'b1;
     core_release_cycle = cycle;
+    for (int slice = 0; slice < 8; slice++) evictions_base[slice] = victims_per_slice[slice];
     core_release_ring  = ring_cycle;
     slices_out_cycle   = -1;
     for (int port = 0; port < 4; port++) begin
@@ -1903,6 +1914,25 @@
         end
       end
       ring_expect(4'(slice), REG_STALE_CMP, 32'(exp_stale[slice]));
+      ring_expect(4'(slice), REG_EVICTIONS, 32'(exp_evictions(slice)));
+    end
+  endtask
+
+  // EVICTIONS read through the ring while victims are still being taken. A
+  // victim is counted when the slice writes it into its buffer, before its
+  // first snoop, so the read finds at least the victims snooped before it
+  // started and at most those snooped by its reply and the 16 that the
+  // buffer may hold unsnooped.
+  task automatic evictions_bounded(int slice, string when);
+    bit [31:0] value;
+    int        low;
+    low = exp_evictions(slice);
+    ring_read(4'(slice), REG_EVICTIONS, value);
+    note($sformatf("slice %0d EVICTIONS reads %0d %s: %0d victims snooped before the read, %0d by its reply",
+                   slice, value, when, low, exp_evictions(slice)));
+    if (value < low || value > exp_evictions(slice) + 16) begin
+      fail($sformatf("slice %0d EVICTIONS reads %0d %s: %0d victims snooped before the read, %0d by its reply",
+                     slice, value, when, low, exp_evictions(slice)));
     end
   endtask
 
@@ -1949,7 +1979,17 @@
     window_open = 1'b0;
     window_end  = cycle + 1;
     traffic_on  = 1'b0;
+
+    // EVICTIONS of the farthest slice through the whole ring: while its
+    // last victims are taken, exactly once quiet, and cleared by a write
+    evictions_bounded(heavy_slice, "as the traffic stops");
     drain(6000);
+    ring_expect(4'(heavy_slice), REG_EVICTIONS, 32'(exp_evictions(heavy_slice)));
+    note($sformatf("slice %0d EVICTIONS reads %0d once quiet", heavy_slice, exp_evictions(heavy_slice)));
+    if (exp_evictions(heavy_slice) != victims_per_slice[heavy_slice]) fail("bench: EVICTIONS base moved in the workload");
+    ring_write_expect(4'(heavy_slice), REG_EVICTIONS, 32'h0000_0100, RING_OK, 32'd0, 1'b1);
+    evictions_base[heavy_slice] = victims_per_slice[heavy_slice];
+    ring_expect(4'(heavy_slice), REG_EVICTIONS, 32'd0);
 
     served = 0;
     foreach (window_ids[i]) begin
@@ -2272,7 +2312,8 @@
       queue_ring_check(station == 12, 4'(station), 8'h00, 32'h55, RING_NO_TARGET, 0, 0);
     end
     queue_ring_check(0, 4'd2, 8'h06, 0, RING_NO_TARGET, 0, 0);
-    queue_ring_check(1, 4'd7, 8'h0D, 32'h55, RING_NO_TARGET, 0, 0);
+    queue_ring_check(1, 4'd7, REG_EVICTIONS, 32'h55, RING_OK, 0, 1);
+    queue_ring_check(0, 4'd7, 8'h0E, 0, RING_NO_TARGET, 0, 0);
     queue_ring_check(0, 4'd5, 8'hFF, 0, RING_NO_TARGET, 0, 0);
     queue_ring_check(0, STATION_TOP, 8'h01, 0, RING_NO_TARGET, 0, 0);
     queue_ring_check(1, STATION_TOP, 8'h80, 32'h55, RING_NO_TARGET, 0, 0);
@@ -2368,6 +2409,7 @@
     end
     wait_core_ready();
     ring_expect(4'd7, REG_ECC_UNCORR, 32'd0);
+    ring_expect(4'd7, REG_EVICTIONS, 32'd0);
     ring_expect(4'd3, REG_REJECTED, 32'd0);
     ring_expect(4'd2, REG_WALK, walk_reset_value());
     ring_expect(4'd4, REG_SEED0 + 8'd1, {4'h0, RESET_SEED[1]});
@@ -3016,7 +3058,7 @@
 
   task automatic test_ageing();
     bit [7:0] unknown_register [8];
-    unknown_register = '{8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h80, 8'hFF};
+    unknown_register = '{8'h06, 8'h07, 8'h11, 8'h0E, 8'h0F, 8'h10, 8'h80, 8'hFF};
     watch_slices     = 8'h41;
     snoop_delay_min  = 5;
     snoop_delay_max  = 40;
@@ -3764,6 +3806,7 @@
       latency_line_set[slice]  = 1'b0;
       latency_line[slice]      = '0;
       victims_per_slice[slice] = 0;
+      evictions_base[slice]    = 0;
       for (int way = 0; way < 4; way++) begin
         seeds[slice][way]           = RESET_SEED[way];
         cluster_pattern[slice][way] = '0;
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -776,7 +776,7 @@
     for cand in (b.n_cand + 1, b.n_cand, b.n_cand - 1):
         b.ring(True, ref.REG_WALK, walk_word(cand, 1, 7))
     b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0) | 0xFFFF0000)
-    for reg in (0x06, 0x07, 0x0D, 0x0F, 0x40, 0xFF, 0x14, 0x24, 0x2C, 0x44, 0x48, 0x84, 0x8A):
+    for reg in (0x06, 0x07, 0x0F, 0x40, 0xFF, 0x14, 0x24, 0x2C, 0x44, 0x48, 0x84, 0x8A):
         b.ring(False, reg)
     b.ring(True, 0x0E, 0x55)
     b.ring(True, 0x24, 0x3010)
@@ -787,7 +787,7 @@
     for reg in range(4):
         b.ring(False, ref.REG_SEED0 + reg)
     for reg in (ref.REG_INJECT, ref.REG_ECC_CORR, ref.REG_ECC_UNCORR, ref.REG_STALE_CMP,
-                ref.REG_REJECTED, ref.REG_VALID):
+                ref.REG_REJECTED, ref.REG_VALID, ref.REG_EVICTIONS):
         b.ring(False, reg)
 
 
@@ -973,6 +973,13 @@
     b.ring(False, ref.REG_VALID)
     b.ring(False, ref.REG_ECC_CORR)
     b.ring(False, ref.REG_ECC_UNCORR)
+    # ECO 1: every victim of the cases above, one a line whatever its
+    # sharers, and a clearing write of any value
+    b.mark("evictions_counted")
+    b.quiet()
+    b.ring(False, ref.REG_EVICTIONS)
+    b.ring(True, ref.REG_EVICTIONS, 0x0000ABCD)
+    b.ring(False, ref.REG_EVICTIONS)
     b.reset()
     b.mark("ecc_counters")
     case_ecc(b)
@@ -980,6 +987,9 @@
     case_bad_candidate(b)
     b.mark("bad_candidate_alone")
     case_bad_candidate_alone(b)
+    # ECO 1: the victims since the core reset alone
+    b.quiet()
+    b.ring(False, ref.REG_EVICTIONS)
     b.end()
     return b
 
--- a/tests/cases/slice_directed.hex
+++ b/tests/cases/slice_directed.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit; seed 1, N_CAND 8
-000000005153463105080000000004a8 // header
+000000005153463105080000000004ac // header
 30000025805040000000000000882000 // case ring_registers: ring c=600 rd st5 reg 04 -> status 0 value 2208
 3000003208504ffffffff00001c82000 // ring c=800 wr st5 reg 04 data ffffffff -> status 0 value 7208
 3000003e885040000031f00000082000 // ring c=1000 wr st5 reg 04 data 0000031f -> status 0 value 208
@@ -9,33 +9,33 @@
 3000007088504ffff020800000082000 // ring c=1800 wr st5 reg 04 data ffff0208 -> status 0 value 208
 3000007d005060000000080000000000 // ring c=2000 rd st5 reg 06 -> status 2 value 0
 30000089805070000000080000000000 // ring c=2200 rd st5 reg 07 -> status 2 value 0
-300000960050d0000000080000000000 // ring c=2400 rd st5 reg 0d -> status 2 value 0
-300000a28050f0000000080000000000 // ring c=2600 rd st5 reg 0f -> status 2 value 0
-300000af005400000000080000000000 // ring c=2800 rd st5 reg 40 -> status 2 value 0
-300000bb805ff0000000080000000000 // ring c=3000 rd st5 reg ff -> status 2 value 0
-300000c8005140000000080000000000 // ring c=3200 rd st5 reg 14 -> status 2 value 0
-300000d4805240000000080000000000 // ring c=3400 rd st5 reg 24 -> status 2 value 0
-300000e10052c0000000080000000000 // ring c=3600 rd st5 reg 2c -> status 2 value 0
-300000ed805440000000080000000000 // ring c=3800 rd st5 reg 44 -> status 2 value 0
-300000fa005480000000080000000000 // ring c=4000 rd st5 reg 48 -> status 2 value 0
-30000106805840000000080000000000 // ring c=4200 rd st5 reg 84 -> status 2 value 0
-300001130058a0000000080000000000 // ring c=4400 rd st5 reg 8a -> status 2 value 0
-3000011f8850e0000005580000000000 // ring c=4600 wr st5 reg 0e data 00000055 -> status 2 value 0
-3000012c085240000301080000000000 // ring c=4800 wr st5 reg 24 data 00003010 -> status 2 value 0
-30000138885850000404180000000000 // ring c=5000 wr st5 reg 85 data 00004041 -> status 2 value 0
-30000145006000000000000000000000 // ring c=5200 rd st6 reg 00 -> forwarded
-30000151888010123456700000000000 // ring c=5400 wr st8 reg 01 data 01234567 -> forwarded
-3000015e00f000000000000000000000 // ring c=5600 rd st15 reg 00 -> forwarded
-3000016a80500000000000168f25b800 // ring c=5800 rd st5 reg 00 -> status 0 value 5a3c96e
-30000177005010000000002c79349c00 // ring c=6000 rd st5 reg 01 -> status 0 value b1e4d27
-30000183805020000000000b5fc2e400 // ring c=6200 rd st5 reg 02 -> status 0 value 2d7f0b9
-300001900050300000000039a4631400 // ring c=6400 rd st5 reg 03 -> status 0 value e6918c5
-3000019c805050000000000000000000 // ring c=6600 rd st5 reg 05 -> status 0 value 0
-300001a9005080000000000000000000 // ring c=6800 rd st5 reg 08 -> status 0 value 0
-300001b5805090000000000000000000 // ring c=7000 rd st5 reg 09 -> status 0 value 0
-300001c20050a0000000000000000000 // ring c=7200 rd st5 reg 0a -> status 0 value 0
-300001ce8050b0000000000000000000 // ring c=7400 rd st5 reg 0b -> status 0 value 0
-300001db0050c0000000000000000000 // ring c=7600 rd st5 reg 0c -> status 0 value 0
+300000960050f0000000080000000000 // ring c=2400 rd st5 reg 0f -> status 2 value 0
+300000a2805400000000080000000000 // ring c=2600 rd st5 reg 40 -> status 2 value 0
+300000af005ff0000000080000000000 // ring c=2800 rd st5 reg ff -> status 2 value 0
+300000bb805140000000080000000000 // ring c=3000 rd st5 reg 14 -> status 2 value 0
+300000c8005240000000080000000000 // ring c=3200 rd st5 reg 24 -> status 2 value 0
+300000d48052c0000000080000000000 // ring c=3400 rd st5 reg 2c -> status 2 value 0
+300000e1005440000000080000000000 // ring c=3600 rd st5 reg 44 -> status 2 value 0
+300000ed805480000000080000000000 // ring c=3800 rd st5 reg 48 -> status 2 value 0
+300000fa005840000000080000000000 // ring c=4000 rd st5 reg 84 -> status 2 value 0
+300001068058a0000000080000000000 // ring c=4200 rd st5 reg 8a -> status 2 value 0
+300001130850e0000005580000000000 // ring c=4400 wr st5 reg 0e data 00000055 -> status 2 value 0
+3000011f885240000301080000000000 // ring c=4600 wr st5 reg 24 data 00003010 -> status 2 value 0
+3000012c085850000404180000000000 // ring c=4800 wr st5 reg 85 data 00004041 -> status 2 value 0
+30000138806000000000000000000000 // ring c=5000 rd st6 reg 00 -> forwarded
+30000145088010123456700000000000 // ring c=5200 wr st8 reg 01 data 01234567 -> forwarded
+3000015180f000000000000000000000 // ring c=5400 rd st15 reg 00 -> forwarded
+3000015e00500000000000168f25b800 // ring c=5600 rd st5 reg 00 -> status 0 value 5a3c96e
+3000016a805010000000002c79349c00 // ring c=5800 rd st5 reg 01 -> status 0 value b1e4d27
+30000177005020000000000b5fc2e400 // ring c=6000 rd st5 reg 02 -> status 0 value 2d7f0b9
+300001838050300000000039a4631400 // ring c=6200 rd st5 reg 03 -> status 0 value e6918c5
+30000190005050000000000000000000 // ring c=6400 rd st5 reg 05 -> status 0 value 0
+3000019c805080000000000000000000 // ring c=6600 rd st5 reg 08 -> status 0 value 0
+300001a9005090000000000000000000 // ring c=6800 rd st5 reg 09 -> status 0 value 0
+300001b58050a0000000000000000000 // ring c=7000 rd st5 reg 0a -> status 0 value 0
+300001c20050b0000000000000000000 // ring c=7200 rd st5 reg 0b -> status 0 value 0
+300001ce8050c0000000000000000000 // ring c=7400 rd st5 reg 0c -> status 0 value 0
+300001db0050d0000000000000000000 // ring c=7600 rd st5 reg 0d -> status 0 value 0
 300001e7885040000020800000082000 // ring c=7800 wr st5 reg 04 data 00000208 -> status 0 value 208
 100001f4008996c7e475100000000000 // case fill: req c=8000 READ_OWN 2265b1f91d h2 p0 -> MISS 0000
 100001f4cdfb5355f0b5700100000000 // req c=8012 READ_OWN 7ed4d57c2d h14 p3 -> MISS 0000
@@ -860,7 +860,10 @@
 30000be3c050c0000000000000083000 // ring c=48700 rd st5 reg 0c -> status 0 value 20c
 30000bf0405080000000000000000000 // ring c=48900 rd st5 reg 08 -> status 0 value 0
 30000bfcc05090000000000000000000 // ring c=49100 rd st5 reg 09 -> status 0 value 0
-40000c15c00100000000000000000000 // core reset c=49500 for 16 cycles
+30000c15c050d000000000000000a400 // case evictions_counted: ring c=49500 rd st5 reg 0d -> status 0 value 29
+30000c224850d0000abcd00000000000 // ring c=49700 wr st5 reg 0d data 0000abcd -> status 0 value 0
+30000c2ec050d0000000000000000000 // ring c=49900 rd st5 reg 0d -> status 0 value 0
+40000c47c00100000000000000000000 // core reset c=50300 for 16 cycles
 300000258850001f2e3d4007cb8f5000 // case ecc_counters: ring c=600 wr st5 reg 00 data 01f2e3d4 -> status 0 value 1f2e3d4
 300000320850100c0ffee00303ffb800 // ring c=800 wr st5 reg 01 data 00c0ffee -> status 0 value c0ffee
 3000003e885020765432101d950c8400 // ring c=1000 wr st5 reg 02 data 07654321 -> status 0 value 7654321
@@ -1190,4 +1193,5 @@
 2002bc8a67c312d5001e000000000000 // snp victim 43 c8a67c312d h5 delay 30 plan 0
 1000046a5fd89d3046f403f400020010 // req c=18085 LOOKUP f6274c11bd h0 p3 -> OWNED 0010
 1000046b1aef718d19b403f500040000 // req c=18097 LOOKUP bbdc63466d h0 p2 -> ERROR 0000
-f000047e900000000000000000000000 // end c=18409
+300004785050d0000000000000000800 // ring c=18309 rd st5 reg 0d -> status 0 value 2
+f0000497900000000000000000000000 // end c=18809
