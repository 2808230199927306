.. ============================================================================
.. physical.rst  Slice floorplan, pins, grid, constraints and scan
.. ============================================================================

=================================
Queanbeyan-SF physical datasheet
=================================

The directory slice ``qsf_slice`` is a hardened partition of eight copies.
Its eight SRAMs stand in two rows along the north and south edges, its logic
fills the band between them, and every port leaves the east edge, which
faces the spine. The left slice of a pair is placed R0 and the right one MY,
so one abstract serves both. The figures of sections 1 to 7.3 come from run
slice-p10 (RTL of 49,723 synthesized cells with ``N_CAND`` = 16) and those of
sections 7.4 to 7.7 from run slice-r9 (51,797 cells), unless a section names
another run. Figures that include the SRAMs rest on their typical-only model
and are estimates.

1 Outline
=========

The outline is derived from the synthesized netlist at every run, at a
starting utilization of 53%: cell area plus SRAM area over the core. The
height over width is 1.455, that is 160 by 110 um as in the Queanbeyan-SF
architecture plan (section 6), so that four pairs stack to the planned die.
The width is then rounded up to 0.432 um (eight sites of 0.054 um, nine M5
tracks of 0.048 um) and the height to 2.16 um (eight rows of 0.27 um, 45 M4
tracks), so that a slice placed on the top's 2.16 um grid keeps every pin on
a track in either orientation. The core lies 1.08 um inside the die on every
side.

Table 1 gives the derivation from run slice-p10.

.. table:: Table 1. Outline of run slice-p10

   ==============================  ======================
   figure                          value
   ==============================  ======================
   cell area, synthesized          6,900.4 um2
   SRAM area (8 x 16.72 x 42.0)    5,617.9 um2
   core area at 53%                23,619 um2
   die (width x height)            129.600 x 187.920 um
   core                            127.440 x 185.760 um
   starting utilization            52.9%
   ==============================  ======================

The slice is larger than the planned 17,500 um2 because its RTL holds about
twice the planned 26,000 cells (section 7.3).

2 SRAM rows
===========

The SRAMs are found by their master, ``fakeram_256x64``, and take the slots
in the order of their instance names, so ``u_sram[0]`` to ``[3]`` form the
south row and ``[4]`` to ``[7]`` the north row, from the west. SRAM 2w+b
holds bank b of way w, so the two banks of ways 0 and 1 stand to the south
and those of ways 2 and 3 to the north. Each SRAM has
all its pins on one 42 um edge on M4. The two banks of a way face each other
across a channel of 8.1 um, pins inward, and the channel opens into the
logic band between the rows. Back to back, the pairs stand one site
(0.054 um) apart at least, because their M4 obstructions at 0.02 um broke
the M4 spacing of 0.024 um (run slice-r3). The south row is
flipped so that the read data pins, at the low end of the pin edge, sit at
the mouth of the channel in both rows.

Table 2 gives the orientation of each slot.

.. table:: Table 2. SRAM slots (from run slice-r3)

   ======  ======  ============  =============  ===================
   slot    row     x (um)        orientation    pin edge faces
   ======  ======  ============  =============  ===================
   0, 4    south,  1.080         R180, MY       east channel
           north
   1, 5    south,  25.920        MX, R0         west channel
           north
   2, 6    south,  42.714        R180, MY       east channel
           north
   3, 7    south,  67.554        MX, R0         west channel
           north
   ======  ======  ============  =============  ===================

The rows stand flush with the core edge, each SRAM shifted by less than
0.048 um so that its M4 pins lie on M4 tracks. The logic band between the
rows is about 102 um tall and meets the east edge, and a column of logic
about 44 um wide runs beside both rows to the east.

Keep-outs are drawn as the plan asks: a placement blockage over each SRAM
and a halo of 0.54 um, routing blockages on M1 to M3 over each SRAM, and on
M4 over all but the 0.5 um strip at its pin edge, so that no wire crosses an
SRAM below M5. Signal routing uses M2 to M5, clocks M4 and M5.

The channels carry the 278 signal wires of their two SRAMs and nothing else.
A placement blockage covers each channel, and its rows and taps are
removed, since cells placed there overflowed global routing at the mouth
(run slice-r2). The one exception is a pocket of 1.62 um at the closed end,
under a soft blockage, where the clock tree places the buffer of each
SRAM's clk pin (section 8).

3 Pins
======

The pin order is ``pins/qsf_slice.pins``, one port or bus a line, south to
north, lowest bit first, with channel groups apart. All 205 signal pins lie
on the east edge on M4, 0.384 um long, five tracks (0.24 um) apart, with
twelve tracks between groups, centred on the edge. The supply pins are the
M5 straps. A mirrored copy keeps the south to north order and the track of
every pin, since MY changes x alone.

Table 3 gives the groups in order.

.. table:: Table 3. Pin groups, south to north (run slice-p10)

   ==============================================  =====  ===================
   group                                           pins   y (um)
   ==============================================  =====  ===================
   response: valid, ready, port, data              34     67.932 to 75.852
   snoop: valid, ready, data                       58     76.668 to 90.348
   test, clocks and resets                         13     91.164 to 94.044
   ring: in valid and data, out valid and data     18     94.860 to 98.940
   completion: valid, ready, data                  20     99.756 to 104.316
   request: valid, ready, port, data               62     105.132 to 119.772
   ==============================================  =====  ===================

The down channels of the spine sit to the south, the up channels to the
north, and ``core_clk`` (93.324 um) near the middle of the edge.

4 Power grid
============

VDD and VSS run as M1 and M2 rails under every row and as M5 straps over the
whole slice, the SRAMs included. The straps are 0.12 um wide, and each net
repeats every 1.344 um, on M5 tracks, which takes 18% of M5. Over an SRAM a
macro grid joins the straps to its M4 supply pins. The straps are the
slice's supply pins, for the top's M6 straps to cross.

The straps start 0.264 um from the core's edge. The SRAMs' supply bars stop
48 nm short of the edge that carries their signal pins, and a strap that
ends over the last 0.1 um of a bar gets a via whose M4 lies under 40 nm from
the pin column (M4.S.2). At an offset of 0.504 um that happened at SRAMs 2
and 6 (run slice-r12). At 0.264 um every strap is at least 0.11 um from any
SRAM pin edge, and the floorplan stops on any such via.

The strap pitch follows from the rails. A rail of M1 and M2 in parallel has
about 28 ohm/um. At the synthesis estimate of 36 mW, taken as if all of it
came through the 17,900 um2 of the logic band, a rail carries 0.77 mA/um,
and the drop midway between straps of one net, j r p^2 / 8, is 4.9 mV
(0.7% of 0.7 V) at a pitch of 1.344 um, against the slice's share of 1.0%.
At 2.016 um it was 1.6% (run slice-p9). The SRAMs draw from the straps
directly. Sign-off's drop analysis has not been run.

5 Constraints
=============

The constraints stand in ``constraints/``, one file for each level and
mode, in ps and fF. Table 4 lists the clocks.

.. table:: Table 4. Clocks

   ==========  ======  ===========  ===========  ===================
   clock       mode    period (ps)  uncertainty  relation
   ==========  ======  ===========  ===========  ===================
   core_clk    func    1,111        30 / 8       asynchronous
   ring_clk    func    10,000       30 / 8       asynchronous
   both        shift   10,000       30 / 8       in phase
   ==========  ======  ===========  ===========  ===================

