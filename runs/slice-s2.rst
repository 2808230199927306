.. ============================================================================
.. slice-s2.rst  Whole sign-off of the slice: SIGNOFF PASS
.. ============================================================================

=======================================
slice-s2: whole sign-off, SIGNOFF PASS
=======================================

The slice of slice-s1 (RTL of commit ``310028d``, routed layout of run
slice-r9) was rebuilt from the committed scripts with its outline frozen
and gave the same DEF and netlist, byte for byte. A whole run with
``--record`` wrote its figures to ``runs/signoff.csv``, and then failed only
``record`` on the stale pending row. With the row removed, a second whole
run, ``signoff run signoff/qsf_slice.toml -j 6``, passed every check in
44 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 528 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  slack        36 of 36 items passed, 857 s
   PASS  crossings    7 of 7 items passed, 1032 s
   PASS  coverage     3 of 3 items passed, 1155 s
   PASS  power        4 of 4 items passed, 1290 s
   PASS  clocks       16 of 16 items passed, 1897 s
   PASS  gatesim      20 of 20 items passed, 2239 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  drc          3 of 3 items passed, 2437 s
   PASS  mutants      2 of 2 items passed, 2610 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of slice-s1: setup +46.0 ps (SS), hold +10.4 ps
(FF), 40.05 mW, 51,789 synthesized cells, 434,390 um of signal wire. The
DRC deck ran on 56 of the die's 280 windows, as the command draws them, and
the 47,896 markers that it found lie in nine rules that stock blocks break
too, which it does not judge. The SRAMs are empty boxes in the GDS, because
the platform ships no layout of ``fakeram_256x64``, so DRC and LVS see their
pins and obstructions only, and power and IR drop rest on the SRAM's Liberty
and the 1.5 mW added to each (estimates).

The slice's assertions were then made to wait for the first reset (commit
``624cde8``), because the top's gate-level runs start the slice's RTL from
any value and the checks fired on the first edge. Synthesis sees none of
that code, and the netlist and layout stayed the same byte for byte. A third
whole run on that commit, ``signoff run signoff/qsf_slice.toml -j 5``, gave
SIGNOFF PASS again with the same figures (29 checks, 41 minutes), and it is
the slice run that the top's levels check reads.
