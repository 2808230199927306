.. ============================================================================
.. integration.rst  Queanbeyan-SF datasheet for chip integration
.. ============================================================================

===================================
Queanbeyan-SF integration datasheet
===================================

Queanbeyan-SF (``qsf_top``) is the snoop filter of the expander's home agent,
handed over as one hard block of 330.480 x 816.480 um in ASAP7. It holds
eight copies of the hardened slice ``qsf_slice`` as four mirrored pairs,
runs its host ports at 900 MHz on ``core_clk`` and its register ring at
100 MHz on ``ring_clk``, and has every signal pin on its south edge, which
abuts the home agent. Ports, fields, opcodes and outcomes are those of the
Queanbeyan-SF interface specification. This datasheet gives what chip
integration needs beyond them.

This datasheet describes release 1.2, which section 11 sets against
release 1.0. Sections 1 to 10 give release 1.0 (commit ``b0ba7bb``) and
stand for release 1.2 except where section 11 says otherwise. Figures that
come from a layout name the run that made them. Release 1.0's layouts are
those of runs slice-r12 and top-r12, signed off under the release bars in
run signoff-m3 (runs slice-s8 and top-s6), and its hand-off files were
written from that build (run handoff-h3).

1 Placement and pins
====================

1.1 Block
---------

The block is placed R0, with its south edge against the north edge of the
home agent. All 740 signal pins leave the south edge on M5, and the other
three edges carry none. The LEF abstract obstructs M1 to M9 over the whole
block, so no chip wire may cross it. The supply pins ``VDD`` and ``VSS`` are
the block's straps on M7, M8 and M9 (section 2).

The outline is frozen with the RTL and the pin order, as is the slice's.
The floorplans hold both layouts to these outlines, and the view checks of
section 7.2 hold every hand-off to them.

1.2 Pin order
-------------

The pins follow ``pins/qsf_top.pins`` from west to east, each 0.384 um long,
four M5 tracks (0.192 um) apart with twelve tracks between groups, and
centred on the spine. Host port 0 is at the west end and port 3 at the east
end, and each port holds its channels in the order ``req``, ``rsp``, ``snp``,
``cmp``, lowest bit to the west. The ring, clock, reset and scan pins stand
between ports 1 and 2, at the foot of the spine, with ``core_clk`` at
x = 163.500 um. Table 1 gives the span of each group (run top-r5; the pins
have not moved since).

.. table:: Table 1. Pin groups on the south edge, west to east

   =========================================  =====  ===================
   group                                      pins   x (um)
   =========================================  =====  ===================
   host ports 0 and 1                         340    89.004 to 158.124
   ring, clocks, resets and scan              60     158.892 to 171.372
   host ports 2 and 3                         340    172.140 to 241.260
   =========================================  =====  ===================

The home agent's port registers must face these spans. Each host-port
input is registered at the block's edge and each output comes from a
register, so the wire between the agent's register and the pin is the only
logic outside the block on a host-port path (section 6).

1.3 Slice
---------

A hierarchical flow sees the slice as a macro of 130.464 x 190.080 um. Its
205 signal pins lie on its east edge on M4, five tracks (0.24 um) apart, in
the order of ``pins/qsf_slice.pins`` from south to north, and its supply
pins are M5 straps. Slice 2k is the west slice of pair k, placed R0, and
slice 2k+1 is its mirror (MY), so both face the spine with the same pin
order. The slices stand on a 2.16 um grid in y, which keeps their pins on M4
tracks in both orientations.

2 Power
=======

2.1 Supply feed
---------------

The block is fed from the package's bumps through its M9 straps. The
analysis assumes bumps on a 50 um pitch for each rail, the VDD and VSS bumps
alternating 25 um apart along each column, and each bump on a 16 um pad
that joins every M9 strap of its net beneath it. Table 2 gives the grid
that carries the current down to the slices and the cells.

.. table:: Table 2. Top power grid

   ======  ====================  =========  ==================  ==================================
   layer   where                 width      pitch of each net   joined to
   ======  ====================  =========  ==================  ==================================
   M9      whole block           1.6 um     10.8 um             bump pads, M8
   M8      whole block           1.6 um     10.8 um             M9, M7
   M7      whole block           0.544 um   5.4 um              M8, rails by via stacks
   M6      over each slice       0.288 um   4.32 um             slice's M5 supply pins, M7
   M1, M2  rows of strip, spine  0.018 um   every row           M7 by via stacks
   ======  ====================  =========  ==================  ==================================