In functional mode ``scan_en`` is 0 by case analysis, and in shift 1. Every
input is driven by BUFx4_ASAP7_75t_R and every output loads 4 fF. Cells and
nets get 5% early and late derates, and the SRAM, with a typical view only,
10% on its own delays.

The two clocks are asynchronous, but a clock group would remove the bound
that every crossing must keep. So each direction gets
``set_max_delay 1111 -ignore_clock_latency`` from one clock to the other,
with ``set_false_path -hold`` on the same pair. Every such path ends at the
first stage of a ``qsf_sync`` or at data held behind a synchronized request.
At the top, ``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs into
``qsf_reset_sync`` and get the same pair from the port.

The slice's port budgets come from the top's timing. A spine station at the
next pair launches each slice input and takes each slice output in the next
cycle, with no register between (architecture plan, section 4, Table 4). Its
segment of up to 400 um costs about 360 ps at the slow corner, with 50 ps
clock to output and 200 ps of repeaters and skew, so inputs arrive 611 ps
(55%) into the cycle and outputs have 500 ps (45%) to reach the station. The
ring ports take the same shares of 10 ns. ``slice_id`` is tied at the top
and never switches, so it arrives 10 ps after the edge. Flat timing on the
routed top (section 10.3) found the top using up to 668 ps after the
outputs and 5,880 ps of the shift period at the scan ports, so since commit
``414b0bf`` the outputs get 700 ps and the scan ports 6,000 ps in shift
mode.

Table 5 gives the budgets, which the slice's sign-off configuration must
repeat as ``[[timing.port]]`` entries.

.. table:: Table 5. Slice port budgets

   ===================================================  ======  ============
   ports                                                clock   delay (ns)
   ===================================================  ======  ============
   core_rst_n, req_valid, req_data, req_port,           core    in 0.611
   rsp_ready, snp_ready, cmp_valid, cmp_data,
   scan_in[1]
   req_ready, rsp_*, snp_valid, snp_data, cmp_ready,    core    out 0.700
   scan_out
   slice_id                                             core    in 0.010
   ring_rst_n, ring_in_valid, ring_in_data, scan_in[0]  ring    in 5.500
   ring_rst_out_n, ring_out_valid, ring_out_data        ring    out 4.500
   scan_in, scan_out, shift mode                        both    6.000
   every other port, shift mode                         both    5.000
   ===================================================  ======  ============

Chain 0 of every level starts in a ring station (section 6), so the even
``scan_in`` ports of the top and ``scan_in[0]`` of the slice belong to
``ring_clk``. The top's host ports have 445 ps and its ring ports 5.0 ns.

6 Scan
======

After the floorplan every DFFHQNx1 to x3 is rebuilt as the SDFH cell of the
same drive and flavour under its own name, with SE on ``scan_en``. After
global placement the flops are stitched by location into two chains, in
stripes of 20 rows, west to east and back. Chain 0 starts at ``scan_in[0]``
in the ring station, passes to ``core_clk`` once through the lockup latch
``scan_lockup_0`` (DLLx1, open while ``ring_clk`` is low), and ends at
``scan_out[0]``. Chain 1 holds ``core_clk`` flops alone. A buffer drives each
``scan_out`` from the last flop. SDFH has only QN, so each flop inverts the
shifted data.

The stages of each synchronizer stay together and in order, and no chain
ends on a first stage. A first stage is a flop whose data comes, through up
to four levels of logic, from a flop of the other clock or from input ports
alone, and its second stage is the one flop that it feeds. The repair of the
placement buffers ``scan_en`` into a tree. Table 6 gives the chains of run
slice-p10.

.. table:: Table 6. Scan chains (run slice-p10)

   ==========================  ==========
   figure                      value
   ==========================  ==========
   flops, chain 0 / chain 1    4,169 / 4,170
   lockup latches              1, in chain 0
   first stages found          77
   ==========================  ==========

7 Layout results
================

7.1 Flow
--------

The flow runs in the layout shell as a sequence of stages, each saving a
database, a DEF and a netlist. Table 7 lists them with their make targets.
A stage is redone only when the content of its inputs changes, and the
thread count is fixed at 8.

.. table:: Table 7. Stages

   ====================  =========================================  ================
   stage                 work                                       target
   ====================  =========================================  ================
   synthesis             netlist, register record, stages           synth-slice
   1_floorplan           outline, SRAMs, pins, keep-outs, taps,     floorplan-slice
                         grid
   2_scan_swap           plain flops to scan flops
   3_global_place        timing-driven global placement
   4_scan_stitch         chains by location                         gpl-slice
   5_detail_place        port buffers, design repair, legal
                         placement
   6_place_repair        setup repair in a session of its own       place-slice
   7_clock               clock trees, setup and hold repair at SS   cts-slice
                         and FF
   8_shift_hold          hold repair under the shift constraints
   9_global_route        global routes, repair on their wires       grt-slice
   10_detail_route       detailed routes and their check
   10_eco                repair of what still fails, on the routed
                         wires, with only the touched nets routed
                         again (nothing on a clean database)
   11_final              fillers, final database, DEF, netlist      route-slice
                         and SPEF
   views                 LEF abstract, Liberty at SS, FF and TT     abstract-slice
   timing                each mode and corner on the SPEF           timing-slice
   GDS                   final DEF merged with the cell layouts     gds-slice
   hand-off              views, netlist, SPEF, SDC and GDS          handoff
   ====================  =========================================  ================

The timing at placement is at the slow corner (SS, 0.63 V), with ideal
clocks, scan flops and clock gates in place, 5% derates and 30 ps of setup
uncertainty. From the clock tree on, the stages load the slow and the fast
corner (FF, 0.77 V) together and repair both. Synthesis reads a copy of the RTL, and ``make equiv-slice``
proves the netlist of the last stage against that same copy, with
``scan_en`` held at 0 and the scan outputs left out.

7.2 Run slice-p10
-----------------

Table 8 gives the results of the placement.

.. table:: Table 8. Placed slice (run slice-p10)

   ====================================  ================
   figure                                value
   ====================================  ================
   cells placed, taps aside              58,136
   tap and end cells                     3,734
   cell area, SRAMs included             13,787 um2
   utilization (cells and SRAMs / core)  58%
   setup WNS / TNS, stage 5              -98.0 / -9,081 ps
   setup WNS / TNS, stage 6              +55.8 / 0 ps
   hold WNS, ideal clocks                +17.8 ps
   SLVT share of cells                   7.2%
   global placement overflow             0.100
   ====================================  ================

After the repair the worst ends start at the seed registers and end in the
walker's index registers, 13 levels of logic apart (+55.8 ps from
``u_regs.seed[65]`` to ``u_walker.g_engine[2].u_engine.idx[57]``). The
first clock tree (stage 7, ``clock.tcl``) left +20.8 ps of setup, at the
response queue behind ``rsp_ready``, and +18.1 ps of hold, with a
``core_clk`` latency of 316 to 335 ps. Global routing was not tried in that
run.

7.3 Cells and N_CAND
--------------------

Table 9 gives the synthesized cells of the slice for three values of
``N_CAND`` (``make cells-slice``, RTL as in run slice-p10). The placed slice
holds about 17% more cells than synthesis gives, from port buffers,
placement buffering and repair.

