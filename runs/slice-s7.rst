.. ============================================================================
.. slice-s7.rst  Release bars on the signed-off slice
.. ============================================================================

=========================================
slice-s7: release bars on slice-r12
=========================================

``signoff run signoff/qsf_slice.toml --release -j 4`` ran on the build of
run signoff-m2, a clean checkout of commit ``14cfdc6`` with the layouts
slice-r12 and top-r12, in a folder of its own. It was the first run of the
release bars, started to learn whether they ask for more than a whole run
before the release build was made. It ended after 45 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1952 s
   PASS  gatesim      24 of 24 items passed, 2259 s
   PASS  drc          3 of 3 items passed, 2400 s
   PASS  mutants      2 of 2 items passed, 2677 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars asked for nothing that slice-s6 had not met. The record
check, which signoff-m2 left out because that run wrote the record, passed
on all 17 figures. The figures equal slice-s6's (setup +38.1 ps at SS, hold
+9.6 ps at FF, 39.94 mW). The mutants check drew the same mutants as
slice-s6 and caught 27 of 30 and 16 of 20, with the same survivors, since
that commit's testbench has no case for mutant 97 yet. DRC ran on 56 of the
slice's 280 windows, as in every whole run.