A chip grid that feeds the block at fewer points, or through M9 straps of
another pitch, is outside the analysis below and must be analysed again.

2.2 IR-drop shares
------------------

The static drop limit of 3% of VDD on each rail is shared between the
levels, because their drops add. Each SRAM is taken at its Liberty power
plus 1.5 mW. Table 3 gives the share of each level and the drop that
sign-off measured.

.. table:: Table 3. Static IR drop by level

   ===========  ======  ===================================  =============================
   level        share   measured                             run
   ===========  ======  ===================================  =============================
   qsf_slice    1.0%    0.056% on VDD, 0.058% on VSS, from   slice-s8 (layout slice-r12)
                        its M5 pins
   qsf_top      2.0%    0.726% on VDD, 0.614% on VSS, from   top-s6 (layout top-r12)
                        the bump pads to the slice pins
   ===========  ======  ===================================  =============================

The chip's own drop from its supply to the bump pads is outside the 3% and
belongs to the chip's budget. The block drew 330.71 mW in the sign-off
of run top-r12 (runs top-s5 and top-s6), and one slice 39.94 mW in its own
(runs slice-s6 and slice-s8).

3 Clocks
========

3.1 Modes
---------

The block has two clocks and two modes. Table 4 gives them.

.. table:: Table 4. Clocks

   ============  ======  ===========  ===========  ===============================
   clock         mode    period (ps)  uncertainty  relation
                                      setup/hold
   ============  ======  ===========  ===========  ===============================
   ``core_clk``  func    1,111        30 / 8 ps    asynchronous to ``ring_clk``
   ``ring_clk``  func    10,000       30 / 8 ps    asynchronous to ``core_clk``
   both          shift   10,000       30 / 8 ps    in phase, ``scan_en`` = 1
   ============  ======  ===========  ===========  ===============================

In functional mode every path between the clocks passes a ``qsf_sync``
synchronizer or data held behind a synchronized request. The constraints
bound each direction to one ``core_clk`` period without clock latency in
place of a clock group, and drop its hold check.

3.2 Insertion delay
-------------------

The top's ``core_clk`` tree is a trunk up the spine with a tap at each pair,
balanced to the slices' own insertion as their views give it. The hand-off
models carry the insertion of both clocks as their shortest and longest
clock tree paths, and the chip balances its clock tree to them. Table 5
gives them for the rising clock edge at the sharpest input slew, from the
models of hand-off handoff-h3 (layouts top-r12 and slice-r12), as
``scripts/insertion_table.py`` prints them.

.. table:: Table 5. Clock tree delays of the hand-off models (ps)

   ======  ============  ================  ================
   corner  clock         qsf_top           qsf_slice
   ======  ============  ================  ================
   SS      ``core_clk``  695.9 to 789.0    291.0 to 336.3
   SS      ``ring_clk``  579.9 to 665.3    85.5 to 95.9
   TT      ``core_clk``  508.6 to 572.8    206.8 to 237.3
   TT      ``ring_clk``  424.1 to 487.4    60.5 to 67.6
   FF      ``core_clk``  398.3 to 451.6    157.6 to 180.6
   FF      ``ring_clk``  332.2 to 383.0    46.1 to 51.6
   ======  ============  ================  ================

The delays grow with the input slew, by about 75 ps for a slice at SS
over the models' range. The top's ``ring_clk`` tree is delayed at its root,
so that it reaches the slices' registers about 150 ps before ``core_clk``
rather than 270 to 315 ps before it (section 3.3). The host-port
budgets of section 6 count from the mean arrival at the block's registers,
so any difference between the agent's register clock and that arrival comes
out of the agent's 445 ps, one for one.

3.3 Clocks in shift mode
------------------------

In shift mode both clocks must come from one source, in phase at the
block's pins. Skew between the two pins adds to, or takes from, the lead of
``ring_clk`` over ``core_clk`` inside the slices, one for one. That lead
sets the hold of the ring stations' registers into the first ``core_clk``
scan flops. On the layout top-r6, without a delay, ``ring_clk`` led by 143
to 315 ps and flat shift hold failed inside the slices (-46.7 ps at FF).
Layouts top-r11 and top-r12 delay ``ring_clk`` at its root so that its
tree stops at an estimated lead of 150 ps, and flat timing of top-r12 with
slice-r12 on the sign-off runs' netlists and SPEF (runs signoff-m2 and signoff-m3) meets
shift hold
with +22.1 ps at SS and +9.6 ps at FF. The skew between the two clock pins in shift mode
must stay well below that margin.

