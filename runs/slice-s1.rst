.. ============================================================================
.. slice-s1.rst  First whole sign-off run of the slice
.. ============================================================================

=========================================
slice-s1: first whole sign-off run, slice
=========================================

The whole sign-off ran on the routed slice of slice-r9 (RTL of commit
``310028d``, 51,789 synthesized cells) with ``signoff run
signoff/qsf_slice.toml -j 8``, in 32 minutes. Every check passed but
``record``, which has no row for the slice yet in ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 344 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  crossings    7 of 7 items passed, 481 s
   PASS  power        4 of 4 items passed, 1400 s
   PASS  gatesim      20 of 20 items passed, 1547 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  clocks       16 of 16 items passed, 1732 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  ir           2 of 2 items passed, 1922 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qsf_slice: run once with --record, and commit it
   SIGNOFF FAIL qsf_slice (not signed off): 28 passed; failed: record

The main figures of the run are listed below.

.. table:: Figures of slice-s1

   ===============================  ===================
   figure                           value
   ===============================  ===================
   setup slack, func, SS            +46.0 ps
   hold slack, FF (both modes)      +10.4 ps
   clock skew, latency              27.0 ps, 364 ps
   port register skew               13.7 ps
   clock-pin slew, TT               31.4 ps
   placed cells                     57,929
   utilization                      57.5%
   power, workload                  40.05 mW (21.6 mW in SRAMs)
   static IR drop                   0.077% (0.54 mV)
   mutants caught                   90% of 30, 85% of 20
   coverage, lines and branches     98.8%, 96.5%
   ===============================  ===================

The IR drop is fed over the slice's own M5 supply pins, as sign-off does for
a block, so it leaves out the top's grid, which holds the other 2% of the
budget. The platform ships no GDS for ``fakeram_256x64``, so the SRAMs are
empty boxes in the merged GDS and the DRC and LVS runs see their pins and
obstructions only. The next whole run takes ``--record`` and commits
``runs/signoff.csv``.
