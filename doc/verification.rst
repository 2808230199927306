.. ============================================================================
.. verification.rst  Testbenches, reference model and runs
.. ============================================================================

=============================
Queanbeyan-SF verification
=============================

1 Slice testbench
=================

The slice testbench ``qsf_slice_tb`` drives one ``qsf_slice`` through its
ports alone, with ``slice_id`` tied to 5. It holds an agent that answers
snoops, a driver for the register ring, and a scoreboard written from the
interface specification. Directed runs add exact expectations for every
response, snoop and register read, taken from the Python reference model of
one slice. Every run ends with ``BENCH PASS`` only when no check failed and at
least the expected number of responses was seen.

The testbench is made of two files: ``tb/qsf_slice_tb_pkg.sv`` (fields,
hashes and record layout) and ``tb/qsf_slice_tb.sv`` (the top module). It
reads its vectors from ``tests/cases/`` with ``$readmemh``, writes no file,
uses no DPI, overrides no parameter and does not reach into the design.

1.1 Clocks and stimulus
-----------------------

``core_clk`` runs at the period given by ``+period_ns`` (1.111 ns when the
plusarg is absent) and ``ring_clk`` at 10 ns. Every input of the slice changes
on a falling edge of its clock, and the transfers of the next rising edge are
recorded from the values that stand at that falling edge. The testbench
therefore never races a clock edge, in any simulator and on a netlist.

``N_CAND`` is a parameter of the slice that no port shows, so every run
first reads ``WALK`` after the first core reset and takes ``N_CAND`` from its
``CAND_LIMIT`` field. Nothing else in the testbench assumes a value. Each
vector file names the ``N_CAND`` that it was generated for, and a file made
for another value fails the run before any of its requests is sent.

The resets reach the slice as the top delivers them (specification, section
4.5). At power-on and at every core reset outside the reset runs, the ring
reset falls with the core reset and rises 12 ring cycles after it, so the
station's core side has seen its ring reset when it starts and serves the
ring. A core reset that ends after the station's last ring reset is applied
only in the reset runs, where every access must then be refused.

Cycles are counted from the first rising edge at which the slice samples
``core_rst_n`` high, and restart after every core reset. A request that the
vectors schedule for cycle c is transferred on that edge, or later only when
``req_ready`` is low. A directed request that is taken more than 16 cycles
late fails the run, because its expected age would no longer hold. Requests
in race cases may be taken up to 200 cycles late.

A vector file can ask for a lookup burst. From its first cycle to its last,
every cycle in which no vector request is due offers a ``LOOKUP`` of a line
held at random, so the slice has a request to take in every cycle. Lookups
change neither an entry nor its age, so the vectors' expectations still
hold. Bursts use transaction tags 1,792 to 2,047, and the vectors the tags
below.

The agent takes every snoop at once, except in the back-pressure and random
runs, and sends the completion after a delay (64 cycles in the workload, a
per-snoop delay from the vectors in directed runs). Its completion status is
drawn from all four codes, since the slice frees the host's bit for each.

1.2 Scoreboard
--------------

The scoreboard keeps, for every line that the run has touched, its state,
sharers and the queue of its requests in acceptance order. A response is
matched by transaction tag and judged once every older request of the same
line has been judged, so responses of different lines may return in any
order. The judgement applies Table 3-1 of the interface specification to the
line's state and then updates it. The line leaves the directory when a snoop
names it. Table 1-1 lists the checks.

.. table:: Table 1-1. Checks of the slice scoreboard

   ===================================  ==========================================================
   check                                fails when
   ===================================  ==========================================================
   ``N_CAND``                           ``CAND_LIMIT`` resets to a value outside 8 to 24, ``WALK``
                                        does not reset to ``N_CAND``, 2, 2, or a vector file
                                        names another ``N_CAND``
   response value                       status or sharers differ from the line's state before the
                                        request, in acceptance order
   response routing and order           ``rsp_port`` differs from the request's port, or a
                                        response passes an older request of the same line and port
   ``RETRY``                            it carries sharers, or the line is neither walking (an
                                        older insert still unanswered) nor in the victim buffer;
                                        a ``RETRY`` for a tracked line must be followed by a
                                        snoop of it
   requests to a victim                 a request taken after the victim's first snoop and before
                                        its last completion is answered with anything but
                                        ``RETRY``
   ``ERROR``                            it comes for a valid opcode to this slice while no error
                                        was injected
   snoop                                the line is not in the directory, the host is not a sharer,
                                        hosts are not in ascending order, the tag names another
                                        slice, the set of snooped hosts differs from the sharers
   buffer entry                         an entry is reused while a host is outstanding, or a
                                        reused entry's generation is not the last one plus one
   holding                              a response or snoop changes or drops before it is taken
   request rate                         fewer than three requests in four cycles are taken during
                                        a lookup burst
   lookup latency                       the first lookup of a burst, sent to an idle slice, is
                                        answered more than 5 cycles after the edge that took it
   reset                                a ready or valid output is high from the second edge of core
                                        reset on, or a request is taken before 256 cycles of
                                        initialisation; a ring access during a core reset, or after
                                        a core reset and before the next ring reset, gets anything
                                        but ``RESET_ABORT`` with data 0; a write refused so is found
                                        to have landed; the access in the first cycle after that
                                        ring reset is not served
   ring                                 a reply's header, register or value is wrong, a message
                                        to another station comes back changed, a reply is not six
                                        consecutive bytes, ``ring_out_valid`` is high in ring
                                        reset, ``ring_rst_out_n`` is not ``ring_rst_n`` one cycle
                                        later
   counters                             ``VALID`` differs from the lines held, ``STALE_CMP`` from
                                        the stale completions sent, ``REJECTED`` from the refused
                                        seed writes, or an ECC counter is not 0 without injection
   liveness                             a request, snoop or completion is still open when the run
                                        drains, or the watchdog of 400,000 core cycles expires
   ===================================  ==========================================================

A line held twice is caught by the value check, since the second insert must
see the first line's entry. A ``RETRY`` that changed the entry is caught by the
next request of the line.

The latency bound is the slice's share of Table 5-1 of the specification: S0
is loaded on the edge that takes the request, the response register four
edges later, and the response is taken on the fifth. The rate bound follows
from one request a cycle (interface, section 8). At ``AGE_RATE`` 0 the
ageing sweep forces one issue slot in seven, and walks started by the vectors
take a few more, so three in four leaves room for both.

1.3 Reference model and vectors
-------------------------------

``model/qsf_ref.py`` models one slice for serialized traffic: the four ways
of 512 sets, the way hashes, the SEC-DED entry word, first-free placement,
the breadth-first walk with ``CAND_LIMIT`` and ``MOVE_LIMIT``, eviction by
saturated age distance with ties to the earliest candidate, the age counter,
the victim buffer, stale completions, error injection and the registers of
Table 6-3. ``N_CAND`` is a parameter of the model (8 by default).
``model/test_qsf_ref.py`` holds its unit tests, among them tests that show
its own checks, and the generator's, failing on a bad state or bad
arguments. They run with ``python3 model/test_qsf_ref.py``.

``model/gen_cases.py`` builds the directed cases with the model as oracle and
writes them to ``tests/cases/``. The interface leaves some timing to the
implementation: walk latency, snoop latency, the phase of the age tick and
whether an update that changes nothing sets the age. The generator replays
every case under six timing variants of the model and keeps a case only when
all variants agree on every response, snoop and register value, so the
vectors hold only what the interface fixes. Race cases whose outcome depends
on timing are judged by the scoreboard alone. The record format is described
at the top of the generator. The header record carries ``N_CAND``, and the
comment of the first record of each case names the case.

With ``N_CAND`` below 15 a walk has no complete third level, so the cases
that need a chain of two moves are built with one move. The committed files
are generated for ``N_CAND`` = 8, the slice's default. Table 1-2 lists the
files and their cases.

.. table:: Table 1-2. Vector files and their cases

   =============================  ===========================  =================================================
   file                           case                         content
   =============================  ===========================  =================================================
   ``slice_directed.hex``         ``ring_registers``           ``WALK`` limits at ``N_CAND`` plus and minus one
                                                               and bits outside fields, messages to other
                                                               stations, unknown registers and their aliases
   \                              ``fill``                     300 fills
   \                              ``opcodes``                  every opcode on hits and misses, reserved
                                                               opcodes, wrong slice
   \                              ``walks``                    walks with one move, then updates and
                                                               invalidation of the moved lines, and an
                                                               eviction among lines that a walk moved
   \                              ``deepest_victim``           eviction of the deepest candidate, with a move
   \                              ``victim_buffer_retry``      ``RETRY`` in the victim buffer
   \                              ``stale_completions``        a line of 16 sharers evicted; duplicate,
                                                               wrong-host, wrong-generation and free-entry
                                                               completions
   \                              ``walk_limits``              ``CAND_LIMIT`` 4, ``MOVE_LIMIT`` 1 and 0
   \                              ``full_victim_buffer``       a waiting walk, ``RETRY`` for its line, an
                                                               update of its oldest candidate, a second
                                                               waiting walk whose first-level slot is freed
   \                              ``seed_rejected``            a seed write refused
   \                              ``ecc_counters``             after a core reset: seed writes taken,
                                                               single errors in all eight banks and in data,
                                                               parity and check bits, a double error
   \                              ``bad_candidate``            an uncorrectable second-level candidate of an
                                                               evicting walk
   \                              ``bad_candidate_alone``      the same as candidate 10, the only read of its
                                                               group under ``CAND_LIMIT`` 7, with every other
                                                               candidate touched after it
   ``slice_ageing.hex``           ``ageing_every_bank``        at ``AGE_RATE`` 0, a line in each of the eight
                                                               banks left past the wrap of the age counter,
                                                               under a lookup burst of 148 ticks; the other
                                                               candidates touched 60 ticks before the inserts,
                                                               so only the clamp at 128 evicts the old lines
   \                              ``ageing_all_clamped``       a walk whose candidates all clamp at 128
   ``slice_collide.hex``          ``same_line_burst``          one line in consecutive cycles from one port
                                                               and from four
   \                              ``two_fills_one_slot``       two inserts whose free slot is the same slot
   \                              ``second_insert_undecided``  a second insert, a lookup and a reserved
                                                               opcode for a line whose insert walks; then a
                                                               release that restarts the walk followed by a
                                                               second insert (scoreboard alone)
   ``slice_walk_race.hex``        ``lookup_misses_decision``   lookups of the moved and new lines in every
                                                               cycle around a decision
   \                              ``move_seen_twice``          each line of a chain looked up in every cycle
                                                               around a decision; an update of the line that
                                                               an evicting walk moves, at ten offsets around
                                                               its decision
   \                              ``tracker_beats_update``     two updates in consecutive cycles of the moved
                                                               line, at every other offset from 4 to 28 cycles
   \                              ``walk_positions``           a free slot at each further candidate position
                                                               and a victim at each position
   \                              ``held_request_deadlock``    updates of the chain and of one more candidate
                                                               during a walk, so that it restarts twice, then a
                                                               lookup of the chain
   \                              ``back_to_back_walks``       nine walks in consecutive cycles and lookups of
                                                               their moved lines
   \                              ``concurrent_walks``         four walks at once with updates of their
                                                               chains, then four evictions at once
   \                              ``tracker_freed_early``      a lookup of a walk's new line at each offset
                                                               from 11 to 22 cycles, with a second walk, owned
                                                               by another host, one cycle behind the first
   \                              ``fill_into_read_slot``      a fill into a slot that a walk has read
                                                               (scoreboard alone)
   \                              ``stale_walk_candidates``    an update of the oldest candidate of an
                                                               evicting walk at 18 offsets from 1 to 24
                                                               cycles (scoreboard alone)
   ``slice_engine_race.hex``      ``last_engine_victim``       three walks that hold engines 0 to 2, then an
                                                               evicting walk in engine 3 whose oldest
                                                               candidate is candidate 6, and an invalidate of
                                                               that line at 19 offsets from 2 to 38 cycles
                                                               after the walk's insert (scoreboard alone)
   ``slice_tracker_overlap.hex``  ``four_tracker_entries``     two walks of one move that decide back to back,
                                                               with lookups of the first walk's lines holding
                                                               its two entries while the second takes two
                                                               more, at 16 offsets from 9 to 24 cycles; each
                                                               round ends with a lookup of line ``0x5``
   ``slice_ecc.hex``              ``ecc_every_bit``            a single-bit error in each of the 46 tag,
                                                               sharer and state bits of a word in each of the
                                                               eight banks, read back and freed, then a double
                                                               error in each bank
   =============================  ===========================  =================================================

The files are regenerated with ``python3 model/gen_cases.py`` (seed 1,
``N_CAND`` 8, about 30 s) and are never edited by hand. ``--n-cand`` takes 8
to 24 and writes files for a slice built with that value. Every value in
that range generates. Snoops are
expected in the order of the file, except that victims decided close
together may interleave: a snoop may match the next expected snoop of any of
the four oldest open victims.

1.4 Runs
--------

Table 1-3 lists the runs. Each is selected by ``+test=NAME``; the sign-off
harness appends ``+period_ns``. The times are those of the sign-off run of
section 1.6, except for the three reset runs, which were timed on the RTL of
commit ff3c616, the ``walk_race`` run with ``held_reset``, timed on the
RTL of commit d947efc, and the ``directed`` run with ``tracker_overlap``,
timed with ``--only bench`` on the RTL of commit 15f94d3.