4 Resets
========

4.1 Each reset alone
--------------------

Both resets are active low, asynchronous at the block's pins and
synchronized inside, each in the domain it resets. Either may come alone, in
any order, or overlapping the other. Each must be held low for at least 16
cycles of its own clock with that clock running, and ``ring_clk`` must also
run during a core reset, because a core reset resets the ring too. The
outputs of a domain take their reset values by the fourth rising edge of its
clock after its reset falls. Table 6 gives what each reset does on its own.

.. table:: Table 6. Each reset alone

   ================  ==============================================================
   reset             effect
   ================  ==============================================================
   ``core_rst_n``    Every core register and every slice register is reset, and
                     the directory is left empty. Requests, responses, snoops and
                     walks in flight are dropped and every output valid is low.
                     ``hp<p>_cmp_ready`` is low during the reset and high from the
                     first cycle after it. The slices leave core reset 9
                     ``ring_clk`` cycles after ``core_rst_n`` rises, then each
                     writes all 256 rows of its SRAMs, and every
                     ``hp<p>_req_ready`` stays low until all eight have finished.
                     The ring is in reset from the fall of ``core_rst_n`` until 16
                     ``ring_clk`` cycles after its rise. A ring message in flight
                     is lost without a reply, and ``ring_in_ready`` is low until
                     that reset has passed the whole ring.
   ``ring_rst_n``    ``ring_in_ready`` and ``ring_out_valid`` are low until the
                     reset has passed the whole ring, one station a ring cycle. A
                     message in flight is lost without a reply, and a write that
                     had reached a station's core side lands. The core's
                     registers and host-port traffic are not affected.
   ================  ==============================================================

After a core reset the agent must drop every completion of a snoop sent
before it, and must invalidate every host copy of the window before its
traffic resumes, because the directory is empty. Integration waits for
``hp<p>_req_ready`` and ``ring_in_ready`` to rise rather than counting
cycles.

4.2 Power-on
------------

No order of the resets is required at power-on. A core reset alone brings up
both the core and the ring. A ring reset alone brings up the ring only. The
core's outputs then stay unknown until a core reset, and an access to a
slice's registers before then gets no defined reply. In each slice the ring
station's core side serves the ring only once it has seen its station's
ring reset since its own core reset began, so a station that a reset has
not yet reached is never taken for an access.

The four-state reset runs (``make reset-x-rtl`` and ``make
reset-x-netlist``) hold this for each reset alone, both together and each
order, on the RTL and on the routed netlists of slice-r12 and top-r12
(runs signoff-m2 and signoff-m3).

4.3 Timing
----------

Each reset enters its own ``qsf_reset_sync``, whose clear is asynchronous.
The constraints bound the path from ``core_rst_n`` to one ``core_clk``
period and the path from ``ring_rst_n`` to one ``ring_clk`` period, without
clock latency and with no hold check. A chip reset driver needs no timing
relation to either clock beyond a clean edge.

5 Scan
======

5.1 Chains
----------

The block has 18 chains, two a slice and two for the top's own flops, all
shifted on ``scan_en`` = 1 with both clocks at 10 ns in phase. Every scan
register is an ``SDFH`` flop, which has only an inverted output. Chain 0 of
every level starts in a ring station, so its ``ring_clk`` flops shift
first, and it passes once into ``core_clk`` through a lockup latch (DLLx1,
open while ``ring_clk`` is low). Table 7 gives the chains as the scan trace
found them in the routed netlists of top-r12 and slice-r12 (hand-offs
handoff-h2 and handoff-h3).

.. table:: Table 7. Scan chains

   ==========================  ====================  ======  ========  ======================  ===================
   top ports                   registers             length  polarity  clocks in shift order   lockup latch
   ==========================  ====================  ======  ========  ======================  ===================
   ``scan_in[2k]``,            ``u_slice<k>``,       4,208   true      ``ring_clk`` 74,        ``scan_lockup_0``
   ``scan_out[2k]``            chain 0                                 ``core_clk`` 4,134      in the slice
   ``scan_in[2k+1]``,          ``u_slice<k>``,       4,209   inverted  ``core_clk`` 4,209      none
   ``scan_out[2k+1]``          chain 1
   ``scan_in[16]``,            top, chain 0          2,980   true      ``ring_clk`` 86,        ``scan_lockup_16``
   ``scan_out[16]``                                                    ``core_clk`` 2,894
   ``scan_in[17]``,            top, chain 1          2,981   inverted  ``core_clk`` 2,981      none
   ``scan_out[17]``
   ==========================  ====================  ======  ========  ======================  ===================

