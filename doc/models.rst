.. ============================================================================
.. models.rst  Murphi models of the messages and the slice pipeline
.. ============================================================================

=============================
Queanbeyan-SF protocol models
=============================

1 Models
========

The filter's coherence bookkeeping and the ordering rules of the slice
pipeline are model-checked before the RTL. Two Murphi models hold the
smallest system in which requests collide. The message model
(``model/murphi/qsf_messages.m``) holds the home agent, two hosts and a
filter as processes that exchange messages. The pipeline model
(``model/murphi/qsf_pipeline.m``) holds one slice clocked edge by edge, with
its SRAM words, stages, walker, pending-move tracker and victim buffer.

Both are checked with rumur. Its generated verifier is compiled with
``gcc -std=c11 -O2 -mcx16`` and runs on four threads. Every fix that the
models check is a Boolean or numeric constant at the head of the model, and
with the constant changed the model runs as the design stood before the fix.
``make model`` runs both models with every fix on, and ``make model-cases``
runs each case of section 5 with its fix off and requires the failure that
``model/murphi/cases.txt`` lists. Neither target installs anything, and both
stop with a message when ``rumur`` is missing.

1.1 Message model
-----------------

The filter of the message model has one directory slot, so every insert of a
second line evicts the first, and a victim buffer of one entry with a one-bit
generation. It takes a request in one step. Table 1-1 gives the sizes.

.. table:: Table 1-1. Message model sizes

   ===========================================  =====
   item                                         size
   ===========================================  =====
   hosts                                        2
   lines                                        2
   directory slots                              1
   victim-buffer entries                        1
   generation bits                              1
   agent-to-host queue, each host               4
   snoop channel, each host                     2
   completion channel, each host                2
   core resets in one run                       1
   requests started while old messages remain   3
   ===========================================  =====

The channels are listed in Table 1-2. A message that arrives where no state
expects it fails an assertion: a response with no request waiting, a grant
that no host waits for, an acknowledgement that the agent does not wait for,
and a completion that matches no snoop within one reset period.

.. table:: Table 1-2. Message model channels

   ==============  ================  ============  ===============================
   channel         from, to          one per       order
   ==============  ================  ============  ===============================
   request         agent, filter     line          none between lines
   response        filter, agent     line          none between lines
   snoop           filter, agent     host          in order
   completion      agent, filter     host          none
   host queue      agent, host       host          in order
   ==============  ================  ============  ===============================

The agent keeps one transaction a line. A host asks for ``READ_SHARED``
(holding nothing), for ``READ_OWN`` (holding nothing or a shared copy) or
drops its copy and has the agent send ``RELEASE``. On the response the agent
invalidates the other reported sharers of a ``READ_OWN``, downgrades the owner
reported to a ``READ_SHARED``, and sends the grant once every host has
acknowledged. A ``RETRY`` is sent again. The agent takes a snoop whenever one
is offered, voids the pending grant of that host for that line, and forwards
the snoop to the host, which drops its copy and answers with a completion.

A core reset clears the filter, the agent's transactions and the responses
in flight, and flushes every host copy. Snoops that the agent has taken, and
their completions, survive it and are marked old.

1.2 Pipeline model
------------------

The pipeline model clocks one slice once per rule. Every nondeterministic
input of the cycle (a new request, a completion that frees a victim entry,
the victim choice, a seed write) is a parameter of that rule. Table 1-3 gives
the sizes of the run that ``make model`` makes.

.. table:: Table 1-3. Pipeline model sizes

   =========================================  ============================
   item                                       size
   =========================================  ============================
   ways, sets, slots                          2, 2, 4 (one bank a slot)
   lines                                      4
   hosts                                      2
   opcodes                                    ``READ_SHARED``, ``RELEASE``
   stages                                     S0 to S3
   walkers                                    1
   second-level candidates (``N_CAND``)       2
   moves a decision (``MOVE_LIMIT``)          1
   tracker entries                            2
   victim-buffer entries                      1
   shortest snoop round trip                  3 cycles
   requests in one run                        3
   restarts before requests are held          1
   seed writes in one run                     1
   =========================================  ============================

A run starts from every legal directory in which each resident line has host
A as its only sharer. Table 1-4 gives the slots of each line. Line 4 exists
only in the wide run of section 4 and in case 5.7.