.. table:: Table 1-3. Slice testbench runs

   ================================  ===============================================================  ======
   plusargs                          content                                                          time
   ================================  ===============================================================  ======
   ``+test=workload``                fill to 90% (1,844 lines), then 25% inserts, 25% releases and    0.30 s
                                     50% lookups and updates with snoops answered after 64 cycles;
                                     prints ``FIGURE slice_throughput`` over 6,000 cycles
   ``+test=evict_all``               fill all 2,048 slots, then inserts and lookups only, so every    0.60 s
                                     insert evicts; prints ``FIGURE evict_all_throughput``
   ``+test=directed``                with ``+then=tracker_overlap``: ``slice_directed.hex``, then     2.21 s
                                     after a core reset ``slice_ageing.hex`` and, after another,
                                     ``slice_tracker_overlap.hex``
   ``+test=collide``                 with ``+then=engine_race``: ``slice_collide.hex``, then after a  1.41 s
                                     core reset ``slice_engine_race.hex``
   ``+test=walk_race``               with ``+then=held_reset``: ``slice_walk_race.hex``, then         2.61 s
                                     ``held_reset`` (below)
   ``+test=backpressure``            12 lines of 16 sharers, fill to 85%, then traffic with           0.31 s
                                     ``rsp_ready`` and ``snp_ready`` low in long stretches, snoops
                                     answered after 300 cycles, 5% stale completions
   ``+test=ecc_ring``                24 seed writes, each racing an insert into the empty slice       1.58 s
                                     sent at another offset (two cycles apart), a seed write
                                     refused, single-bit injections under traffic, then
                                     ``slice_ecc.hex``
   ``+test=resets``                  core reset alone in mid-traffic with victims and snoops open,    0.29 s
                                     a ring access during it, a request and a ring access from the
                                     first cycle after it, lookups of all lines held before, a
                                     completion from before the reset; reads and writes refused
                                     with ``RESET_ABORT`` until a ring reset in mid-traffic, whose
                                     first-cycle access finds ``WALK`` and ``INJECT`` unwritten;
                                     a second ring reset in mid-traffic with a message cut off and
                                     an access in its first cycle
   ``+test=core_alone``              core reset alone at power-on with ``ring_rst_n`` high from       0.09 s
                                     time 0: an access during the reset, then host traffic (600
                                     lines, then a 25% mix) while reads and writes of five
                                     registers are refused with ``RESET_ABORT``; the first ring
                                     reset ends the refusals from its first cycle, and no refused
                                     write landed
   ``+test=ring_alone``              ring reset alone at power-on with ``core_rst_n`` high from       0.05 s
                                     time 0: messages to stations 2, 6, 8 and 13 pass unchanged
                                     while the core was never reset; then a core reset as the top
                                     delivers it, a request waiting from its first cycle and an
                                     access in the first cycle after the ring reset, then host
                                     traffic and register accesses
   ``+test=random +seed=1``          fill to 63% to 97%, then a random mix, limits and delays,        0.32 s
                                     same-line collisions, reserved opcodes, wrong slices and
                                     back-pressure
   ``+test=random +seed=2``          as above with another seed                                       0.20 s
   ================================  ===============================================================  ======

The workload figure is printed whatever its value, and the throughput goal is
judged by sign-off.

Sign-off takes twelve runs at most, so a run may name a second test with
``+then=NAME``, which starts after the first has drained. The ``collide`` run
continues with ``engine_race`` and the ``directed`` run with
``tracker_overlap``, each also a test of its own (``+test=engine_race``,
``+test=tracker_overlap``). The ``walk_race``
run continues with ``held_reset``, which covers the response queue's held
places across a core reset (section 3.4 of the specification). Its rounds
start from a core reset and write every seed to 0, so that each way indexes
set ``addr[11:3]`` and the fifth line of a set walks and evicts. A round
fills the victim buffer with sixteen victims whose completions are held back,
lowers ``rsp_ready`` and sends three lookups, then an insert that must evict
and a lookup of its line on the next cycle. The insert's walk cannot decide,
so the lookup's ``RETRY`` takes the held place at queue slot 2 behind
responses in the output register and slots 0 and 1. A core reset of 4 to 11
cycles follows. After it, an insert walks with a lookup of its line on the
next cycle and six lookups of other lines a gap later, one a cycle. The gap
of the rounds runs over seven values around the one whose first lookup
reaches the queue on the same edge as the walk's fill, found from the latency
of a walk measured first. Every tag must come back exactly once. On the
response queue of commit 31fe567, whose held flags kept their value through a
core reset, the round with that gap returned the walk's response twice and
lost the first lookup's.

A new walk takes the lowest idle engine, so engine 3 walks only while
engines 0 to 2 are busy. ``engine_race`` builds three walks with a free
second-level slot and an evicting walk whose oldest line sits at candidate
6 (the way-3 child of the way-0 slot), all four trees disjoint. The four
inserts are sent in consecutive cycles, so the evicting walk runs in engine
3 and decides last. An invalidate of its victim follows at 19 offsets, each
round starting from a core reset. An invalidate that lands after the walk
has read the slot must restart the walk, which then finds the slot free and
moves into it without an eviction. A walk that decides on its old copy
snoops a line that the scoreboard already holds as absent.

The move tracker gives the three lanes the three lowest free entries and
stores the offered words in them every cycle, whether or not a decision is
taken, so entry 6 is written only while four entries below it are valid. At
``N_CAND`` = 8 a decision writes at most two entries. An entry stays valid
after its write lands only while a request that matched it in S0 is in S1 to
S3, and a second decision comes two cycles after the last lane lands at the
earliest. When every lane lands on the cycle after its decision, a lookup
holds one entry of the first decision while the second takes two, three in
all. ``tracker_overlap`` builds two walks with a free second-level slot,
their trees and moved lines' slots disjoint, and inserts them one cycle
apart. A read-shared of another line, resident in the way of the first
walk's second move, is sent 3 cycles before a lookup of the first walk's new
line and reaches S4 on the cycle after the decision, so that move waits a
cycle in its lane. The lookup of the new line reaches S0 on the decision edge
and a lookup of the moved line follows in the next cycle, and each takes one
of the first walk's entries. The second walk then decides with both held and
takes entries 2 and 3. Lane 2 carries no write at ``N_CAND`` = 8, and the word
it offers in entry 6 names the line of tag 0 and base 0 (``0x5`` in slice 5)
with state 0. The bank parities are chosen so that neither lookup waits for a
pending write. The lookup offset runs from 9 to 24 cycles after the first
insert, and each round ends with a lookup of ``0x5``, which must miss. In a
copy of the tracker that printed its valid entries, the round at offset 15
was the only one with four entries valid, and the ``directed`` and
``ageing`` files before it reached three.

1.5 Protocol model cases
------------------------

The pipeline cases of the Queanbeyan-SF protocol models (section 5) are
written as cases of the vector files, with the collision pattern rebuilt from
the slice's own hashes. The message cases 5.1 to 5.4 belong to the top
testbench. Table 1-4 gives the case that covers each pipeline case and the
outcome that it checks.

.. table:: Table 1-4. Protocol model cases in the slice testbench

   =====  ========================  ==============  ==============================  ===========================================
   model  name                      run             vector case                     outcome checked
   =====  ========================  ==============  ==============================  ===========================================
   5.5    stale_walk_candidates     ``walk_race``   ``stale_walk_candidates``       the line evicted is snooped at every sharer
                                                                                    it has when it leaves
   5.6    lookup_misses_decision    ``walk_race``   ``lookup_misses_decision``,     exact response of every lookup; an update
                                                    ``stale_walk_candidates``       near the decision is seen by the snoop or
                                                                                    answered ``RETRY``
   5.7    tracker_freed_early       ``walk_race``   ``tracker_freed_early``         the lookup reports the first line's own
                                                                                    entry (``SHARED``), never the second line's
                                                                                    (``OWNED``)
   5.8    two_fills_one_slot        ``collide``     ``two_fills_one_slot``          both inserts ``MISS`` and both lines found
   5.9    move_seen_twice           ``walk_race``   ``move_seen_twice``             exact response from the moved line's new
                                                                                    slot, and lookups after the move
   5.10   second_insert_undecided   ``collide``     ``second_insert_undecided``     ``RETRY`` or the inserted entry, never a
                                                                                    second entry of the line
   5.11   tracker_beats_update      ``walk_race``   ``tracker_beats_update``        the second update reports the first one's
                                                                                    host
   5.12   seed_write_in_flight      ``ecc_ring``    seed writes racing an insert    the write is taken or refused and counted,
                                                                                    ``SEED`` reads what the status implies and
                                                                                    the line is found
   5.13   held_request_deadlock     ``walk_race``   ``held_request_deadlock``       the lookup of the chain is answered and the
                                                                                    run drains
   =====  ========================  ==============  ==============================  ===========================================

With the tracker's hold removed from a scratch copy of the RTL, so that an
entry is freed as soon as its write lands, ``tracker_freed_early`` fails: the
lookup of the first line is answered ``OWNED`` {4}, the second line's entry,
instead of ``SHARED`` {9}. At ``N_CAND`` = 8 a lookup of a moved line never
takes the tracker's copy. In the cycle after the decision it reads the bank
that the new entry is written to and waits, and a cycle later the move has
landed. Only a lookup of the new line reaches the forward, which
``tracker_freed_early`` uses, so cases 5.9 and 5.11 check their outcome
without passing through the forward.

1.6 Results
-----------

The figures below were measured on the RTL as last changed in commit
310028d, with ``signoff run signoff/qsf_slice.toml --only
lock,design,bench,coverage,mutants -j 4``, when the bench had ten runs. They
also passed in the four-state simulator, with a behavioural clock-gate cell
in place of the kit's, and printed the same figures. Table 1-5 gives the
figures. With the reset guard and the twelve runs of commit ``0ba1243``, the
whole sign-off of run slice-s4 passed every run in 7.7 s of simulation, and
the power-on order that the top now delivers moved the workload's
throughput to 0.606 and the evict-all run's to 0.481; the other rows were
not measured again.

.. table:: Table 1-5. Measured figures

   =================================  ========  ==============================================
   figure                             value     note
   =================================  ========  ==============================================
   rtl_simulation_s                   7.3 s     all ten runs, against a limit of 40 s
   bench_slice_throughput             0.607     workload run
   bench_evict_all_throughput         0.493     evict-all run
   lookup burst rate                  0.847     32,149 requests in 37,956 cycles, ageing case
   idle lookup latency                5         cycles, first lookup of the burst
   line coverage                      98.8%     1,286 of 1,301 lines, limit 90%
   branch coverage                    96.5%     470 of 487 branches, limit 90%
   mutants caught, whole design       27 of 30  limit 26
   mutants caught, control logic      17 of 20  limit 14
   =================================  ========  ==============================================

Table 1-6 lists the mutants that survive the default draw. Five of them
cannot change what the ports show at ``N_CAND`` = 8, and the sixth needed a
state that no run reached until the ``tracker_overlap`` case was written. A
further mutant of the draw, the SRAM clock
gate's test pin held at 0, is set aside by sign-off because ``scan_en`` is
held low.

.. table:: Table 1-6. Surviving mutants

   ======  ========  ===========================================  ===============================================
   number  draw      change                                       reason
   ======  ========  ===========================================  ===============================================
   13      whole     tracker, ``pick_ok[2]`` inverted where the   lane 2 carries only the third write of a
                     offered words are stored                     two-move chain, which needs third-level
                                                                  candidates, and ``pick_ok[2]`` is low only with
                                                                  six tracker entries valid; the runs reach four
   28      whole     walk engine, ``target_level == 3`` read as   changes the way of the second write only when
                     ``== 1`` for the second write's way          that write is off (a first-level target) or at
                                                                  level 3, which ``N_CAND`` = 8 does not have
   29      whole     S0 tracker compare without the valid and     differs only through tracker entry 6, which is
                     forward terms, for entry 6                   written only while four entries are valid;
                                                                  caught by ``tracker_overlap`` since commit
                                                                  ``b0ba7bb`` (run slice-s8)
   100     control   hash-unit rotation advances by 0             changes which walk engine is served first, so
                                                                  only walk latency, which the interface leaves
                                                                  open
   102     control   age bit 0 of tracker entry 3 not stored      the age of a forwarded entry is never used: a
                                                                  request that matches an entry hits it, a hit
                                                                  writes the counter as the new age, and a
                                                                  lookup writes nothing
   106     control   hash-unit rotation register bit 0 inverted   as 100
   ======  ========  ===========================================  ===============================================

The whole sign-offs slice-s4 and slice-s5, on the RTL with the reset guard
(commit ``0ba1243`` and later), drew 30 and 20 mutants again and caught 27
and 16. The survivors of slice-s5, whose notes were read, are 13, 28 and
29 of the whole design, with the
changes given above, and 97, 101, 103 and 107 in control logic. Numbers 101
and 107 make the changes of 100 and 106 above (the hash-unit rotation
advancing by 0, and its bit 0 inverted).

Number 97 holds the ``DONE`` compare of candidate 6 at 0 in walk engine 3.
The compare feeds both ``restart_hit`` and ``s4_hit``, so a write that lands
on that slot after the engine has read it neither restarts the walk nor
stops its decision. No run had four walks at once with a write to candidate
6 of the last one, so the ``engine_race`` case was written for it. With the
mutant in a copy of the RTL, the run fails in 6 of its 19 rounds, each with
a snoop of the invalidated line::

   ERROR 35908.0 ns: snoop for line e8d98d76ed, which is not in the directory
   BENCH FAIL: 24 errors

