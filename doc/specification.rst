.. ============================================================================
.. specification.rst  Queanbeyan-SF design specification
.. ============================================================================

===========================
Queanbeyan-SF specification
===========================

1 Design
========

Queanbeyan-SF is the snoop filter of the home agent of a CXL memory expander.
It records which of up to 16 hosts hold each line of the expander's shared,
device-coherent window. The agent sends its lookups and updates over four host
ports, and the filter answers each one with the line's state and sharers as
they were before the request. When the filter runs out of room it evicts an
entry and sends a back-invalidate snoop to each of its sharers over the same
ports.

The filter is built in ASAP7 at 900 MHz as eight hardened directory slices
(``qsf_slice``, instances ``u_slice0`` to ``u_slice7``) around a crossbar
spine in the top level (``qsf_top``). Line address bits [2:0] select the
slice. Ports, fields, opcodes, status codes, the register ring and the
outcome of each meeting of requests on one line or resource are given in the
Queanbeyan-SF interface specification, and this document does not repeat
them.

Figures marked (est.) are planning estimates, made before synthesis and
placement from the planned cell counts or from a hand calculation. The run
records in ``runs/`` replace them as the flow produces real figures.

1.1 Skewed-associative directory
--------------------------------

Each slice is a four-way directory in which each way indexes its sets
through a different hash of the line address. Two lines that meet in one way
rarely meet in the others, so the number of places a new line can take is
set by how many replacement candidates the slice reads, not by the number of
ways. Because an entry's address can be recomputed from its tag and slot, a
candidate can be moved to its slot in another way, and the chain of such
moves opens a free slot for the new line. This is the skewed associativity
and relocation described in Nedbailo, "Memory subsystem performance scaling
problems in chip multiprocessors and their solution" (Voprosy
radioelektroniki, 2018, no. 2), section "Distributed shared cache", part
"Associativity and partitioning", whose Figure 5 shows the relocation. With
four ways, one level of relocation gives 16 candidates and a second level
more.

In a skewed directory the age of an entry is global, kept as the time of
its last access (same part of that paper). The paper's part "Coherence
support" notes that replacing a directory entry back-invalidates copies that
hosts may still be using. The slice therefore stamps an entry with its age
counter whenever a request writes it, and evicts the oldest of all the
candidates it has read, so a back-invalidation falls on a line that has been
idle for long.

2 Targets
=========

The specification's limits are listed in Table 2-1. Timing holds at SS,
0.63 V, 100 C, and hold also at FF, 0.77 V, 0 C.

.. table:: Table 2-1. Limits of the specification

   ======================================  ======================================
   item                                    limit
   ======================================  ======================================
   ``core_clk``                            900 MHz (1.111 ns)
   ``ring_clk``                            100 MHz (10 ns), asynchronous
   scan shift                              100 MHz (10 ns)
   modes                                   ``func``, ``shift``
   clock uncertainty                       30 ps setup, 8 ps hold
   on-chip variation                       5%
   host-port input and output delay        445 ps
   ring input and output delay             5.0 ns
   farthest-slice latency                  at most 12 cycles, no contention
   slice throughput                        at least 0.5 requests a cycle, one
                                           request in four an insert
   slice outline                           rectangular, 53% starting utilization
   slice routing layers                    M1 to M5
   top routing layers                      up to M7, M8 and M9 for power
   channel between slice pairs             at most 10 um
   SLVT share of cells                     at most 28% at each level
   static IR drop                          at most 3% per rail, 1.0% in the
                                           slice and 2.0% in the top
   SRAM power added for IR                 1.5 mW per SRAM
   ======================================  ======================================

The size of the design follows from these and from ``N_CAND``, the number of
relocation candidates read per insert beyond the lookup's four. Table 2-2
gives the planned sizes, and section 2.1 sets the measured ones beside them.

.. table:: Table 2-2. Planned size

   ======================================  ======================================
   item                                    value
   ======================================  ======================================
   ``N_CAND``                              16 (8 to 24 accepted)
   cells a slice                           26,000 (est.)
   cells in the top, without slices        15,000 (est.)
   cells in all                            223,000 (est.)
   SRAMs                                   64 ``fakeram_256x64``, 8 a slice
   ======================================  ======================================

2.1 Planned and measured size
-----------------------------

The sizes of Table 2-2 were estimated from the plan before any RTL, at
``N_CAND`` = 16, and count cells as placed. The design is built at
``N_CAND`` = 8, and as placed each level is still more than twice its
estimate. Table 2-3 sets the measured counts beside the plan. The
synthesized counts come from the flat synthesis of commit ``414b0bf``, whose
netlists were laid out in runs slice-r10 and top-r6, and the placed counts
from the final layouts of those runs. Every count in this section is of
standard cells, so the SRAMs, the slice instances in the top and the tap,
end-cap and filler cells are left out.