.. table:: Table 9. Synthesized cells by N_CAND

   ======  ========  ==========  ============
   N_CAND  cells     registers   area (um2)
   ======  ========  ==========  ============
   8       45,406    7,661       11,830
   16      49,723    8,339       12,404
   24      54,646    9,017       13,029
   ======  ========  ==========  ============

No value comes near 26,000 cells a slice. The nearest is 8.

7.4 Clock tree
--------------

Each clock gets its own tree of BUFx4 to BUFx12 cells, with a BUFx12 at the
root, at most 24 sinks a leaf buffer and 25 ps of skew, and its wires priced
on M5, where the trunks run. The SRAM clock pins sit behind their
``qsf_clock_gate`` cells and are balanced with the registers. The buffer of
each SRAM's clk pin stands in the pocket at the closed end of its channel,
next to the pin (section 2). After the tree the constraints are read again,
so that the port budgets count from the registers' mean clock arrival, and
setup and hold (10 ps margin) are repaired at SS and FF. ``scan_en`` reaches
its 8,422 SE pins, those of the flops and the clock gates, through a tree of
371 buffers and inverters that repair builds, with 56 loads at most. The
port is held by case analysis in both modes, so every design repair frees it
for its run (run slice-r7).

In shift mode both clocks come in phase, and the ``ring_clk`` tree is
shorter than the ``core_clk`` tree by some 230 ps. The ring station's data
paths into core registers end at scan flops' D pins, whose hold checks stand
in shift too, so stage ``8_shift_hold`` repairs hold under the shift
constraints (run slice-r4). Their functional bound of one ``core_clk``
period leaves room for the padding.

Table 8a gives the clock arrival at the routed slice, midway between early
and late arrival, with the largest gap to the mean of any register on a
port path and of any SRAM clk pin.

.. table:: Table 8a. Clock arrival after routing (run slice-r9)

   ======  ==========  =====  =========  ===========  ========  ========  ===========
   corner  clock       sinks  mean (ps)  range (ps)   port reg  SRAM clk  slew (ps),
                                                      gap (ps)  gap (ps)  reg / SRAM
   ======  ==========  =====  =========  ===========  ========  ========  ===========
   SS      core_clk    8,340  367.0      353.2-381.2  13.8      11.0      47.7 / 29.3
   SS      ring_clk    74     137.3      136.8-137.8  0.5       -         20.6
   FF      core_clk    8,340  194.1      184.8-202.1  9.3       7.9       26.1 / 15.7
   FF      ring_clk    74     72.6       72.1-73.2    0.6       -         11.2
   TT      core_clk    8,340  257.3      246.5-267.3  10.8      7.6       33.0 / 20.3
   TT      ring_clk    74     96.3       95.8-96.8    0.5       -         14.3
   ======  ==========  =====  =========  ===========  ========  ========  ===========

The tree holds 427 buffers on ``core_clk``, nine levels deep, and 17 on
``ring_clk``, four levels deep. The sinks are the registers, and the clock
gates are left out.

7.5 Routing
-----------

Signals route on M2 to M5 and clocks on M4 and M5, with no layer above M5.
Global routing must end with no overflow, or the stage stops. The chains'
order (run slice-r1) and the empty SRAM channels (run slice-r2) brought the
overflow from 128,018 to none. Design rules are repaired again after the
setup repair of the global route stage, so that new buffers are checked
against the routed wires too. A route is accepted only when the router's
own check of the finished wiring finds no marker, and fillers of all three
threshold flavours go in after it. The
kit's rules hold no antenna ratios, so the antenna check finds nothing to
repair. The database, DEF and netlist are written before extraction, which
drops the router's patches.

Table 8b gives the routed slice.

.. table:: Table 8b. Routed slice (run slice-r9)

   ====================================  ================
   figure                                value
   ====================================  ================
   die                                   130.464 x 190.080 um
   cell area, SRAMs included, stage 9    13,853 um2
   utilization (cells and SRAMs / core)  57%
   global route usage, M2 to M5          29.0%
   overflow                              0
   detailed wire, M2 / M3 / M4 / M5      83 / 141 / 114 / 97 mm
   vias                                  658,206
   router markers, antenna faults        0, 0
   scan chain links, chain 0 / 1         8,785 / 8,805 um
   ====================================  ================

7.6 Timing after routing
------------------------

Timing after routing reads the final database and its SPEF in one session
for each mode and corner, as the sign-off does. The kit has one set of
extraction rules, so one SPEF serves every corner. Limits on slew, load and
fanout are counted with ``scan_en`` free of its case analysis, since
sign-off holds the nets of its buffer tree to them too (run slice-r7).
Table 8c gives the result. Setup in shift mode has about 4 ns to spare and
is left out.

.. table:: Table 8c. Timing after routing (run slice-r9)

   =====  ======  ==========  ==========  ====================
   mode   corner  setup WNS   hold WNS    slew, cap, fanout
                  (ps)        (ps)        violations
   =====  ======  ==========  ==========  ====================
   func   SS      +28.1       +27.3       0
   func   FF      +247.8      +10.7       0
   func   TT      +170.8      +16.8       0
   shift  SS      -           +27.3       0
   shift  FF      -           +10.7       0
   =====  ======  ==========  ==========  ====================

Both modes have no failing end at any corner, and TNS is 0. Sign-off's own
extraction read +46.0 ps of setup at SS and +10.4 ps of hold at FF, 13.7 ps
as the largest gap of a port-path register to the mean arrival, and 31.4 ps
of clock-pin slew at TT (run slice-r9).

The budgets that flat timing derived (section 10.3) entered the slice's
constraints in commit ``414b0bf``. Synthesis reads the constraints, so the
slice was synthesized and laid out again (run slice-r10): 50,985
synthesized cells (51,789 before), 56,974 as placed, a starting utilization
of 52.2%, and 4.4% SLVT cells. Its own timing after routing gives +39.1 ps
of setup at SS and +10.2 ps of hold at FF in both modes, and its whole
sign-off (run slice-s3) +50.0 ps and +9.9 ps.

7.7 Views and hand-off
----------------------

The LEF abstract and the timing views come from the latest stage there is,
or from the stage that ``ABSTRACT_STAGE`` names. The abstract has the 205
signal pins on the east edge on M4 as placed, the M5 straps as supply pins,
and obstructions over the whole slice on M1 to M5. Each corner's Liberty is
written in a session that has only that corner loaded, since with several
loaded the fast view took the slow clock-to-output. The views are written
from the functional constraints without ``set_driving_cell`` (the SDC tests
``timing_view``), because the model writer counts the clock port's driving
cell into every arc. On a routed stage the views read its SPEF.

``make handoff`` writes the views of both routed levels into
``build/handoff/``, with their SPEF, SDC, netlists, GDS and pin files. The
integration notes list the files, and ``make check-slice-views`` holds the
slice's views to its routed netlist.

The GDS is the final DEF merged by KLayout with the cell layouts of the
three flavours, through the platform's layer map. The platform ships no
layout of ``fakeram_256x64``, so its cell is left empty, and the merge fails
if any other cell has no layout.

8 Checks
========