Number 103 makes the change of 102 through another path. Bit 174 of the
tracker's 456-bit ``data`` is bit 3 of entry 3, age bit 0, and the stuck
select is that of lane 0's write (the new line's word, whose age is the
counter). The bit is lost only when lane 0 takes entry 3, with entries 0 to
2 held, and it is read only through the S3 forward. A forwarded way is a
hit, so the entry's age never reaches ``start_dist`` or a write, as for 102.
It has no test, and the runs pass with it in a copy of the RTL.

With ``engine_race`` in the bench, ``signoff run signoff/qsf_slice.toml
--only mutants -j 4`` caught 27 of 30 mutants of the whole design and 17 of
20 in control logic, 97 among them in the ``collide`` run. The survivors are
13, 28, 29, 101, 103 and 107.

Number 29 drops the valid, error and forward terms of entry 6's S0 compare
(in the sign-off's ``mutated.v``, select bit 29 is ORed into the term that
holds ``entry_forward[6]``, so only entry 6's line compare is left). A request
then matches entry 6 whenever its line
equals the entry's, even after the entry has landed and been freed, and it
takes the entry's word in place of the way that the entry names. The twelve
runs of the bench before the case pass with the mutant in a copy of the RTL.
The ``tracker_overlap`` case writes it with the line ``0x5`` and an empty
word, so the lookups of ``0x5`` that follow are answered as hits. With the
mutant, the ``directed`` run fails in the 10 rounds from offset 15 on, and
each of those lookups fails against both the file and the scoreboard::

   ERROR 176662.0 ns: LOOKUP 0000000005 host 1 tag 484 accepted at cycle 7613: got SHARED 0000, expected MISS 0000
   BENCH FAIL: 20 errors

The release sign-off slice-s8 (commit ``b0ba7bb``, with both cases in the
bench) drew the same mutants and caught 28 of 30 of the whole design and 17
of 20 in control logic, 29 in the ``directed`` run and 97 in the
``collide`` run. The survivors are 13, 28, 101, 103 and 107, whose changes
are given above. It covered 98.8% of lines and 96.7% of branches, and the
twelve runs took 6.6 s of simulation.

The burst checks, the lone bad candidate and the ageing case in every bank
were written for mutants that survived the first run of this draw: a
request path that took every request through the skid buffer (half rate,
one cycle more), a walk engine that took a step with no victim as a victim,
a sweep that never read one bank, and a sweep credit that never forced a
slot at ``AGE_RATE`` 0. Each now fails with its mutant on.

1.7 Decisions where the interface leaves room
---------------------------------------------

The testbench and model take the following readings.

* ``N_CAND`` is taken from the reset value of ``CAND_LIMIT`` and must lie in
  8 to 24, the range that the architects accept.
* A relocated entry keeps its age. Only a request sets the age.
* A request that hits in a good slot does not need an uncorrectable word in
  another of its slots, and is answered normally. A miss with an
  uncorrectable word among its four slots gets ``ERROR``.
* An ECC counter counts each decoded word with an error, so the ageing sweep
  can add reads. Counter reads while an erroneous word is held allow a small
  excess, and reads after the word is rewritten are exact.
* The age tick falls on multiples of ``256 << AGE_RATE`` cycles after core
  reset, within 16 cycles; directed requests keep clear of tick edges.
* The generation of a buffer entry's first use after reset is free; each
  reuse must add one.
* The slice may register its synchronous ``core_rst_n`` once, so its ready
  and valid outputs must be low from the second rising edge of a core reset.
  The bound of four edges in section 7 of the interface applies at the top,
  where the resets are synchronized first.
* A core that was never reset (``ring_alone``) has no defined outputs, so
  the testbench neither drives nor samples the host ports before the first
  core reset, and sends no message to the slice's own station before it.
* A station whose ring side was never reset may start in any state. From
  some of them, such as its request flag set while it is idle, the next
  access waits in the station for an acknowledge that the core side holds
  high and is never answered, although section 3.9 of the specification
  promises ``RESET_ABORT`` for every access to a slice whose ring was never
  reset. An access during a core reset is answered ``RESET_ABORT`` by the
  ring side itself and leaves the station idle with no request raised. The
  ``core_alone`` run therefore lets the station run for 24 ring cycles,
  ignoring what it sends, and makes one access during the power-on core
  reset before it judges any reply. Without that access the run fails from
  an all-ones start, with no reply to its first read.
* A reserved opcode to a line in the victim buffer or to a line whose insert
  walks may get ``ERROR`` or ``RETRY``.
* A request from the insert's own port to a line whose walk waits answers
  after the insert, either ``RETRY`` or with the inserted entry. Table 5-1
  gives ``RETRY`` (row 4) and request order (row 1) for this case, so both
  are accepted.
* A seed write with no valid entry while an insert is in flight is either
  made or refused once the slice is empty (interface, Table 5-1, row 11).
  The testbench accepts either status and checks that ``SEED`` then reads
  the value that the status implies and that ``REJECTED`` counts refusals.
* A message to another station must leave unchanged. A reply with status
  ``NO_TARGET`` carries data 0. A write to a read-only register is not tested.
* ``INJECT`` applies to the next word written, and the ageing sweep writes
  too, so errors are injected only while no entry has aged 120 ticks.

1.8 Not checked
---------------

The scoreboard does not know where a line is placed, so placement and victim
choice are checked only in the serialized directed cases. The committed
vectors are for ``N_CAND`` = 8. The directed, collide, walk-race, ECC and
reset runs also passed with files generated for 16 on a scratch copy of the
RTL built with ``N_CAND`` = 16, and no other value was run.
An uncorrectable candidate at the third level, error injection into a write
of a walk that moves entries, and counter saturation are not exercised. No
run holds more than three tracker entries valid at once, so the case of two
decisions in flight with both entries of the first held is not reached
(mutant 29). The hold of new requests after two walk restarts is driven and
must not deadlock, but ``req_ready`` is not measured during it. The request
rate is checked only in lookup bursts at ``AGE_RATE`` 0.

The ``core_alone`` run needs a simulator that starts every register at a
value. In the four-state simulator its station's ring side stays X, its
first access gets no reply, and the run fails.

1.9 Age ties, repeated slots and waiting walks
----------------------------------------------

Three tests check the rules of interface specification sections 2.1, 4.3
and 4.4 at the ports. The tie tests build the new line's candidate tree with
the reset seeds, placing each line by an insert into a free slot while the
bench keeps its own copy of the slots, so the tree and the expected victim
are known. Every tree line is placed inside one interval of the age counter,
so all candidates are equally old and candidate 0 must be evicted with no
move. The insert is swept across the second tick after a core reset, whose
cycle is estimated from the rise of ``req_ready`` (the counter starts with
the 256-cycle init sweep). Each trial starts from its own core reset.

Table 1-7 lists the tests. They are selected by ``+test=NAME`` or
``+then=NAME``.

.. table:: Table 1-7. Tie and retry tests

   ================  ======================================================  ======================================================
   test              drives                                                  checks
   ================  ======================================================  ======================================================
   ``tie_tick``      ``WALK`` with ``CAND_LIMIT`` 12, ``MOVE_LIMIT`` 1 and   one victim, the line in candidate 0; the new line hits
                     ``AGE_RATE`` 2; a full tree (12 candidates at           afterwards, the victim misses and every other tree
                     ``N_CAND`` 8); ``READ_SHARED`` from host 5 at 29        line still hits
                     offsets, -40 to +16 cycles in steps of 2, from the
                     estimated tick
   ``chain_repeat``  ``WALK`` 24, 2, 2; line A in the new line's way-0 slot  as ``tie_tick``, and B stays in its slot. Candidate 16
                     S, line B with way-0 slot S in A's way-1 slot, the      repeats S, which the bench confirms before the insert.
                     rest of the 28 candidates filled; the same sweep        Needs ``N_CAND`` above 12
   ``retry_walk``    zero seeds, ``WALK`` 0, 0, 7; 16 evictions with         ``RETRY`` and the six hits within 16 cycles of their
                     completions held; ``READ_OWN`` X into a full set,       acceptance while the walk waits; no response to X or
                     ``LOOKUP`` X 40 cycles later and a reserved opcode to   to the reserved opcode before the completions;
                     X on the same port, then six lookups of resident        ``MISS`` for X within 64 cycles of them, and ``ERROR``
                     lines; the completions are let go 300 cycles after X    after X's response
   ================  ======================================================  ======================================================

The scoreboard's order check lets a ``RETRY`` pass an unanswered
``READ_SHARED`` or ``READ_OWN`` of the same line and port, because a
``RETRY`` is only given to a request that meets a walking insert. Every
other response must still keep request order per line and port.

``tie_tick`` runs after ``ecc_ring`` and ``retry_walk`` after
``core_alone`` in the sign-off bench list, at ``N_CAND`` 8. ``make
bench-wide`` builds the bench with the slice at ``N_CAND`` 24 (the bench
passes the size only when ``QSF_SLICE_N_CAND`` is defined) and runs all
three tests, failing on any error.

On the RTL of commit b26a088 every test fails. ``tie_tick`` evicts
candidates 4, 7 or 10 at offsets -12 to -6, ``chain_repeat`` loses the new
line at offset -14 (candidate 16 is taken and A stays tracked) and evicts a
later candidate at five other offsets, and in ``retry_walk`` the ``RETRY``
and the hits wait about 260 cycles, until the completions.

The tests leave some points unchecked. The counter value that a decision
uses is seen only through ties of equal ages, so a walk that takes its
counter one tick late but compares every candidate at that value passes. A
walk that restarts is not driven across a tick. The repeated-slot rule is
driven only through the case of candidate 16, and a repeated second-level
candidate is covered by the model alone. The tick estimate assumes that the
counter and the init sweep start together, and the sweep of 56 cycles
allows for some error in it. Which walk stage reads which candidate is not
seen, so the offsets that fail depend on the RTL.

1.10 Full response queue
------------------------

The ``queue_full`` test runs after ``retry_walk`` in the sign-off bench list
and was written for two mutants of the response queue that survived the
mutants check of the slice (control draw). Number 98 holds the place compare
of a held walk place at 1. Applied by hand at every place, it lets a
reserved opcode that meets a waiting walk turn every queued response into a
place of that walk. Number 108 holds
``free_to_leave[7]`` at 0, so a response in the eighth place leaves only
after the walk's response. No earlier run had a response queued when a
reserved opcode met a walking line, or all eight places taken.

The test sets up the waiting walk as ``retry_walk`` does, with zero seeds,
``WALK`` 0, 0, 7 and 16 victims whose completions are held. With
``rsp_ready`` low, two lookups of resident lines take the output register
and the first queue place, the insert X walks, and five reserved opcodes to
X on X's port follow. ``rsp_ready`` rises after 40 cycles, and both lookups
must be answered within 16 cycles (interface specification, section 4.4).
With ``rsp_ready`` low again, a sixth reserved opcode takes the seventh held
place and two lookups follow. The first goes to the output register and the
second to the eighth place, and both must be answered within 16 cycles of
``rsp_ready`` rising. Neither X nor a reserved opcode may be answered before
the completions are let go. Then X must get ``MISS`` within 64 cycles, and
all six reserved opcodes ``ERROR`` after it (sections 2.1 and 3.3, Table
5-1 row 4).

Each mutant was applied by hand to a copy of the RTL, and the twelve runs of
the bench list were run against it. Only the ``core_alone`` run, which
holds ``queue_full``, fails. Table 1-8 gives its first error.

.. table:: Table 1-8. Response-queue mutants against ``queue_full``

   ======  ============================================  ==================================================
   number  first error with the mutant                   further errors
   ======  ============================================  ==================================================
   98      ``LOOKUP of resident line 000003700d queued   the lookups of the full queue wait too, the walk's
           before a reserved opcode met its walking      response comes twice and one lookup is never
           line: no response 20 cycles after rsp_ready   answered (6 errors)
           rose, at most 16``
   108     ``LOOKUP of resident line 000004f03d behind   none (1 error)
           seven places held for a walk: no response 20
           cycles after rsp_ready rose, at most 16``
   ======  ============================================  ==================================================

On the RTL the lookups leave 2 cycles after ``rsp_ready`` rises, and X is
answered 7 cycles after the completions. The test checks the eighth place
only with seven held places of one walk, and never with places of several
walks.

Sign-off still reported 98 as a survivor, because its netlist holds the
compare at 1 for place 4 alone. The AND that the compare feeds sets the
waiting, place and owner bits of place 4 together, so every new held place
also turns the response at place 4 into a held place of the same walk. That
response is lost and the walk's response leaves twice. This needs a held
place taken behind at least five queued responses, which ``queue_full``
never does.

The ``two_walks`` test runs after ``evict_resets`` and fills the victim
buffer as ``queue_full`` does. With ``rsp_ready`` low, four lookups of
resident lines take the output register and queue places 0 to 2. Inserts X
and Y of two different sets walk and wait, and a reserved opcode to each on
its own port follows 40 and 44 cycles later. The held place of X and its
error take places 3 and 4, and the held place of Y is taken at place 5. The
lookups must leave within 16 cycles of ``rsp_ready`` rising, and nothing of
X or Y may be answered before the completions are let go. Then X and Y must
each get one ``MISS`` within 64 cycles, and each reserved opcode ``ERROR``
after its own insert, which also checks that the walk deciding first
releases only its own line. The bench was built against the mutated netlist
of the mutants check, and Table 1-9 gives the errors of the ``resets`` run
with mutant 98 selected. With no mutant selected, and on the RTL, the run
passes, with the inserts answered 7 and 10 cycles after the completions and
the errors 8 and 11.

.. table:: Table 1-9. Mutant 98 against ``two_walks``

   ======  =========================================================  =================================
   number  error                                                      cause
   ======  =========================================================  =================================
   1       ``response with tag 54 that no outstanding request         second response of Y
           carries``
   2       ``reserved opcode to 000006200d: no response``             error of X lost at place 4
   3       ``not quiet after 20000 cycles: 1 requests``               the same error, still open
   ======  =========================================================  =================================

Number 28 (Table 1-6) still has no test. In engine 3 it reads
``target_level == 1`` for the way of the second write. At a first-level
target that write is off, and its way reaches the tracker and the S1 to S3
check only together with its valid bit, so the changed way is never used.
The only other change is at a third-level target, which a slice of
``N_CAND`` 8 never has. The mutant can therefore change nothing at the ports
of the delivered slice. It could be caught only at ``N_CAND`` 24, which the
mutants check does not build, so it stays a weakness of the check.

Two further survivors of that draw have no test. Number 102 advances the
hash-unit rotation by 0, as 100 and 101 in Table 1-6 did. It does change the
timing at the ports: in the ``workload`` and ``evict_all`` runs some
responses come a few cycles earlier or later. Every outcome stays one that
the interface allows, because it gives no bound on walk latency, and the
throughput figures moved from 0.597 to 0.601 and from 0.490 to 0.489. Number
104 is bit 174 of the tracker's ``data``, age bit 0 of entry 3, never
written, as 103 in section 1.6. It is equivalent: the tracker's age bits are
read only through the S3 forward, which feeds only a hit, and a hit writes
the counter as the new age or writes nothing. Every run passes with either
mutant.

2 Top testbench
===============

The top testbench ``qsf_top_tb`` drives ``qsf_top`` through its ports alone:
the four host ports, the register ring and both resets. It holds an agent for
the four host ports, a ring driver and a scoreboard written from the
interface specification. It has no vectors and no knowledge of where the
slices place lines. A run ends with ``BENCH PASS`` only when no check failed
and the run drained.

The testbench is made of ``tb/qsf_top_tb_pkg.sv`` (codes, the way hashes, a
line solver and the entry rules of Table 3-1) and ``tb/qsf_top_tb.sv`` (the
top module). It is built with the RTL files of ``designs/qsf_top.json``, the
SRAM model ``tb/fakeram_256x64.v`` and the kit's sequential cell models, which
define the clock-gate cell. It writes no file, uses no DPI and does not reach
into the design.

2.1 Clocks and stimulus
-----------------------

``core_clk`` runs at the period of ``+period_ns`` (1.111 ns when it is absent)
and ``ring_clk`` at 10 ns. The first ring edge is delayed by a phase between
0.137 ns and 9.137 ns taken from the run's name and seed, so no two runs meet
the clocks in the same alignment. Inputs change on falling edges, and the
transfers of the next rising edge are decided from the values that stand at
the falling edge. Latencies are counted in rising edges of ``core_clk``.

Resets are asserted and released at random points inside a cycle and held
for 20 cycles of their clock or longer. At power-on both resets stay low
together for 20 ring cycles and are then released in a random order, except
in the two single-reset runs, which hold the other pin high from time 0
(section 7 of the interface specification requires no order). The
testbench uses its own random generator, seeded from the run's name and
``+seed``, so a run repeats in any simulator. ``+trace=LINE`` (the line
address in hexadecimal) prints every request, response and snoop of one
line.

2.2 Agent
---------

Each host port has a queue of requests and allocates 11-bit tags that are
unique among the port's open requests. A traffic generator keeps the queues
filled from a weighted mix of inserts of fresh lines, releases by a sharer,
lookups, ``READ_SHARED`` and ``READ_OWN`` from any host, invalidations and
reserved opcodes, with a weight for every slice. Only one request to a line is
open at a time, except in the directed cases of one line sent back to back
from one port or from four ports in one cycle.

The agent takes every snoop at once, outside the back-pressure phases, and
sends its completion after a programmable delay on a port drawn at random.
It follows the interface rules:

* A snoop to host h for a line marks h's open allocating requests to that
  line. Their grants are discarded and the requests are sent again
  (section 5.1 of the interface specification).
* At a core reset the requests in flight are dropped, completions of earlier
  snoops are dropped, and nothing is taken while ``core_rst_n`` is low.

The agent also records which hosts hold which lines, from grants, releases,
invalidations and snoops. At the end of a run every recorded holder must be a
sharer in the directory model, and up to 12 held lines are looked up again.

2.3 Evictions on demand
-----------------------

A random fill evicts only when a slice is nearly full, so most runs make
evictions with clusters instead. A cluster fixes bits [8:2] of the set index
of all four ways, which gives four slots in each way. Because the hashes are
linear over GF(2), lines whose four slots all fall in the cluster are found
by solving the index equations, with the slice's current seeds. Every walk
from a cluster line stays in the cluster, so once it holds 16 lines each
further cluster insert evicts one of them. A line can also be pinned to a
given way-0 slot, which makes an older line its first candidate.

Where a run must know which line a walk evicts, it places the cluster's lines
itself. The line for slot j of way w is solved with its slots in ways 0 to
w-1 on slots that earlier lines already hold, so that the first free slot
among its four is slot j of way w. The lines are sent in that order on one
port, nothing walks while the cluster fills, and the slot of every line is
known. An insert pinned to the way-0 slot of a known line then has that line
as its first candidate.

2.4 Scoreboard
--------------

The scoreboard keeps a directory model of every line (state and sharers), the
open requests of each line in acceptance order, and the victims seen. A
victim is identified by its first snoop. Its line leaves the model then, and
its sharers are those of the model. When a request to the line was still open
at the first snoop, the victim's sharers are decided by that request's
response: before the request, after it, or freed before it arrived. Table 2-1
lists the checks.

.. table:: Table 2-1. Checks of the top scoreboard

   ===================================  ==========================================================
   check                                fails when
   ===================================  ==========================================================
   response value                       status or sharers differ from the model before the
                                        request; a reserved opcode gets anything but ``ERROR`` 0
   response routing and order           the tag is not open on the port that carries the
                                        response, or a response passes an older request of the
                                        same line and port
   concurrent requests                  responses of four ``READ_SHARED`` sent in one cycle fit
                                        no order of the four
   ``RETRY``                            it carries sharers, or no eviction of the line nor a
                                        concurrent request explains it (an eviction whose first
                                        snoop came within 400 cycles of the response, 2,000 and
                                        20,000 in the runs with back-pressure, and whose last
                                        completion came at most 32 cycles before the request)
   request to a victim                  a request taken after a victim's first snoop and
                                        answered before its last completion is not ``RETRY``
   snoop                                it leaves on a port other than ``host[1:0]``, its bitag
                                        slice is not ``addr[2:0]``, its host is not a sharer,
                                        it repeats a host, or a port's snoops of one victim are
                                        not lowest host first
   victim                               the snooped hosts differ from the sharers at the end
   buffer entry                         an entry is reused before all its completions were
                                        taken, or its generation is not the last one plus one
   holding                              a response or snoop changes or falls before it is taken
   core reset                           from the fourth edge after ``core_rst_n`` falls a
                                        ``req_ready``, ``rsp_valid``, ``snp_valid`` or
                                        ``cmp_ready`` is not low; ``req_ready`` rises within
                                        256 cycles of the ninth ring edge after the release, the
                                        slices' own release; ``cmp_ready`` is low 6 or more
                                        cycles after that; ``ring_in_ready`` is high 5 or
                                        more ring cycles into the reset, or rises fewer than 16
                                        ring cycles after it; ``ring_out_valid`` is high from the
                                        fourth ring edge of the reset; a message in flight at the
                                        reset gets a reply; a request or ring byte waiting
                                        through the reset is not taken on the first ready cycle
   ring reset                           from the fourth edge after ``ring_rst_n`` falls
                                        ``ring_in_ready`` or ``ring_out_valid`` is high;
                                        ``ring_in_ready`` rises fewer than 9 ring cycles after
                                        the release; a message cut by the reset gets a reply
   ring protocol                        ``ring_in_ready`` falls inside a message or is high
                                        between a message's last byte and its reply's last byte;
                                        a reply byte comes with no message open; a reply is not
                                        six consecutive bytes; the header, address, status or
                                        value of a reply is wrong; no reply within 600 ring cycles
   victim choice                        a walk in a placed cluster evicts any line but the one
                                        left untouched, whose distance is 128 while the others'
                                        are about 100 (ageing run)
   walk limits                          in a placed cluster whose one free slot a first-level
                                        line reaches in way 3, an insert evicts a line under the
                                        reset limits, or does not evict exactly one of its
                                        first-level lines with ``CAND_LIMIT`` 0 or with
                                        ``MOVE_LIMIT`` 0 (ageing run)
   walks at once                        four walks, each with its one free slot at candidate 10,
                                        make a victim, or the third of three walks, with
                                        ``CAND_LIMIT`` written to 0 while its free candidate 4
                                        waits, does not evict exactly one of its first-level
                                        lines (``engine_race``)
   counters                             ``VALID`` differs from the model, ``STALE_CMP`` from the
                                        stale completions sent, ``REJECTED`` from the refused seed
                                        writes, ``ECC_CORR`` from two reads of each injected
                                        single error, or ``ECC_UNCORR`` from the double errors
   registers                            an ``INJECT`` write reads back other than written, its
                                        enables are still set after the next SRAM write, or an
                                        unknown slice register replies other than ``NO_TARGET``
   seed write under traffic             the reply is neither ``OK`` with the new seed nor
                                        ``REJECTED`` with the old one; a later request that does
                                        not find its line fails as a response value
   request rate                         fewer than nine lookups in ten cycles are taken from a
                                        burst of all four ports to one slice at ``AGE_RATE`` 2
   slices held                          a port takes a request or a completion before the ninth
                                        ring edge after ``core_rst_n`` rises
   holders                              a host recorded by the agent is not a sharer
   liveness                             the run is not idle for 100 cycles in a row within 8,000
                                        cycles after traffic stops, or the watchdog of 60 us
                                        (110 us in the ageing run) expires
   ===================================  ==========================================================

Stale completions are sent on purpose in four runs: one from before a core
reset, duplicates of taken completions, completions for another generation of
a live entry and for a host that the victim never had. Each must be counted
and change nothing.

2.5 Runs
--------

Every run first reads the top ``ID`` register and measures the farthest-slice
latency. Table 2-2 lists the runs, each selected by ``+test=NAME``.

.. table:: Table 2-2. Top testbench runs

   ================================  ===============================================================
   plusargs                          content
   ================================  ===============================================================
   ``+test=workload``                slice 7 filled to 90% (1,844 lines) from all four ports, then
                                     25% inserts, 25% releases and 50% lookups and updates with
                                     snoops answered after 64 cycles; the other slices take one
                                     request in 79; register reset values and write masks of
                                     slices 4 to 7 during the fill
   ``+test=routing``                 lookup latency from every port to every slice; four ports at
                                     once to one slice and to four slices; reserved opcodes on
                                     every port; ten requests to one line back to back from one
                                     port; ``READ_SHARED`` of one line from four ports in one
                                     cycle; cluster evictions in all slices until every host has
                                     been snooped; a random mix; register sweep of slices 0 to 3
   ``+test=core_reset``              core reset in mid-traffic with completions open, a
                                     ring read in flight, which the reset of the ring loses, a
                                     ring read and a request on every port waiting through it,
                                     ``VALID`` after it, a completion from before it, then
                                     traffic again
   ``+test=ring``                    seed writes to an empty slice, messages to stations 9 to 15
                                     and to unknown registers under traffic, ring reset in the
                                     middle of a message and of a reply with traffic running and
                                     an access in its first cycle, seed writes refused, single
                                     and double ECC errors injected at slice 7, then a core reset
                                     with a ring read waiting through it
   ``+test=core_alone``              core reset alone at power-on with ``ring_rst_n`` high from
                                     time 0; a ring read of slice 7 and a request on every port
                                     waiting through it, then traffic to every slice with the
                                     register reset values and write masks of slices 2 and 3
   ``+test=ring_alone``              ring reset alone at power-on with ``core_rst_n`` high from
                                     time 0; the host ports are neither driven nor judged, the
                                     top ``ID`` read and write and messages to stations 9, 12
                                     and 15 answered before any core reset; then a core reset
                                     with a ring read of slice 2 and a request on every port
                                     waiting through it, and traffic with the registers of
                                     slices 4 and 5 checked
   ``+test=backpressure``            long random stretches of ``rsp_ready`` and ``snp_ready`` low
                                     on every port with cluster evictions and stale completions,
                                     every response channel stopped until every ingress queue is
                                     full, snoops stopped until an insert waits for the full
                                     victim buffer while other requests pass it, and a line held
                                     by all 16 hosts evicted
   ``+test=overtake``                at slices 5 and 7, the response of an insert is held while
                                     its line is evicted, so the snoop overtakes the grant; the
                                     agent voids the grant and must hold the line in the end
   ``+test=random``                  every slice evicts from a cluster of its own while the mix
                                     (with invalidations and reserved opcodes), walk limits written
                                     over the ring, snoop delays of 1 to 150 cycles and short
                                     stretches of ready low vary; one stale completion of each kind
   ``+test=ageing``                  at ``AGE_RATE`` 0, two placed clusters in every slice, each
                                     with one line left untouched while the others gain a sharer
                                     100 ticks before an insert pinned to its slot, at tick 200
                                     (after the sweep has met it with the counter at 128 or more)
                                     and at tick 260 (after its distance has wrapped); one single
                                     error injected through field a or b into the first write of
                                     each of the 64 banks, then read and written back corrected; in
                                     every slice three placed clusters with one free slot, which an
                                     insert reaches through one move, with ``CAND_LIMIT`` 0, with
                                     ``MOVE_LIMIT`` 0 and with both at reset; a seed written and an
                                     unknown register accessed in every slice; ``VALID``,
                                     ``STALE_CMP`` and both ECC counters of every slice
   ``+test=bursts``                  with ``+then=engine_race``: three seed writes to every empty
                                     slice while fresh lines are inserted on its port and
                                     invalidated three requests later, with lookups that miss in
                                     between, then ``REJECTED`` of every slice; a burst of lookups
                                     from all four ports to each slice in turn at ``AGE_RATE`` 2;
                                     then ``engine_race`` (below)
   ``+test=reset_accept``            a stale completion and an insert offered on every port from
                                     the rise of ``core_rst_n``, at power-on and after a core reset
                                     alone in mid-traffic with snoops open; each completion and
                                     request taken only after the slices leave core reset, and
                                     ``STALE_CMP`` of the four slices named
   ================================  ===============================================================

In every run a monitor checks the transfers at all four ports from each rise
of ``core_rst_n`` until the ninth ring edge after it, when the slices leave
core reset (section 7 of the interface specification). The ``reset_accept``
run keeps every ``cmp_valid`` high through that time. On the top of commit
31fe567, whose ingress queues and completion router left reset with the
synchronized ``core_rst_n``, it failed at power-on and after the core reset,
with a completion taken on every port in the first ring cycle after the rise.

Sign-off takes twelve runs at most, so a run may name a second test with
``+then=NAME``, which starts after the first has drained. The ``bursts`` run
continues with ``engine_race``, which is also a test of its own
(``+test=engine_race``). A new walk takes the lowest idle engine, so engine 2
of a slice walks only while engines 0 and 1 are busy, and engine 3 only while
all three are. Each walk of the case is given a placed cluster of its own,
filled in placement order and then given one free slot by an invalidate, so
that no walk writes a slot that another has read. While the inserts go in on
the slice's own port, the other three ports send lookups whose slot in one
way lies in one bank. A request takes a bank ahead of a walk read, and a
lower engine ahead of a higher one, so a walk's read of a free slot in that
bank waits until the lookups stop. The case has four parts:

* In slices 0 and 7, four walks whose only free slot is candidate 10 (the
  way-0 slot of the first-level line in way 2), with the lookups held on
  that bank until 200 cycles after the fourth insert is taken. Every walk
  must then move its line into the free slot, and the slice must make no
  victim.
* In slice 7 at ``AGE_RATE`` 7, three walks whose free slot is candidate 4
  (the way-1 slot of the first-level line in way 0). ``WALK`` is written
  with ``CAND_LIMIT`` 0 once the third insert is taken, and the lookups stop
  at the reply, so the write lands while the third walk, in engine 2, still
  waits for the read. That walk must drop the candidate and evict exactly
  one line of its cluster, a first-level line. The lines of a cluster are
  equally old, so the tie goes to the first-level line in way 0.
* Eight seed writes of way 0 to slice 7, emptied first, each met by a
  steady stream on port 3: an insert, two lookups, an invalidate of the
  inserted line and four more lookups, repeated. The start of the stream
  moves one cycle further from the write's first ring edge in each round,
  so in some rounds an insert is in flight when the write arrives, with its
  invalidate still held outside the pipeline. A write that is made then lets the
  invalidate look for the line under the new seed, and the invalidate is
  answered ``MISS``. ``REJECTED`` is read at the end.
* In slice 5, with every snoop held back, cluster inserts fill the victim
  buffer until an insert waits, so that its evicting walk holds engine 0 and
  each later walk runs in engine 1. A placed cluster is filled and three of
  its slots are freed: the way-0 and way-1 slots of the insert's way-2 line
  (candidates 10 and 11) and a way-3 slot that neither insert below reads
  first. The insert's walk must move its way-2 line into candidate 10. On
  port 1 the insert is followed by 10 to 29 lookups of fresh lines, one more
  in each round, and then by a second insert whose way-0 slot is
  candidate 10 and which reads no other slot that the walk writes. A walk
  waits one cycle before it claims while a request waits in S0, so with the
  lookups in front the second insert is in S1 when the walk claims in some
  round. The walk must then wait for it. Every line of the cluster and both
  inserts are invalidated against the model at the end of each round, and
  the snoops are let go after the last.

The case adds about 5,500 core cycles to the ``bursts`` run (17,180 cycles
in all at the default seed, against 11,704 before). With ``signoff run
signoff/qsf_top.toml --only bench``, the run took 3.2 s, against 2.3 s
without the case, and all twelve runs passed. Its walks are judged only
through victims and responses, so it needs no knowledge of which engine
takes which walk. The mutants of section 2.9 show that the engines
named above are reached.

2.6 Figures
-----------

``FIGURE far_slice_latency_cycles`` is the largest latency of a ``LOOKUP``
that hits in slice 6 or 7, sent from each port in turn on an idle filter,
from the rising edge that takes the request to the one that takes the
response. Every run prints it and fails when it is above 12. The routing run
also measures every slice and fails when a southern pair is slower than the
northern one.

``FIGURE slice_throughput`` is the number of requests to slice 7 taken at the
ports in a window of 2,000 cycles and answered with a status other than
``RETRY``, divided by the window. The window starts 400 cycles after the mix
begins. The figure is printed whatever its value, and the goal of 0.5 is
judged by sign-off.

The bursts run also prints, as a note, the lowest rate at which a slice took
a burst of lookups, counted over 300 cycles that start 40 cycles into the
burst.

Table 2-3 gives the figures measured on the RTL of commit 624cde8, when the
bench had nine runs. They took about 157,000 core cycles and 23 s together
in Verilator, 11 s of them in the ageing run, whose length is set by the
wrap of the age distance (256 ticks of 256 cycles at ``AGE_RATE`` 0). All
nine also passed in the four-state simulator, with the same figures. With
the reset guard, the bench has twelve runs, which passed in 31.9 to 34.7 s
of simulation on commit ``d947efc`` and later; the far-slice latency stayed
at 11 cycles and the workload's throughput at 0.616.

.. table:: Table 2-3. Measured figures

   ==============================  ========  ================================================
   figure                          value     note
   ==============================  ========  ================================================
   far_slice_latency_cycles        11        every run; pairs 0 to 3 take 9, 9, 11 and 11
   slice_throughput                0.610     default seed; 0.586 to 0.638 over 16 seeds
   lookup burst rate               0.960     every slice, seeds 1 to 6 of the bursts run
   ==============================  ========  ================================================

2.7 Decisions where the interface leaves room
---------------------------------------------

The testbench takes the following readings.

* Outputs are judged from the fourth rising edge after a reset falls, as
  section 7 of the interface specification allows. The agent takes nothing
  while a reset is low, so a request taken in the first edges stays on the bus
  and is sent again after the reset.
* ``cmp_ready`` must be high 10 cycles after the slices leave core reset,
  taken as the ninth ring edge after ``core_rst_n`` rises, which leaves room
  for the synchronizer and the reset pipeline (interface specification,
  section 7). ``ring_in_ready`` may stay high for 4 ring cycles
  after ``core_rst_n`` falls, for the same reason.
* No port may take a request or a completion before the ninth ring edge
  after ``core_rst_n`` rises, when the interface lets the slices leave core
  reset. The slices' own registers leave it a few core cycles later, behind
  the reset pipeline of the spine and the slice's input register, and a
  completion taken in between waits in the top's input station. The
  testbench keeps to the interface's time, since the interface does not give
  the pipeline's depth.
* The generation of a buffer entry's first use after a core reset is free.
  Each reuse must add one.
* A victim whose sharers still wait on an open request may be freed by the
  filter once every snooped host has completed, and its line may be inserted
  again by that request and evicted again. The snooped hosts are then taken as
  its sharers, and the request must be answered as taken before the eviction
  or after the victim was freed.
* A ring message in flight when a core reset starts is lost without a reply,
  because the core reset resets the ring. A reply byte after the reset then
  fails as a byte with no message waiting. A reply with ``NO_TARGET`` is not
  checked beyond its header.
* ``req_ready`` may rise only 256 cycles after the ninth ring edge that
  follows the rise of ``core_rst_n``, and ``ring_in_ready`` only 16 ring
  cycles after that rise and 9 ring cycles after the rise of
  ``ring_rst_n``. These are the bounds of the specification (sections 4.5
  and 7), below the design's own by the synchronizers, so no synchronizer
  depth is fixed by them. The first ring edges after power-on are not
  judged.
* A core that was never reset has no defined outputs, so until the first
  core reset the host ports are held idle and not judged (``ring_alone``).
* Slices nearer the south edge may take as many cycles as the north pair, but
  not more.
* The ECC counters count the words read by requests and walks (section 4.2
  of the interface specification), not those read by the ageing sweep. A
  lookup and an update of a line that holds an injected single error
  therefore add exactly two to ``ECC_CORR``, and the update writes the word
  back corrected.
* An update that adds a sharer changes the entry, so it stamps the entry's
  age. The ageing run makes its young lines that way and never relies on an
  update that changes nothing.
* A burst of lookups at ``AGE_RATE`` 2 must be taken at nine requests in ten
  or more. The interface gives the slice one request a cycle, and the sweep
  needs one slot in 32 cycles at that rate (2,048 slots in 64 ticks of 1,024
  cycles), so the bound leaves the sweep three times its need.
* A seed write that meets inserts in flight may be made or refused. Either
  reply passes, and later requests must agree with the seed that the reply
  names.
* A write to a read-only register and counter saturation are not tested.

2.8 Not checked
---------------

The scoreboard does not model placement or walks, so outside the ageing
run's placed clusters it checks only that every victim's snoops match its
sharers and never which line is chosen. The placed clusters of the ageing
run take one walk at a time. Only ``engine_race`` places walks for the
third and fourth engines, in slices 0 and 7 alone, and elsewhere those
engines are reached only by the cluster storms of the other runs. The
ageing sweep is judged through victim choice at two points in time, not
slot by slot. A ``RETRY`` is checked against observed evictions with loose time windows. The final
``VALID`` and ``STALE_CMP`` reads cover the slices that the run used (two to
four), except in the ageing run, which reads all eight. The hold of new requests after two
walk restarts is not exercised. Only the slice-5 part of ``engine_race``
sets out to have a request that has read a slot of a walk's chain in the
pipeline as the walk claims, and only for the walk's target slot and S1
(section 2.9). The time from
the release of a reset to the first ``req_ready`` or ``cmp_ready`` is bounded
only loosely (section 2.7).

2.9 Mutants
-----------

The mutants check of sign-off draws 30 mutants over the whole top and 20 more
in its control logic, and the benches must catch 85% and 70% of them. Table
2-4 gives the runs of ``signoff run signoff/qsf_top.toml --only mutants -j 4``
with the default draw (no ``--seed``). Each took 31 to 43 minutes, so the
check runs outside CI.

.. table:: Table 2-4. Mutant runs of the top

   ===  =======  ======================================  ============  =============
   run  RTL      bench                                   whole design  control logic
   ===  =======  ======================================  ============  =============
   1    310028d  the first seven runs                    22 of 30      14 of 20
   2    b8965e2  with the ageing and bursts runs         27 of 30      15 of 20
   3    624cde8  as described in this section            27 of 30      15 of 20
   4    b7f4c55  with the reset guard's runs (top-s4)    27 of 30      15 of 20
   ===  =======  ======================================  ============  =============

Run 4 is the mutants check of the whole sign-off run top-s4 (twelve jobs,
45 minutes), on the RTL with the reset guard. Its survivors make the same
changes as run 3's, in the same units and slices, numbered one higher from
run 3's 28 on: 5, 26, 29, 97, 98, 107, 108 and 109 are run 3's 5, 26, 28,
96, 97, 106, 107 and 108 of Table 2-5.

The ageing and bursts runs were written for the survivors of run 1. In run 3
the ageing run catches the sweep's clamp with bit 7 of the age counter stuck
at 0, the sweep's enable inverted, a write-data bit of one SRAM stuck at 0,
a bank whose request reads were not counted as such, and an unknown register
answered ``OK``. The bursts run catches a sweep credit that forced an issue
slot every 7 cycles at ``AGE_RATE`` 2, which brought the lowest burst rate
down to 0.857. An ``INJECT`` enable that a write could not set, a mutant of an
earlier draw on run 1's RTL, is caught by the ageing run as well. Runs 2 and
3 draw the same mutants. Their draw differs from run 1's in the crossbar's
mutants, which the change of commit b8965e2 moved, and in one more, because a
proof that ended undecided in run 1 was completed in run 2.

Table 2-5 lists the survivors of run 3. The walk-limit cases of the ageing
run (section 2.5) were added after run 2 and caught none of them, but each of
their checks was seen to fail on a copy of the RTL whose walker ignored
``CAND_LIMIT`` or took ``MOVE_LIMIT`` as 0.

.. table:: Table 2-5. Mutants that survive run 3

   ======  ========  ==========================================  ==================================================
   number  draw      change                                      reason
   ======  ========  ==========================================  ==================================================
   5       whole     tracker of slice 2, a free entry of one     the tracker reports no room in some states of its
                     lane reported as taken                      entries, so a decision waits until an entry frees;
                                                                 the interface bounds no walk latency
   26      whole     first stage of the core reset               core reset ends one cycle earlier; the interface
                     synchronizer stuck at 1                     bounds only the latest release, so a test would
                                                                 have to fix the synchronizer's depth
   28      whole     walker conflict compare of slice 5 with     the compare is that of engine 1's target slot
                     bit 6 of a stage's set index inverted       against S1, so a walk in engine 1 may claim while
                                                                 the request just issued has read its target; the
                                                                 runs never met that, and the slice-5 part of
                                                                 ``engine_race`` catches it in a copy of the RTL
   96      control   walk engine 2 of slice 2, parent compare    the base of a second-level parent serves only
                     for candidate 5 stuck at 0                  third-level candidates, which ``N_CAND`` = 8 does
                                                                 not have
   97      control   idle of slice 7 inverted, so that it is     a seed write may be made while an insert is in
                     high only while the pipeline or a walk is   flight; caught by the seed writes of
                     busy                                        ``engine_race`` in a copy of the RTL
   106     control   walk engine 2 of slice 7, a constant bit    a dropped candidate 4 is still read; it differs
                     of the unread test inverted, for            only when ``CAND_LIMIT`` or ``MOVE_LIMIT`` falls
                     candidate 4 alone                           while the read waits, and is caught by
                                                                 ``engine_race`` in a copy of the RTL
   107     control   walk engine 3 of slice 0, the               candidate 10 is dropped at its first offer, so
                     ``CAND_LIMIT`` compare of candidate 10      it is read only if that offer wins the bank;
                     stuck at 1                                  caught by ``engine_race`` in a copy of the RTL
   108     control   walk engine 0 of slice 7, first-level       the term belongs to the way-3 line, whose
                     expansion test of the way-3 line stuck at   children (candidates 13 to 15) lie past every
                     0                                           ``CAND_LIMIT`` at ``N_CAND`` = 8, so it cannot
                                                                 change the ports
   ======  ========  ==========================================  ==================================================

The ``engine_race`` case was written for run 4's survivors 98, 107 and 108
(97, 106 and 107 above). Each was put into a copy of the RTL, on its own
slice and engine alone and selected by a plusarg, and the twelve runs as
they stood before the case all passed with each. With the case, the ``bursts``
run fails with every one of them and passes on the clean RTL::

   107: BENCH FAIL [bursts] cycle 12359: slice 7 evicted 0 lines, 0 of them first-level, for the third of three walks with CAND_LIMIT written to 0 while its free candidate waited
   108: BENCH FAIL [bursts] cycle 11147: slice 0 made 1 victims from four walks at once, each with a free slot at candidate 10
   98:  BENCH FAIL [bursts] cycle 13674: request 10460 (port 3 tag 1263 INVALIDATE host 0 line 5d83f9df0f slice 7, accepted 13660) answered MISS 0000, model expects SHARED 0800
   98:  BENCH FAIL [bursts] cycle 16893: slice 7 VALID reads 1, the model holds 0

With seeds 2 to 7, mutant 98 was caught again and the clean RTL passed, and
mutants 107 and 108 were caught with seeds 2 to 4. In the mutants check,
mutant 108 holds the ``CAND_LIMIT`` compare of candidate
10 alone at 1, not the whole limit. A dropped candidate that is still marked
``NEED`` is offered once more, and a word that comes back is still taken
into the choice, so the mutant changes a walk only when that one offer loses
its bank. With four walks at once and no such contention, engine 3 still
read the slot and the case passed, so the lookups were added.

Mutant 109 (108 above) holds at 0 the ``&l1_done`` term of the way-3 line's
hash job alone. That job expands candidates 13 to 15, and it is wanted only
while 9 is below ``CAND_LIMIT``. A ``WALK`` write saturates the field at
``N_CAND``, 8 at the top, so the term is never used and the mutant cannot
change the ports. The runs pass with it, the case included, and the
sign-off's equivalence proof did not settle it.

With the case in the bench (commit ``d55a760``), ``signoff run
signoff/qsf_top.toml --only lock,design,bench,coverage,mutants`` drew the
same mutants as run 4 and caught 27 of 30 of the whole design and 18 of 20
in control logic, 98, 107 and 108 among them (run bench-t1). The survivors
are 5, 26 and 29 of the whole design and 97 and 109 in control logic. The
release runs top-s5 and top-s6 came before the case and caught 15 of 20.

Mutant 29 (28 of Table 2-5) inverts bit 6 at the output of one of the 36
index selects of slice 5's conflict compare. Read from the mutated netlist,
it is the select that serves engine 1's second chain slot (the target of a
walk with one move) against S1, so only that one compare is lost. A request
that was issued in the cycle before the claim is in S1 when the walk
decides, and that happens only while requests follow each other in S0,
because a walk defers its claim by one cycle when a request waits there.
The request must read the target slot and no other slot of the chain. An
update of a victim in that place is still refused, because the victim
buffer compare in S2 already holds the victim, so the request that does harm
is an insert that reads the target as free and fills it. Engine 1 takes a
walk only while engine 0 holds one. The twelve runs without the slice-5 part
passed on a copy of the RTL with the change in slice 5's walker alone, under
``+mutant=29``, and a probe in that copy that reported every decision of
engine 1 with S1 on its target slot never fired. A first copy that inverted
the bit in all 36 compares of the slice was caught by the ring run and was
stopped by the pipeline's own assertion in the routing run, so it did not
stand for the mutant.

