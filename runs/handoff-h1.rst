.. ============================================================================
.. handoff-h1.rst  Hand-off files from a clean checkout
.. ============================================================================

===========================================
handoff-h1: hand-off files, clean checkout
===========================================

``make handoff`` ran in a fresh clone of commit ``3a86b35`` with an empty
``build/``, beside other runs (the first ``make signoff`` attempt of run
signoff-m1), and ended with exit code 0 after 42 minutes. It laid out both
levels from the RTL, then wrote 12 files for ``qsf_slice`` and 15 for
``qsf_top`` into ``build/handoff/``, each folder with its ``SHA256SUMS``.

The layout inputs are those of runs slice-r12 and top-r11: no file that the
layouts read has changed since commit ``0ba1243``. The routed netlists had
the hashes ``c03b2801673d`` (slice) and ``3bd9d10f6ea9`` (top), the same as
those that ``make signoff`` built in two other clean clones (run
signoff-m1), so the layout is repeatable from the committed files.

What the hand-off checked on the way:

.. code-block:: text

   check_views: 0 failed                     (slice views against its netlist)
   handoff_sdc qsf_slice func: setup 21.26 ps, hold 22.78 ps (read back: setup 21.26 ps, hold 22.78 ps)
   handoff_sdc qsf_slice shift: setup 3699.16 ps, hold 22.78 ps (read back: setup 3699.16 ps, hold 22.78 ps)
   check_views: 0 failed                     (top views against its netlist)
   FIGURE far_slice_latency_cycles 11
   latency: PASS, farthest slice within 12 cycles
   handoff_sdc qsf_top func: setup 100.38 ps, hold 34.38 ps (read back: setup 100.38 ps, hold 34.38 ps)
   handoff_sdc qsf_top shift: setup 3934.78 ps, hold 25.81 ps (read back: setup 3934.78 ps, hold 25.81 ps)

The setup and hold figures are the flow's own timer on the flow's
extraction, not sign-off's; they show only that each written SDC times the
block as the committed constraints do.

The clock tree delays of the models at the sharpest input slew, printed by
``scripts/insertion_table.py`` from these files, are Table 5 of the
integration notes. The scan trace found 8,417 scan flops in a slice and
5,961 in the top's own logic, on 18 chains of 4,208 and 4,209 flops in each
slice and 2,980 and 2,981 in the top, with one lockup latch at each
``ring_clk`` to ``core_clk`` change (``qsf_top_scan_chains.txt``).

Flat timing of the same files (``make flat-timing FLAT_FROM=flow``, one
extraction for every corner) passed in both modes at SS and FF, with every
slice budget held in both orientations; run signoff-m1 repeats it on the
sign-off runs' netlists and SPEF.
