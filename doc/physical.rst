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
so one abstract serves both. The figures below come from run slice-p10 (RTL
of 49,723 synthesized cells with ``N_CAND`` = 16) unless a section names
another run, and rest on the typical-only SRAM model where they include the
SRAMs.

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
logic band between the rows. Back to back, the pairs abut. The south row is
flipped so that the read data pins, at the low end of the pin edge, sit at
the mouth of the channel in both rows.

Table 2 gives the orientation of each slot.

.. table:: Table 2. SRAM slots

   ======  ======  ============  =============  ===================
   slot    row     x (um)        orientation    pin edge faces
   ======  ======  ============  =============  ===================
   0, 4    south,  1.080         R180, MY       east channel
           north
   1, 5    south,  25.920        MX, R0         west channel
           north
   2, 6    south,  42.660        R180, MY       east channel
           north
   3, 7    south,  67.500        MX, R0         west channel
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
and never switches, so it arrives 10 ps after the edge. Flat timing will
refine these.

Table 5 gives the budgets, which the slice's sign-off configuration must
repeat as ``[[timing.port]]`` entries.

.. table:: Table 5. Slice port budgets, functional mode

   ===================================================  ======  ============
   ports                                                clock   delay (ns)
   ===================================================  ======  ============
   core_rst_n, req_valid, req_data, req_port,           core    in 0.611
   rsp_ready, snp_ready, cmp_valid, cmp_data,
   scan_in[1]
   req_ready, rsp_*, snp_valid, snp_data, cmp_ready,    core    out 0.500
   scan_out
   slice_id                                             core    in 0.010
   ring_rst_n, ring_in_valid, ring_in_data, scan_in[0]  ring    in 5.500
   ring_rst_out_n, ring_out_valid, ring_out_data        ring    out 4.500
   every port, shift mode                               both    5.000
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

7 Placement results
===================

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
   7_clock               clock trees, setup and hold repair         cts-slice
   ====================  =========================================  ================

The timing at placement is at the slow corner (SS, 0.63 V), with ideal
clocks, scan flops and clock gates in place, 5% derates and 30 ps of setup
uncertainty. Synthesis reads a copy of the RTL, and ``make equiv-slice``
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
``core_clk`` latency of 316 to 335 ps. Global routing was not tried.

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
