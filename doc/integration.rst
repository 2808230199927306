.. ============================================================================
.. integration.rst  Queanbeyan-SF notes for chip integration
.. ============================================================================

===============================
Queanbeyan-SF integration notes
===============================

1 Block
=======

Queanbeyan-SF (``qsf_top``) is the snoop filter of the expander's home agent.
It is handed over as one hard block that contains eight copies of the
hardened slice ``qsf_slice``. The home agent abuts the block's south edge,
where all host-port pins leave. The ports, fields and outcomes are given in
the Queanbeyan-SF interface specification, and the design in the
Queanbeyan-SF specification. This document gives what chip integration needs
beyond them.

2 Hand-off views
================

The views of Table 2-1 are built by ``make handoff`` into
``build/handoff/qsf_slice`` and ``build/handoff/qsf_top``, each with a
``SHA256SUMS`` file. Timing through the SRAMs rests on a typical-only SRAM
model at every corner, and the Liberty views of the slice and of the block
carry that estimate.
One set of extraction rules serves every corner, so the three SPEF files of
a level are one extraction under three names.

.. table:: Table 2-1. Hand-off views, built by make handoff

   ==========  ========================================  ============================================
   view        files                                     content
   ==========  ========================================  ============================================
   GDS         ``qsf_top.gds``                           merged layout with the slices; the SRAMs
                                                         are empty cells, since the platform ships
                                                         no layout of them
               ``qsf_slice.gds``                         slice layout
   DEF         ``qsf_top.def``                           routed top with fillers
   LEF         ``qsf_top.lef``                           block abstract, written at SS
               ``qsf_slice.lef``                         slice abstract, used in R0 and MY
   Liberty     ``qsf_top_ss.lib``, ``_ff``, ``_tt``      block timing models, one session a corner
               ``qsf_slice_ss.lib``, ``_ff``, ``_tt``    slice timing models, one session a corner
   netlist     ``qsf_top.v``                             routed netlist, slices as instances
               ``qsf_slice.v``                           routed slice netlist
   SPEF        ``qsf_top_ss.spef``, ``_ff``, ``_tt``     parasitics of the top's nets
               ``qsf_slice_ss.spef``, ``_ff``, ``_tt``   parasitics of the slice
   SDC         ``qsf_top.sdc``, ``qsf_top_shift.sdc``    functional and scan shift modes
               ``qsf_slice.sdc``,                        slice modes, with the port budgets
               ``qsf_slice_shift.sdc``
   pin order   ``qsf_top.pins``, ``qsf_slice.pins``      frozen pin orders
   ==========  ========================================  ============================================

The block's abstract and timing models are written from the routed top by
``make abstract-top``. Each corner is written in a session of its own,
because a fast model written with the slow views loaded takes their
clock-to-output. The abstract is written at SS alone, since its outline and
pins are the same at every corner. It blocks every layer from M1 to M9 over
the whole block, so the chip routes no wire across it. The supply pins
``VDD`` and ``VSS`` are the block's straps on M7, M8 and M9.

The models are written from ``qsf_top.sdc`` without its input driving cell,
which the model writer would add to every arc, so the chip's own drivers
apply. The model writer also leaves out exceptions given with ``-to``, so the
models keep the arcs to ``scan_out`` that functional mode declares false.
Chip timing must set that false path itself, as ``qsf_top.sdc`` does.

``make check-top-views`` holds the views to the routed netlist. The abstract
must have the frozen die size and a pin for each signal port, and each model
must have a pin for each port. Every clock-to-output arc of the FF and TT
models must be faster than the same arc at SS, which a model written with
several corners loaded would fail.

The pin-order files ``pins/qsf_top.pins`` and ``pins/qsf_slice.pins`` are
frozen with the RTL and the outlines: the slice is 130.464 x 190.080 um and
the die 330.480 x 816.480 um. The floorplans hold the layouts to these
outlines (``frozen_outline`` and ``frozen_die`` in the flow settings), and a
later change to either needs a reason from a report, a review or a failing
test.

3 Pin order
===========

3.1 Top
-------

All host-port pins leave the south edge in the agent's order, port 0 at the
west end and port 3 at the east end. The clock, reset, ring and scan pins
sit between the groups of ports 1 and 2, below the spine base, where the
``core_clk`` trunk starts. Within a host-port group the channels follow in the
order ``req``, ``rsp``, ``snp``, ``cmp``. The bit order of each group is that
of ``pins/qsf_top.pins``, which lists the pins from west to east. The edge
holds 740 pins, and at four M5 tracks apart they take 152 um of it, from
x = 89.0 to 241.3 um.

3.2 Slice
---------

Each slice pin sits on M4 on the edge that faces the spine, in the order of
``pins/qsf_slice.pins``, which lists them from south to north. One abstract
serves both slices of a pair: the west slice is placed R0 and the east slice
MY, so the pins keep their y order and face each other across the spine.
Slices are placed on a 2.16 um grid in y, which keeps their pins on M4 tracks
and their cell rows aligned in both orientations.

4 Agent rules
=============