.. table:: Table 1-4. Slots of each line

   ======  ==============  ==============  ==============
   line    way 0, seed 0   way 0, seed 1   way 1
   ======  ==============  ==============  ==============
   0, 1    slot 0          slot 1          slot 2
   2, 3    slot 0          slot 1          slot 3
   4       slot 0          slot 1          slot 2
   ======  ==============  ==============  ==============

With these slots a third line of slots 0 and 2 (or 0 and 3) must evict, an
entry of slot 0 can move to slot 3, and two lines contend for slot 0.

Table 1-5 gives the work of each stage in the model. A write issued in a
cycle lands at the end of that cycle. A read issued in the same cycle returns
the word from before the write, and the write reaches the reader through the
slot bypass.

.. table:: Table 1-5. Pipeline model stages

   =======  ====================================================================
   stage    work in the model
   =======  ====================================================================
   S0       request register, compare of the line with each tracker entry,
            SRAM read of both slots at the end of the cycle
   S1, S2   each write of the cycle to one of the request's slots replaces the
            word read (slot bypass), S2 compares the victim buffer
   S3       tracker forward into a word that no write has refreshed, hit
            select, update or fill written at the end of the cycle, insert
            with no free slot handed to the walker, ``RETRY`` on a
            victim-buffer match, on the line of an undecided walk, or for an
            insert that finds the walker busy
   walker   reads the second-level candidates in the cycle after it starts,
            skipping any that is one of the new line's own slots, decides in
            the next cycle (at once when there is nothing to read), writes
            its moves in the cycle after the decision. After a restart it
            first reads its two first-level slots again.
   =======  ====================================================================

S4 only registers the response, so the model checks each response when S3
forms it and keeps no S4 register. Age is left out and the victim is any
candidate that the move limit allows, which covers every outcome of the age
comparison.

2 Checks
========

Table 2-1 lists the properties. An invariant must hold in every reachable
state and an assertion at the step where it stands. The drain property
requires that from every reachable state a state with nothing in flight can
be reached.

.. table:: Table 2-1. Properties

   ============  ===============================================  ===========
   model         property                                         kind
   ============  ===============================================  ===========
   messages      never two owners                                 invariant
   messages      an owner holds the line alone                    invariant
   messages      every copy is tracked, by the filter's sharer    invariant
                 vector, by a snoop the filter waits for, or by
                 an invalidation the agent owes
   messages      insert recorded before its response              invariant
   messages      every grant in flight is tracked                 invariant
   messages      snoop sent after the line left the directory     invariant
   messages      every message expected where it arrives          assertions
   messages      the system can always drain                      liveness
   messages      no state without a successor                     deadlock
   pipeline      no lost line and no duplicate entry              invariant
   pipeline      every sharer recorded                            invariant
   pipeline      a victim is out of the directory                 invariant
   pipeline      every entry in one of its own slots              invariant
   pipeline      lookup sees the latest write (each response      assertion
                 against a reference directory kept in request
                 order)
   pipeline      victim snooped with its current sharers          assertion
   pipeline      forwarded entry belongs to the lookup's line     assertion
   pipeline      line found in both ways                          assertion
   pipeline      S3 and a move write one slot                     assertion
   pipeline      the slice can always drain                       liveness
   ============  ===============================================  ===========

The invariants of the pipeline model read the directory as lookups see it,
that is the SRAM words with the tracker's pending moves laid over them.

3 What the models leave out
===========================

The message model leaves out the pipeline, the ports and the opcodes
``LOOKUP`` and ``INVALIDATE``. No order holds between the response and the
snoop channels even on one port, so the ports add nothing to the cases it
checks. The agent keeps one transaction a line and keeps its messages to one
host in order. After a core reset the hosts may start only three requests
while pre-reset snoops or completions are still in flight. The states that
follow are otherwise ordinary states, and the unbounded run explored 30.7
million states in about 20 minutes.

The pipeline model leaves out the ageing sweep, ECC, the ring, the
``READ_OWN``, ``LOOKUP`` and ``INVALIDATE`` opcodes (which write the same
slots as ``READ_SHARED`` and ``RELEASE``) and the bank arbitration between
lookups and walker reads. It has one walker where the design overlaps walks,
and an insert that needs a walk while the walker is busy gets ``RETRY``, where
the design holds the allocating request in S0 (decision 10 of section 6). Its
walk reaches the second level only and moves at most one entry. The victim
takes no tracker entry and is found through the victim buffer alone
(decision 11 of section 6). The model holds requests after one restart, so
that three requests reach the hold. The victim choice is free, and a victim
stays in the buffer at least three cycles.