With the slice-5 part, the probe fires once in the ``bursts`` run at the
default seed and the run fails on the copy. The moved line and the second
insert are both written into the target, so one of them is lost while
``VALID`` counts both. The pipeline's assertion that no decided move lands on a slot that S1 to
S3 has read stops the run first, so the lines below come from a copy with
that assertion removed, judged by the scoreboard alone::

   29: BENCH FAIL [bursts] cycle 16905: request 11886 (port 1 tag 776 INVALIDATE host 0 line b7f620af6d slice 5, accepted 16892) answered MISS 0000, model expects SHARED 0100
   29: BENCH FAIL [bursts] cycle 20355: slice 5 VALID reads 25, the model holds 24

The clean RTL passes. The part adds about 3,900 core cycles to the
``bursts`` run (21,074 in all at the default seed). With ``signoff run
signoff/qsf_top.toml --only bench -j 4``, all twelve runs passed and the
``bursts`` run took 2.5 s, against 2.0 s for the same run without the part
on the same machine. Other seeds were not tried. With the part in the bench
(run bench-t2), the mutants check caught 28 of 30 of the whole design, 29
among them, and 18 of 20 in control logic. The survivors are 5, 26, 97 and
109, each analysed above.


3 Reset with unknown state
==========================

The reset testbench ``tb/qsf_reset_x_tb.sv`` shows that no ready or valid
output of the slice or of the top is unknown after a reset. The four-state
simulator starts every register, latch and SRAM word at X, with no random
start values, and the same testbench runs on the RTL and on the layout
netlists. It holds one module for each level (``qsf_reset_x_slice_tb`` and
``qsf_reset_x_top_tb``) and a watch module that judges the outputs of one
clock domain. It reaches into neither design.

