.. ============================================================================
.. top-r6.rst  Top clock tree with the fences down, and the IR drop fix
.. ============================================================================

====================================================
top-r6: clock tree with the fences down, IR drop met
====================================================

The first whole top sign-off (run top-s1) failed static IR drop at 8.35%
(VDD) and 8.55% (VSS) against the top's 2% share. This run takes the top
from its floorplan to GDS again on the slice of run slice-r10 with three
changes, one for each cause found in that run's reports.

Cause
=====

The worst cells of top-s1 were clock buffers at the spine's base beside the
slices (x = 134 and 196 um, y = 28 to 40 um). A map of the placed top showed
the spine's rows there filled to 70 to 100% of their area with clock
buffers, while the strip below them stood at 30 to 50%. The tree builder
puts no buffer inside a fence, and the whole strip is one. It built 1,412
``core_clk`` buffers with 68 mm of wire, 1,049 of them within 45 um of the
spine's base, and clocked the strip's registers from outside the strip:

.. code-block:: text

   [INFO CTS-0018]     Created 1412 clock buffers.
   [INFO CTS-0901]  Latency 427.9 - 849.6 ps, skew 421.7 ps, largest slew at a register 73.2 ps, wire 67788 um

Sign-off's segment currents (``ir/VDD.current.csv``) around the worst cell
put about 20 mV of its 58 mV in the single-cut via stacks from M2 to the
M7 straps (V2 to V7 at 2 to 6.6 mV each), and the rest in the mesh and the
rails. Each feed point was a 1.6 um square on one M9 strap, so a whole
bump's current entered the mesh at one point.

Changes
=======

.. table:: Top grid, tree and feed before and after

   ==============================  ======================  ==========================
   item                            top-r5 (top-s1)         top-r6
   ==============================  ======================  ==========================
   fences during the tree          up                      down, then up again
   core_clk buffers, wire          1,412, 68 mm            343, 10.2 mm
   largest clock slew at SS        73.2 ps                 37.6 ps
   hold buffers at the tree        2,159                   1,608
   M7 strap pitch                  10.8 um                 5.4 um
   M8, M9 mesh pitch               25.0 um                 10.8 um
   feed                            one point a bump        16 um pad a bump
   feed points, VDD and VSS        119 and 119             1,836 and 1,377
   ==============================  ======================  ==========================

``top_open_fences`` and ``top_close_fences`` (``flow/qsf_top/procs.tcl``)
take the fences down around ``clock_tree_synthesis`` and put them up again
with their members, and each new buffer then joins the fence in which it
stands. The first try left them down through repair as well, and the
repair moved fence members up to 314 um away, which legalizing then brought
back (setup -645 ps after the tree). With the fences up for repair nothing
moved. A try with the fences made non-exclusive instead still kept the
buffers out of the strip, and the strip's leaf nets then broke 60 ps of
clock slew at TT at 1,128 registers (up to 130 ps).

Results
=======

Stages 1 to 11 ran in 12 minutes on 8 threads and the GDS merge in one
more. The denser M7 straps make detailed routing slower: 35,846 violations
after the first pass against 14,019 in top-r5, and 8 of the 12 minutes,
ending clean.

.. code-block:: text

   7_clock           setup_wns  37.5 ps   hold_wns 10.2 ps
   9_global_route    setup_wns   5.5 ps   hold_wns 12.7 ps   overflow 0, tightest gcell 124%
   10_detail_route   Number of violations = 0.

A sign-off run of the routed top with ``--only slack,electrical,clocks,power,ir``
(its own ``--out``, 98 minutes) passed all but ``ir``, which failed only on
the stale pending row:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2455 s
   PASS  slack        45 of 45 items passed, 2455 s
   PASS  power        4 of 4 items passed, 2778 s
   PASS  clocks       16 of 16 items passed, 4204 s
   FAIL  ir           2 of 3 items passed, 5880 s
           fail pending/*: nothing fails under the pending row qsf_top:ir: remove the row

   drop/VDD  0.73271 % (at most 2), 5.13 mV at u_slice5 (262.884, 520.56)
   drop/VSS  0.62 % (at most 2), 4.34 mV at u_slice1 (262.884, 123.12)

The worst drop now lies at the slices' own supply pins, not in the spine.
Setup is +27.6 ps at SS and hold +5.2 ps at FF (shift, ``scan_in[16]`` into
the top's ring station), clock pin slew at most 27.2 ps at TT, and the
design draws 333.5 mW, of which 10.8 mW in the top's own cells (20.7 mW in
top-s1, most of it in the clock tree). The row ``qsf_top:ir`` left
``signoff/pending`` (commit ``8856680``).

Flat timing on this top and slice-r10 (physical design document, section
10) meets in functional mode but fails shift hold inside the slices, where
``ring_clk`` now reaches the registers 144 to 315 ps before ``core_clk``.
A trial on the branch ``top-ring-delay`` (run top-r7) delayed ``ring_clk``
at its root with nine buffers: global routing reached +52.8 ps of setup,
but flat shift hold then failed in the other direction (-44.3 ps at SS), so
it was not taken. A second trial on the same branch (run top-r8) stopped the
delay at a lead of 130 ps, five buffers: flat shift hold inside every slice
met (+25.5 ps at SS, +10.2 ps at FF), the two output uses fell to 705.1 and
707.5 ps, and sign-off's slack and electrical checks passed. It waits for a
stop with time for its whole sign-off.