4 Runs
======

Table 4-1 gives the runs made with every fix on. Times are wall-clock on four
threads and include the drain check, which takes most of the time.

.. table:: Table 4-1. Runs with every fix on

   ===========  =====================  ==========  ============  =======  ======
   model        configuration          states      rules fired   time     result
   ===========  =====================  ==========  ============  =======  ======
   messages     Table 1-1              3,831,143   16,120,704    131 s    pass
   pipeline     Table 1-3              1,571,964   3,135,832     165 s    pass
   pipeline     5 lines, 2 victim      5,902,153   12,741,655    172 s    pass
                entries, no drain
                check
   ===========  =====================  ==========  ============  =======  ======

The wide run holds line 4 and a second victim-buffer entry, which a second
walk needs to evict while the first victim waits. It checks the safety
properties alone, because the drain check of a trial run at this size had
not ended when its 15-minute limit was reached. ``make model`` takes about
six minutes in all, with the generation and compilation of both verifiers,
and ``make model-cases`` about 35 minutes.

5 Cases
=======

Each case below is a counterexample that a model found with one fix off,
written as a directed testbench case. Hosts are A and B. The pipeline cases
count cycles from the cycle in which the first request stands in S0, and a
directory is given as slot: line {sharers}. The testbench must reproduce the
collision pattern (which lines share which candidate slots) with the slice's
own hashes, and check the outcome that the fix gives.

Table 5-1 lists the cases with the number of states explored up to the
failure and the finding of the Queanbeyan-SF design review that each case
shows. Each was found by ``make model-cases`` on one thread, which gives the
shortest trace, except the drain case, which must explore the whole model
and runs on four. Line 4 and the second victim-buffer entry of case 5.7 are
those of the wide run.

.. table:: Table 5-1. Cases and the failures they give

   ====  ========================  ============================  ====================================  =========  =======
   case  name                      constants changed             failure                               states     finding
   ====  ========================  ============================  ====================================  =========  =======
   5.1   snoop_overtakes_grant     ``VOID_SCOPE=0``              insert recorded before its response   1,628      15
   5.2   grant_voided_too_late     ``VOID_SCOPE=1``              every grant in flight is tracked      120,982    new
   5.3   void_skips_invalidation   ``VOID_INVALIDATES=false``    every grant in flight is tracked      7,787      new
   5.4   completion_across_reset   ``DROP_OLD_CMP=false``        insert recorded before its response   68,397     8
   5.5   stale_walk_candidates     ``RESERVE_WALK=false``        victim snooped with its current       1,192,822  1
                                                                 sharers
   5.6   lookup_misses_decision    ``DECIDE_WHEN_CLEAR=false``   lookup sees the latest write          1,398,819  2
   5.7   tracker_freed_early       ``KEEP_TRACKER=false``,       forwarded entry belongs to the        5,585,343  3
                                   ``FRESH_WINS=false``, 5       lookup's line
                                   lines, 2 victim entries
   5.8   two_fills_one_slot        ``SLOT_BYPASS=false``         no lost line and no duplicate entry   1,038,619  13
   5.9   move_seen_twice           ``MOVE_BYPASS=false``         line found in both ways               1,567,120  new
   5.10  second_insert_undecided   ``RETRY_UNDECIDED=false``     a victim is out of the directory      1,406,412  14
   5.11  tracker_beats_update      ``FRESH_WINS=false``          lookup sees the latest write          1,570,129  new
   5.12  seed_write_in_flight      ``SEED_WHEN_IDLE=false``      every entry in one of its own slots   600,443    16
   5.13  held_request_deadlock     ``HOLD_OUTSIDE=false``        the slice can always drain            1,574,524  12
   ====  ========================  ============================  ====================================  =========  =======

The message cases 5.1 to 5.4 belong to the top testbench. Lines X and Y are
two lines of one slice, and the bench must first fill the other candidates
of both so that inserting either one evicts the other. The pipeline cases 5.5 to 5.13 belong to the slice
testbench.

5.1 Snoop overtakes grant
-------------------------

Stimulus, in this order:

1. Host B sends ``READ_SHARED`` X. The filter inserts X {B} and sends the
   response (``MISS``), which the agent does not yet take (``rsp_ready`` low
   on that port).
2. Host B sends ``READ_SHARED`` Y. The filter evicts X and sends a snoop for X
   to B.
3. The agent takes the snoop, B completes it and the filter frees the victim
   entry.
