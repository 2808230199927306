.. ============================================================================
.. signoff-m4.rst  Release 1.1: first build of the ECO from a clean clone
.. ============================================================================

=========================================================
signoff-m4: first release 1.1 build, cut off at the top
=========================================================

Run signoff-m4 was the first build of release 1.1 in a clean clone, with
``build/`` linked to an empty folder on a scratch disk, on the 15-core,
48 GB machine. It did not finish: the machine was shut down while the top's
whole sign-off ran, and its build folder was lost with the scratch disk.
What it decided is below. Run signoff-m5 is the release run.

Release layouts
===============

The clone was made at ``cae7611``. Its release layouts, built by the make
targets of the release's flow, were equal to release 1.0's to the byte:
slice netlist ``c03b2801673d`` and top netlist ``d4598310e3bf``, as in run
signoff-m3. The slice took about 4 minutes to route and the top about 47.

Slice ECO and its whole runs
============================

``make eco-src eco-slice`` made the slice ECO of ``bf96093`` with the DEF
and netlist of run slice-e1 (``81c9a96e5940``, ``0269d233b7de``). Its whole
sign-off, run slice-s9 (``signoff run signoff/qsf_slice_eco.toml -j 6``),
failed parasitics at every corner on 141 nets of the new gates, whose names
held bare brackets, and passed slack; run slice-e1 gives the cause. From
``a8db9ad`` the ECO script escapes those names. ``make eco-slice`` in the
same clone then gave DEF ``aab4bbab1b03`` and netlist ``3e04515f1108``,
with the same slack and the same 14 freed nets.

Run slice-s10 (``-j 6 --record``) on that layout gave SIGNOFF PASS with 29
checks; not applicable: antenna, rebuilt, levels, faults and record, the
last because the run wrote the record. Its figures:

.. table:: Figures of slice-s10 against release 1.0's slice-s8

   ===============================  ==================  ==================
   figure                           slice-s8 (1.0)      slice-s10
   ===============================  ==================  ==================
   setup slack, func SS             +38.1 ps            +39.8 ps
   hold slack, FF                   +9.6 ps             +9.6 ps
   worst slew, SS                   259.1 ps of 320     259.1 ps of 320
   IR drop, worst rail              0.058%              0.058%
   power, workload                  39.94 mW            39.81 mW
   synthesized, placed cells        50,547, 56,253      50,851, 56,391
   lines, branches covered          98.8%, 96.7%        98.8%, 96.9%
   mutants caught, all / control    28 of 30, 17 of 20  28 of 30, 17 of 20
   ===============================  ==================  ==================

The frozen checks showed 0 changes to ports, pins, pin order, outline and
placement. The goals measured 138 cells added, 0 removed, 0 moved and 197
nets with new wiring (goal at most 256). The bench ran all 16 slice cases,
``evict_edge``, ``evict_resets`` and ``evict_saturate`` among them. The
surviving mutants were 13, 28, 101, 103 and 107; the mutants check set mutant 18
aside and judged 21 equivalent. The record of that run was not kept, since
the clone's ``runs/signoff.csv`` was reset before the next build.

Own checks and DRC windows
==========================

The project's own checks beside the top's run passed on the ECO's
netlists: both floorplan checks (SLVT 3.8% of the slice's cells, 9.9% of
the top's 37,839), scan shift through the slice's chains (4,208 and 4,225
flops) and the top's 18 chains (79,845 bits), four-state reset and the
farthest-slice latency (11 cycles). ``make eco-drc-seeds`` passed DRC on
seeds 2, 4 and 6, and ``make eco-drc-coverage`` placed 138 of 138 new
cells, 8,118 of 8,118 new wire segments and 197 of 197 nets under a window.

Top ECO and its whole run
=========================

``make eco-top`` on the ECO'd slice's views gave the figures of run top-e1
(worst slew 287.5 ps at SS, setup +63.2 ps, hold +14.3 ps and +12.7 ps).
Its whole sign-off, run top-s7 (``-j 10 --record``), had passed frozen,
bench, gatesim, coverage, placement, crossings, mutants, lvs, grid, macros,
electrical, parasitics, slack, corners and power when the machine was shut
down, with routing, drc and record still running. No verdict was reached
and no report was kept. Flat timing, which follows the top's run, did not
run.