.. table:: Table 2-3. Planned and measured cells

   ==============================  =========  ===========  ========  ==============
   level                           planned    synthesized  placed    placed/planned
   ==============================  =========  ===========  ========  ==============
   ``qsf_slice``                   26,000     50,985       56,974    2.19
   ``qsf_top``, without slices     15,000     23,264       38,527    2.57
   in all, eight slices and top    223,000    431,144      494,319   2.22
   ==============================  =========  ===========  ========  ==============

The synthesis report counts the SRAMs and the slice instances as cells too,
which gives 50,993 for the slice and 23,272 for the top. At commit
``ff3c616`` the reset guard of section 7 changes the ring station and the
top's reset logic, and the flat counts are 50,662 and 23,244.

The flow synthesizes each level flat, so a unit has no count of its own
there. ``make unit-cells`` synthesizes each level a second time from the
same sources and constraints with every module kept, and
``scripts/unit_cells.py`` sums the cells of each module instance into units
and sets the flat totals beside them. The return-lane skids are written
inside ``qsf_port_xbar`` and have no module. Their registers are found by
name, and a gate is counted with them when all that it reads comes from
those registers or from the crossbar's inputs, so their figure is a lower
bound.

Table 2-4 gives the units of the slice at commit ``414b0bf``.

.. table:: Table 2-4. Cells of the slice by unit

   ==========================  =========  =======  =========  ======
   unit                        instances  cells    registers  share
   ==========================  =========  =======  =========  ======
   walk engines                4          15,615   2,872      29.1%
   walker control              1          5,307    136        9.9%
   way hashes                  3          5,284    0          9.9%
   victim buffer               1          6,376    1,305      11.9%
   pipeline                    1          6,864    1,253      12.8%
   move tracker                1          3,689    800        6.9%
   bank read                   1          2,788    1,256      5.2%
   ECC decoders                8          2,047    0          3.8%
   bank arbiter                1          1,570    0          2.9%
   ECC encoders                4          537      0          1.0%
   response queue              1          1,377    327        2.6%
   register block              1          1,204    244        2.2%
   ring station                1          548      155        1.0%
   age sweep                   1          242      44         0.5%
   init sweep                  1          41       9          0.1%
   clock gates                 8          8        0          0.0%
   slice glue                  1          103      13         0.2%
   total, hierarchy kept                  53,600   8,414      100%
   total, flat synthesis                  50,985   8,414
   ==========================  =========  =======  =========  ======

Two of the way hashes (3,572 cells) serve the walker and one the pipeline.
The ECC encoders lie in the bank arbiter and the decoders in bank read. The
ring station includes its synchronizers, and the slice glue is the logic of
``qsf_slice`` itself.

Table 2-5 gives the units of the top at the same commit.

.. table:: Table 2-5. Cells of the top by unit

   ==========================  =========  =======  =========  ======
   unit                        instances  cells    registers  share
   ==========================  =========  =======  =========  ======
   ingress queues              4          3,530    964        15.2%
   slice crossbars             2          3,336    640        14.3%
   arbiters                    24         1,072    128        4.6%
   completion inputs           4          484      156        2.1%
   spine stations              16         4,192    1,376      18.0%
   return-lane skids           16 lanes   5,497    1,520      23.6%
   port crossbars              2          2,637    352        11.3%
   port output registers       8          2,168    712        9.3%
   top ring                    1          293      86         1.3%
   reset synchronizers         3          12       6          0.1%
   reset pipeline and glue     1          60       21         0.3%
   total, hierarchy kept                  23,281   5,961      100%
   total, flat synthesis                  23,264   5,961
   ==========================  =========  =======  =========  ======

The slice crossbars are the request crossbar and the completion router
without their arbiters, which the arbiters row counts together with the
eight of the port crossbars. The port crossbars are the response and snoop
return crossbars with their arbiter registers and grant multiplexers, less
the skids, arbiters and output registers.

With every module kept, the slice has 2,615 cells (5.1%) more than the flat
synthesis and the top 17 more. The registers are the same, so the difference
is all logic. A kept module is optimized alone, and logic on the two sides
of its ports is not merged, so the mix of cells changes (in the slice, for
example, 2,963 more AND2 cells and 1,128 more inverters). The extra cells
are small, and the slice's standard-cell area differs by only 2.3%. The unit
counts of the slice therefore add up to about 5% more than its flat count.
The top's modules are mostly registers and multiplexers, with little logic
at their ports to merge.

Table 2-6 follows each level from synthesis to placement. The cells that
the layout adds are told apart by the names its steps give them.

.. table:: Table 2-6. Synthesized and placed cells (runs slice-r10 and top-r6)

   ==============================================  ========  ========
   cells                                           slice     top
   ==============================================  ========  ========
   synthesized                                     50,985    23,264
   synthesized cells removed or rebuilt in layout  -1,618    -243
   logic rebuilt by timing repair                  1,406     462
   timing repair buffers                           4,322     0
   slew and capacitance buffers                    7         10,414
   hold buffers                                    1,145     3,472
   clock tree buffers                              499       385
   port buffers                                    200       737
   tie cells                                       25        33
   scan lockup latch and scan-out buffers          3         3
   placed                                          56,974    38,527
   tap and end-cap cells, not counted              2,570     9,590
   ==============================================  ========  ========