4. The agent takes the response to step 1.

Without the agent rule the agent grants X to B, which then caches a line
that the filter no longer tracks. With it, step 3 marks B's request for X,
and at step 4 the agent discards the grant and sends ``READ_SHARED`` X again,
which gets ``MISS`` and records B. The case holds on one port as well as on
two.

5.2 Grant voided too late
-------------------------

Stimulus, in this order:

1. Host B sends ``READ_SHARED`` X and is granted it.
2. Host A sends ``READ_OWN`` X. The filter records X {A} owned and answers
   ``SHARED`` {B}.
3. Host B sends ``READ_SHARED`` Y. The filter evicts X and sends a snoop for X
   to A.
4. The agent takes the response to step 2 and sends an invalidation of X to
   B.
5. The agent takes the snoop for X to A, before B has acknowledged. A
   completes the snoop and the filter frees the victim entry.
6. B acknowledges the invalidation.

If only requests still waiting for their response are marked, the request of
step 2 is not marked at step 5, and at step 6 the agent grants X owned to A,
which the filter no longer tracks. Expected: the snoop at step 5 voids the
grant, because it has not been sent, and after step 6 the agent sends
``READ_OWN`` X again, which gets ``MISS``.

5.3 Voided grant skips the invalidation
---------------------------------------

Stimulus as in case 5.2 up to step 3. The agent then takes the snoop for X to
A before the response to step 2, so the request is marked, and then takes
the response, which reports B as a sharer. If the agent only sends
``READ_OWN`` X again, B keeps its copy of X, and the filter dropped B at step
2. Expected: the agent invalidates B as the response asks, waits for its
acknowledgement, and only then sends the request again.

5.4 Completion across a core reset
----------------------------------

Stimulus, in this order:

1. Host B sends ``READ_SHARED`` X and then ``READ_SHARED`` Y. Y evicts X into
   victim entry 0 at generation 0, and the snoop for X goes to B.
2. B completes the snoop, and the completion is held back (``cmp_valid`` not
   yet raised).
3. Core reset.
4. Host B sends ``READ_SHARED`` Y and then host A sends ``READ_SHARED`` X. X
   evicts Y, again into entry 0 at generation 0, and the snoop for Y goes to
   B.
5. The held completion of step 2 is sent.

If the agent forwards it, the filter clears B and frees the entry while B is
still to be granted Y and its new snoop is out, so Y is tracked nowhere.
Expected: the agent drops the pre-reset completion, and the entry is freed
only by B's completion of the snoop of step 4.

5.5 Walk acts on a stale candidate
----------------------------------

Directory: slot 0 line 0 {A}, slot 2 line 1 {A}, slot 3 line 2 {A}. Line 3
finds both its slots full and every candidate occupied, so it must evict.

- Cycle 0: ``READ_SHARED`` line 3 from B.
- Cycle 1: ``READ_SHARED`` line 0 from B.
- Cycle 3: line 3 reaches S3 and its walk starts, with line 0 {A} as the
  word of slot 0.
- Cycle 4: the line 0 request writes line 0 {A, B} into slot 0, which the
  walk has reserved. The walker reads slot 2.
- Cycle 5: the walk decides.

Without reservation the walk evicts line 0 from its copy and snoops A alone,
and B keeps line 0 untracked. Expected: the write of cycle 4 restarts the
walk, and whichever line it evicts is snooped at every sharer that it has at
the decision (A and B for line 0). The same fix covers a fill into a free
candidate and a victim copied before the victim buffer filled.

5.6 Lookup misses the decision
------------------------------

Directory as in case 5.5.

- Cycle 0: ``READ_SHARED`` line 3 from B.
- Cycle 3: ``READ_SHARED`` line 0 from B enters S0 while line 3 in S3 starts
  its walk.
- Cycle 5: the walk decides to evict line 0 from slot 0 and to place line 3
  there. The line 0 request is in S2 and has compared the victim buffer
  before line 0 entered it.
- Cycle 6: the move is written while the line 0 request is in S3.

If the walk may decide in cycle 5, the request hits the old word of line 0,
reports ``SHARED`` {A} for a line that has left, and writes line 0 over line
3. Expected: the walk waits until the line 0 request has left S3. The
request reports ``SHARED`` {A} and adds B, which restarts the walk, and a
later eviction of line 0 snoops A and B.

5.7 Tracker entry freed early
-----------------------------

