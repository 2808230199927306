.. ============================================================================
.. top-s1.rst  First whole sign-off run of the top
.. ============================================================================

====================================
top-s1: first whole sign-off, top
====================================

The whole sign-off ran on the routed top of run top-r5 (RTL of commit
``624cde8``, 23,272 synthesized cells of its own) with the eight slices by
their LEF, Liberty and GDS of run slice-s2, as ``signoff run
signoff/qsf_top.toml -j 4 --record`` from a clean checkout of that commit.
An earlier start on commit ``5c3fbf6`` failed every gate-level run on the
first clock edge: the slice's assertions judged the slice's registers
before its reset had arrived through the top's reset pipeline, from a start
of all ones or random values. The assertions now wait for the first reset
(run slice-s2), and the same runs pass.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 512 s
   PASS  bench        11 of 11 items passed, 776 s
   PASS  coverage     3 of 3 items passed, 832 s
   PASS  gatesim      14 of 14 items passed, 1080 s
   PASS  crossings    5 of 5 items passed, 1350 s
   PASS  lvs          7 of 7 items passed, 3427 s
   PASS  slack        45 of 45 items passed, 4005 s
   OPEN  mutants      1 of 2 items passed, 4799 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   PASS  clocks       16 of 16 items passed, 5467 s
   PASS  power        4 of 4 items passed, 5764 s
   FAIL  ir           0 of 2 items passed, 7198 s
           fail drop/VDD: 8.3493 % (at most 2), 58.4 mV at clkbuf_10_3__f_ring_clk (134.001, 38.07)
           fail drop/VSS: 8.5513 % (at most 2), 59.9 mV at clkbuf_leaf_885_core_clk (196.182, 37.8)
   PASS  routing      6 of 6 items passed, 7817 s

Lock, size, structure, design, placement, grid, macros, parasitics,
electrical, corners, exceptions, constrained and sdc passed as well. The
run was still in DRC, which had covered 269 of its 558 windows, when this
stop ended after 2 hours 15 minutes on 4 jobs, so DRC, levels, goals and
record gave no verdict. The top therefore has no whole run yet, and the
next stop repeats it with the new testbench.

.. table:: Figures of top-s1

   ===============================  ==========================================
   figure                           value
   ===============================  ==========================================
   setup slack, func, SS            +42.3 ps
   hold slack, FF (both modes)      +7.6 ps
   setup slack, shift, SS           +3,826 ps
   power, workload                  20.7 mW in the top's own cells, and
                                    40.05 mW for each slice (its own run)
   static IR drop                   8.35% VDD, 8.55% VSS
   mutants caught                   23 of 30 (testbench of ``624cde8``)
   farthest-slice latency           11 cycles (RTL bench)
   ===============================  ==========================================

Mutants. The run drew from the testbench of commit ``624cde8``, which caught
23 of 30 (76.7%, 85% needed). The testbench of commit ``6e9e2f0`` adds the
ageing, injection, walk-limit, register and burst tests. A run of that
commit, ``signoff run signoff/qsf_top.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4``, passed all six checks in
51 minutes: mutants 27 of 30 and 15 of 20 (90% and 75%), bench 13 of 13,
gate-level runs 18 of 18, coverage 98.0% of lines and 95.3% of branches. It
joins the next whole run.

IR drop. Both rails fail, with their worst cells among the clock trunk's
buffers in the spine's rows at its base, beside the slices' edges. The
feed points are single points on the M9 straps, 119 a rail at a pitch of at
most 50 um. ``doc/physical.rst`` (section 9.6) gives the cause as far as it
was read and the next step.

Not judged here: flat timing across the levels, which ``make flat-timing``
runs (``doc/physical.rst``, section 10), and the slices' insides, which the
slice's own run judges. The SRAMs are empty cells in the GDS and carry their
Liberty power plus 1.5 mW each, so power and IR drop are estimates.