The filter's correctness depends on the following rules at the home agent.
The agent must keep all of them.

1. The agent accepts snoops on ``hp<p>_snp`` without waiting for the filter
   to accept requests or for any response. A full victim buffer can then
   always drain.
2. A snoop can overtake the response that granted its line to the same host,
   because the two leave on different ports. The agent completes the snoop at
   once, marks that host's allocating requests to the line that still wait
   for their response, and discards the grant of a marked request and sends
   the request again (section 5.1 of the interface specification).
3. The agent drops each completion of a snoop that was sent before a core
   reset of the filter, because a reused back-invalidate tag would otherwise
   match it.
4. The ring's user takes a reply byte in every cycle in which
   ``ring_out_valid`` is high, because ``ring_out`` has no ready. It sends one
   message at a time, as six bytes in consecutive transfers.
5. The agent sends a request again after ``RETRY``. A ``RETRY`` for a line
   whose insert is still walking can arrive before the response to that
   insert, even on one port.

5 Reset sequencing
==================

Both resets are asynchronous and independent, and either may be asserted
alone at any time. Each must be held low for at least 16 cycles of the clock
of its domain with that clock running, as section 7 of the specification
states. Table 5-1 gives what integration sees after each reset ends.

.. table:: Table 5-1. After a reset

   ================  ==========================================================
   reset             ports
   ================  ==========================================================
   ``core_rst_n``    ``hp<p>_req_ready`` rises once all slices have cleared
                     their SRAMs (256 cycles and the reset pipeline).
                     ``hp<p>_cmp_ready`` is high from the first cycle.
                     ``ring_in_ready`` is low during the reset, and a ring
                     access that meets it replies ``RESET_ABORT``.
   ``ring_rst_n``    ``ring_in_ready`` rises once the reset has passed the
                     whole ring. Host-port traffic is not affected.
   ================  ==========================================================

At power-on both resets are held low together, with both clocks running,
for at least 16 cycles of ``ring_clk`` before ``core_rst_n`` rises, so that
the ring reset has passed every station first (section 7 of the interface
specification). Integration then waits for the ready outputs rather than
counting cycles.

6 Clocks and constraints
========================

The block has two clocks and two modes. Table 6-1 gives the constraints that
the hand-off SDC holds.

.. table:: Table 6-1. Clock and port constraints

   =====================================  ============================================
   item                                   value
   =====================================  ============================================
   ``core_clk``, ``func``                 1.111 ns
   ``ring_clk``, ``func``                 10 ns, asynchronous to ``core_clk``
   both clocks, ``shift``                 10 ns, in phase, ``scan_en`` = 1
   uncertainty                            30 ps setup, 8 ps hold
   host-port input and output delay       445 ps, ``func``
   ring input and output delay            5.0 ns, ``func``
   all ports, ``shift``                   5.0 ns input and output delay
   input driver                           ``BUFx4_ASAP7_75t_R``
   output load                            4 fF
   corners                                SS, 0.63 V, 100 C (setup and hold),
                                          FF, 0.77 V, 0 C (hold)
   =====================================  ============================================

The 445 ps delays assume that the agent's port registers are clocked in phase
with ``core_clk`` at the block's pin. The block's ``core_clk`` insertion delay
is reported with the views, so that the agent's clock tree can be balanced to
it. Host-port inputs are registered at the boundary, and all outputs come
from registers. The only paths between the two clocks pass synchronizers or
the ring station's handshake, and the SDC places the clocks in separate
groups.

The scan ports carry 18 chains, two a slice and two for the top, with
``scan_in[2k]`` and ``scan_in[2k+1]`` serving slice k and ``scan_in[16]`` and
``scan_in[17]`` the top. Section 8 of the specification gives their order.

7 IR-drop share
===============

The static IR-drop limit of 3% per rail is shared between the levels: 1.0%
within each slice, from its supply pins, and 2.0% within the top, from the
points at which the chip feeds the M8 and M9 mesh. The analysis assumes
bumps on a 50 um pitch for each rail, the VDD and VSS bumps alternating
25 um apart along each column, each on a 16 um pad that joins every M9 strap
of its net under it. The chip's drop to those points is
outside the block's 3% and belongs to the chip's budget. Each SRAM is taken at
its Liberty power plus 1.5 mW.

8 Farthest-slice latency
========================

The latency limit of 12 cycles applies to slices 6 and 7, the north pair,
which are farthest from the ports. The top testbench measures it as follows.
After reset and initialization, with no other traffic, it sends ``LOOKUP``
requests that hit in slices 6 and 7, one at a time, from each host port in
turn, while its agent holds ``hp<p>_rsp_ready`` high. For each it counts
``core_clk`` rising edges from the edge that accepts the request to the edge
that accepts the response, and it prints the largest count as
``FIGURE far_slice_latency_cycles``. The bench fails when the figure exceeds
12.

The figure is taken on the RTL and on the netlists of the top and its slices.
The latency budget of the specification gives 11 cycles, with one in hand.
The measured figure is recorded in ``runs/`` with the run that produced it.
