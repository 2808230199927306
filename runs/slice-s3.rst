.. ============================================================================
.. slice-s3.rst  Whole sign-off of the slice on derived budgets: SIGNOFF PASS
.. ============================================================================

=============================================================
slice-s3: whole sign-off on the derived budgets, SIGNOFF PASS
=============================================================

Flat timing across both levels (physical design document, section 10.3)
found that the top uses up to 668 ps of the cycle after the slice's outputs
and up to 5,880 ps of the shift period at its scan ports, against the 500 ps
and 5,000 ps that the slice's constraints gave. Commit ``414b0bf`` takes the
derived budgets into the slice's SDC: 700 ps outside the slice for every
core output in functional mode, and 6,000 ps for ``scan_in`` and
``scan_out`` in shift mode. The RTL is unchanged.

Synthesis reads the constraints, so the slice was synthesized and laid out
again (run slice-r10, 1.5 minutes to GDS on 8 threads). The flow's own
timing on the routed slice and its SPEF:

.. table:: Slice before and after the derived budgets

   ======================  ===============  ===============
   figure                  slice-s2         slice-s3
   ======================  ===============  ===============
   synthesized cells       51,789           50,985
   cell area               8,159.9 um2      8,136.5 um2
   signal wire             434,390 um       436,032 um
   setup, SS (sign-off)    +46.0 ps         +50.0 ps
   hold, FF (sign-off)     +10.4 ps         +9.9 ps
   power                   40.05 mW         40.34 mW
   IR drop, VSS            0.077%           0.061%
   ======================  ===============  ===============

A whole run from a clean checkout of ``414b0bf``,
``signoff run signoff/qsf_slice.toml -j 6 --record``, passed in 42 minutes
and wrote the figures above to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 703 s
   PASS  slack        36 of 36 items passed, 709 s
   PASS  equiv        6 of 6 items passed, 1036 s
   PASS  power        4 of 4 items passed, 1398 s
   PASS  clocks       16 of 16 items passed, 1545 s
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  gatesim      20 of 20 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 2318 s
   PASS  mutants      2 of 2 items passed, 2511 s
   SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The output setup slack at SS is +137.5 ps against the 700 ps budget
(``rsp_data[5]``), so the slice meets the derived budget with room. Mutants
were caught 27 of 30 and 17 of 20, and coverage is 98.9% of lines and
96.6% of branches, as before. Clock pin slew at TT is at most 26.5 ps, and
port register skew at most 12.2 ps at SS. The SRAMs are still empty boxes in
the GDS (no platform layout of ``fakeram_256x64``), so DRC and LVS see their
pins and obstructions only, and power and IR drop rest on the SRAM's
Liberty and the 1.5 mW added to each (estimates). The check ``record`` is
not applicable in a run that writes the record; it was not run again
against the new rows.