3.1 Clocks and stimulus
-----------------------

``core_clk`` runs at 1.111 ns and ``ring_clk`` at 10 ns, with its first rising
edge at 3 ns. Every data input is driven X and every valid input 0.
``rsp_ready`` and ``snp_ready`` are held at 1, ``scan_en`` at 0 and
``scan_in`` at X, and ``slice_id`` is tied to 5. No transfer is offered in
any run.

At the top the reset pins move 0.25 ns after a rising edge of ``core_clk``,
between that clock's edges and at no fixed phase of ``ring_clk``, because the
top's resets are asynchronous. At the slice they move on a falling edge of
their own clock, because the slice's resets are synchronous. Unless a case
says otherwise, a core reset lasts 32 core cycles and a ring reset 24 ring
cycles, both above the interface's minimum of 16. A pin that a case never
resets is high from time 0. Every run ends 600 core cycles (66 ring cycles)
after its last release, which covers the SRAM sweep of 256 cycles.

3.2 Outputs and rules
---------------------

Each output is sampled on every falling edge of its clock, so the sample is
what the rising edge before it produced and what the next rising edge takes.
A reset edge is a rising edge that sees the domain's reset low. At the top
the ring's reset is either pin, because a core reset resets the ring too.
Table 3-1 lists the outputs and the reset edge from which each is judged.
Judgement starts at that edge of the domain's first reset and lasts to the
end of the run, through every release and every later reset, so a domain
that a case never resets is not judged (section 3.3).

