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
uses no DPI and does not reach into the design.

1.1 Clocks and stimulus
-----------------------

``core_clk`` runs at the period given by ``+period_ns`` (1.111 ns when the
plusarg is absent) and ``ring_clk`` at 10 ns. Every input of the slice changes
on a falling edge of its clock, and the transfers of the next rising edge are
recorded from the values that stand at that falling edge. The testbench
therefore never races a clock edge, in any simulator and on a netlist.

Cycles are counted from the first rising edge at which the slice samples
``core_rst_n`` high, and restart after every core reset. A request that the
vectors schedule for cycle c is transferred on that edge, or later only when
``req_ready`` is low. A directed request that is taken more than 16 cycles
late fails the run, because its expected age would no longer hold. Requests
in race cases may be taken up to 200 cycles late.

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
   reset                                a ready or valid output is high from the second edge of core
                                        reset on, or a request is taken before 256 cycles of
                                        initialisation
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

1.3 Reference model and vectors
-------------------------------

``model/qsf_ref.py`` models one slice for serialized traffic: the four ways
of 512 sets, the way hashes, the SEC-DED entry word, first-free placement,
the breadth-first walk with ``CAND_LIMIT`` and ``MOVE_LIMIT``, eviction by
saturated age distance with ties to the earliest candidate, the age counter,
the victim buffer, stale completions, error injection and the registers of
Table 6-3. ``model/test_qsf_ref.py`` holds its unit tests, among them tests
that show its own checks failing on a bad state.

``model/gen_cases.py`` builds the directed cases with the model as oracle and
writes them to ``tests/cases/``. The interface leaves some timing to the
implementation: walk latency, snoop latency, the phase of the age tick and
whether an update that changes nothing sets the age. The generator replays
every case under six timing variants of the model and keeps a case only when
all variants agree on every response, snoop and register value, so the
vectors hold only what the interface fixes. The record format is described at
the top of the generator. Table 1-2 lists the files.

.. table:: Table 1-2. Vector files

   ===========================  ===============================================================
   file                         cases
   ===========================  ===============================================================
   ``slice_directed.hex``       ring registers, limits and bits outside fields, messages to
                                other stations, unknown registers and their aliases; 300 fills;
                                every opcode on hits and misses; reserved opcodes; wrong slice;
                                walks with one and two moves, then updates and invalidation of
                                the moved lines; an eviction among lines that a walk moved;
                                eviction with two moves; ``RETRY`` in the victim buffer; a line of
                                16 sharers evicted; duplicate, wrong-host, wrong-generation and
                                free-entry completions; ``CAND_LIMIT`` 4, ``MOVE_LIMIT`` 1 and 0;
                                a full victim buffer with a waiting walk, ``RETRY`` for its line
                                and an update of its oldest candidate; a second waiting walk
                                whose first-level slot is freed; a seed write refused; after a
                                core reset, seed writes taken, single errors in all eight banks
                                and in data, parity and check bits, a double error, an
                                uncorrectable second-level candidate of an evicting walk
   ``slice_ageing.hex``         a line left for 300 ticks at ``AGE_RATE`` 0 among candidates
                                touched 55 ticks before the insert, which only the distance
                                clamp evicts; a walk whose candidates all clamp at 128
   ``slice_collide.hex``        one line in consecutive cycles from one port and from four;
                                two inserts whose free slot is the same slot; a second request
                                to a line whose insert is walking
   ``slice_walk_race.hex``      a free slot at each of the 16 further candidate positions and a
                                victim at each of the 20 positions; lookups of the moved lines
                                in every cycle around a decision, for each line of a chain;
                                updates of the moved lines at every other cycle offset;
                                updates of the chain during a walk, with two
                                restarts; four back-to-back walks with more moves than the
                                tracker holds; four walks at once with updates of their chains;
                                four evictions at once; a fill into a slot that a walk read; an
                                update of the oldest candidate during an evicting walk
   ``slice_ecc.hex``            a single-bit error in each of the 46 tag, sharer and state bits
                                of a word in each of the eight banks, read back and freed, then
                                a double error in each bank
   ===========================  ===============================================================

The files are regenerated with ``python3 model/gen_cases.py`` (seed 1) and are
never edited by hand. Snoops are expected in the order of the file, except
that victims decided close together may interleave: a snoop may match the
next expected snoop of any of the four oldest open victims.

1.4 Runs
--------

Table 1-3 lists the runs. Each is selected by ``+test=NAME``; the sign-off
harness appends ``+period_ns``.

.. table:: Table 1-3. Slice testbench runs

   ================================  ===============================================================
   plusargs                          content
   ================================  ===============================================================
   ``+test=workload``                fill to 90% (1,844 lines), then 25% inserts, 25% releases and
                                     50% lookups and updates with snoops answered after 64 cycles;
                                     prints ``FIGURE slice_throughput`` over 6,000 cycles
   ``+test=evict_all``               fill all 2,048 slots, then inserts and lookups only, so every
                                     insert evicts; prints ``FIGURE evict_all_throughput``
   ``+test=directed``                ``slice_directed.hex`` and ``slice_ageing.hex``
   ``+test=collide``                 ``slice_collide.hex``
   ``+test=walk_race``               ``slice_walk_race.hex``
   ``+test=backpressure``            12 lines of 16 sharers, fill to 85%, then traffic with
                                     ``rsp_ready`` and ``snp_ready`` low in long stretches, snoops
                                     answered after 300 cycles, 5% stale completions
   ``+test=ecc_ring``                24 seed writes racing an insert into the empty slice, a seed
                                     write refused, single-bit injections under traffic, then
                                     ``slice_ecc.hex``
   ``+test=resets``                  core reset in mid-traffic with victims and snoops open and a
                                     request waiting from the first cycle after it, lookups of all
                                     lines held before, a completion from before the reset, a ring
                                     access during core reset, ring reset in mid-traffic with a
                                     message cut off and an access in its first cycle
   ``+test=random +seed=1``          fill to 63% to 97%, then a random mix, limits and delays,
                                     same-line collisions, reserved opcodes, wrong slices and
                                     back-pressure
   ``+test=random +seed=2``          as above with another seed
   ================================  ===============================================================

The workload figure is printed whatever its value, and the throughput goal is
judged by sign-off.

1.5 Decisions where the interface leaves room
---------------------------------------------

The testbench and model take the following readings.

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
* A reserved opcode to a line in the victim buffer may get ``ERROR`` or
  ``RETRY``.
* A request from the insert's own port to a line whose walk waits answers
  after the insert, either ``RETRY`` or with the inserted entry. Table 5-1
  gives ``RETRY`` (row 4) and request order (row 1) for this case, so both
  are accepted.
* A message to another station must leave unchanged. A reply with status
  ``NO_TARGET`` carries data 0. A write to a read-only register is not tested.
* ``INJECT`` applies to the next word written, and the ageing sweep writes
  too, so errors are injected only while no entry has aged 120 ticks.

1.6 Not checked
---------------

The scoreboard does not know where a line is placed, so placement and victim
choice are checked only in the serialized directed cases. A walk that reads an
uncorrectable candidate deeper than the first level, error injection into a
write of a walk that moves entries, and counter saturation are not exercised.
The hold of new requests after two walk restarts is driven but not measured
at ``req_ready``.
