.. ============================================================================
.. signoff-m1.rst  make signoff from a clean checkout of b7f4c55
.. ============================================================================

=======================================================
signoff-m1: make signoff from a clean checkout, b7f4c55
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``b7f4c55`` with an empty ``build/`` (a link to a scratch disk), on the
15-core, 48 GB machine. Beside it ran only a two-minute flat timing run on
four threads near its start (handoff-h1), and in its last 20 minutes a
``--only slack,electrical`` run and the start of run signoff-m2. It laid out both
levels from the RTL, signed off the slice beside the top's layout (run
slice-s5) and the top beside the project's own checks (run top-s4), and
ran flat timing on both runs' outputs last.

It ended after 142 minutes (138 after the slice's layout) with exit code 2
and ``make signoff: failed: qsf_top``:

.. code-block:: text

   SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qsf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed: check-floorplan check-top-floorplan scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases check-slice-views-cases
   own checks passed: flat-timing

The top failed one hold item in shift mode at FF by 6.3 ps (run top-s4),
which commit ``14cfdc6`` mends in the top's ECO (layout top-r12); the whole
``make signoff`` ran again on that commit as run signoff-m2. Flat timing of
the two sign-off runs' netlists and SPEF passed in both modes at SS and FF
with every slice budget held in both orientations: setup +52.8 ps (func
SS), hold +9.6 ps (func FF) and +0.9 ps (shift FF, the top's own
``scan_in[17]`` path, which flat timing reads from its own port
constraints).

The layouts are those of runs slice-r12 and top-r11: no file that the
layouts read has changed since commit ``0ba1243``, and the routed netlists
(``c03b2801673d``, ``3bd9d10f6ea9``) equal those of hand-off handoff-h1,
made in another clean clone. Slice-s5's figures equal slice-s4's to the
last digit.

Earlier attempts
================

* Run top-s3, the whole top sign-off of top-r11 from commit ``0ba1243``,
  had passed lock, size, structure, design, equiv, rtl, bench (16 of 16),
  crossings, coverage, gatesim (24 of 24), lvs, placement and mutants when
  the machine was shut down, 159 of 558 DRC windows in; nothing of it was
  kept but its DRC windows' coverage of the SRAM pin columns (run drc-w1).
* A first ``make signoff`` of commit ``3a86b35`` in a clean clone passed the
  slice (SIGNOFF PASS, 31 minutes at six jobs, beside the top's layout),
  but its own checks failed ``flat-timing``, which had started beside the
  top's sign-off run and found no SPEF of that run yet. The run was stopped
  during the top's sign-off. Commit ``b7f4c55`` runs flat timing after the
  top's run, puts each sign-off run under the run monitor, and gives the
  top's run twelve jobs.
* That first clone lay outside the project's parent folder, so the
  ``lock`` check found no locked files to compare and was not applicable;
  this run's clone was made beside the project, and ``lock`` passed.

Time and memory
===============

The run monitor (``scripts/run_monitor.py``) sampled each sign-off run's
processes every five seconds and charged each to the check whose folder its
command line or working folder names; ``(run)`` is the sign-off command's
own work. Peak figures are summed resident memory of the check's processes.

.. table:: Time and memory of each sign-off check (minutes, GB)

   ============  =====================  =====================
   check         slice-s5, 6 jobs       top-s4, 12 jobs
   ============  =====================  =====================
   whole run     31.1, 17.6             105.2, 25.7
   routing       21.6, 5.9              102.7, 13.6
   timing        18.3, 11.5             63.6, 5.5
   mutants       30.3, 0.9              44.3, 9.4
   drc           22.9, 2.5              41.2, 5.1
   gatesim       26.2, 1.7              9.8, 5.1
   power         21.1, 1.7              6.8, 3.3
   grid          0.8, 1.9               23.2, 4.1
   coverage      13.8, 1.5              10.6, 6.4
   ir            6.0, 1.3               12.6, 6.0
   activity      9.6, 2.2               9.0, 4.9
   bench         6.2, 1.3               5.2, 4.7
   rtl           6.7, 0.8               0.0, 0.1
   crossings     3.0, 1.0               1.9, 1.8
   placement     3.8, 0.9               9.8, 4.3
   ============  =====================  =====================

A check's span runs from its first process to its last and overlaps the
others'. The top's routing check, one process for 103 minutes, sets the
length of the top's run whatever the job count. The top run's processes
peaked at 25.7 GB together. The machine's available memory fell as low as
6.2 GB, a figure that includes the runs beside it; the machine has no swap,
and nothing was killed. The slice's run peaked at 17.6 GB beside the top's
layout.