``make check-floorplan`` holds the placed slice and ``setup.tcl`` to this
datasheet: the outline on its grids, utilization between 52% and 61%, eight
SRAMs in their rows and orientations with their pins facing a channel, the
keep-outs over each SRAM and no cell in a halo, every signal pin on the east
edge on an M4 track in the order of the pin file, supply pins on M5, routing
and grid within M5, every flop a scan flop on one of two chains, one clock
change a chain and only through a lockup latch, synchronizer stages together,
and no chain ending on a first stage. ``scripts/slvt_share.py`` holds the
SLVT share of a netlist to 28%. ``make check-floorplan-cases`` runs both on
the damaged inputs in ``tests/cases/`` and requires each to fail.

The routing stages stop on any marker of the router's check, on any
antenna fault, and on overflow after global routing. ``make
equiv-slice EQUIV_STAGE=11_final`` proves the routed netlist against the RTL
copy of its synthesis. ``make timing-slice`` counts failing ends and limit
violations for each mode and corner.

9 Top level
===========

The top ``qsf_top`` places the eight slices as four mirrored pairs stacked
from south to north, with the spine as a column between the two slices of
each pair and a strip along the south edge for the ingress queues, the
crossbar, the completion router, the port output registers, the ring station
and the reset synchronizers. Slice 2k is the west slice of pair k, placed R0
with its port edge east, and slice 2k+1 is its mirror image (MY) on the east,
so that both port edges face the spine in the same pin order. Every size
below is derived by ``flow/qsf_top/floorplan.tcl`` from the slice's abstract
and the synthesized netlist, and is written to ``reports/outline.txt``. The
figures are those of run top-r5 (RTL of 23,272 synthesized cells, with the
return lane skids) on the routed slice's abstract and timing views.

9.1 Die
-------

The width is the two slices and the spine, with a margin of 2.16 um on each
side. The height is the strip, four slices and three channels of 8.64 um,
the widest multiple of the 2.16 um grid within the 10 um limit, with a
margin of 2.16 um to the north. The core lies 1.08 um inside the die.

Table 10 gives the derivation.

.. table:: Table 10. Die of run top-r5

   ==========================================  ======================
   part                                        um
   ==========================================  ======================
   slice outline (abstract, frozen)            130.464 x 190.080
   margins, slices and spine                   2 x 2.16 + 2 x 130.464
                                               + 65.232
   width                                       330.480
   south strip                                 28.08
   four slices                                 4 x 190.08
   three channels between pairs                3 x 8.64
   north margin                                2.16
   height                                      816.480
   ==========================================  ======================

The pairs stand at y = 28.08, 226.80, 425.52 and 624.24 um.

9.2 Spine
---------

A slice pin counts as a spine wire when its net leaves the pair for the
strip or a station, so clocks, tied pins and the ring hops from slice to
slice are left out. The eight slices have 1,460 such wires, all of which pass
the spine's base. The spine's vertical layers M3, M5 and M7 give 27.8, 20.8
and 15.6 tracks per um (64.2 in all). The wires get 35% of them, and the
rest is left to the M7 straps, the pin access of the stations, the return
fence and the repeaters, and the breakouts to each pair's pins, so the spine
needs 1,460 / (0.35 x 64.2) = 64.94 um, rounded up to 65.232 um on the
0.432 um grid. At half the tracks (45.792 um) detailed routing did not
converge around the return fence (run top-r1).

9.3 South strip and fences
--------------------------

The strip is set by the wires of the west ports or by its cells, whichever
needs more. Ports 0 and 1 carry 340 wires east to the spine base on M4 and
M6 (36.4 tracks per um), which at half the tracks needs 18.65 um. The strip's
cells (1,672 um2 after the scan swap, estimated) fill 20% of a strip
25.46 um tall. With the core margin the larger need rounds up to 28.08 um.
At 35% (21.60 um) the strip overflowed at the spine base, where the lanes
turn from the spine towards the ports (runs top-r1 and top-r4).

Three exclusive fences hold the top's logic, filled after the scan swap from
the register names and the gates among the registers. A gate joins a fence
when registers of the fence lie in its fan-in or fan-out and the other side
is a register of the fence, a slice pin or a station register. Cells that
the repairs add join the fence in which they stand. The reset pipeline
registers and the repeaters stay free in the spine. Without the strip fence
the strip's logic drifted up the spine and left the port registers 300 um
from their pins (run top-p1).

Table 11 gives the fences.

.. table:: Table 11. Fences of run top-r5

   =======  =====================================  ================  ==========  ===========
   fence    cells                                  y (um)            cells,      area,
                                                                     stage 6     stage 6
   =======  =====================================  ================  ==========  ===========
   strip    everything else                        1.08 to 27.00     11,832      1,888 um2
   return   response and snoop return arbiters     221.40 to 273.24  11,602      1,825 um2
            with the lane skid registers,
            round-robin masks, arbiter registers
            and their gates
   station  the up and down stations of pairs 2    361.80 to 385.56  4,309       807 um2
            and 3 (``gen_far``)
   none     repeaters, reset pipeline              spine             5,469       898 um2
   =======  =====================================  ================  ==========  ===========

The station fence splits the way from the spine base to the mean pin height
of pair 3 (719.2 um) into two equal segments of about 350 um. The return
fence stands halfway between the mean pin height of pair 0 (123.0 um) and the
stations, so that no lane runs more than about 250 um into it. Each lane's
ready now comes from a register in its skid, so no path runs from one slice
through the arbiters to another. In a fence at the spine base the lanes of
pair 1 missed setup by 138.6 ps and the base overflowed (run top-r3). Both
spine fences are sized for 45% density across the spine's rows.

9.4 Rows, grid and keep-outs
----------------------------

Slices stand on a 2.16 um grid in y (eight rows and 45 M4 tracks), so their
M4 pins lie on the top's tracks in both orientations, and on a 0.432 um grid
in x (eight sites, nine M5 tracks). Rows exist in the strip, across the full
core width, and in the spine alone above it, 1.08 um clear of each slice. A
hard placement blockage covers each slice with its 1.08 um halo and the
margins and channels beside the spine, which are plain routing. Signals and
clocks route on M2 to M7, and M8 and M9 carry power alone.

9.5 Pins
--------

All 740 pins leave the south edge on M5 in the order of
``pins/qsf_top.pins``, west to east, four M5 tracks (0.192 um) apart with
twelve tracks between groups, centred on the spine. Host port 0 is at the
west end, and each port's request, response, snoop and completion channels
are grouped in that order. Between ports 1 and 2, at the foot of the spine,
stand the ring ports, the clocks and resets (``core_clk`` at x = 163.500 um)
and the scan ports. The ring leaves the south edge too, because the top's
ring station sits in the strip and the ring's 5 ns outside budget lets it
reach any edge, so the other three edges stay free of pins.

Table 12 gives the span of the groups.

.. table:: Table 12. Pin groups, west to east (run top-r5)

   =========================================  =====  ===================
   group                                      pins   x (um)
   =========================================  =====  ===================
   host ports 0 and 1                         340    89.004 to 158.124
   ring, clocks, resets and scan              60     158.892 to 171.372
   host ports 2 and 3                         340    172.140 to 241.260
   =========================================  =====  ===================

9.6 Power grid
--------------

Table 13 lists the top's grid. The M9 straps are the top's supply pins.