The slice grows by 5,989 cells (11.7%) in layout, mostly in timing repair at
placement, and its hold buffers come in three passes, after the clock tree,
for the shift mode and after global routing. The top grows by 15,263 cells
(65.6%). Most of that is buffers for slew and capacitance on the long wires
of the spine and the strip, and hold buffers, half of which come after
global routing. The swap to scan flip-flops is one for one and adds no
cells.

The plan gave no count for each unit, so the shortfall shows only against
the whole. In the slice the walker alone, four walk engines of ``N_CAND`` +
4 = 12 candidates each with their control and two way hashes, holds about
24,500 cells, nearly all of the 26,000 planned for the slice, and at the
planned ``N_CAND`` = 16 it is larger (run slice-ncand). The victim buffer,
the pipeline and the move tracker add 16,929 cells and the twelve ECC coders
2,584. One cell in six is a register, and an ASAP7 flip-flop has no enable,
so a register that holds its value takes a multiplexer cell in front of it.
In the top, the return-lane skids came after the plan, from the first
layout of the top (row 18 of Table 1-1 of the Queanbeyan-SF design review),
and they alone make up 5,497 of the 8,264 synthesized cells by which the top
exceeds it. The plan allowed nothing for what layout adds, which is little
in the slice but two thirds of the synthesized count in the top.

3 Slice
=======

3.1 Storage and hashes
----------------------

A slice holds four ways of 512 sets. Each way is two banks of 256 rows, and
each bank is one ``fakeram_256x64`` macro (16.72 by 42.0 um, one read-write
port) behind the wrapper ``qsf_sram_256x64``. Way w indexes set ``index_w``
from the address and the way's hash ``H_w`` of the tag, and bank and row follow
from the set, as given in section 4.1 of the interface specification.

``H_w`` is linear over GF(2). Each hash bit is the parity of the tag masked by
a rotation of the way's seed, so the four hashes are nine AND-XOR trees each,
fed from the seed registers. Linearity gives relocation its arithmetic. An
entry with tag t in set s of way w belongs to index base ``s ^ H_w(t)``, and
its slot in way v is that base XOR ``H_v(t)``.

3.2 Entry
---------

An entry is one 64-bit word: tag (28 bits), sharers (16), state (2), age (8)
and three zero bits, coded as a (64,57) SEC-DED word. The bit layout is in
section 4.2 of the interface specification. The all-zero word is a correctly
coded invalid entry, and the initialization sweep of section 3.8 writes it.

Each bank has a SEC-DED decoder, eight a slice, so both banks of a way
can deliver a checked word in one cycle. The bank budget of section 3.10
counts decoded words as well as bank cycles.

3.3 Pipeline
------------

A request passes five registers, S0 to S4, and reaches the slice output
register four cycles after it enters the slice input register. Table 3-1
gives the work of each stage.

.. table:: Table 3-1. Slice pipeline

   =====  =====================================================================
   stage  work
   =====  =====================================================================
   S0     input register, four hashes, bank requests, 40-bit compare of the
          address with each pending-move tracker entry started
   S1     SRAM read (address registered into the macros), tracker hit vector
          registered
   S2     ECC check and correction, four tag compares, victim-buffer compare,
          way and set compare with writes issued since the read
   S3     hit select, forwarded or written word replaces the stale SRAM word,
          new entry computed, write-back issued
   S4     response formed, output register
   =====  =====================================================================

A lookup that hits, and an update or release of a resident line, reads its
four words in S1, decides in S3 and writes at most one word. An insert that
finds a free slot among its four candidates takes the first in way order and
writes the new entry from S3. An insert that finds none leaves the pipeline
at S3 for the walker of section 3.5, and its response is sent once the walk
has decided and its entry stands in the pending-move tracker.

The SRAM read in S1 rests on the macro's Liberty model, which is typical
only (218 ps from clock to data at every corner). Timing through the macros
is therefore an estimate at both the slow and the fast corner.

3.4 Ordering rules
------------------

A write-back, a relocation move and a lookup can meet on one slot. The
following rules keep each line and each sharer in the directory once.

1. A younger request to the same line takes the entry that S3 or S4 is
   writing, by an address bypass.
2. From its first candidate read to its last write, a walk reserves every
   slot that it has read. A fill, update or release from S3 to a reserved slot
   lands and restarts the walk. After two restarts of one insert's walk, the
   slice lowers ``req_ready`` until that walk ends. The ageing sweep goes
   on. Requests that were already accepted drain through the pipeline as
   usual, so no held request stands in S0 to block the decision of rule 3.
3. A walk decides only when no request in S0 to S3 has read, or will read, a
   slot of its chain or its victim. The decided writes take their banks ahead
   of lookups and land within two cycles.
4. From the decision until its write lands, each moved entry, the new entry
   and the victim stand in the pending-move tracker by line address and by
   destination slot. A lookup compares its address with each tracker entry
   in S0 and takes the forwarded entry in S3 through the 40-bit compare and
   select. A fill treats a destination slot in the tracker as occupied.
