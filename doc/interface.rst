.. ============================================================================
.. interface.rst  Queanbeyan-SF ports, registers and behaviour
.. ============================================================================

=====================================
Queanbeyan-SF interface specification
=====================================

Queanbeyan-SF is the snoop filter of the home agent of a CXL memory
expander. It records which of 16 hosts hold each line of the shared,
device-coherent window, answers the agent's lookups and updates, and sends
back-invalidate snoops when it runs out of room. This document gives what is
seen at the ports of the top (``qsf_top``) and of the hardened slice
(``qsf_slice``), the register ring, and the outcome wherever requests meet on
one line or resource. It is complete enough to write a testbench from.

1 Conventions
=============

Every channel is a valid/ready link. A transfer happens on a rising edge of
the channel's clock on which valid and ready are both high. A source must hold
valid and data steady until the transfer. A sink may lower ready at any time.
Field layouts are listed from the most significant bit. Hosts are numbered 0
to 15, and sharer vector bit h stands for host h.

2 Top-level ports
=================

All host-port channels are on ``core_clk``. The ring ports are on
``ring_clk``. Every top-level output comes from a register, and every input is
registered before it is used.

Table 2-1 lists the ports of ``qsf_top``. For each host port p = 0 to 3 the
four channels of Table 2-2 exist with the prefix ``hp<p>_``.

.. table:: Table 2-1. Top-level ports

   =======================  =====  =====  =========================================
   port                     dir    bits   description
   =======================  =====  =====  =========================================
   ``core_clk``             in     1      core clock, 900 MHz
   ``core_rst_n``           in     1      core reset, active low, asynchronous
   ``ring_clk``             in     1      ring clock, 100 MHz, asynchronous
   ``ring_rst_n``           in     1      ring reset, active low, asynchronous
   ``hp<p>_req_valid``      in     1      request valid
   ``hp<p>_req_ready``      out    1      request ready
   ``hp<p>_req_data``       in     58     request, Table 2-3
   ``hp<p>_rsp_valid``      out    1      response valid
   ``hp<p>_rsp_ready``      in     1      response ready
   ``hp<p>_rsp_data``       out    30     response, Table 2-4
   ``hp<p>_snp_valid``      out    1      back-invalidate snoop valid
   ``hp<p>_snp_ready``      in     1      snoop ready
   ``hp<p>_snp_data``       out    56     snoop, Table 2-5
   ``hp<p>_cmp_valid``      in     1      snoop completion valid
   ``hp<p>_cmp_ready``      out    1      completion ready
   ``hp<p>_cmp_data``       in     18     completion, Table 2-6
   ``ring_in_valid``        in     1      ring byte valid
   ``ring_in_ready``        out    1      ring byte ready
   ``ring_in_data``         in     8      ring byte
   ``ring_out_valid``       out    1      ring reply byte valid
   ``ring_out_data``        out    8      ring reply byte
   ``scan_en``              in     1      scan shift enable
   ``scan_in``              in     18     scan chain inputs
   ``scan_out``             out    18     scan chain outputs
   =======================  =====  =====  =========================================

``ring_out`` has no ready. The user must accept a reply byte in every cycle in
which ``ring_out_valid`` is high.

.. table:: Table 2-2. Host-port channels

   ===========  =========  ====  ================================
   channel      direction  bits  carries
   ===========  =========  ====  ================================
   ``req``      in         58    lookups and updates
   ``rsp``      out        30    one response for each request
   ``snp``      out        56    back-invalidate snoops
   ``cmp``      in         18    snoop completions
   ===========  =========  ====  ================================

.. table:: Table 2-3. Request fields

   ========  ========  ===================================================
   bits      field     meaning
   ========  ========  ===================================================
   [57:18]   addr      line address; [2:0] slice, [11:3] index base,
                       [39:12] tag
   [17:15]   opcode    Table 3-1
   [14:11]   host      requesting host
   [10:0]    tag       transaction tag, returned in the response
   ========  ========  ===================================================

.. table:: Table 2-4. Response fields

   ========  ========  ===================================================
   bits      field     meaning
   ========  ========  ===================================================
   [29:19]   tag       the request's transaction tag
   [18:16]   status    Table 3-2
   [15:0]    sharers   sharer vector of the line before the request
   ========  ========  ===================================================