.. table:: Table 13. Top power grid

   ======  ====================  =========  ==================  =================================
   layer   where                 width      pitch of each net   joined to
   ======  ====================  =========  ==================  =================================
   M1, M2  rows of strip, spine  0.018 um   every row           M7 by via stacks
   M6      over each slice       0.288 um   4.32 um             slice's M5 pins, M7
   M7      whole die             0.544 um   5.4 um              M8
   M8, M9  whole die (mesh)      1.6 um     10.8 um             each other
   ======  ====================  =========  ==================  =================================

The cuts between M6 and M7 (also in the stacks from M2) stand 0.078 um
apart and those between M8 and M9 0.114 um, wider than the grid generator's
own arrays, which break the kit's via spacing rules.

A hand estimate sizes the grid (est.). Each slice draws about 60 mW (36 mW of
logic by its synthesis estimate and 8 x 3.0 mW of SRAMs), so the die draws
about 490 mW, or 1.9 W/mm2, and 0.70 A at 0.7 V. With a feed point every
50 um for each rail, each point carries 6.7 mA. Taking 0.4 ohm per square on
M6 to M9, as the platform's wire values give for M6 and M7, the drop is
about 2.6 mV along the M8 and M9 mesh, 1.7 mV along the M7 straps between M8
crossings and 0.3 mV along the M6 straps over a slice, about 4.6 mV in all
(0.7%) against the top's share of 2.0%. It leaves out the rails and the via
stacks from M2 to M7, through which the strip's and the spine's cells draw.

The package's bumps feed each rail on a 50 um pitch, the VDD and VSS bumps
alternating 25 um apart along each column. Each bump sits on a 16 um pad
that joins every M9 strap of its net under it. ``make power-sources``
(``scripts/power_sources.py``) writes the pads as feed points along those
straps into the top's sign-off configuration.

The first grid had M7 straps at 10.8 um and the M8 and M9 mesh at 25 um, and
was fed at one point a bump. Sign-off's drop analysis on that routed top
(run top-s1) read 8.35% on VDD and 8.55% on VSS. The worst cells were clock
buffers that the tree builder had packed into the spine's rows at its base
(y = 38 um) beside the slices, up to the full area of the rows, because the
fences kept them out of the strip (section 9.9). Their current came up the
single-cut stacks from M2 to M7 at the M7 straps, where sign-off's segment
currents put about 20 mV of the drop, and each feed point crowded a whole
bump's current into one point of a 1.6 um strap. The hand estimate above
had left out both. Three changes followed, each for one of those
causes: the tree is built with the fences down, the M7 straps stand at
5.4 um so that twice as many stacks feed the rails, and the mesh is at
10.8 um with each bump on its pad. M8 and M9 carry no signal wire, so the
denser mesh costs no routing. With all three (run top-r6) sign-off reads
0.73% on VDD (5.1 mV).

9.7 Constraints
---------------

``constraints/qsf_top.sdc`` and ``qsf_top_shift.sdc`` follow section 5. In
functional mode ``scan_in`` and ``scan_out`` are false paths, because the
chains run from the south edge to the far pairs and carry data only in shift
mode, where every port has half of the 10 ns period. Only the crossing from
``ring_clk`` to ``core_clk`` has a bound at this level, because no top path
runs the other way: the top's ring station sees the core reset through its
own synchronizer. Before the top's clock
tree is built, the timer takes each slice view's clock tree paths as a
negative latency on the slice's clock pin, so the top's registers and those
inside the slices see one ideal edge. No latency is added by the flow, which
would count the insertion twice (run top-p7).

9.8 Stages and placement
------------------------

The top flow runs as a sequence of stages like the slice's, each saving a
database, a DEF and a netlist. Table 14 lists them with their make targets.
The slice's scan swap serves the top unchanged. The top's own flops form two
chains by location, ``scan_in[16]`` to ``scan_out[16]`` (2,977 flops,
starting in the ring station and passing to ``core_clk`` once through a
lockup latch) and ``scan_in[17]`` to ``scan_out[17]`` (2,978 flops). The
slices' chains pass through their own scan pins. Every top stage sources
the layout tool's own settings from ``tools/`` through ``FLOW_HOOK``, which
turn off the repair's buffering against crosstalk. That buffering added
about 15,000 buffers on nets into and over the slices (run top-p11) and no
limit asks for it.

.. table:: Table 14. Top stages

   ====================  =========================================  ================
   stage                 work                                       target
   ====================  =========================================  ================
   synthesis             netlist with the slice as a black box      synth-top
   1_floorplan           die, slices, rows, keep-outs, fences,      floorplan-top
                         pins, taps, grid
   2_scan_swap           plain flops to scan flops
   3_global_place        fences filled, timing-driven placement
   4_scan_stitch         the top's two chains by location           gpl-top
   5_detail_place        port buffers, design repair, legal
                         placement
   6_place_repair        setup repair in a session of its own       place-top
   7_clock               clock trees, setup and hold repair         cts-top
   8_shift_hold          hold repair in shift mode
   9_global_route        global routes, repair on their wires       grt-top
   10_detail_route       detailed routing on M2 to M7
   11_final              fillers, database, netlist, parasitics     route-top
   GDS                   merge with the cells and the slice's GDS   gds-top
   ====================  =========================================  ================

Timing at placement is at the slow corner with the slice's SS view, ideal
clocks, 5% derates and 30 ps of setup uncertainty. Table 15 gives the
results of run top-r5.

.. table:: Table 15. Placed top (run top-r5)

   ======================================  ====================
   figure                                  value
   ======================================  ====================
   top cells placed, stage 6, taps aside   33,212
   top cell area, stage 6                  5,418 um2
   tap and end cells                       9,590
   global placement overflow               0.0985
   setup WNS / TNS, stage 5                -153.0 / -31,885 ps
   setup WNS / TNS, stage 6                +78.5 / 0 ps
   hold WNS, ideal clocks                  +49.4 ps
   ======================================  ====================

The worst ends at stage 6 run from an ingress queue's read index through
the request crossbar's lane select (17 stages, +78.5 ps).

9.9 Clock tree, routing and final timing
----------------------------------------

The clock tree (``flow/qsf_top/clock.tcl``) is built from the ``core_clk``
pin with the slices' insertion read from their views. The tree builder puts
no buffer inside a fence, so the fences of section 9.3 come down while the
tree is built, and go up again before repair with each new buffer in the
fence in which it stands. With the fences up (run top-r5), the builder made
1,412 buffers and 68 mm of ``core_clk`` wire, filled the spine's rows
beside the slices at the spine's base to their full area with them, and
clocked the strip's registers from outside the strip. Sign-off found the
supply's largest drop under those buffers (run top-s1). With the fences down
(run top-r6), the tree has 343 buffers and 10.2 mm of wire, and the largest
slew at a register is 37.6 ps at SS. Table 16 gives the clock arrival at the
top's registers and inside the slices (pin arrival plus the view's
insertion) after the tree.

.. table:: Table 16. core_clk arrival, run top-r6, stage 7

   =====  ===========================  =================  ================
   scene  top registers, mean           top registers,     inside the
          (ps)                          range (ps)         slices (ps)
   =====  ===========================  =================  ================
   SS     805.4                        797.3 to 808.6     770.5 to 782.0
   FF     463.2                        456.4 to 469.9     446.5 to 457.9
   =====  ===========================  =================  ================