5. A tracker entry is freed only after all lookups that matched it have left
   S3.
6. A request that matches a line in the victim buffer gets ``RETRY``
   (``ERROR`` for a reserved opcode) and changes nothing.
7. Each request compares the way and set of its four words with all writes
   issued since its SRAM read, and substitutes the written word before it
   decides hit and free slot. Two close inserts of different lines that hash
   to one free slot therefore see each other, and the second takes another
   slot or walks.
8. The address of each missing line whose walk has not decided is held from
   S3 until its tracker entry exists. A request to that line gets ``RETRY``
   (``ERROR`` for a reserved opcode) and changes nothing, so a second
   allocating request cannot create a duplicate entry.

Rule 8 has one visible effect on order. The ``RETRY`` of a request that meets
an undecided walk leaves the slice without waiting for the response to the
walking insert, even when both came from one port, unless a response to that
line from any port (a reserved opcode's ``ERROR``, for example) already waits
for the walk. The ``RETRY`` changes
nothing and carries the transaction tag of its request, so the agent loses
nothing by it. This is the only case in which responses to one line from one
port leave out of request order. Any other response to the walking line from
the same port (a reserved opcode's ``ERROR``, for example) leaves after the
walk's response. A response held for a walk holds no response to another
line behind it, so a walk that waits for a victim-buffer entry stops no other
traffic.

3.5 Relocation walk
-------------------

An insert with no free slot among its four first-level candidates starts a
walk. The walker reads up to ``CAND_LIMIT`` further candidates (at most
``N_CAND``) in breadth-first order. At ``N_CAND`` = 16 these are the twelve
second-level slots (each first-level entry rehashed into its three other ways)
and the first four third-level slots. A second- or third-level candidate whose
slot is one of the new line's four first-level slots is skipped, with the
slots below it, and keeps its place in that order. A chain runs through slots
in different ways between neighbours and starts at a first-level slot, so this
is the only way in which one chain could name one slot twice. Other repeated
slots lie on different chains, and a write to a slot that the walk has read
restarts it (section 3.4, rule 2). The walk stops at the shallowest free slot
and moves the chain of entries towards it, so the new line takes its
first-level slot. With no free slot, the candidate with the largest saturated
age distance is evicted into the victim buffer, and the chain from the new
line's first-level slot to the victim's slot moves up to ``MOVE_LIMIT`` (at
most 2) entries. The order of candidates, the distance and the tie rule are
those of section 4.3 of the interface specification.

A walk measures every candidate, its first-level words included, against one
value of the age counter, c0, which is taken in S3 with the insert's
first-level distances (``start_dist``) and taken again when a restarted walk
takes its first-level words again. Distances taken at different counter values would
make a candidate read after a tick look one tick older than an equally old
candidate read before it, and the running choice would compare unlike values.
Victim choice compares ``min(distance, 128)``. The ageing sweep of section 3.6
keeps true distances below 192, so a difference of 192 or more comes only from
an entry stamped after c0 and counts as distance 0. Saturation makes the
choice independent of where the sweep has reached, so the reference model can
predict it.

The walker's reads share the banks with lookups, which go first, and its
decided writes go ahead of lookups. Up to four walks overlap, one in each walk
engine, and a new walk can start every six cycles or less at ``N_CAND`` = 16
(est.). An allocating request leaves S0 only while an engine is free for it
beyond those that the allocating requests in S1 to S3 may need. Until then it
waits in S0 with the requests behind it. It has read nothing, so no walk's
decision waits for it (section 3.4, rule 3), and it never gets ``RETRY`` for a
busy walker. A walk whose chain crosses a slot that another walk has reserved
restarts. A walk that needs an eviction while the victim buffer is full makes
no decision and starts again when an entry frees. Requests behind it keep
flowing.

The pending-move tracker has eight entries. One decision fills at most four
(two moved entries, the new entry and the victim), so two decisions can be in
flight while their writes land.

3.6 Ageing sweep
----------------

The slice's 8-bit age counter advances every ``256 << AGE_RATE`` core cycles.
An entry is stamped with the counter whenever a request writes it, and its
distance is the counter minus its age, modulo 256. A moved entry keeps its
age. In cycles in which S0 issues no request, and in one forced cycle after
6 << ``AGE_RATE`` cycles without one, the ageing sweep visits each slot at
least once in 64 ticks and rewrites an entry whose distance is 128 or more
to a distance of exactly 128. The forced cycles alone visit all 2,048 slots
in 2,048 x 7 = 14,336 cycles (56 ticks) at ``AGE_RATE`` = 0, and in fewer ticks
at slower rates, which leaves at least 8 ticks for cycles in which the sweep
is blocked. A distance therefore stays below 128 + 64 = 192 and cannot wrap.
The sweep's writes go through S3 and obey the rules of section 3.4.

At the fastest rate (``AGE_RATE`` = 0) the sweep must cover 2,048 slots in
64 x 256 = 16,384 cycles, one slot every 8 cycles.

3.7 Victim buffer
-----------------

The victim buffer holds 16 evicted lines. For each victim it sends one snoop
to each sharer, one a cycle, lowest host first, and frees the entry once the
completions of all its sharers have arrived. The back-invalidate tag holds
the slice number, the entry number and a 5-bit generation, so a stale or
duplicate completion within one reset period is detected and counted in
``STALE_CMP``.

The size follows from Little's law. At 0.5 requests a cycle with one insert
in four, and each insert evicting, one victim enters every 8 cycles. Sixteen
entries then allow a mean residence of 16 x 8 = 128 cycles. Table 3-2 takes
the slice's part of that residence, for a victim of slice 6 or 7 with
four sharers.

.. table:: Table 3-2. Victim residence

   ==============================================  ==========
   part                                            cycles
   ==============================================  ==========
   entry to first snoop                            1
   snoops to the other three sharers               3
   last snoop to the agent (section 5 path)        4
   completion from the port to the slice           4
   agent's snoop round trip, at most               116
   total                                           128
   ==============================================  ==========

The buffer therefore keeps pace while the agent completes a snoop within about
116 cycles. With the throughput workload's 64-cycle agent the mean residence
is 76 cycles, about 9.5 entries in use.

At the top, eight slices each evicting every 8 cycles give one victim a
cycle, and the four snoop ports carry four snoops a cycle. The ports keep
pace only while victims average four sharers or fewer and those sharers
spread over the four ports.

3.8 Initialization sweep
------------------------

After core reset the slice writes the all-zero word into all 256 rows of its
eight banks in parallel, which takes 256 cycles. ``req_ready`` stays low
until the sweep ends. Completions are accepted from the first cycle after the
reset and, with no live victim, are all counted as stale.

3.9 Ring station
----------------

Each slice holds a ring station on ``ring_clk``. The registers that it serves
(hash seeds, walk limits, error injection, error counters and the valid-entry
count) live in ``core_clk`` and are reset by core reset alone. The station
keeps no copy of them. Each access crosses to ``core_clk`` by a
request/acknowledge handshake with held data, through ``qsf_sync``.

The core side takes the station's ``ring_rst_n`` into ``core_clk`` through a
``qsf_sync`` that no reset clears, and keeps a flag: a ring reset seen low
sets it, also during a core reset, and a core reset clears it while no ring
reset is seen. While the flag is clear, or the ring reset is seen low, the
core side does not serve the station: a request is acknowledged with
``RESET_ABORT`` and no register is read or written, and no state of the core
side depends on the station's ring side, which may not have been reset. At the
top the slices' core reset ends inside the ring reset (section 4.5), so the
flag is always set when the core side starts. A slice whose core reset ended
after its ring reset, or whose ring was never reset, answers every access with
``RESET_ABORT`` until its next ring reset.

A seed write moves the slots of all resident lines, so it is served only on
an empty slice. When one arrives the slice lowers ``req_ready`` and lets
its pipeline drain. It accepts the write if ``VALID`` is 0 and no walk or
tracker entry remains, and otherwise rejects it and counts it in
``REJECTED``. ``req_ready`` rises again once the write is done.

Bytes that are not addressed to a station pass it through one register, one
station per ring cycle. The ring carries one message at a time, and the reply
takes the place of the request at the addressed station. At the top a core
reset resets the ring as well, so an access that meets it is lost without a
reply. A slice's station on its own replies ``RESET_ABORT`` to an access that
meets its core reset, or that comes before the station has seen a ring reset
since its core reset began.

3.10 Bank budget
----------------

A slice has eight banks, so eight cycles hold 64 bank cycles. Table 3-3
counts the accesses of eight cycles at 0.5 requests a cycle with one
request in four an insert that walks, at ``N_CAND`` = 16.

.. table:: Table 3-3. Bank cycles in eight core cycles

   ==============================================  =====  ======
   access                                          reads  writes
   ==============================================  =====  ======
   four requests, four ways each                   16     0
   one walk's candidates                           16     0
   one walk's new entry and two moves              0      3
   updates and releases of the other three         0      3
   ageing sweep at ``AGE_RATE`` = 0                1      1
   total, 40 of 64                                 33     7
   ==============================================  =====  ======

The 24 spare bank cycles cover one restarted walk (16 reads) and an uneven
spread of reads over the banks. The 33 decoded words use about half of the
64 decoder cycles. At one request a cycle with no walks, lookups alone use
half of the banks.

4 Top
=====

4.1 Ingress and crossbar
------------------------

Each host port has an in-order ingress queue of four entries, whose first
register is the port's input register. The port's ``req_ready`` comes from
a register that follows the queue's fill. The request crossbar has one
round-robin arbiter for each slice, which picks among the heads of the four
queues that address that slice and loads the crossbar output register at the
spine base. Between one port and one slice requests are taken in order. A
queue whose head waits for a busy slice stalls that port alone.

4.2 Spine stations
------------------

A spine station is one register stage for each lane that passes it. The
lanes to pairs 0 and 1 have no station. The lanes to pairs 2 and 3 have one
up station and one down station, both at pair 2. Each station is a two-entry
skid register whose ready output comes from a register, so no ready signal
runs combinationally along the spine.

4.3 Response, snoop and completion routing
------------------------------------------

A request carries its port number (``req_port``) into the slice and the
response carries it back (``rsp_port``). Each port has a response arbiter
that picks round-robin among the eight slices. A snoop to host h goes to the
snoop return arbiter of port ``h[1:0]``, which also picks round-robin among
the eight slices, so the snoops of one host stay in order. A completion may
arrive on any port, and the completion router sends it to slice
``bitag[11:9]`` with one round-robin arbiter for each slice. Completions are
accepted without waiting for any other channel.

A snoop and a response to one host can leave on different ports, so a
back-invalidate snoop can overtake the response that granted its line to that
host. The filter's order is fixed: an entry is created before the response that
reports its insert is sent, and a line leaves the directory before its first
snoop is sent. The agent closes the gap by voiding a grant that arrives after
a snoop of the same line to the same host, as section 5.1 of the interface
specification requires.

4.4 Register ring
-----------------

The ring runs from the top's station through the slices in order and back:
top, slice 0, slice 1 and so on to slice 7, then the top. The top's station
is station 8. It accepts one message at a time on ``ring_in`` and returns the
reply on ``ring_out``, which has no ready. The message format and the
registers are in section 6 of the interface specification.

4.5 Reset synchronizers and reset pipeline
------------------------------------------

Both resets enter the top asynchronously and are synchronized there by
``qsf_reset_sync``, each in the domain it resets. The synchronized core reset
reaches the slices through a pipeline of registers in the spine, of equal
depth to all pairs, so all eight slices leave reset on one edge. The
synchronized ring reset travels along the ring with the data, one station a
ring cycle, so no station leaves reset after a message can reach it.

A core reset resets the ring as well, since the ring serves only registers in
``core_clk``. ``qsf_reset_stretch`` in ``ring_clk``, cleared at once by the
core reset pin, holds the ring's reset from the fall of ``core_rst_n`` until
16 ring edges after its rise. The slices' core reset rises only 9 ring edges
after ``core_rst_n`` rises (a ring edge for each station, and one more), taken
into ``core_clk`` by ``qsf_sync``; by then the ring reset has reached every
station, so each station's core side sees its ring reset fall before its own
core reset ends and rise after it. A ring reset alone leaves the core as it
is.

In each slice the ring station's core side serves the ring only once it has
seen the station's ring reset since its own core reset began (section 3.9).

5 Latency budget
================

Table 5-1 gives the round trip of a lookup without contention. Edge 0 is the
rising edge on which the south edge accepts the request, and each row is the
register loaded on that edge.

.. table:: Table 5-1. Latency budget

   ====  ======================================  ======================================
   edge  pairs 2 and 3                           pairs 0 and 1
   ====  ======================================  ======================================
   0     ingress register at the port            ingress register at the port
   1     crossbar output register, spine base    crossbar output register, spine base
   2     up station at pair 2                    slice S0
   3     slice S0                                slice S1 (SRAM)
   4     slice S1 (SRAM)                         slice S2
   5     slice S2                                slice S3
   6     slice S3                                slice S4 (slice output register)
   7     slice S4 (slice output register)        response arbiter, spine base
   8     down station at pair 2                  output register at the port
   9     response arbiter, spine base            response taken by the agent
   10    output register at the port
   11    response taken by the agent
   ====  ======================================  ======================================

The farthest slices (6 and 7) take 11 cycles against the limit of 12, so one
cycle is in hand. Slices 0 to 3 take 9.

Each spine segment is at most about 400 um of repeated wire (section 9.2). A
hand calculation by static timing sized the segment at SS, 0.63 V, 100 C, with
RVT cells, ideal clocks and the platform's per-layer wire resistance and
capacitance (M5: 19.3 ohm and 0.172 fF per um; M7: 12.5 ohm and 0.147 fF per
um). A 400 um segment with a ``BUFx12f`` repeater every 100 um takes the
figures of Table 5-2 (est.).

.. table:: Table 5-2. Delay of a 400 um spine segment

   =====  ==========  ============  =============  =========================
   layer  wire (ps)   per um (ps)   clock to D     slack at 1.111 ns, 30 ps
                                    (ps)           uncertainty (ps)
   =====  ==========  ============  =============  =========================
   M5     241         0.60          331            735
   M7     190         0.48          272            780
   =====  ==========  ============  =============  =========================

About 700 ps of each cycle is left for the crossbar select or the arbiter
beside the wire. The budget keeps 0.9 ps per um (360 ps a segment), which
leaves room for the coupling between the spine's dense parallel wires that
the per-layer averages understate.

6 Clocking
==========

``core_clk`` has a period of 1.111 ns and ``ring_clk`` of 10 ns. The two are
asynchronous, and the constraints place them in separate clock groups. All
paths between them pass a ``qsf_sync`` synchronizer or the ring station's
handshake, whose data is held until the synchronized request samples it. In
``shift`` mode both clocks run at 10 ns in phase, ``scan_en`` is 1, and all
ports have an input and output delay of 5.0 ns.

Each slice builds the ``core_clk`` tree inside its outline. The top's tree
is a trunk up the spine with a tap at each pair, balanced to the slices'
insertion delay as read from their timing views, so that paths across the
slice boundary see little skew. The skew at port registers and the
insertion delay are reported for each level. ``ring_clk`` is a small
separate tree that reaches the ring stations.

Each SRAM clock is gated by the macro's chip enable through
``qsf_clock_gate`` (an ``ICGx*`` cell with its test enable on ``scan_en``).
The macro's Liberty model charges 1.345 pJ on each clock edge whether or not
the chip enable is set, about 2.4 mW a macro at 900 MHz, so an ungated clock
would spend that in each idle cycle.

7 Resets
========

Both resets are active low and asynchronous at the top. Each must be held low
for at least 16 cycles of the clock of its domain, with that clock running,
so that it passes the synchronizers, the reset pipeline and the whole ring.
A core reset needs ``ring_clk`` running too, since it resets the ring as well
(section 4.5); a ring reset leaves the core's registers as they are. The two
resets may come in either order and overlap in any way, and either may come
alone, also at power-on: no port accepts a transfer while the logic behind it
is in reset, and no control output of a domain that has been reset is
unknown. What each reset does to traffic in flight, and the port behaviour
during and after it, are in section 7 of the interface specification.

After core reset ends, the slices stay in reset for 9 more ring cycles
(section 4.5), then each slice runs the initialization sweep of section 3.8,
and all ``hp<p>_req_ready`` outputs stay low until all eight slices have
finished it. ``ring_in_ready`` is low while the core is in reset, because the
registers behind the ring are. After a ring reset or a core reset ends,
``ring_in_ready`` stays low until the ring's reset has passed the whole ring.

8 Scan
======

Scan insertion replaces each flip-flop with an ``SDFH*`` scan flip-flop
after the floorplan and stitches the chains by location after the first
global placement. Each slice has two chains and the top has two more. Table
8-1 maps them onto the top's scan ports, for slice k = 0 to 7.

.. table:: Table 8-1. Scan chains

   ====================================  ======================  ==================
   top ports                             chains                  slice ports
   ====================================  ======================  ==================
   ``scan_in[2k]``, ``scan_in[2k+1]``    slice k, chains 0, 1    ``scan_in[1:0]``
   ``scan_in[16]``, ``scan_in[17]``      top, chains 0, 1
   ====================================  ======================  ==================

``scan_out`` follows the same numbering. The two chains of one level are
balanced to within one flip-flop. A chain holds its ``core_clk`` flip-flops
first and its ``ring_clk`` flip-flops last, and passes between them once,
through a lockup latch. The chain order keeps each synchronizer's first stage
directly ahead of its second stage, so no chain ends on a first stage and
that stage's output drives only the second stage. ``scan_en`` reaches the
scan flip-flops and the clock gates' test enables through a buffer tree.

9 Floorplan
===========

9.1 Die
-------

The die is a tall rectangle of four mirrored pairs stacked from south to
north, with the spine as a column between the two slices of each pair. Pair k
holds slice 2k on the west, placed R0 with its port edge facing east, and
slice 2k+1 on the east, placed MY with the same pin order facing west. The
channels between pairs are plain routing of at most 10 um. A strip along the
south edge holds the ingress queues, the crossbar, the arbiters, the
completion router, the reset synchronizers and the top's ring station. All
host-port pins leave the south edge in the agent's order, port 0 at the west
end, as given in the top's pin-order file.

Slices are placed on a 2.16 um grid in y, which is eight 0.27 um cell rows
and 45 M4 tracks of 0.048 um. Their rows and M4 pins then line up with the
top's in both orientations.

Table 9-1 derives the die from the slice outline of section 9.3 and the
spine of section 9.2.

.. table:: Table 9-1. Die size (est.)

   ==============================================  ================
   part                                            um
   ==============================================  ================
   west slice, spine, east slice                   110 + 45 + 110
   east and west margins                           2 x 2.5
   width                                           270
   south strip                                     32.40
   gap from strip to pair 0                        8.64
   four slices                                     4 x 159.84
   three channels between pairs                    3 x 8.64
   north margin                                    2.16
   height                                          708.48
   ==============================================  ================

The strip's height is set by wire rather than by cells. Ports 0 and 1 carry
about 340 wires east to the spine base on M4 and M6 (20.8 and 15.6 tracks per
um), which at half the tracks needs about 19 um. The strip's 12,000 cells or
so (est., the top's cells less the spine stations) at 0.14 um2 fill about 19%
of its 8,750 um2. An earlier estimate of 270 by 760 um allowed a taller
strip.

The channels between pairs are 8.64 um, the widest multiple of the 2.16 um
grid within the 10 um limit. Pair origins then fall at y = 41.04, 209.52,
378.00 and 546.48 um.

The south edge holds 740 pins, 170 for each host port and 60 for clocks,
resets, ring and scan. At four M5 tracks (0.192 um) apart they need 142 um
of the 270 um edge.

9.2 Spine
---------

Each slice's four channels need 174 wires (166 data bits and 8 valid and
ready), about 176 with reset, so the eight slices put 1,408 wires in the
spine. At the spine base all of them pass. The spine's vertical routing
layers have the pitches of Table 9-2, taken from the x pitches of the
platform's track file, which agree with the technology LEF's ``PITCH`` for
the same layers.

.. table:: Table 9-2. Spine routing tracks

   =====  ==========  ==============
   layer  pitch (um)  tracks per um
   =====  ==========  ==============
   M3     0.036       27.8
   M5     0.048       20.8
   M7     0.064       15.6
   sum                64.2
   =====  ==========  ==============

About half the tracks are left to the top's M7 straps, to the station
cells' pin access on M3 and to the breakouts towards each pair's pins, so
the spine needs 1,408 / (0.5 x 64.2) = 43.9 um, and is planned at 45 um
(est.).

The stations at pair 2 hold two entries for each of the 170 lane bits of
four slices, about 1,360 scan flip-flops of 0.36 um2, or 490 um2 in a spine
segment of about 7,200 um2 (est.). Placing the station at the south end of
pair 2 (y = 378 um) gives a segment of about 350 um from the spine base and
about 350 um on to the farthest pin of pair 3 (est.). The lanes to pair 1 run
up to about 360 um without a station. All segments stay under the 400 um of
section 5.

9.3 Slice
---------

The slice outline follows from 53% starting utilization, counting the
synthesized cell area and the eight SRAMs over the core area:

.. table:: Table 9-3. Slice outline (est.)

   ==============================================  ===============
   part                                            um2
   ==============================================  ===============
   cells, 26,000 x 0.14                            3,640
   SRAMs, 8 x 16.72 x 42.0                         5,618
   total                                           9,258
   core area at 53%, 9,258 / 0.53                  17,468
   outline, 110 x 159.84 (74 grid steps)           17,582
   utilization                                     52.7%
   ==============================================  ===============

The SRAMs stand in two rows of four along the north and south edges, with
ways 0 and 1 in the south row and ways 2 and 3 in the north row. Each macro
stands with its long edge in y, and the two banks of one way face each other
across a pin channel of 8 um, which opens into the logic band between the
rows. A row is 4 x 16.72 + 2 x 8 = 82.88 um wide and 42 um tall. The rows sit
against the edge away from the spine, so the logic band (75.84 um tall) and a
logic column of about 27 um along the port edge meet the port edge. Every
port pin sits on that edge on M4, in the order of the slice's pin-order file.
About 200 pins at four M4 tracks (0.192 um) apart take 38 um of the
159.84 um edge.

9.4 Routing layers
------------------

The slice routes on M1 to M5. The macros block M1 to M4, so only M5 crosses
an SRAM. The top routes up to M7 and uses M8 and M9 for power alone.

10 Power grid and IR drop
=========================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. Table 10-1 gives the grid and the share of each level.

.. table:: Table 10-1. Power grid and IR-drop budget

   ==============  ==========================================================  =====
   level           grid                                                        drop
   ==============  ==========================================================  =====
   ``qsf_slice``   M1 and M2 rails, M5 straps (the slice's supply pins, also   1.0%
                   over the SRAMs, joined to their M4 pins)
   ``qsf_top``     M6 straps over the slices' M5 pins, M7 straps, M8 and M9    2.0%
                   mesh fed at points on a 50 um pitch for each rail
   ==============  ==========================================================  =====

Sign-off adds 1.5 mW to each SRAM on top of its Liberty power, and the straps
are sized for both. With the clock gated, an SRAM's Liberty power follows its
share of bank cycles, about 40 of 64 at the throughput workload (section
3.10), or 1.5 mW (est.). With the added 1.5 mW that is about 3.0 mW an SRAM
and 24 mW a slice in SRAMs (est.).

11 Threshold voltages
=====================

Cells are RVT by default. LVT and SLVT cells are used only where timing needs
them, and SLVT cells make up at most 28% of the standard-cell instances at
each level, counted without fill, tap and decap cells.

12 Verification figures
=======================

The throughput workload is fixed as follows. The directory is first filled to
at least 90% of its slots. The bench then offers requests at the full rate,
25% inserts, 25% releases and 50% lookups and updates, and its agent answers
each snoop 64 cycles after receiving it. The sustained rate of accepted
requests at one slice is printed as ``FIGURE slice_throughput`` and must be at
least 0.5. A second workload in which each insert evicts is run and its rate
recorded.

The top bench prints ``FIGURE far_slice_latency_cycles``, the largest round
trip of an uncontended lookup to slice 6 or 7, counted from the accepting edge
of the request to the accepting edge of the response. It fails when the
figure exceeds 12. The figure is taken on the RTL and on the netlists.

Each reset is tested alone, in mid-traffic, and with an access in the first
cycle after it ends. Two Murphi models, one of the messages between agent,
hosts and filter and one of the slice pipeline cycle by cycle, check the
rules of section 3.4 and the agent's rules, and ``make model`` runs them.