.. table:: Table 2-5. Snoop fields

   ========  ========  ===================================================
   bits      field     meaning
   ========  ========  ===================================================
   [55:16]   addr      line address to invalidate
   [15:12]   host      host to invalidate
   [11:0]    bitag     back-invalidate tag: slice [11:9], entry [8:5],
                       generation [4:0]
   ========  ========  ===================================================

.. table:: Table 2-6. Completion fields

   ========  ========  ===================================================
   bits      field     meaning
   ========  ========  ===================================================
   [17:6]    bitag     back-invalidate tag of the snoop
   [5:2]     host      host that completed it
   [1:0]     status    0 clean, 1 data written back, 2 and 3 reserved
   ========  ========  ===================================================

The completion status is informational. The filter frees the host's bit for
every status value.

2.1 Routing
-----------

A request goes to slice ``addr[2:0]``. Its response returns on the port that
sent the request. A snoop to host h leaves on port ``h[1:0]``, so the snoops of
one host stay in order. A completion may arrive on any port and goes to slice
``bitag[11:9]``. Between one port and one slice, requests are taken in order.
Responses to different lines may return in any order, also on one port.
Responses to one line from one port return in request order, with one
exception: a ``RETRY`` for a line whose insert is still walking can leave
before that insert's own response. The ``RETRY`` changes nothing.

The agent must accept snoops without waiting for the filter to accept
requests or responses. The filter accepts completions without waiting for
any other channel.

2.2 Latency
-----------

Without contention, a lookup that hits in slice 6 or 7 (the north pair) is
accepted on edge 0 and its response is valid at the port after edge 10, so
the agent takes it on edge 11. The farthest-slice latency is measured from
the accepting edge of the request to the accepting edge of the response and
must be at most 12 cycles. Slices nearer the south edge take fewer cycles.

3 Requests and responses
========================

3.1 Opcodes
-----------

Table 3-1 gives what each opcode does to the line's entry. "Miss" means the
line has no entry in the slice. An insert is an allocating request that
misses.

.. table:: Table 3-1. Opcodes

   ======  ================  ===============================  ================================
   code    name              on a hit                         on a miss
   ======  ================  ===============================  ================================
   0       ``LOOKUP``        no change                        no change
   1       ``READ_SHARED``   add host; state SHARED, except   insert with sharers {host},
                             an OWNED line whose only sharer  state SHARED
                             is the host, which stays OWNED
   2       ``READ_OWN``      sharers {host}, state OWNED      insert with sharers {host},
                                                              state OWNED
   3       ``RELEASE``       remove host; free the entry      no change
                             when no sharer is left
   4       ``INVALIDATE``    free the entry                   no change
   5 to 7  reserved          status ERROR, no change          status ERROR, no change
   ======  ================  ===============================  ================================

An insert writes its new entry with the slice's age counter as its age. A
``READ_SHARED`` or ``READ_OWN`` hit, and a ``RELEASE`` by a sharer that leaves
other sharers, write the entry and set its age to the slice's age counter,
also when its sharers and state stay as they were. ``LOOKUP``, a ``RELEASE``
by a host that is not a sharer and a reserved opcode leave the entry and its
age as they are.

3.2 Status
----------

The response reports the line's state and sharers as they were before the
request, so the agent knows which hosts to snoop for an ownership request.

.. table:: Table 3-2. Response status

   ======  ===============  ========================================================
   code    name             meaning
   ======  ===============  ========================================================
   0       ``MISS``         no entry; sharers 0. After an insert the line is tracked
   1       ``SHARED``       entry in state SHARED; sharers as stored
   2       ``OWNED``        entry in state OWNED; sharers as stored
   3       ``RETRY``        nothing changed; sharers 0. Send the request again
   4       ``ERROR``        nothing changed; sharers 0. Reserved opcode, an address
                            sent to the wrong slice, or an uncorrectable entry
   5 to 7  reserved         never sent
   ======  ===============  ========================================================

A response to an insert is sent once the new entry is placed, in its slot or
in the pending-move tracker. The agent may grant the line as soon as it has
the response.

3.3 Retry
---------

A request gets ``RETRY`` and changes nothing when:

1. its line is in the victim buffer, waiting for completions;
2. its line is the subject of an insert whose relocation walk has not yet
   decided.

A reserved opcode gets ``ERROR`` in these cases too.

4 Directory organisation
========================

4.1 Slots and hashes
--------------------

Each slice has four ways. Each way has 512 sets in two banks of 256 rows.
Way w indexes set ``index_w = addr[11:3] ^ H_w(addr[39:12])``. Bank is
``index_w[0]`` and row is ``index_w[8:1]``. Bank b of way w is SRAM
``2*w + b``.

``H_w`` is linear over GF(2). Bit i (0 to 8) of ``H_w(t)`` is the parity of
``t & rotl28(seed_w, 3*i)``, where ``rotl28`` rotates a 28-bit value left.
The reset seeds are:

.. table:: Table 4-1. Reset seeds

   ======  ==============
   way     seed
   ======  ==============
   0       ``28'h5A3C96E``
   1       ``28'hB1E4D27``
   2       ``28'h2D7F0B9``
   3       ``28'hE6918C5``
   ======  ==============

An entry's full address is ``{tag, index_w ^ H_w(tag), slice}``, from which
its slots in the other ways follow.

4.2 Entry word
--------------

An entry is one 64-bit word. Its 57 data bits, from the most significant, are
tag (28), sharers (16), state (2), age (8) and three zero bits. State is 0
invalid, 1 shared, 2 owned; the stored value 3 is handled as an uncorrectable
error.

The word is a (64,57) SEC-DED code. Word bits 1 to 63 are the positions of a
Hamming (63,57) code. The check bits stand at positions 1, 2, 4, 8, 16 and 32,
and data bit 0 (the least significant) to 56 fill the other positions in
ascending order (data bit 0 at position 3). Check bit at position 2^k is the
parity of all positions from 1 to 63 whose index has bit k set, so the
syndrome of a good word is 0. Word bit 0 makes the parity of all 64 bits even.
The all-zero word is a valid invalid entry.

A single-bit error that a request or walk reads is corrected, counted in
``ECC_CORR`` and written back corrected when that request or walk writes the
slot. A double-bit error that a request or walk reads is counted in
``ECC_UNCORR``. The ageing sweep counts neither, and writes the entries that
it rewrites corrected. A request that needs the uncorrectable word (a hit
candidate or a free-slot candidate) gets ``ERROR``, and a walk treats the
slot as neither free nor movable. An uncorrectable word stays in its slot,
and is counted in ``VALID``, until a core reset.

4.3 Placement and eviction
--------------------------

An insert takes the first free slot among its four ways, way 0 first. A slot
is free when its entry is invalid and the pending-move tracker does not name
it as a destination.

With no free slot, a relocation walk reads up to ``CAND_LIMIT`` further
candidates (at most ``N_CAND``) in breadth-first order: for each first-level
slot in way order, its entry's slots in the three other ways in ascending way
order, then the same for second-level candidates in order. A second- or
third-level candidate whose slot (way and index) is one of the new line's
four first-level slots is skipped. The skipped candidate and the three slots
below it are not read, are neither free slots nor victims, and keep their
places in breadth-first order, so they still count against ``CAND_LIMIT``.
The three slots below an uncorrectable candidate are not read and still count
against ``CAND_LIMIT``.

The walk stops at the shallowest free slot and moves the chain of entries
towards it, at most ``MOVE_LIMIT`` moves. A moved entry keeps its age. With
no free slot, the candidate with the largest age distance is evicted, and
ties go to the earliest candidate in breadth-first order. Only candidates
whose depth allows a chain of at most ``MOVE_LIMIT`` moves are considered.
The evicted line goes to the victim buffer, and the chain from the new line's
first-level slot to the victim's slot moves up to two entries.

The age counter is 0 after core reset and advances by one every
``256 << AGE_RATE`` core cycles. An ageing sweep visits every slot at least
once in 64 ticks and rewrites an entry whose distance is 128 or more so that
its distance is exactly 128.

A walk compares all its candidates, the first-level words included, at one
counter value c0. This is the age counter's value in the cycle in which the
insert takes its first-level distances in S3 (specification, section 3.3). A
walk that restarts takes c0 anew, at the counter's value in the cycle in
which it restarts, and reads its first-level words again. With g = (c0 - age) mod 256, a candidate's distance is ``min(g, 128)``
when g is below 192 and 0 otherwise. The sweep keeps stored distances below
192, so only an entry stamped after c0 gives a g of 192 or more.