After the tree and repair at SS and FF, setup has +37.5 ps and hold
+10.2 ps, with 1,608 hold buffers. Global routing on M2 to M7 used 12.3% of
the tracks with no gcell edge short, the tightest gcell at 124% of what
detailed routing can fill, and its repair left +5.5 ps of setup and
+12.7 ps of hold. On the routed wires the slices' registers see the clock
75 to 140 ps ahead of the top's (847 to 914 ps against a mean of 987 ps at
SS), which the paths out of the slices pay for. Detailed routing ended with
no violation in 8 minutes on 8 threads. Its first pass left 35,846
violations, against 14,019 and 2 minutes in all for top-r5, because the via
stacks under the denser M7 straps of section 9.6 block more of M3 to M6 in
the spine.
``runs/qsf_top_routed.png`` shows the routed top without its fillers.

9.10 What the flow does for flat timing
---------------------------------------

Flat timing finds faults that the top's own timing does not see, because
there the slices are views. The flow handles each of them as follows.

* ``ring_clk`` must lead ``core_clk`` inside the slices by about 20 to
  140 ps at FF, for shift hold of the crossings inside them. Buffers at the
  ring tree's root delay it until the estimated lead at SS is at most
  150 ps, which after routing leaves about 30 to 70 ps at FF.
* The core reset pipe's stages, and the gates that only they drive, move up
  the spine a third of the way each, since global placement packed them at
  the base and the far pair's reset missed its 611 ps input budget.
* While the top is placed and repaired, each slice arc in ``core_clk`` is
  timed at the slice's whole share of the cycle where the Liberty asks
  less: a clock-to-output arc at the SS insertion plus 381 ps, and an input's
  setup check at 470 ps less that insertion. With the views of slice-r13
  these are 709.0 ps and 142.0 ps. The top's part then stays within the
  700 ps output and 611 ps input budgets. The ring ports keep their
  Liberty arcs, since their paths run from slice to slice and timing both
  ends at their shares would count each slice's part twice.
* The top's port delays count from the register nearest the mean clock
  arrival. In the top's own timing that mean is over the top's registers;
  in flat timing the slices' registers join it, and the top's tree clocks
  its own registers later than those. The flat mean lies between the
  top's mean and the slices' inside mean (each clock pin's arrival plus the
  view's insertion). From the tree on, each stage moves an input's minimum
  and an output's maximum delay by the gap from the reference register's
  arrival to the earlier of the two means, and an input's maximum and an
  output's minimum to the later, by the worst scene. Hold and setup repair
  at the ports then hold against the flat reference too.
* ``repair_design`` keeps 25% of slew at global routing and 15% of
  capacitance. Sign-off read the top's slews up to 18% higher than the
  flow's own timer (run top-s9), so the ECO stage holds every slew to
  240 ps by that timer, to keep 288 ps, 10% under the limit, at sign-off.

Stage ``10_eco`` runs between detailed routing and the final stage at both
levels. It times the routed block in both modes at SS and FF, repairs slew,
capacitance, setup and hold only where a check fails, and routes again only
the nets it touched (run eco-e1). At the top, each extraction and each
reading of the constraints is followed by a new reading of both modes'
constraints on the extracted wires, the port delay move above and the
240 ps slew bar. Setup repair there changes a few cells at a time and moves
none (``tools/top_eco.tcl``), since a round that buffered freely left
detailed routing with 4,261 violations (first trial of run top-r14). Hold starts a repair below 12 ps and is
repaired to 15 ps, because sign-off read the shift-mode hold from
``scan_in[17]`` 8.1 ps worse than the stage's own timer (run top-s4, +1.8 ps
against -6.3 ps). The slice keeps a trigger of 0 ps.

9.11 Checks
-----------

``make check-top-floorplan`` holds the placed top to this section with
``scripts/check_top_floorplan.py``: eight slices, each pair level with slice
2k west (R0) and 2k+1 east (MY), every slice on the 2.16 um grid in y and on
the site grid in x, the channels between pairs over 0 and at most 10 um, the
pairs stacked in one column, no cell over a slice or its halo, signal and
clock routing within M7, and every signal pin on the south edge on M5 in the
order of the pin file. ``make check-top-floorplan-cases`` requires it to
refuse each damaged input in ``tests/cases/topfloor_*``: a channel of
12.96 um, an east slice left R0, a pair off the grid, ports 0 and 1 swapped in
the pin file, and signal routing up to M9.

The early sign-off check passed the constraints, exceptions and taps of the
placed top of run top-p9 with the slice's abstract and views and the shift
mode declared, which the top's sign-off configuration does not yet do.

10 Flat timing
==============

Flat timing times the top and its eight slices as one netlist on the
extracted parasitics of both levels, so that every path across a slice pin
is timed through the wires and clock trees on both sides of it. The same
runs measure how much of each cycle the top takes at the slice pins, which
section 5 could only estimate.

10.1 Method
-----------

``flow/flat/flat_timing.tcl`` reads the top's routed netlist and the routed
slice netlist as the module of all eight copies, and links them with the
hierarchy kept, because the slice's SPEF is read under each copy
(``read_spef -path u_sliceN``) and names the slice's own ports. The top's
SPEF ends at the slice pins and each copy's begins there, so the two parts
of a net that crosses a pin are joined. Both netlists are those that the
levels' sign-off runs read (``build/signoff/NAME/layout/final.v``), and each
corner's SPEF is the one that sign-off extracted for it
(``parasitics/SS.spef`` and ``FF.spef``). ``FLAT_FROM=flow`` takes the
flow's ``11_final`` files instead, one SPEF for both corners, for work
between sign-off runs.

Each mode is timed at SS and at FF in a session of its own, as at sign-off.
The session reads the mode's committed SDC, propagates the clocks, and times
with on-chip variation, clock reconvergence pessimism removed, and recovery,
removal and clock gating checks on. The derates and the uncertainty are
those of the SDC, as sign-off reads them, and nothing is added: 5% early
and late on cells and nets, 10% on the SRAM's own delays, and 30 ps of
setup and 8 ps of hold uncertainty on both clocks. The SPEF is read after
the SDC, because the SDC asks for clock arrivals for its port budgets.

Two things differ from the top's sign-off, where the slices are macros.
The top's SDC bounds only its own crossing, from the ring reset's release
delay into the slices' core reset hold, but the slices' own crossings are
visible here. In functional mode the script therefore sets the slice's bound
again on the endpoints inside the slices (1,111 ps without clock latency,
and no hold check), while top paths keep the top's constraints. And
``at_mean_arrival`` averages every register of the flat netlist, those of
the slices included, before the SPEF is read, so the top's port delays
count from a clock about 60 ps earlier at SS and 30 ps earlier at FF than
the mean of the top's own registers (run top-r6).

A session fails (exit 1) on negative setup, hold, recovery, removal or
gating slack, on a pulse width violation, and on any driver with a load
but no parasitics. Drivers without a load, 6,024 unused carry outputs of
full adders and dangling buffers in the slices, are counted apart. With four
threads a session takes under a minute and about 4.2 GB for 524,533 cells,
fillers and taps included.