.. table:: Table 3-1. Outputs judged

   =====  ======  =====================================================  ============
   level  domain  outputs                                                judged from
   =====  ======  =====================================================  ============
   slice  core    ``req_ready``, ``rsp_valid``, ``snp_valid``,           reset edge 2
                  ``cmp_ready``
   slice  ring    ``ring_out_valid``, ``ring_rst_out_n``                 reset edge 2
   top    core    ``hp<p>_req_ready``, ``hp<p>_rsp_valid``,              reset edge 4
                  ``hp<p>_snp_valid``, ``hp<p>_cmp_ready``, p = 0 to 3
   top    ring    ``ring_in_ready``, ``ring_out_valid``                  reset edge 4
   =====  ======  =====================================================  ============

The slice registers its ``core_rst_n`` once before it fans out (section 1.7),
so its output registers take their reset values on the second reset edge.
The top's bound is the fourth rising edge after a reset falls, from section 7
of the interface specification, which leaves room for the reset
synchronizers. ``ring_rst_out_n`` is the ring reset handed to the next
station and is judged like a ready. ``scan_out`` is not judged: on a netlist
it is the last register of a scan chain, a data register with no reset, and
it stays X in functional mode, as the runs show.

A sample fails when it is X or Z, or when it is high while one of these
holds:

* its domain's reset has been low for at least the edges of Table 3-1;
* it is a ``req_ready`` and its core reset was released 256 edges or fewer
  ago, while the SRAM rows are cleared;
* it is a valid output, since nothing was sent.

A run also fails when a domain that its case judges never reached its first
judged edge, or when at its end a ready or ``ring_rst_out_n`` is not 1 or a
valid is not 0, so a design that never leaves reset cannot pass.

3.3 Cases
---------

Every case starts from time 0 with both reset pins low, except the two
single-reset cases, which hold the other pin high from time 0. Table 3-2
gives what follows, selected with ``+case=NAME``.

.. table:: Table 3-2. Reset cases

   ==============  ============================================================
   case            sequence
   ==============  ============================================================
   ``both``        both resets released together after 24 ring cycles, asserted
                   together 600 core cycles later for 24 ring cycles, and
                   released together
   ``core``        ring reset released after 24 ring cycles and core reset 10
                   ring cycles later, so the core reset acts alone with the
                   ring running; 600 cycles later a second core reset alone
   ``ring``        core reset released once the ring reset has lasted its
                   minimum of 16 ring cycles, ring reset held 600 core cycles
                   longer with the core running, released, and 600 cycles later
                   a ring reset alone
   ``ring_early``  as ``ring``, in the order that the top gives its far slice.
                   At the top the core reset is released after its own 32
                   cycles, before the ring reset has passed the whole ring, and
                   the top holds its slices in reset for 9 ring cycles more. At
                   the slice, as slice 7 then receives it, the ring pin is X for
                   the first 8 ring cycles and then low, and the core pin rises
                   4 ring cycles after that, with the ring reset still low
   ``core_alone``  ``ring_rst_n`` high throughout; the core reset alone at
                   power-on, for 32 core cycles at the slice and 24 ring cycles
                   at the top
   ``ring_alone``  ``core_rst_n`` high from time 0, so the core starts without
                   a reset; the ring reset alone at power-on, released after 24
                   ring cycles, then 600 core cycles later a core reset
   ==============  ============================================================

Each single-reset case judges what can be known. In ``core_alone`` the core
outputs are judged from their reset edge. At the top the ring outputs are
judged too, because the core reset resets the ring, and the core reset is
held as long as a ring reset so that the ring's watch sees its four edges.
At the slice the ring outputs are not judged: the ring pin never falls, so
no ring register of the slice is ever reset and ``ring_out_valid`` keeps its
start value. The run prints that in place of its ring line. In
``ring_alone`` the ring outputs are judged from the ring reset on, and the
core outputs only from the core reset that follows, because a core that was
never reset has no defined outputs (interface, section 7). No case sends a
ring message, so none reaches a slice. A domain that a case judges and that
never reaches its first judged edge fails the run, so a case that cannot be
judged fails.

A slice whose ring pin is unknown while its core runs cannot keep its
outputs known. Its station's core side takes that pin through a synchronizer
into the flag that lets it serve the ring, and the condition that starts a
register access depends on both, so an unknown pin makes the access strobe
unknown, and through the register block ``req_ready`` as well. Only the
top's hold prevents that, since it keeps each slice's core reset until the
ring reset has reached the slice's station. ``ring_early`` at the slice
therefore follows the top's order. Its earlier form, with the core running
while the ring pin was X, failed on both netlists of section 3.5. On the RTL
of commit ff3c616 that earlier form still passes, but only because an X
condition in an ``if`` takes the else branch in RTL.