Slice k is 0 to 7. Polarity is that of the bit at ``scan_out`` against the
bit shifted in. The even ``scan_in`` ports belong to ``ring_clk`` and the
odd ones to ``core_clk``. The longest chain takes 4,209 shift cycles, or
42.09 us at 10 ns. The stages of every synchronizer stay together and in
order, and no chain ends on a first stage. The top's three reset
synchronizers are not on a chain.

5.2 Shift timing
----------------

In shift mode the tester has half the 10 ns period outside the block at
every port, scan ports included (section 6). ``scan_en`` is held by case
analysis in both modes, so its own switching is not timed. It reaches its
SE and test-enable pins through trees of buffers and inverters that repair
builds (8,422 pins and 371 cells in a slice, run slice-r9). It must
therefore change only while both clocks are stopped, at least one shift
period (10 ns) before either clock rises again. Capture, with ``scan_en`` low between
shifts, has not been simulated.

6 Port budgets
==============

The port delays of the hand-off SDC count from the mean clock arrival at
the block's registers, which the sign-off helper picks as one register's
clock pin on the routed tree, and the SDC names that register. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. Table 8 gives the
time that each port leaves outside the block. The two resets are
asynchronous and bounded as section 4.3 gives.

.. table:: Table 8. Top port budgets outside the block (ps)

   =============================================  ========  =====  =========  =========
   ports                                          clock     mode   input      output
   =============================================  ========  =====  =========  =========
   ``hp<p>_*``                                    core      func   445        445
   ``ring_in_*``, ``ring_in_ready``,              ring      func   5,000      5,000
   ``ring_out_*``
   ``scan_in``, ``scan_out``                      -         func   false      false
   every port                                     both      shift  5,000      5,000
   =============================================  ========  =====  =========  =========

The home agent takes up to 445 ps of each ``core_clk`` cycle on its side of
a host-port pin, from its register's clock edge to the pin for an input and
from the pin to its register's setup for an output. The ring crosses the
chip, so half of its period is left outside. In functional mode the scan
ports are false paths, because the chains carry data only in shift mode.

The slice's own budgets matter only to a flow that times the slices as
separate macros. They were derived from flat timing of run top-r5 and stand
in the slice's SDC. Table 8a gives them.

.. table:: Table 8a. Slice port budgets outside the slice (ps)

   ==========================================  ======  =====  =========  =========
   ports                                       clock   mode   input      output
   ==========================================  ======  =====  =========  =========
   request, response, snoop and completion     core    func   611        700
   channels, ``core_rst_n``, ``scan_in[1]``,
   ``scan_out``
   ``slice_id``                                core    func   10
   ``ring_rst_n``, ``ring_in_*``,              ring    func   5,500      4,500
   ``ring_out_*``, ``ring_rst_out_n``,
   ``scan_in[0]``
   ``scan_in``, ``scan_out``                   both    shift  6,000      6,000
   every other port                            both    shift  5,000      5,000
   ==========================================  ======  =====  =========  =========

The top's flow times the slices' ``core_clk`` arcs at their budget shares
while it places and repairs it, and flat timing of run signoff-m8 holds every
budget of Table 8a in both orientations of the slice: the top takes at most
492.3 ps of the 611 ps of the inputs and 596.8 ps of the 700 ps of the
outputs.

7 Hand-off
==========

7.1 Files
---------

``make handoff`` lays out both levels and writes the files of Table 9 into
``build/handoff/qsf_slice/`` and ``build/handoff/qsf_top/``, each folder with
a ``SHA256SUMS`` of its files. ``make handoff-files`` writes the same files
from the routed layouts as they stand, without laying them out again. The
Run column gives the layout runs of the last hand-off built (handoff-h3),
with the sign-off run of the same layout. None of the files is committed.