``make flat-timing`` runs the four sessions and the budget tables into
``build/flat/``. For each mode and corner it writes a summary
(``reports/func_ss.txt``), the 20 worst ends and the worst paths of each
group (``func_ss_paths.txt``), the times at every slice pin
(``func_ss_ports.tsv``) and the mean clock arrival of each slice and of the
top (``func_ss_clocks.tsv``). ``budgets.txt`` holds the tables of this
section. A port's budget is read against its own clock only, so a path that
crosses into a synchronizer of the other clock sets no time at a port. The
target stops when a netlist, the top's DEF or a SPEF is missing.
``FLAT_STAGE=9_global_route`` is a development switch only, which times the
top's netlist of that stage on wires estimated from its global routes.

10.2 Results
------------

The run timed the routed top of run top-r6 (commit ``9abc1db``, RTL
unchanged since ``624cde8``), whose clock tree is built with the fences
down (section 9.9), and the routed slice of run slice-r10 (commit
``414b0bf``), on which run slice-s3 ran the whole sign-off. Table 17 gives
the result. Functional mode meets at both corners, shift mode fails hold,
and every loaded net of both levels is annotated.

.. table:: Table 17. Flat timing of the routed top and slices (runs top-r6 and slice-r10)

   =====  ======  =========  =========  ========  =========  ==========
   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS   failing
                  (ps)       (ps)       (ps)      (ps)       ends
   =====  ======  =========  =========  ========  =========  ==========
   func   SS      +39.1      0          +25.5     0          0
   func   FF      +372.7     0          +7.6      0          0
   shift  SS      +3,824.5   0          -4.6      -6.0       2
   shift  FF      +4,348.4   0          -46.7     -5,971.8   283
   =====  ======  =========  =========  ========  =========  ==========

In functional mode the worst setup end lies inside every copy alike, from
``u_bank_read.walk_valid[3]`` to walker engine 3 (+39.1 ps, the slice's own
figure). The worst hold end is the host input ``hp1_cmp_data[7]`` into the
top's completion input at FF. No pulse width check fails.

The failing shift ends are hold checks between the two clocks, which shift
mode times as one domain (Table 4). At FF, 281 of the 283 lie inside the
slices, 26 to 38 in each copy, on the D pins of ``core_clk`` scan flops that
take data from the ``ring_clk`` registers of the slice's ring station. Most
run from ``u_ring.message`` into ``u_ring.acc_wdata``, ``acc_addr`` and
``acc_write`` (275 ends), and six from ``u_ring.request`` into the first
stage of ``u_request_sync``. The worst is in ``u_slice2`` (-46.7 ps), which
also holds both failing ends at SS. Table 17a gives the mean late arrival of
both clocks at the slices' registers, and the lead of ``ring_clk`` slice by
slice. On top-r6 ``ring_clk`` reaches the slices' registers 144 to 315 ps
ahead of ``core_clk``, where on top-r5 it led by about 125 ps at SS.

.. table:: Table 17a. Mean late clock arrival at the slices' registers (ps)

   ======  ======  ==============  ==============  ================
   run     corner  core_clk        ring_clk        ring_clk ahead,
                                                   by slice
   ======  ======  ==============  ==============  ================
   top-r6  SS      797.0 to 837.1  512.5 to 545.2  272.8 to 314.6
   top-r6  FF      455.0 to 485.8  289.5 to 316.1  143.5 to 184.4
   top-r7  SS      794.2 to 835.9  821.2 to 846.4  -34.1 to 8.2
   top-r7  FF      452.4 to 483.9  450.1 to 471.6  -17.5 to 24.3
   ======  ======  ==============  ==============  ================

The D pins of these flops are not sampled while ``scan_en`` is high,
because a scan flop then takes SI, so the failures stand for the capture
cycle of a test and not for shifting. The chain links inside the slices
meet hold, and so does every lockup latch (+30.9 ps or more at FF).
At FF two ends of the top fail as well, both behind a top input port whose
delay counts from the flat mean of section 10.1: the first flop behind
``scan_in[17]`` (``gen_ingress[0].u_queue.entry[10]``, -8.3 ps) and the
release of ``core_rst_n`` at the top's reset synchronizer (removal at
``u_core_reset_sync.meta``, -1.0 ps). Shift hold is an open miss of this
layout, not a pass.

A trial layout (run top-r7, not taken) delayed ``ring_clk`` at its root
with nine buffers, until on the clock stage's estimated wires it reached
the slices within 18 ps of ``core_clk`` at SS. On its routed wires
``ring_clk`` came up to 34 ps after ``core_clk`` instead (Table 17a), and
hold failed in the other direction, from ``core_clk`` registers
(``u_ring.core_busy``, ``u_ring.acknowledge``, ``rst_n``) into the first
stages of the ring station's ``u_acknowledge_sync`` and
``u_core_reset_sync``, with -44.3 ps at 38 ends at SS and -35.3 ps at 92
ends at FF. The lead of ``ring_clk`` differs from slice to slice by about
40 ps in both layouts, so the delay must leave ``ring_clk`` a lead that
clears both directions in every slice, not a gap near zero. A second trial (run top-r8, same branch
``top-ring-delay``) stopped the delay at a lead of 130 ps on estimated
wires (five buffers). On its routed wires shift hold inside every slice
met with the slice's own margins (+25.5 ps at SS, +10.2 ps at FF), the top
used 705.1 and 707.5 ps after ``cmp_ready`` and ``snp_data``, and
sign-off's slack and electrical checks passed. Two input-port ends of the
top read -8.8 ps of hold at FF in flat timing, against the flat mean of
section 10.1. The trial was not taken in this layout, because its whole
sign-off could not be run in the same stop.

10.3 Slice port budgets
-----------------------

A slice pin has no timing node, so an input is read at the slice's cells
right behind it, and an output at the slice's cell that drives it. The few
microns of wire between that cell and the pin count to the top. The slice's
timer counts a port delay from the clock of a register at the slice's mean
arrival, late on the launching side and early on the capturing side, so
each copy's mean early and late arrival over its rising-edge registers
stands in for it. The top's use of an input is the latest (setup) or
earliest (hold) arrival at the pin after that clock. The top's use of an
output is the time from the latest moment at which the top lets the pin
switch to the capturing edge at the copy's mean arrival, less the setup
uncertainty, and for hold the time from that edge and the hold uncertainty
to the earliest moment the pin may switch. A budget holds when the top
uses no more of it than the slice's SDC gave (at most the ``-max`` delay,
and at least the ``-min`` delay).

``scripts/port_budgets.py`` reads the
budgets from the slice's SDC as the timer writes it back, takes each copy's
orientation from the top's DEF (``u_slice0``, 2, 4 and 6 R0, the others
MY), and keeps the worst copy of each orientation over both corners.

Table 18 gives the functional mode on top-r6 and slice-r10. Every setup use
is at SS and every hold use at FF.