Directory as in case 5.5. Line 4 lives in slots 0 and 2, like lines 0 and 1.
The S3 select lets the tracker's copy replace every word, and a tracker
entry is freed when its write lands.

- Cycle 0: ``READ_SHARED`` line 3 from B, which must evict.
- Cycle 4: ``READ_SHARED`` line 4 from B.
- Cycle 5: the walk evicts line 2 and places line 3 in slot 3 through
  tracker entry 1.
- Cycle 6: ``READ_SHARED`` line 3 from B enters S0 and matches entry 1. The
  move lands at the end of the cycle and entry 1 is freed.
- Cycle 7: line 4 reaches S3 with slots 0 and 2 full and starts a walk.
- Cycle 8: that walk has no second-level slot to read and decides at once.
  It evicts line 1 and places line 4 in slot 2 through entry 1 again.
- Cycle 9: the line 3 request forwards entry 1 in S3 and takes line 4's word
  as its way-1 word.

Expected: entry 1 stays until the line 3 request has left S3, the second
walk takes the other entry, and the request reports ``SHARED`` {B}.

5.8 Two fills of one slot
-------------------------

Directory empty.

- Cycle 0: ``READ_SHARED`` line 0 from B.
- Cycle 1: ``READ_SHARED`` line 1 from B. Both requests read slot 0 as free.
- Cycle 3: line 0 fills slot 0.
- Cycle 4: line 1 decides on its free slot.

With the address bypass alone line 1 also fills slot 0 and line 0 is lost.
Expected: line 1 sees slot 0 taken and fills slot 2. Both responses are
``MISS`` and both lines are resident.

5.9 Moved entry seen twice
--------------------------

Directory as in case 5.5.

- Cycle 0: ``READ_SHARED`` line 3 from B.
- Cycle 5: the walk evicts line 1 from slot 2, moves line 0 from slot 0 to
  slot 2 and places line 3 in slot 0.
- Cycle 6: ``READ_SHARED`` line 0 from B enters S0 and matches the tracker
  entry of line 0. The moves land at the end of the cycle, as the request
  reads its slots.
- Cycle 9: the request reaches S3.

If the slot compare covers S3 writes only, the request reads the old word of
slot 0, still line 0, and the tracker forwards line 0 into way 1 as well, so
the line appears in both ways. Expected: the moves reach the request through
the slot compare, and it reports ``SHARED`` {A} from slot 2.

5.10 Second insert of an undecided line
---------------------------------------

Directory as in case 5.5.

- Cycle 0: ``READ_SHARED`` line 3 from B.
- Cycle 1: ``RELEASE`` line 0 from A.
- Cycle 2: ``READ_SHARED`` line 3 from B again (another transaction).
- Cycle 3: the first insert of line 3 starts its walk.
- Cycle 4: the release frees slot 0, a reserved slot, so the walk restarts.
- Cycle 5: the second insert of line 3 finds slot 0 free and fills it.
- Cycle 7: the restarted walk finds line 3 in slot 0, evicts it and places
  line 3 there again.

Line 3 then stands in the victim buffer and in the directory. Expected: the
second request gets ``RETRY`` in cycle 5 and changes nothing, the restarted
walk fills slot 0 with line 3, and the responses are ``SHARED`` {A} for the
release, ``RETRY`` for the second insert and ``MISS`` for the first, in that
order.

5.11 Tracker copy beats a younger update
----------------------------------------

Directory as in case 5.5, with every fix on except the priority of a
refreshed word.

- Cycle 0: ``READ_SHARED`` line 3 from B.
- Cycle 5: the walk evicts line 1, moves line 0 from slot 0 to slot 2 and
  places line 3 in slot 0.
- Cycle 6: ``READ_SHARED`` line 0 from B enters S0 and matches the tracker
  entry of line 0.
- Cycle 7: a second ``READ_SHARED`` line 0 from B enters S0. The entry is
  still held for the first request, so the second matches it too.
- Cycle 9: the first request writes line 0 {A, B} into slot 2.
- Cycle 10: the second request reaches S3. Its slot 2 word holds {A, B}, and
  the tracker's copy holds {A}.

If the tracker's copy wins, the second response reports ``SHARED`` {A}, and a
``RELEASE`` in its place would write back a stale word. Expected: the word
refreshed by the write wins, and the second response reports ``SHARED``
{A, B}.

5.12 Seed write with an insert in flight
----------------------------------------

Directory empty.

- Cycle 0: ``READ_SHARED`` line 0 from B.
- Cycle 3: line 0 in S3 fills slot 0, and a seed write takes effect in the
  same cycle, since the valid count is still 0.