.. table:: Table 9. Hand-off files

   ================================  ===========================================  ===================  ====================
   file                              contents                                     target               run
   ================================  ===========================================  ===================  ====================
   ``qsf_top.v``                     routed netlist with the scan chains,         route-top            top-r12 (top-s6)
                                     fillers left out; the slices are
                                     instances of ``qsf_slice``, linked by name
   ``qsf_top.gds``                   routed layout merged with the cells and      gds-top              top-r12 (top-s6)
                                     eight copies of ``qsf_slice.gds``
   ``qsf_top.lef``                   abstract, written at SS                      abstract-top         top-r12
   ``qsf_top_ss.lib``, ``_tt``,      timing model of each corner                  abstract-top         top-r12
   ``_ff``
   ``qsf_top_ss.spef``, ``_tt``,     parasitics of the top's nets, ending at      route-top            top-r12
   ``_ff``                           the slice pins
   ``qsf_top_func.sdc``,             constraints of each mode as the timer        handoff-files-top    top-r12
   ``qsf_top_shift.sdc``             holds them on the routed top
   ``qsf_top.pins``                  frozen pin order, from ``pins/``             handoff-files-top    -
   ``qsf_top_latency.txt``,          farthest-slice latency of the netlists       latency-netlist      top-r12, slice-r12
   ``qsf_top_latency.log``           and the testbench's log
   ``qsf_top_scan_chains.txt``       chains traced in the netlists                handoff-files-top    top-r12, slice-r12
   ``qsf_slice.v``                   routed slice netlist, module ``qsf_slice``   route-slice          slice-r12 (slice-s8)
   ``qsf_slice.gds``                 routed slice layout                          gds-slice            slice-r12 (slice-s8)
   ``qsf_slice.lef``                 abstract, written at SS                      abstract-slice       slice-r12
   ``qsf_slice_ss.lib``, ``_tt``,    timing model of each corner                  abstract-slice       slice-r12
   ``_ff``
   ``qsf_slice_ss.spef``, ``_tt``,   parasitics of the slice                      route-slice          slice-r12
   ``_ff``
   ``qsf_slice_func.sdc``,           constraints of each mode as the timer        handoff-files-slice  slice-r12
   ``qsf_slice_shift.sdc``           holds them on the routed slice
   ``qsf_slice.pins``                frozen pin order, from ``pins/``             handoff-files-slice  -
   ================================  ===========================================  ===================  ====================

The corners are SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C)
for hold, and TT. The kit has one set of extraction rules, so the three
SPEF files of a level hold one extraction under three names. The top's
netlist and the slice's netlist together make the whole block, and the
latency run and the scan trace read exactly these two files.

The hand-off SDC files are written by the timer from the committed
constraints on the routed block, so they need none of the project's
helpers. Each is read back in a session of its own, and the hand-off stops
unless it gives the same worst setup and hold slack as the committed file
(+21.26 and +22.78 ps for the slice in functional mode on slice-r12, and
+67.00 and +34.38 ps for the top on top-r12, handoff-h2 and handoff-h3). The
scan trace and the latency run also read the committed RTL and testbench,
so they refuse netlists of an older RTL than the checkout's.

7.2 Views
---------

Each Liberty model is written in a session that has only its own corner
loaded, since a fast model written beside the slow views took their
clock-to-output. The models are written from the functional constraints
without the input driving cell, which the model writer would add to every
arc, so the chip's own drivers apply. The model writer also leaves out
exceptions given with ``-through`` or ``-to``, so the models keep the arcs to
``scan_out`` that functional mode declares false, and chip timing must set
that false path itself, as ``qsf_top_func.sdc`` does. Each model's
``area`` is the area of the cells and SRAMs (114,529 um2 for the block on
top-r12),
not of the outline, so the footprint is the LEF ``SIZE``.

``make check-top-views`` and ``make check-slice-views`` hold the views of a
level to its routed netlist with ``scripts/check_views.py``. The abstract
must have the frozen outline, a pin for each port with the netlist's
direction, every signal pin on one edge and one layer in the order of the
pin file, and power and ground pins. Each model must have a pin for each
port, and every clock-to-output arc of FF and TT must be faster than the
same arc at SS. Every model must carry the clock tree delay of both clocks,
less at FF and TT than at SS. ``make check-slice-views-cases`` requires the
check to refuse six damaged copies of the slice's views
(``tests/cases/sliceviews_*.sed``) each for its own reason, and ``make
check-top-views-cases`` five of the top's. Both hand-off targets stop when a
check fails.

8 Rules for the home agent
==========================

The filter's correctness depends on the following rules at the home agent.

