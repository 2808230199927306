.. ============================================================================
.. signoff-m3.rst  Release 1.0: make signoff under the release bars
.. ============================================================================

===================================================
signoff-m3: release 1.0, make signoff of b0ba7bb
===================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``b0ba7bb`` beside the project, with ``build/`` linked to an empty folder on
a scratch disk, on the 15-core, 48 GB machine. The clone was made at
``2e8fe35`` and its layouts built there by ``make layout-all`` (35
minutes), then brought to ``b0ba7bb``, which changes only the slice
testbench, its cases and documents. The layout stages key on the content of
their inputs, so ``make signoff`` rebuilt none of them. A first start at
``15f94d3`` was stopped 30 minutes into the slice's run, before any verdict,
to take the ``tracker_overlap`` case in. The run ended after 122 minutes with
exit code 0:

.. code-block:: text

   SIGNOFF PASS qsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed: check-floorplan check-top-floorplan scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases check-slice-views-cases
   own checks passed: flat-timing
   make signoff: 122 minutes after the slice's layout
   make signoff: every level and check passed

Both reports hold ``"release": true``. The release bars open nothing that a
whole run had not met. The record check, which signoff-m2 left out because
that run wrote the record, passed on all 17 figures at each level, and the
levels check found the slice's whole run on the same GDS and RTL. The
slice's run is slice-s8 and the top's top-s6. The layouts are slice-r12
(netlist ``c03b2801673d``) and top-r12 (``d4598310e3bf``), as in signoff-m2.

.. table:: Figures of slice-s8 and top-s6

   ===============================  ======================  ======================
   figure                           slice-s8                top-s6
   ===============================  ======================  ======================
   setup slack, func SS             +38.1 ps                +67.0 ps
   hold slack, FF                   +9.6 ps                 +12.5 ps (shift)
   worst slew, SS                   259.1 ps of 320         314.5 ps of 320
   IR drop, VDD / VSS               0.056% / 0.058%         0.726% / 0.614%
   power, workload                  39.94 mW                330.71 mW
   synthesized, placed cells        50,547, 56,253          23,289, 37,836
   lines, branches covered          98.8%, 96.7%            97.3%, 94.5%
   mutants caught, all / control    28 of 30, 17 of 20      27 of 30, 15 of 20
   DRC windows, markers judged      56, 0                   558, 0
   RTL simulation, twelve runs      6.6 s                   31.1 s
   farthest-slice latency           -                       11 cycles
   ===============================  ======================  ======================

Every figure but the slice's mutants equals signoff-m2's. The slice's
mutants check drew the same mutants as slice-s6 and caught 29 and 97 with
the new cases, so its survivors are 13, 28, 101, 103 and 107. The top's
survivors are those of top-s5 (5, 26, 29, 97, 98, 107, 108 and 109).

Flat timing of the two runs' netlists and SPEF passed in both modes at SS
and FF, with the figures of signoff-m2: setup +52.8 ps (func SS), hold
+9.6 ps at FF in both modes and +22.1 ps at SS, and every slice budget held
in both orientations, the outputs with 108.9 ps or more to spare
(``snp_data[12]`` of slice 0) and the inputs with 70.8 ps or more
(``req_data[32]`` of slice 2). The netlist latency run gave 11 cycles for
the farthest slice, and scan shift passed through all 18 chains of the
block (79,397 bits).

The run monitor gave 30.8 minutes and 14.9 GB for the slice's run at six
jobs and 90 minutes and 25.7 GB for the top's at twelve, whose routing check
(83 minutes, one process) and timing check (63 minutes) were the longest.
For its last hour the top's run had beside it the top testbench run
bench-t1 at ten jobs. The machine's available memory stayed above 15.9 GB.

DRC still judges a sample of windows at both levels (56 of 280 and 558 of
2,788), as noted in every whole run.