3.4 Runs
--------

``make reset-x-rtl`` runs every case on the RTL of both levels, with the
files of ``designs/qsf_slice.json`` and ``designs/qsf_top.json``, the SRAM
model ``tb/fakeram_256x64.v`` and the kit's sequential cell models for the
clock-gate cell. ``make reset-x-netlist`` runs them on the routed slice
``build/flow/qsf_slice/11_final.v`` and on the top netlist,
``build/flow/qsf_top/11_final.v`` once it exists and
``build/flow/qsf_top/6_place_repair.v`` until then, with each slice as the
routed slice netlist. ``RESET_X_TOP_SLICES=rtl`` puts the slice RTL under the
top instead, which was not needed: a whole top run takes about 7 s.
``make reset-x-cases`` runs the damaged copies of section 3.6.

The netlists run without timing, with the ASAP7 cell models read where the
platform keeps them. The platform has RVT models only, so the LVT and SLVT
cells of the netlists are wrappers, written into the build folder, that
instantiate the RVT model of the same cell. A run passes only when the
simulator exits 0 and the testbench prints ``RESET-X PASS`` for its level and
case. A compile error, crash, missing netlist or time-out (1,200 s) fails it.
Each run writes its log to ``build/reset_x/``, with the summaries ``rtl.txt``,
``netlist.txt`` and ``cases.txt``, and ``netlist_inputs.txt`` records the
netlists' hashes.

3.5 Results
-----------

Table 3-3 gives the results on the RTL of commit ff3c616, the same as on
that of commit e37d876. In every run each output was X at the start. Each run judged 629 to 2,172 core samples and 87
to 240 ring samples, and took about 1 s. The netlists of this RTL were not
run here; ``make reset-x-netlist`` is to be run on them.

.. table:: Table 3-3. Results on RTL

   ==========  ======  ======  ======  ==============  ==============  ==============
   design      both    core    ring    ``ring_early``  ``core_alone``  ``ring_alone``
   ==========  ======  ======  ======  ==============  ==============  ==============
   slice RTL   pass    pass    pass    pass            pass            pass
   top RTL     pass    pass    pass    pass            pass            pass
   ==========  ======  ======  ======  ==============  ==============  ==============

The same testbench on the RTL before the reset guard (commit 6d3fea1) fails
``core_alone`` at the top: there a core reset did not reset the ring, so
``ring_in_ready`` and ``ring_out_valid`` are X from the fourth ring edge to
the end (174 unknown samples). The other three single-reset runs pass on
that RTL, and their damaged copies of section 3.6 show them failing.

Before the guard, on the RTL of commit 245d618, every case of the first four
passed on the RTL, on the routed slice and on the placed and the routed
tops, except ``ring_early`` in its earlier form on the netlists. On the
routed slice ``req_ready`` was X from the end of the SRAM sweep (core edge
291) on, and on the top every ``hp<p>_req_ready`` from core edge 299 on. The
slices' cores left reset about 44 ns after the start, while the ring reset
reached slice 7's station only after 63 ns, so the station's request flag
was still X when its core side took its first sample.

3.6 Damaged copies
------------------

``make reset-x-cases`` deletes the line that resets one control register from
a copy of one RTL file under ``build/reset_x/damaged/``, runs one case with
the copy in place of the original, and passes only when the run fails with a
message that names the output. A copy in which the line is not found exactly
once fails the target. Table 3-4 lists the copies. The last six show that
each single-reset case judges what it claims: the core alone, the ring
alone, the core reset after a ring reset alone, and at the top the ring
under a core reset alone. All eleven were refused on the RTL of commits
ff3c616 and e37d876.

.. table:: Table 3-4. Damaged copies

   ========================  ==================  =====  ==============  ====================================
   file                      register            level  case            first failure
   ========================  ==================  =====  ==============  ====================================
   ``qsf_slice_pipe.sv``     ``req_ready``       slice  ``both``        ``req_ready`` X after reset edge 2
   ``qsf_victim_buffer.sv``  ``cmp_ready``       slice  ``core``        ``cmp_ready`` high after reset
                                                                        edge 2
   ``qsf_ring_station.sv``   ``ring_out_valid``  slice  ``ring``        ``ring_out_valid`` X after reset
                                                                        edge 2
   ``qsf_ingress_queue.sv``  ``in_ready``        top    ``core``        ``hp0_req_ready`` X after reset
                                                                        edge 4
   ``qsf_top_ring.sv``       ``ring_in_ready``   top    ``ring``        ``ring_in_ready`` X after reset
                                                                        edge 4
   ``qsf_slice_pipe.sv``     ``req_ready``       slice  ``core_alone``  ``req_ready`` X after reset edge 2
   ``qsf_ring_station.sv``   ``ring_out_valid``  slice  ``ring_alone``  ``ring_out_valid`` X after reset
                                                                        edge 2
   ``qsf_victim_buffer.sv``  ``cmp_ready``       slice  ``ring_alone``  ``cmp_ready`` high in the core
                                                                        reset that follows (core edge 826)
   ``qsf_top_ring.sv``       ``ring_in_ready``   top    ``core_alone``  ``ring_in_ready`` X after reset
                                                                        edge 4 of the core reset
   ``qsf_top_ring.sv``       ``ring_out_valid``  top    ``ring_alone``  ``ring_out_valid`` X after reset
                                                                        edge 4
   ``qsf_ingress_queue.sv``  ``in_ready``        top    ``ring_alone``  ``hp0_req_ready`` X in the core
                                                                        reset that follows (core edge 816)
   ========================  ==================  =====  ==============  ====================================

Without its reset line, ``cmp_ready`` reads 1 rather than X in reset, because
the first edge sees the slice's reset register still X and the RTL takes the
else branch, which sets it. The check refuses it as a ready high in reset.

3.7 Not checked
---------------

No transfer is sent, so outputs are judged only in reset and idle. The runs
have no timing, so a glitch or a path too slow for the reset is not seen.
The synchronizers' metastability cannot be shown in a zero-delay
simulation. The netlists of the RTL since commit ff3c616 are not yet run. The
slice's ring outputs in ``core_alone`` and the core outputs before the core
reset in ``ring_alone`` are not judged, and ``scan_out`` is never judged.

4 Scan shift
============

Every scan register is an ``SDFH`` cell, which has a ``QN`` output alone, so
each stage of a chain inverts the shifted bit. A chain that passes from
``ring_clk`` to ``core_clk`` does so once, through a lockup latch (``DLLx1``)
clocked like the register ahead of it. The latch is open while its clock is
low, so it adds no cycle. The layout flow stitches the chains from stage 4 on
and sign-off does not trace them, so ``scripts/scan_chains.py`` traces them in
a layout netlist and then shifts a pattern through all of them at once with
the testbench ``tb/qsf_scan_shift_tb.sv``.

4.1 Trace
---------

The trace starts at every bit of ``scan_out`` and follows each net back to its
driver, through buffers and inverters, from a scan flop's ``QN`` to its
``SI``, from a lockup latch's ``Q`` to its ``D`` and, at the top, from a
slice's ``scan_out`` bit to the same bit of its ``scan_in``, until it reaches
an input port. A chain's length is the number of scan flops on it, a slice
chain counting with its own length. It inverts when its flops and inverters
add up to an odd number. Table 4-1 gives the rules, any of which fails the
trace.

.. table:: Table 4-1. Trace rules

   ==============  ===============================================================
   rule            fails when
   ==============  ===============================================================
   whole           a net on the path has no driver or two, is driven by any other
                   cell, or the path loops
   order           ``scan_out[k]`` does not lead back to ``scan_in[k]``
   every register  a scan flop or a slice chain is on no chain, or on two
   shift enable    a scan flop's ``SE`` is not reached from ``scan_en`` through
                   buffers and an even number of inverters
   clock change    a register follows one of the other clock with no lockup latch
                   between, or a latch is clocked unlike the register ahead of it
   chain end       the last register before ``scan_out`` is the first stage
                   (``meta``) of a ``qsf_sync`` or ``qsf_reset_sync`` instance
   ==============  ===============================================================

The synchronizer instances are found in the RTL below the netlist's top
module. One whose first stage names no register of the netlist also fails
the trace, so a renamed register cannot hide a chain end.

4.2 Shift simulation
--------------------

The testbench drives both clocks at 10 ns in phase, holds ``scan_en`` high
from time 0 and both resets inactive, and ties every other input to 0. No
scan register has a reset pin, so shift does not depend on the resets. Every
chain takes its own bits from one xorshift generator, seeded with
``+seed=N``. The longest chain's length plus 64 bits are loaded, then another
longest chain's length is shifted, so that every loaded bit leaves.
``scan_in`` changes on the falling edge. At the falling edge after rising edge
n, ``scan_out[k]`` must equal the bit driven before edge n - L + 1, inverted
when chain k inverts, for every n from its length L on. An X counts as a
mismatch.

The netlist runs without timing from X, with the ASAP7 cell models read where
the platform keeps them and the SRAM on ``tb/fakeram_256x64.v``. The LVT and
SLVT cells are wrappers of the RVT model of the same cell, written into the
build folder, because the platform has RVT models only. The netlists are
copied into the build folder before the trace, so that the flow cannot
rewrite one between trace and simulation. A run passes only when the
simulator exits 0 and the testbench prints ``SCAN SHIFT PASS``. A crash,
missing file, missing verdict or time-out (1,800 s) fails it.

4.3 Chains
----------

Table 4-2 gives the chains as the runs of section 4.4 traced and shifted them.
The slice ran on its routed netlist (``build/flow/qsf_slice/11_final.v``,
SHA-256 beginning ``8d6d5313a724aace``). The top ran on its routed netlist
of run top-r5 (``build/flow/qsf_top/11_final.v``, ``068e957fd3f1b8f8``), with
the return lane skids, and the routed slice in all eight places. An earlier
placed top without the skids (``6_place_repair.v``, ``1a4594bca7dedc51``)
had 2,217 and 2,218 registers on chains 16 and 17 and also passed. The
routed top of run top-r6 (``8fa39ba4e0400e81``) with the routed slice of
run slice-r10 (``1ef200e3f51f1acc``) gave the same chains, and every chain
shifted without an error.

.. table:: Table 4-2. Scan chains

   =====  ==========  ================  =======  ========  ======================  ==================
   level  chain       registers         length   polarity  clocks in shift order   lockup latch
   =====  ==========  ================  =======  ========  ======================  ==================
   slice  0           ring station,     4,207    inverted  ``ring_clk`` 74,        ``scan_lockup_0``
                      then core                            ``core_clk`` 4,133
   slice  1           core              4,207    inverted  ``core_clk`` 4,207      none
   top    2k, k 0..7  ``u_slice<k>``    4,207    inverted  as slice chain 0        in the slice
                      chain 0
   top    2k+1        ``u_slice<k>``    4,207    inverted  as slice chain 1        none
                      chain 1
   top    16          top's own         2,977    inverted  ``ring_clk`` 86,        ``scan_lockup_16``
                                                           ``core_clk`` 2,891
   top    17          top's own         2,978    true      ``core_clk`` 2,978      none
   =====  ==========  ================  =======  ========  ======================  ==================

The slice holds 8,414 scan flops and the top 5,955 of its own, each on
exactly one chain. The slice has four synchronizer first stages, each
directly ahead of its second stage, and no chain ends on one. The top's three
reset synchronizers are not scan registers.

4.4 Runs
--------

``make scan-shift-slice`` and ``make scan-shift-top`` trace and shift the
netlists named above. ``SCAN_TOP_NETLIST`` selects another top stage and
``SCAN_SEED`` the seed. Results go to ``build/scan/qsf_slice/`` and
``build/scan/qsf_top/``, with the trace in ``chains.txt`` and the simulator's
log in ``shift.log``. Table 4-3 gives the runs, all with seed 1. Times are
wall-clock and vary by a second or two with the machine's load.

.. table:: Table 4-3. Shift runs

   ====================  =======  ==========  ==========================================
   target                trace    simulation  result
   ====================  =======  ==========  ==========================================
   ``scan-shift-slice``  5 s      4 s         pass, 2 chains, 8,544 bits compared
   ``scan-shift-top``    6 s      6 s         pass, 18 chains, 79,355 bits compared
   ====================  =======  ==========  ==========================================

4.5 Damaged copies
------------------

``make scan-shift-cases`` writes damaged copies of the netlists into
``build/scan/cases/`` and passes only when each check exits as Table 4-4
gives, with the message listed there in its log. A trace case runs the trace
alone. A shift case simulates the damaged copy against the chains of the
intact netlist, so it shows that the comparison itself fails, and the own
case simulates it against its own trace. All thirteen checks gave the result
listed, in 98 to 110 s together over three runs.