Under the new seed line 0's way-0 slot is slot 1, so the entry stands where
its hash no longer looks, later lookups miss it, and a second insert
duplicates it. Expected: the seed write waits while the insert is in flight
and new requests are held. Line 0 is then valid, so the write is answered
``REJECTED`` and counted, and line 0 stays found.

5.13 Held request deadlock
--------------------------

Directory: slot 0 line 2 {A}, slot 2 line 1 {A}, slot 3 line 3 {A}. Line 0
must evict.

- Cycle 0: ``READ_SHARED`` line 0 from B.
- Cycle 1: ``READ_SHARED`` line 1 from B.
- Cycle 3: line 0 starts its walk.
- Cycle 4: the line 1 request writes slot 2, a reserved slot. The walk
  restarts and new requests are held.
- Cycle 6: ``RELEASE`` line 0 from A enters S0 and is held there.

The held request will read slots 0 and 2, which the walk's chain uses, so
the walk never decides and the request never leaves S0. Expected:
``req_ready`` is low instead, the release waits at the port, the walk
decides, and the release is then taken. In the design the hold follows the
second restart, so the bench writes a second reserved slot before it offers
the held request.

6 Decisions for the specification
=================================

The models forced the decisions below. Those marked as new are not yet in
the interface specification or the plan. Rules are those of section 3.4 of
the Queanbeyan-SF specification.

1. A snoop to host h for line L voids every grant of L to h that the agent has
   not yet sent to h, including one whose response has arrived while the agent
   waits for its own invalidations or downgrades. Marking only the requests
   still waiting for their response fails (case 5.2).
2. A voided response still obliges the agent to invalidate or downgrade the
   other sharers that it reports before it sends the request again, because
   the filter has already dropped them (case 5.3).
3. A snoop can overtake a response on one port as well, because the two are
   separate channels, so the agent rule applies whatever the ports.
4. The agent keeps its messages to one host in order, so that a grant sent
   before a snoop reaches the host first. The message model relies on this.
5. A core reset of the filter forgets every entry, so the agent must
   invalidate every host copy of the window before traffic resumes, and it
   drops completions of pre-reset snoops (case 5.4).
6. The agent must not send a completion for a snoop that it has not taken,
   and the outcome of one is free (interface specification, section 4.4).
   The slice counts a host as outstanding once its snoop is queued for the
   port, before the agent has taken it, so such a completion clears the host
   and the agent's later completion of that snoop is counted stale. A home
   agent that keeps the rules of section 8 of the integration datasheet never
   sends one.
7. (New.) A read and a write of one slot in one cycle give the read the old
   word, and the write issued in the read's cycle is among the writes that
   rule 7 substitutes. Rule 7 covers the walker's decided moves as well as
   the write-backs from S3 (case 5.9).
8. (New.) A walk reserves a slot from the cycle in which it issues the read,
   for the same reason.
9. In S3 a word that a write has replaced since the SRAM read beats the
   tracker's copy (case 5.11), as row 5 of Table 5-1 of the interface
   specification states for a request to a line in flight in the tracker. With
   this priority and rule 7 covering the moves, the tracker forward never
   changed a decision in the runs made: with rule 5 off the pipeline model
   passes its safety checks at the size of Table 1-3 (1,568,476 states) and at
   the size of the wide run (5,888,977 states). Rule 5 matters where the
   tracker's copy is forwarded over a refreshed word (case 5.7), and the
   specification keeps it.
10. While no walk engine is free for it, an allocating request waits before
    S1, and the requests behind it wait too. It never gets ``RETRY`` for
    that (interface specification, section 4.3). The waiting request has
    read no slot, so it does not hold back a walk's decision under rule 3,
    by the argument of case 5.13. The pipeline model's ``RETRY`` for an
    insert that finds the walker busy is its own simplification.
11. The victim needs no tracker entry in the model. The victim-buffer compare
    in S2 covers every request that reads after the decision, provided a
    victim stays in the buffer for at least three cycles, which the snoop
    round trip ensures.
12. A walk whose eviction waits for a victim-buffer entry drops its copies
    and reads its candidates again once an entry frees (case 5.5 covers the
    stale victim copy as well).
13. Held requests stay outside the pipeline (case 5.13), the line of an
    undecided walk gets ``RETRY`` (case 5.10), and a seed write needs an
    empty slice (case 5.12). The specification already states these.
