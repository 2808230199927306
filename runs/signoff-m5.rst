.. ============================================================================
.. signoff-m5.rst  Release 1.1: record runs of both ECO'd levels
.. ============================================================================

==============================================================
signoff-m5: release 1.1 build from an empty folder, record runs
==============================================================

Run signoff-m5 built release 1.1 in a clean clone at ``b589582``, with
``build/`` linked to an empty folder on a scratch disk, on a new 15-core,
48 GB machine. Both levels' record runs passed. It is not the release run: ``make signoff
SIGNOFF_FLAGS=--release``, which compares each level with the record, has
not run.

Start
=====

``make signoff SIGNOFF_FLAGS="--release --record"`` was started first. It
rebuilt the release layouts and made the slice's ECO, and then the slice's
sign-off stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command writes the record only in a run without the release
bars. That make call was stopped, its top layout left to finish, and the
record runs were started by hand, each with the folder and jobs that ``make
signoff`` gives it. The release run is then ``make signoff
SIGNOFF_FLAGS=--release`` on the committed record.

Release layouts and ECO
=======================

The release layouts were built from the empty folder and are equal to
release 1.0's to the byte: slice netlist ``c03b2801673d``, top netlist
``d4598310e3bf``. ``make eco-src eco-slice`` gave the slice DEF
``aab4bbab1b03`` and netlist ``3e04515f1108``, as in run signoff-m4, and
``make eco-top`` gave the figures of run top-e1: worst slew 287.5 ps at SS
on ``load_slew47111/A`` (314.7 ps before, in the ECO's own extraction),
setup +63.2 ps at func SS, hold +14.3 ps (func FF) and +12.7 ps (shift
FF). The slice's LEF abstract after the ECO equals the release's
(``1ec71bca11b6``).

Slice: run slice-s11
====================

``signoff run signoff/qsf_slice_eco.toml --record -j 6`` gave SIGNOFF PASS
with 29 checks; not applicable: antenna, rebuilt, levels, faults and record
(15 figures written to ``runs/signoff.csv``). Its figures equal slice-s10's
but for the mutants: this draw set mutants 18 and 28 aside by rule and drew
others, and caught 29 of 30 and 17 of 20, with 13, 101, 103 and 107
surviving.

.. table:: Figures of slice-s11 against release 1.0's slice-s8

   ===============================  ==================  ==================
   figure                           slice-s8 (1.0)      slice-s11
   ===============================  ==================  ==================
   setup slack, func SS             +38.1 ps            +39.8 ps
   hold slack, func FF              +9.6 ps             +9.6 ps
   worst slew, SS                   259.1 ps of 320     259.1 ps of 320
   IR drop                          0.058%              0.058%
   power, workload                  39.94 mW            39.81 mW
   synthesized, placed cells        50,547, 56,253      50,851, 56,391
   cell area                        8,097 um2           8,117 um2
   lines, branches covered          98.8%, 96.7%        98.8%, 96.9%
   mutants caught, all / control    28 of 30, 17 of 20  29 of 30, 17 of 20
   throughput, workload / evict_all 0.606 / 0.481       0.606 / 0.481
   DRC markers judged               0                   0
   ===============================  ==================  ==================

.. table:: Frozen figures and goals of slice-s11

   ================  =========  ========
   figure            stated     measured
   ================  =========  ========
   cells_added       138        138
   cells_removed     0          0
   cells_resized     0          0
   cells_moved       0          0
   nets_rerouted     at most    197
                     256
   ================  =========  ========

Top: run top-s8
===============

``signoff run signoff/qsf_top_eco.toml --record -j 12`` (through the run
monitor) gave SIGNOFF PASS with 30 checks; not applicable: antenna,
rebuilt, faults and record (15 figures written to ``runs/signoff.csv``).
The levels check read the slice's run slice-s11.

.. table:: Figures of top-s8 against release 1.0's top-s6

   ===============================  ==================  ==================
   figure                           top-s6 (1.0)        top-s8
   ===============================  ==================  ==================
   setup slack, func SS             +67.0 ps            +67.0 ps
   hold slack, FF (func / shift)    - / +12.5 ps        +14.3 / +12.5 ps
   worst slew, SS                   314.5 ps of 320     287.5 ps of 288
                                                        (load_slew47111/A)
   IR drop, worst rail              0.726%              0.724%
   power, workload                  330.71 mW           329.49 mW
   placed cells                     37,836              37,839
   lines, branches covered          97.3%, 94.5%        97.5%, 94.7%
   mutants caught, all / control    27 of 30, 15 of 20  28 of 30, 18 of 20
   DRC markers judged               0 (558 windows)     0 (558 windows)
   ===============================  ==================  ==================

The frozen check and goals measured 3 cells added, 1 resized, 0 removed, 0
moved and 8 nets with new wiring. The surviving mutants were 5, 26, 97 and
109, those of run bench-t2.

Own checks
==========

``make own-checks-eco`` with the checks that go beside the top's run
(``OWN_CHECKS_ECO`` set to them) passed all nine on the ECO's netlists and
views: the slice's and the top's floorplan checks on the routed DEFs, scan
shift through the slice's 2 chains (8,597 bits) and the top's 18 chains
(79,845 bits), four-state reset on the patched RTL and the netlists (the
``ring_early`` and ``core_alone`` cases among them), the netlist latency
(11 cycles), and the view checks of both levels, whose bad-view cases were
each refused. Flat timing and the ECO's DRC draws (``make eco-drc-seeds
eco-drc-coverage``), which go after the top's run, have not run in this
build.

Hand-off
========

``make handoff`` and ``make handoff-1.0`` ran on this build and wrote 12
slice and 15 top files each. The hand-off constraints read back the same
slack as they were written: slice func setup +38.98 ps and hold +22.78 ps,
top func setup +63.19 ps and hold +34.36 ps for release 1.1; the release
1.0 figures were those of run handoff-h3.