.. table:: Table 4-4. Damaged copies

   =====================  ====================================  ====  ==============================================
   case and check         damage                                exit  message in the log
   =====================  ====================================  ====  ==============================================
   ``swap`` trace         ``SI`` of two flops halfway along     1     ``reaches scan_in[1] instead of scan_in[0]``
                          slice chains 0 and 1 swapped
   ``swap`` shift         as above                              1     ``SCAN SHIFT FAIL``, both chains
   ``cut`` trace          ``SI`` of one flop of slice chain 1   1     ``has no scan input connected``
                          left open
   ``cut`` shift          as above                              1     ``SCAN SHIFT FAIL``, every bit of chain 1
   ``skip`` trace         ``SI`` of two flops ten apart on      1     ``10 scan flops in all are on no chain``
                          slice chain 0 swapped
   ``skip`` shift         as above                              1     ``SCAN SHIFT FAIL``, chain 0
   ``invert`` shift       buffer driving ``scan_out[0]`` of     1     ``SCAN SHIFT FAIL``, every bit of chain 0
                          the slice made an inverter
   ``invert`` own         as above, shifted against its own     0     ``SCAN SHIFT PASS``, chain 0 traced as true
                          trace
   ``meta-last`` trace    ``u_ring.u_core_reset_sync.meta``     1     ``ends on the synchronizer first stage``
                          moved to the end of slice chain 0
   ``truncate`` trace     second half of the slice netlist      1     ``ends inside a statement``
                          removed
   ``missing`` trace      no netlist                            1     ``not found``
   ``silent`` shift       a simulator that exits 0 and prints   1     ``verdict none``
                          nothing
   ``slice-swap`` trace   ``scan_in[1]`` of ``u_slice2`` and    1     ``reaches scan_in[11] instead of scan_in[5]``
                          ``u_slice5`` swapped at the top
   =====================  ====================================  ====  ==============================================

4.6 Not checked
---------------

The runs have no timing, so they show that the chains are connected in the
order traced and not that they meet hold or setup in shift. Shift timing is
left to the shift-mode constraints in sign-off. Capture (``scan_en`` low
between shifts) is not run, and neither is shift with a reset asserted. The
routed top has not been run yet.

5 Latency on the layout netlists
================================

The requirement that a lookup to the farthest slice leaves the south edge
within 12 cycles of entering, without contention, is judged on the layout
netlists as well as on the RTL. ``make latency-netlist`` builds the top
testbench, unchanged, on the top's routed netlist with all eight slices as
the routed slice netlist, runs it once and checks the figure that
``measure_far_latency`` prints (section 2.6).

5.1 Set-up
----------

Table 5-1 lists what the build reads. The netlists and cell models are read
where they lie.

.. table:: Table 5-1. Inputs of the netlist run

   ==================  ====================================================================
   input               file
   ==================  ====================================================================
   top                 ``build/flow/qsf_top/11_final.v`` (``LATENCY_TOP``)
   slice, eight times  ``build/flow/qsf_slice/11_final.v`` (``LATENCY_SLICE``)
   SRAM                ``tb/fakeram_256x64.v``
   cells               the kit's RVT models in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``
   LVT and SLVT cells  wrappers of the RVT models, written by ``tb/qsf_top_gate_cells.py``
   testbench           ``tb/qsf_top_tb_pkg.sv``, ``tb/qsf_top_tb.sv``
   ==================  ====================================================================

The kit models only its RVT cells, and both netlists mix the three
threshold flavours, so each LVT and SLVT cell is generated as a wrapper that
instantiates its RVT twin. With no delays the flavours are the same logic.
The clock gates (``ICGx8DC``) and scan flops (``SDFHx1`` to ``SDFHx3``) are
the kit's own models. The testbench holds ``scan_en`` at 0.

The simulation is two-state and zero delay, and the simulator is used in its
compiled mode, which takes Verilator's options, with four build jobs and one
simulation thread. Every register and SRAM bit starts from a random value,
so nothing is judged before the resets have acted. The run is
``+test=overtake``, the shortest of Table 2-2 (about 5,000 cycles), which
measures the latency after reset and initialization and then runs its own
content.

5.2 Pass criteria
-----------------

The target fails unless the run exits with 0 within ``LATENCY_SECONDS``
(1,200 s), prints ``FIGURE far_slice_latency_cycles``, gives no value above
12 (``LATENCY_LIMIT``), prints no ``BENCH FAIL`` and ends with
``BENCH PASS``. The check was seen to fail on a limit of 10 against the
measured 11, on a log whose figure was raised to 13, on a log without the
figure, on exit codes 139 and 124 (a real time-out of 20 s), on a missing
exit code and on a run of an unknown test, which the bench fails.
``latency-netlist-check`` repeats the check on a log (``LATENCY_LOG``).

5.3 Results
-----------

Table 5-2 gives the runs. Times are wall-clock on the shared machine, with
the peak resident memory.

.. table:: Table 5-2. Farthest-slice latency on the netlists

   ======================  ======================  ======  ============  ============
   top netlist             slice netlist           figure  build         run
   ======================  ======================  ======  ============  ============
   ``11_final.v``          ``11_final.v``          11      58 s, 3.2 GB  141 s, 1.6 GB
   ``6_place_repair.v``    ``11_final.v``          11      73 s, 3.5 GB  137 s, 1.5 GB
   ======================  ======================  ======  ============  ============

The routed netlists hold about 532,000 cell instances with their taps
(eight slices of 60,500 and 48,000 at the top). The figure equals the
RTL's, and both runs end with ``BENCH PASS``. The placed top was run first,
while the top was being routed. A whole ``make latency-netlist`` takes about
3.5 minutes, and its build folder about 1 GB.

5.4 Coverage by sign-off
------------------------

The sign-off's gate-level check runs every slice testbench run on the slice's
synthesized and final netlists, from three random starts and from all ones,
and every top testbench run on the top's synthesized and final netlists. The
slice has no simulation model in the top's sign-off configuration, so there
the slices run as RTL. The slice testbench prints no latency figure. This
target is the only run of the top with the slice netlists inside it, and it
adds no slice run of its own.

5.5 Not checked
---------------

One run from one random start is made, without delays, so the figure is the
cycle count of the logic and not a timing result. Timing at 900 MHz is
judged by the sign-off's timing analysis. The LVT and SLVT wrappers assume
that each flavour has the function of its RVT twin. A dedicated run of reset,
initialization and the measurement alone would take about half the run
time, but was not added to the testbench.

6 The EVICTIONS register
========================

The slice's counter ``EVICTIONS`` (0x0D) is given in Table 6-3 of the
interface specification, the paragraph after it and rows 13 and 14 of Table
5-1. It came first as ECO 1 on release 1.0 and is now part of the RTL,
model, testbenches and vectors.

6.1 Runs
--------

The slice bench keeps the twelve runs of Table 1-3, and three runs go on to
a new case: ``backpressure`` to ``evict_edge``, ``resets`` to
``evict_resets`` and ``ring_alone`` to ``evict_saturate``. CI runs the unit
tests of ``model/test_qsf_ref.py`` and ``model/test_evictions.py``. The top
testbench reads the register of the farthest slice through the ring. The
bench, coverage and mutant figures are in the run records of each
sign-off.

6.2 Reference model
-------------------

Every victim adds one, whatever its sharers, at the edge one cycle after its
walk decides it, when the line is written into its buffer entry. An access is
carried out at one edge (the message's start plus the variant's ring latency).
It first takes the victims of earlier edges, a write then clears the count,
and the victims of the access's own edge are added last, so a clearing write
that meets a victim leaves 1 and a read includes it. The count saturates at
0xFFFF, and a core reset clears it with the victims not yet taken. The model
has no ring reset, and its other counters are unchanged.

``model/test_evictions.py`` holds eleven tests: the reset value and the
registers beside 0x0D, one count for a victim of 16 sharers, none for fills or
free walks, a clear by any value, saturation and a clear after it, a clearing
write and a read with a victim one edge before, at and after their own, the
count one cycle after the decision under two timing variants, a core reset,
and a generated case whose variants agree on a settled count.

6.3 Vectors
-----------

``model/gen_cases.py`` writes ``slice_directed.hex`` with the register.
``ring_registers`` no longer expects
``NO_TARGET`` at 0x0D and reads ``EVICTIONS`` at its reset value. A new case,
``evictions_counted``, follows ``seed_rejected``. Once the slice is quiet it
reads 41, the model's count of every victim since the start of the file,
writes 0xABCD, which must reply ``OK`` with 0, and reads 0. The file ends with
a read of 2, the victims since its core reset. The generator, run as in
section 1.3, writes that file with 1,196 records, four more than without
the register, and the other six files as before.

6.4 Slice testbench
-------------------

``check_counters``, which nine of the twelve runs and the new cases call once
the slice is quiet, now first reads ``EVICTIONS``. It must equal the victims
that the scoreboard has seen, each at its first snoop, since the last core
reset or clearing write. In ``workload`` and ``evict_all`` the first 1,500
cycles of the mix also hold four reads. A victim is counted when it enters the
buffer, before its first snoop, so each read must lie between the victims
snooped before it started and those snooped by its reply plus 16, and must not
fall below the read before. A run may now name a third test with
``+then2=NAME``, which the bench does not use.

Each new case starts from its own core reset, writes every seed 0 and ``WALK``
0x7000 (``CAND_LIMIT`` 0, ``MOVE_LIMIT`` 0, ``AGE_RATE`` 7), and fills whole
sets with four lines, so every insert of a fresh line evicts exactly one line.

Each trial of ``evict_edge`` takes one victim, then starts a clearing write of
0xFFFFFFFF and queues an evicting insert a given offset later. The reply and a
read after the drain must be 0 or 1, because a write that kept the old count
would show 2. Offsets from 0 to 160 cycles in steps of 8 must show victims
cleared and victims counted, none cleared later than one counted, and every
offset between is then tried. The clocks' phase moves the write's edge by a
cycle between trials, so up to 16 more rounds around the meeting point repeat
the trial until a write replies 1 (row 13). A clear, a read and a second write
follow at that offset. When both writes reply 1, the read must reply 1 (row
14). The case fails unless both are found.

``evict_resets`` checks that 0x0E, 0x10, 0x13 and 0x1D answer ``NO_TARGET``.
Five victims must read 5. Three more are taken during a ring reset alone, and
the access in its first cycle after must read 8. After a clear and two
victims, the first access after another ring reset alone must read 2. With
completions held back, four victims stay open and the count reads 6. A read
during the core reset alone that follows, and a write after it, get
``RESET_ABORT``. The first access after the next ring reset must read 0, and
three new victims read 3.

``evict_saturate`` fills 64 sets. After 65,534 victims the count must read
0xFFFE, after one more 0xFFFF, and after three more still 0xFFFF. A write of
0xFFFFFFFF must reply ``OK``, the count then reads 0, and one more victim
reads 1.

6.5 Top testbench
-----------------

The top testbench counts each slice's victims at their first snoops, from a
base set at every core reset. The final checks of every run read ``EVICTIONS``
of each watched slice, which must equal that count. As the ``workload`` mix
stops, slice 7, the last station on the ring, is read within the bounds of
section 6.4, then exactly once quiet, then written with 0x100, which must
reply ``OK`` with 0. In the ``ring`` run a write to slice 7's 0x0D now expects
``OK`` with 0, 0x0E stands for the unknown register, and slice 7 must read 0
after the core reset. The ``ageing`` run tries 0x11 in place of 0x0D.

6.6 Points covered
------------------

Table 6-1 gives each case or check and the point of the interface
specification that it covers.

.. table:: Table 6-1. Checks of EVICTIONS

   ============================  ==================  ==============================================
   case or check                 run                 point covered
   ============================  ==================  ==============================================
   ``test_evictions.py``         model unit tests    Table 6-3 and rows 13 and 14, in the model
   ``ring_registers``            ``directed``        0x0D answers ``OK``, reset value 0
   ``evictions_counted``         ``directed``        one count a victim whatever its sharers,
                                                     against the model, and a clear by any value
   ``check_counters``            nine runs and the   count equals the victims since the last core
                                 new cases           reset or clear, once quiet
   reads under traffic           ``workload``,       count within the victims snooped, never falls
                                 ``evict_all``
   ``evict_edge``, writes        ``backpressure``    Table 5-1 row 13
   ``evict_edge``, read          ``backpressure``    Table 5-1 row 14
   ``evict_resets``, ring        ``resets``          a ring reset alone keeps the count and counts
                                                     victims taken during it
   ``evict_resets``, core        ``resets``          a core reset alone clears the count with
                                                     victims open
   ``evict_resets``, addresses   ``resets``          0x0E, 0x10, 0x13 and 0x1D stay ``NO_TARGET``
   ``evict_saturate``            ``ring_alone``      16 bits, saturating, cleared by a write
   final checks                  every top run       the count of each watched slice at the top
   slice 7 read and clear        top ``workload``    access through the whole ring, clear
   ``ring`` run                  top ``ring``        write answered ``OK``, 0 after a core reset
   ============================  ==================  ==============================================

6.7 Not checked
---------------

The reference model judges the count only in the directed file, at its four
reads and one clear. Under traffic (``workload``, ``evict_all`` and the top's
workload) the count is bounded by the scoreboard's victims, not compared with
the model, and matched exactly only once quiet. The edge at which a read is
carried out is not seen at the ports, so row 14 is judged on a read between
two writes at the same offset that met their victims. The event's edge, one
cycle after the decision, is checked in the model alone. The interface gives
the rule of row 13 for every counter, but only ``EVICTIONS`` is tested for it.
Saturation is reached only at the slice with the slice quiet, and the clear at
saturation meets no victim. The write refused after the core reset alone finds
the count at 0, so it cannot be seen to have landed. At the top no run sets
out to have victims counted in a slice when a core reset comes.