1. The agent accepts snoops on ``hp<p>_snp`` without waiting for the filter
   to accept requests or for any response, so that a full victim buffer can
   always drain.
2. A snoop can overtake the response that granted its line to the same host,
   because the response and the snoop travel on separate channels. The
   agent completes the snoop at once and voids every grant of that line to
   that host that it has not yet passed to the host, including a grant that
   it holds while it collects its own invalidations. It sends a voided
   request again and still invalidates the sharers that the voided response
   reported (section 5.1 of the interface specification).
3. The agent drops each completion of a snoop that was sent before a core
   reset of the filter, because a reused back-invalidate tag would otherwise
   match it.
4. The ring's user takes a reply byte in every cycle in which
   ``ring_out_valid`` is high, because ``ring_out`` has no ready. It sends one
   message at a time, as six bytes in consecutive transfers.
5. The agent sends a request again after ``RETRY``. A ``RETRY`` for a line
   whose insert is still walking can arrive before the response to that
   insert, even on one port.

9 Latency
=========

The farthest slices (6 and 7, the north pair) answer a lookup without
contention in 11 cycles against the limit of 12, counted from the edge that
accepts the request to the edge that accepts the response. The top
testbench measures it on the RTL and on the routed netlists of both levels
(``make latency-netlist``), and the hand-off carries the netlist run's
figure with the hashes of the netlists that it read. The netlists of
top-r12 and slice-r12 (``d4598310e3bf`` and ``c03b2801673d``) gave 11 cycles
with ``BENCH PASS`` in ``make signoff`` (runs signoff-m2 and signoff-m3) and
in the hand-offs handoff-h2 and handoff-h3. Slices 4 and 5 also take
11 cycles, and slices 0 to 3 take 9.

10 Caveats
==========

The platform's SRAM ``fakeram_256x64`` has a typical timing view only,
which the constraints use at every corner with 10% derates on its own
delays. Every figure that includes an SRAM is an estimate: the slack of
paths through the SRAMs, the arcs of the models that pass them, the power,
and the IR drop, which adds 1.5 mW to each SRAM's Liberty power.

The platform ships no layout of the SRAM, so each of the 64 SRAMs is an
empty cell in both GDS files, with only its place and name. DRC therefore
saw the SRAMs' pins and obstructions as the abstract draws them, and the
wires and vias around them, but nothing inside them. LVS compared the SRAMs
at their pins as black boxes, so their inner connections and supply are
unchecked. DRC also ran on a sample of windows: 56 of the slice's 280
(slice-s6, slice-s8) and 558 of the block's 2,788 (top-s5, top-s6). An earlier sample of the
block (top-d1, layout top-r6) found 36 M4 spacing markers beside the pins
of SRAMs 2 and 6 inside every slice, where supply vias of the slice's M5
straps stood 30 nm from the pin column. Layout slice-r12 moves the straps
off the pin columns, and its floorplan stops on any supply via nearer than
40 nm to an SRAM pin. The block's whole sign-off runs top-s4, top-s5 and top-s6 then passed DRC on
their 558 windows, which lie over the pin columns of every SRAM slot in
four to six of the eight slices.

11 Release 1.2
==============

Release 1.2 is a new layout of both levels from RTL that adds the slice
register ``EVICTIONS`` and mends three faults of the slice's walk and
response queue. The slice is laid out by the flow of release 1.0, and the
top by that flow with the repairs of section 9.10 of the physical design
document: the slices' inputs are timed at their budget share, the top's
port delays count from the clock reference of flat timing, and slews stay
10% under the limit. Pins, pin order, outlines, supply pins and obstructions
of both levels are those of release 1.0, and both abstracts are equal to
release 1.0's to the byte, so the block remains a drop-in at the chip and
the slice a drop-in at the top. The port budgets of Tables 8 and 8a and the
constraints are unchanged.

11.1 EVICTIONS
--------------

Each slice has a new register at 0x0D, given in Table 6-3 of the interface
specification. It counts the lines that the slice evicts into its victim
buffer, one for each victim whatever its sharer count, in 16 bits that
saturate at 0xFFFF. A write of any value clears it, a core reset alone
resets it, and a ring reset leaves it as it is. Reads answer ``OK``, where
release 1.0 answered ``NO_TARGET``. A clearing write and an eviction at the
same edge leave a count of 1, and a read at the edge of an eviction includes
it (rows 13 and 14 of Table 5-1 of the interface specification). Software
that reads the register of release 1.0 must treat ``NO_TARGET`` as "no
counter", since the address is otherwise unused.