A slice has four walk engines, and each runs one walk. While no walk engine
is free for it, an allocating request waits, and the requests behind it wait
too; it never gets ``RETRY`` for that.

4.4 Victim buffer and snoops
----------------------------

The victim buffer holds 16 lines. For each victim the slice sends one snoop to
each sharer, one a cycle, lowest host first. The back-invalidate tag is
``{slice, entry, generation}``, and the generation of an entry advances by
one, modulo 32, each time it is reused. A completion whose tag names a live
entry at its current generation with the completion's host still outstanding
clears that host. The entry is freed when no host is outstanding. Any other
completion is stale: it is counted in ``STALE_CMP`` and changes nothing. The
agent must not send a completion for a snoop that it has not taken; the
outcome of one is free.

A walk that needs an eviction while the victim buffer is full waits, and
requests behind it keep flowing. The walk decides once an entry frees.
Responses to other lines do not wait for it. A ``RETRY`` for its own line does
not wait for it either, unless a response to that line from any port (a
reserved opcode's ``ERROR``, for example) already waits for the walk.

5 Meeting on one line or resource
=================================

Table 5-1 gives the outcome wherever requests, walks, completions and
register writes can meet. "In order" means that the later request sees the
earlier one's result exactly as if they had been sent far apart.

.. table:: Table 5-1. Outcomes of meetings

   ==  ====================================================  ==================================================
   #   meeting                                               outcome
   ==  ====================================================  ==================================================
   1   two requests to one line, consecutive cycles, same    in order; responses in request order
       port
   2   two requests to one line from different ports         in the order the slice takes them; the slice's
                                                             input arbiter order is free
   3   two inserts of different lines whose free slot is     in order: the second sees the slot taken and
       the same slot                                         picks another slot or walks
   4   request to a line whose insert walk has not decided   ``RETRY``, or ``ERROR`` for a reserved opcode
   5   request to a line that the tracker holds in flight    in order, using the tracker's copy, unless a
                                                             younger write to the slot has landed since
                                                             the request's read, which then wins
   6   request to a line in the victim buffer                ``RETRY``, or ``ERROR`` for a reserved opcode.
                                                             A request and the completion that frees its
                                                             line may take effect in either order
   7   update or fill of a slot that a walk has read         the update lands; the walk restarts. After two
                                                             restarts the slice takes no new request until
                                                             the walk ends
   8   allocating request whose snoop to the same host is    the snoop stands. The agent completes it and
       outstanding                                           treats a grant to that host for that line that
                                                             arrives after the snoop as void (section 5.1)
   9   completion for an entry and a new eviction            the completion is taken first; an entry is
       that wants the entry in the same cycle                reused only after it is freed
   10  seed write while any entry is valid                   rejected with status REJECTED and counted in
                                                             ``REJECTED``
   11  seed write with no valid entry while a request,       new requests are held, the write waits until
       walk or tracker entry is in flight                    the slice is empty, then is made, or rejected
                                                             if an entry has become valid
   12  completion with the wrong host, generation or a       counted in ``STALE_CMP``, no change
       free entry
   13  clearing write of ``EVICTIONS`` and an eviction       the eviction is counted: the register reads 1
       taken at the same edge
   14  read of ``EVICTIONS`` and an eviction taken at the    the reply includes the eviction
       same edge
   ==  ====================================================  ==================================================

5.1 Snoop and response order
----------------------------

A snoop can overtake the response that granted the line, because the
response and the snoop travel on separate channels, on different ports or on
one. The agent must complete the snoop at once and void every grant of that
line to that host that it has not yet passed to the host, including a grant
that it holds while it collects its own invalidations. A voided grant is sent
again as a new request, and the agent must still invalidate the sharers that
the voided response reported, because the filter has already dropped them.
The filter's own order is this: a line's entry is created before the response
that reports the insert is sent, and a line is taken out of the directory
before its first snoop is sent.

6 Register ring
===============

6.1 Messages
------------

The ring carries one message at a time. A message is six bytes sent in six
consecutive transfers on ``ring_in``. Once its first byte is taken,
``ring_in_ready`` stays high for the other five, then stays low until the
reply's last byte has left ``ring_out``. The reply is six bytes on
``ring_out`` in six consecutive cycles.

.. table:: Table 6-1. Message bytes

   =====  =================================================================
   byte   content
   =====  =================================================================
   0      header: [7] reply, [6] write, [5:4] reply status, [3:0] station
   1      register address
   2..5   data, most significant byte first; a reply carries the register
          value after the access
   =====  =================================================================

Station 0 to 7 is the slice of that number and station 8 is the top. A
request sets the reply bit and the status field to 0.

.. table:: Table 6-2. Reply status

   ======  ================  ==================================================
   code    name              meaning
   ======  ================  ==================================================
   0       ``OK``            done
   1       ``REJECTED``      a write the register refused; nothing changed
   2       ``NO_TARGET``     no such station or register; nothing changed
   3       ``RESET_ABORT``   the slice's core side was reset since the ring's
                             last reset; its effect is unknown
   ======  ================  ==================================================

6.2 Slice registers
-------------------

All slice registers are in the ``core_clk`` domain and are reset by core
reset alone. Counters are 16 bits, saturate, and are cleared by a write of any
value.

.. table:: Table 6-3. Slice registers

   ======  ==============  ====  =====================  =================================
   addr    name            type  reset                  content
   ======  ==============  ====  =====================  =================================
   0x00    ``SEED0``       rw    Table 4-1              [27:0] hash seed of way 0
   0x01    ``SEED1``       rw    Table 4-1              [27:0] hash seed of way 1
   0x02    ``SEED2``       rw    Table 4-1              [27:0] hash seed of way 2
   0x03    ``SEED3``       rw    Table 4-1              [27:0] hash seed of way 3
   0x04    ``WALK``        rw    N_CAND, 2, 2           [4:0] ``CAND_LIMIT``, [9:8]
                                                        ``MOVE_LIMIT``, [14:12] ``AGE_RATE``
   0x05    ``INJECT``      rw    0                      [5:0] bit a, [6] enable a,
                                                        [13:8] bit b, [14] enable b
   0x08    ``ECC_CORR``    rc    0                      corrected errors
   0x09    ``ECC_UNCORR``  rc    0                      uncorrectable errors
   0x0A    ``STALE_CMP``   rc    0                      stale completions
   0x0B    ``REJECTED``    rc    0                      rejected register writes
   0x0C    ``VALID``       r     0                      [11:0] valid entries
   0x0D    ``EVICTIONS``   rc    0                      lines evicted into the victim
                                                        buffer
   ======  ==============  ====  =====================  =================================

A seed write is accepted only when ``VALID`` is 0 and no request, walk or
tracker entry is in flight, and new requests are held during the update.
``CAND_LIMIT`` above ``N_CAND`` is stored as ``N_CAND`` and ``MOVE_LIMIT``
above 2 as 2. ``INJECT`` flips the enabled bits of the next SRAM word that the
slice writes (a bit that both fields enable is flipped once) and then clears
its enables. Bits outside the fields read as 0.

``EVICTIONS`` counts one for each line that the victim buffer takes, whatever
its sharer count. The event is taken at the ``core_clk`` edge at which the
line is written into its victim buffer entry, one cycle after the walk decides
the eviction. A ring access is carried out at one ``core_clk`` edge. A
clearing write and an event taken at the same edge leave the event counted,
so the counter reads 1 afterwards, and this holds for every counter. A read
returns the register as it stands after the edge at which the read is carried
out, so it includes an eviction taken at that edge. Release 1.0 answered an
access to 0x0D with ``NO_TARGET``.

6.3 Top registers
-----------------

.. table:: Table 6-4. Top registers

   ======  ===========  ====  ==========================================
   addr    name         type  content
   ======  ===========  ====  ==========================================
   0x00    ``ID``       r     [31:8] 24'h515346, [7:0] ``N_CAND``
   ======  ===========  ====  ==========================================

7 Resets
========

Both resets are asynchronous at the top and synchronized there. A ring reset
leaves the core's registers as they are; a core reset resets the register
ring as well, since the ring serves only registers of the core. A reset must
be held low for at least 16 cycles of its running clock, and ``ring_clk``
must run during a core reset too. Outside a core reset ``ring_clk`` may stop;
host-port traffic does not depend on it, and the ring serves again once it
runs. Outputs of a domain take their reset values by the fourth rising edge
of its clock after its reset falls, and keep them until the reset rises. The
resets may come in either order, overlap in any way, or come alone, at
power-on too.

**Core reset.** While ``core_rst_n`` is low and until each slice has written an
invalid word into all rows of its eight SRAMs, every ``hp<p>_req_ready`` is
low. Requests, responses, snoops and walks in flight are dropped and every
output valid is low. ``hp<p>_cmp_ready`` is low during the reset and high from
the first cycle after the core's side leaves it (below), and completions of
snoops sent before the reset must be dropped by the agent. The directory is empty after the reset, so the agent
must invalidate every host copy of the window before its traffic resumes. The
slice registers take their reset values. The core's side stays in reset for 9
``ring_clk`` cycles after ``core_rst_n`` rises, so that the ring's reset has
passed every station first, and for at most 10 ``core_clk`` cycles more
(synchronizer and reset pipeline). The ring is in reset from the fall of
``core_rst_n`` until 16 ``ring_clk`` cycles after its rise, as under a ring
reset below: a message in flight is lost without a reply, and
``ring_in_ready`` is low until that reset has passed the whole ring.

**Ring reset.** While ``ring_rst_n`` is low and until the reset has passed the
whole ring, ``ring_in_ready`` is low and ``ring_out_valid`` is low. A message
in flight is lost without a reply. A write that had reached the core side
lands. Host-port traffic is not affected.

**Power-on.** No order is required. A core reset alone brings up both the
core and the ring, since it resets the ring too. A ring reset alone brings up
the ring; the core's outputs stay unknown until a core reset, and an access to
a slice's registers before then gets no defined reply. In each slice the ring
station's core side serves the ring only once it has seen its station's ring
reset since its own core reset began, so a station that a reset has not
reached is never taken for an access.

8 Slice ports
=============

The hardened slice ``qsf_slice`` has the ports of Table 8-1. Every wide port
is on the edge that faces the spine, in the order of the slice pin-order file.

.. table:: Table 8-1. Slice ports

   =======================  =====  =====  =========================================
   port                     dir    bits   description
   =======================  =====  =====  =========================================
   ``core_clk``             in     1      core clock
   ``core_rst_n``           in     1      core reset, synchronous, from the top
   ``ring_clk``             in     1      ring clock
   ``ring_rst_n``           in     1      ring reset, synchronous, from the ring
   ``ring_rst_out_n``       out    1      ring reset to the next station
   ``slice_id``             in     3      slice number, tied at the top
   ``req_valid``            in     1      request valid
   ``req_ready``            out    1      request ready, registered
   ``req_data``             in     58     request, Table 2-3
   ``req_port``             in     2      host port of the request
   ``rsp_valid``            out    1      response valid
   ``rsp_ready``            in     1      response ready
   ``rsp_data``             out    30     response, Table 2-4
   ``rsp_port``             out    2      host port of the response
   ``snp_valid``            out    1      snoop valid
   ``snp_ready``            in     1      snoop ready
   ``snp_data``             out    56     snoop, Table 2-5
   ``cmp_valid``            in     1      completion valid
   ``cmp_ready``            out    1      completion ready, registered
   ``cmp_data``             in     18     completion, Table 2-6
   ``ring_in_valid``        in     1      ring byte from the previous station
   ``ring_in_data``         in     8      ring byte
   ``ring_out_valid``       out    1      ring byte to the next station
   ``ring_out_data``        out    8      ring byte
   ``scan_en``              in     1      scan shift enable
   ``scan_in``              in     2      scan chain inputs
   ``scan_out``             out    2      scan chain outputs
   =======================  =====  =====  =========================================

Every slice output comes from a register. The slice takes at most one
request a cycle. The ageing sweep takes one issue cycle once 6 << ``AGE_RATE``
cycles have passed without a spare one, so a stream of lookups is taken in 24
cycles of 25 at ``AGE_RATE`` 2 and 6 of 7 at ``AGE_RATE`` 0. The slice must
sustain 0.5 requests a cycle when one request in four is an insert.
