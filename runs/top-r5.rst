.. ============================================================================
.. top-r5.rst  First routed top, and the runs that led to it
.. ============================================================================

=====================================
top-r5: first routed top, and before
=====================================

Five runs took the top from global routing to a clean detailed route. Each
ran the whole top flow from the floorplan (about 6 minutes on 8 threads to
global route, 12 to GDS) on the routed slice's views.

Crosstalk buffers off (top-g1)
==============================

In top-p11 the repair at global routing added 15,383 buffers against
crosstalk, which no limit asks for. The layout tool's own setting turns
that off for the top (``tools/top_layout.tcl``). The top's cells at global
route fell from 48,886 to 34,438, and the worst paths became the ready loops
between slices through the return arbiters:

.. code-block:: text

   slack  levels  start                    end
   -90.8       9  u_slice3/snp_data[12]    u_slice1/snp_ready
   -87.0      10  u_slice0/rsp_port[1]     u_slice3/rsp_ready

A lane's ready came from the arbiter's grant in the same cycle, so each of
these paths runs from one slice's output register through the arbiter to
another slice's input, across up to 330 um of spine.

Skid registers on the return lanes (top-r1)
===========================================

The RTL now gives each return lane a two-entry skid register whose ready is
a register (``qsf_port_xbar``, ``gen_lane``). An empty skid passes its lane
through, so the return latency stays at 11 cycles, and the top testbench
passes every run with 0.611 throughput. The ready loops left the report, and
placement reached +40.9 ps and the clock tree +1.0 ps. The return fence grew
from about 5,000 to 13,500 cells, and detailed routing did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 157735.
   [INFO DRT-0199]   Number of violations = 153283.
   Short  (M7)  60478

The M7 shorts lay in the spine around the return fence at pair 1. The run
was stopped after two passes.

Return logic in the strip (top-r2, top-r3)
==========================================

With the ready registered, the arbiters no longer had to sit near the
slices. Spread along the south strip (top-r2), each lane ran to four
arbiters, and global routing overflowed at 242% of what detailed routing can
fill at the spine base. In one fence at the spine base, 95 um wide (top-r3),
the base overflowed at 370%: every return lane of all eight slices came down
the spine beside the request lanes going up, and the lanes of pair 1 missed
setup by 138.6 ps at the clock tree (375 um of wire and 15 stages into the
arbiter's register).

Wider spine and strip (top-r5)
==============================

The return fence went back halfway between the near pair's pins and the
stations, with the skids in it. The spine's wires now get 35% of its tracks
(50% before) and the strip's cells 20% of its area (35% before), so the
spine is 65.232 um wide, the strip 28.08 um tall and the die
330.480 x 816.480 um. Global routing had no overflow (11.1% of the tracks,
the tightest gcell at 122%), and detailed routing converged in four passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14019.
   [INFO DRT-0199]   Number of violations = 1061.
   [INFO DRT-0199]   Number of violations = 182.
   [INFO DRT-0199]   Number of violations = 0.

A no-skid top on the narrower spine (top-r4, the RTL before the skids) was
routed for comparison and still had 11,867 violations after six passes,
mostly at the spine base and around its smaller return fence.

Timing on the extracted parasitics of the routed top (one mode and corner
a session, the slices by their Liberty views):

.. code-block:: text

   func  SS  setup +41.1 ps  hold +33.0 ps
   func  FF  setup +328.0    hold  +7.7 ps
   shift FF                  hold  +7.7 ps

.. table:: Runs to the first routed top

   ======  ================================  ========  ========  ===========  ====================
   run     change                            GRT WNS   GRT hold  DRT result   die (um)
   ======  ================================  ========  ========  ===========  ====================
   top-g1  crosstalk buffers off             -90.8 ps  +3.2 ps   not run      311.040 x 810.000
   top-r1  return skids                      -86.4 ps  -13.6 ps  153,283      311.040 x 810.000
   top-r2  return logic spread in the strip  failed    failed    not run      311.040 x 810.000
   top-r3  return fence at the spine base    failed    failed    not run      311.040 x 833.760
   top-r4  no skids (reference)              -90.8 ps  +3.2 ps   11,867       311.040 x 810.000
   top-r5  spine 35% wires, strip 20% cells  +16.8 ps  +10.1 ps  0            330.480 x 816.480
   ======  ================================  ========  ========  ===========  ====================

Not done in these runs: the whole sign-off of the top, which follows in
top-s1. The top's clock tree leaves the slices' registers 45 to 100 ps
ahead of the top's own at SS (843 to 899 ps against a mean of 943 ps),
which costs the paths from the slices that time.