11.2 What the agent sees
------------------------

Three changes of the slice show at the host ports. None changes a rule of
section 8.

* A ``RETRY`` for a line whose insert is still walking leaves at once, ahead
  of the insert's own response, as interface section 2.1 allows, unless a
  response to that line from any port (a reserved opcode's ``ERROR``, for
  example) already waits for the walk (interface section 4.4). In release
  1.0 it left after that response.
* Responses to other lines no longer wait behind a walk that waits for a
  victim-buffer entry. In release 1.0 such a walk held every later response
  of its slice, and then the slice's requests, until a completion freed an
  entry.
* A walk compares all its candidates at one counter value and skips a
  candidate that repeats one of the new line's first-level slots (interface
  section 4.3). In release 1.0 a walk across an age tick could evict a
  younger line than the rule allows, and at ``N_CAND`` above 12 a chain
  could lose the new line and keep its victim. The delivered ``N_CAND`` of 8
  had the first fault only.

11.3 Hand-off files
-------------------

``make handoff`` writes the files of Table 9 from the layouts of release
1.2, with the same names (run handoff-h4). Both abstracts (``qsf_slice.lef``
and ``qsf_top.lef``) and both pin files are equal to release 1.0's to the
byte. The netlists, GDS, Liberty views, SPEF, scan trace and latency report
are written anew, and so are the hand-off SDC files, whose port delays
count from the new clock arrivals. The scan trace gives each slice's chain
0 as 4,257 flops, now inverted, and chain 1 as 4,258 flops, now true
(Table 7 gives release 1.0's). The SDC files read back the slack that they
were written with: slice func setup +37.59 ps and hold +24.75 ps, top
func setup -19.48 ps and hold +39.57 ps. The hand-off script picks the
top's reference register before it reads the SPEF. On the layout tool's
extraction the register that it names
(``u_snoop_arbiter.gen_lane[2].entry[107]``) is clocked 809.4 ps after the
edge at SS, 21.2 ps after the mean of the top's registers (788.2 ps), so
host inputs counted from it lose about that much: the top's hand-off SDC
gives -19.48 ps at SS from ``hp1_snp_ready`` into
``u_snoop_arbiter.gen_port[1].u_output``. Sign-off picks the register on
its own extraction (``gen_ingress[2].u_queue.entry[210]``) and finds
+14.1 ps (run top-s11); an integrator who times the top by its SDC should
name that register in the port delays. The latency report gives 11 cycles.

11.4 Figures
------------

Table 11 compares figures of the two releases. Sections 1 to 10 give
release 1.0's figures, and those not in Table 11 stand for release 1.2.

.. table:: Table 11. Figures of release 1.0 and release 1.2

   ===============================  ==================  ==================
   figure                           release 1.0         release 1.2
   ===============================  ==================  ==================
   slice setup slack, func SS       +38.1 ps            +45.0 ps
   slice hold slack, func FF        +9.6 ps             +9.3 ps
   slice worst slew, SS             259.1 ps            273.0 ps
   slice power, workload            39.94 mW            40.03 mW
   slice placed cells               56,253              58,053
   slice scan chain lengths         4,208 and 4,209     4,257 and 4,258
   top worst slew, SS               314.5 ps            278.0 ps
   top setup slack, func SS         +67.0 ps            +14.1 ps
   top hold slack, shift FF         +12.5 ps            +14.8 ps
   top power, workload              330.71 mW           331.25 mW
   top placed cells                 37,836              41,167
   flat setup slack, func SS        +52.8 ps            +20.6 ps
   flat hold slack, FF              +9.6 ps             +9.3 ps
   farthest-slice latency           11 cycles           11 cycles
   ===============================  ==================  ==================

Release 1.0's figures are those of runs slice-s8 and top-s6 and of flat
timing on them (run signoff-m3), and release 1.2's those of runs slice-s14
and top-s11 (run signoff-m8), signed off under the release bars, and of flat
timing on them. The latency is the netlist run of ``make latency-netlist``
on the same layouts.

The top's setup slack at SS is lower than release 1.0's. Its worst paths
run from host input ports to their first registers, within the 445 ps that
Table 8 leaves the agent, and carry hold buffers. The paths into the
slices end within the slices' budget share (section 6).
