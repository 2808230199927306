.. ============================================================================
.. signoff-m2.rst  make signoff from a clean checkout of 14cfdc6
.. ============================================================================

=======================================================
signoff-m2: make signoff from a clean checkout, 14cfdc6
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``14cfdc6`` beside the project, with an empty ``build/`` linked to a
scratch disk, on the 15-core, 48 GB machine. Beside it ran, for part of
its time, a ``--only slack,electrical`` run of top-r12 (its first 20
minutes), the hand-off run handoff-h2 (159 seconds) and a CI run on a clean
clone (8 minutes). It ended after 131 minutes with exit code 0:

.. code-block:: text

   SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed: check-floorplan check-top-floorplan scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases check-slice-views-cases
   own checks passed: flat-timing
   make signoff: 127 minutes after the slice's layout
   make signoff: every level and check passed

The slice's run is slice-s6 and the top's top-s5; the layouts are
slice-r12 (netlist ``c03b2801673d``, as in signoff-m1) and top-r12
(``d4598310e3bf``). Both runs wrote their figures to ``runs/signoff.csv``.

.. table:: Figures of slice-s6 and top-s5

   ===============================  ======================  ======================
   figure                           slice-s6                top-s5
   ===============================  ======================  ======================
   setup slack, func SS             +38.1 ps                +67.0 ps
   hold slack, FF                   +9.6 ps                 +12.5 ps (shift)
   worst slew, SS                   259.1 ps of 320         314.5 ps of 320
   IR drop, VDD / VSS               0.056% / 0.058%         0.726% / 0.614%
   power, workload                  39.94 mW                330.71 mW
   synthesized, placed cells        50,547, 56,253          23,289, 37,836
   lines, branches covered          98.8%, 96.7%            97.3%, 94.5%
   mutants caught, all / control    27 of 30, 16 of 20      27 of 30, 15 of 20
   DRC windows, markers judged      56, 0                   558, 0
   farthest-slice latency           -                       11 cycles
   ===============================  ======================  ======================

Flat timing of the two runs' netlists and SPEF (``make flat-timing``) passed
in both modes at SS and FF: setup +52.8 ps (func SS), hold +9.6 ps at FF in
both modes and +22.1 ps at SS, and every slice budget held in both
orientations, the outputs with 108.9 ps or more to spare (``snp_data[12]``
of slice 0) and the inputs with 70.8 ps or more (``req_data[32]`` of slice
2).

The run monitor gave 28.7 minutes and 18.1 GB for the slice's run at six
jobs, beside the top's layout, and 95 minutes and 27.6 GB for the top's at
twelve, whose routing check (64 minutes, one process, 13.6 GB) and timing
check (52 minutes) were the longest; the machine's available memory stayed
above 6.1 GB.