.. table:: Table 18. Slice port budgets against flat timing, functional mode (ps)

   ==========  ======  ======  ======  ======  ========  ======  ======  ======  ======
   ports       clock   setup   worst   worst   margin    hold    least   least   margin
                       budget  R0      MY                budget  R0      MY
   ==========  ======  ======  ======  ======  ========  ======  ======  ======  ======
   req_* in    core    611     566.0   593.3   +17.7     0       112.7   106.4   +106.4
   req_* out   core    700     585.5   589.0   +111.0    0       65.9    80.2    +65.9
   rsp_* in    core    611     450.9   404.5   +160.1    0       82.8    144.1   +82.8
   rsp_* out   core    700     590.7   610.0   +90.0     0       55.8    40.0    +40.0
   snp_* in    core    611     451.4   472.1   +138.9    0       167.8   130.5   +130.5
   snp_* out   core    700     720.0   685.8   -20.0     0       51.4    43.0    +43.0
   cmp_* in    core    611     597.9   542.6   +13.1     0       118.7   117.3   +117.3
   cmp_* out   core    700     738.0   649.6   -38.0     0       99.5    122.7   +99.5
   core_rst_n  core    611     600.3   597.3   +10.7     0       114.1   115.2   +114.1
   ring in     ring    5,500   500.0   189.8   +5,000.0  0       70.6    60.7    +60.7
   ring out    ring    4,500   432.5   837.2   +3,662.8  0       42.5    124.7   +42.5
   ==========  ======  ======  ======  ======  ========  ======  ======  ======  ======

Every input budget and every hold budget holds, with 10.7 ps left on
``core_rst_n`` of ``u_slice6`` and 13.1 ps on the completion data of
``u_slice2``. Two output budgets do not hold. The top takes 738.0 ps of the
cycle after ``cmp_ready`` and 720.0 ps after ``snp_data[13]``, both in R0
copies, against 700 ps, and at most 610.0 ps after the other core outputs.
It took less on top-r5 (Table 19a). On the worst path, from
``u_slice2/cmp_ready`` into ``gen_cmp_input[3].u_input.out_data[4]``, the
top's part takes 778 ps from the pin to the register, 195 ps of it in five
hold buffers, and the capturing register sees the clock only 56 ps after
the copy's early mean, reconvergence credit included.

Timing still meets. Every slice output reaches its pin 151 to 286 ps after
the copy's late mean clock at SS, inside the 381 ps that a 700 ps budget
leaves the slice after the setup uncertainty, and the slice's own sign-off
(run slice-s3) has +137.5 ps of output setup slack against 700 ps. Setup
into the slices from the top has +190.9 ps. A budget of about 750 ps would
cover the top's 738 ps and still leave the slice 331 ps, and waits for the
next slice layout. The scan ports and ``slice_id`` are not timed in this
mode, because the top's SDC makes the scan paths false and ``slice_id`` is
tied.

In shift mode every other port has 5,000 ps for setup and 0 for hold. These
budgets hold by more than 4.1 ns, and the hold uses equal those of Table 18.
Table 19 gives the scan ports, which hold their 6,000 ps.

.. table:: Table 19. Scan port budgets against flat timing, shift mode (ps)

   ===========  ======  ======  =======  =======  =======  ======
   ports        clock   setup   worst    worst    margin   hold
                        budget  R0       MY                margin
   ===========  ======  ======  =======  =======  =======  ======
   scan_in[0]   ring    6,000   5,935.0  5,821.4  +65.0    +80.2
   scan_in[1]   core    6,000   5,702.5  5,709.8  +290.2   +55.9
   scan_out     core    6,000   5,716.1  5,661.7  +283.9   +119.2
   ===========  ======  ======  =======  =======  =======  ======

The top gives the tester half the shift period at its own scan ports too,
so the wires from the south edge to a slice come on top of the slice's
share, and ``scan_in[0]`` of ``u_slice6`` keeps 65.0 ps. Shift setup meets
by 3.8 ns.

Table 19a gives the budgets that flat timing derived on top-r5, which commit
``414b0bf`` took into the slice's SDC, with the top's worst use on top-r5
and on top-r6. Each split the cycle so that the top's worst use over both
orientations fitted outside and the slice's own worst arrival inside, with
what was left shared. The slice was laid out again on them (run slice-r10)
and signed off (run slice-s3). The output budget is short again on top-r6,
so ``make flat-timing`` fails (exit 2) on the two outputs of Table 18 as
well as on shift hold (section 10.2).

.. table:: Table 19a. Slice budgets outside the slice (ps)

   ===================  =========  =========  ==========  ========================
   ports                section 5  slice SDC  worst use,  worst use, top-r6
                                              top-r5
   ===================  =========  =========  ==========  ========================
   outputs, func        500        700        668.3       738.0 (``cmp_ready``)
   inputs, func         611        611        579.5       600.3 (``core_rst_n``)
   scan ports, shift    5,000      6,000      5,879.7     5,935.0 (``scan_in[0]``)
   ===================  =========  =========  ==========  ========================

10.4 Slack inside the slices
----------------------------

Table 20 compares the worst slack at the slices' endpoints with the slice's
own timing after routing (run slice-r10, reported as in section 7.6) and
its sign-off (run slice-s3), which record the same slice layout. Paths
within a slice start and end in the same copy, and paths into a slice start
in the top or in another copy.

.. table:: Table 20. Slack at the slices' endpoints (ps)

   =====  ======  ========  ========  ========  ========  ========  ========  ========  ========
   mode   corner  setup,    setup,    setup,    setup,    hold,     hold,     hold,     hold,
                  within    into      own       sign-off  within    into      own       sign-off
   =====  ======  ========  ========  ========  ========  ========  ========  ========  ========
   func   SS      +39.1     +190.9    +39.1     +50.0     +25.5     +174.2    +25.5     +25.9
   func   FF      +481.1    +548.3    +231.1    +236.7    +10.2     +68.1     +10.2     +9.9
   shift  SS      +4,820.1  +3,824.5  +3,697.8  +3,727.6  -4.6      +142.2    +25.5     +25.9
   shift  FF      +4,906.7  +4,348.4  +3,845.9  +3,853.0  -46.7     +68.1     +10.2     +9.9
   =====  ======  ========  ========  ========  ========  ========  ========  ========  ========

In functional mode hold inside the slices is the slice's own at both
corners, and so is setup at SS, in every copy. In shift mode hold inside
the slices fails for the reason given in section 10.2. At FF and in shift
mode the flat setup figures are larger than the slice's own, because the
slice's own worst paths there start at its input budgets, which flat timing
replaces with the top's real paths. The slice's sign-off found 10.9 ps more
setup slack at SS on its own extraction than the flow's SPEF gives, and
flat timing reads the latter.

10.5 Checks
-----------

``make flat-timing-cases`` requires the flat run to refuse five bad inputs.
A copy of the top's SDC with a ``core_clk`` period of 555 ps
(``tests/cases/flat_short_period.sdc``) must end with exit 1 and negative
setup slack (-516.9 ps at 70,614 ends in the last run, on top-r6 and
slice-r10), where the committed SDC passes. A missing slice SPEF must stop
the session before any report is written. A slice SPEF cut after its first
100 nets must be refused for its 459,072 loaded drivers without parasitics,
although its setup slack alone (+91.7 ps) would have passed. Slice budgets
of 100 ps (``tests/cases/flat_tight_budgets.sdc``) must fail the budget
table, and ``make flat-timing`` must stop on a missing routed SPEF before it
runs any session.

The budget figures are approximate in two ways. The slice's own timer
credits the clock reconvergence pessimism between a port's register and its
reference register (about 10 ps at SS), which a mean over the copy cannot
reproduce, so the output margins are conservative by that much. And the
flat SPEF is the flow's own extraction, not sign-off's. The top's own
sign-off has not been recorded for top-r6.
