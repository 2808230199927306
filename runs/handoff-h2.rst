.. ============================================================================
.. handoff-h2.rst  Hand-off files of the signed-off layouts
.. ============================================================================

=================================================
handoff-h2: hand-off files of slice-r12, top-r12
=================================================

``make handoff-files`` ran at commit ``14cfdc6`` on a copy of the layouts
that ``make signoff`` built in run signoff-m2 (slice-r12 and top-r12), and
ended with exit code 0 after 159 seconds, beside that run's top sign-off.
It wrote 12 files for ``qsf_slice`` and 15 for ``qsf_top`` into
``build/handoff/``. The routed netlists were ``c03b2801673d`` (slice) and
``d4598310e3bf`` (top). ``make handoff`` had built every file from an empty
``build/`` in a clean clone in run handoff-h1, on the layouts before the
top's ECO change.

.. code-block:: text

   check_views: 0 failed                     (slice views against its netlist)
   handoff_sdc qsf_slice func: setup 21.26 ps, hold 22.78 ps (read back: setup 21.26 ps, hold 22.78 ps)
   handoff_sdc qsf_slice shift: setup 3699.16 ps, hold 22.78 ps (read back: setup 3699.16 ps, hold 22.78 ps)
   check_views: 0 failed                     (top views against its netlist)
   FIGURE far_slice_latency_cycles 11
   latency: PASS, farthest slice within 12 cycles
   handoff_sdc qsf_top func: setup 67.00 ps, hold 34.38 ps (read back: setup 67.00 ps, hold 34.38 ps)
   handoff_sdc qsf_top shift: setup 3935.78 ps, hold 34.38 ps (read back: setup 3935.78 ps, hold 34.38 ps)

The setup and hold figures are the flow's own timer, which the written SDC
must repeat; sign-off's figures are those of runs slice-s6 and top-s5. The
slice's netlist is the one of handoff-h1. The top's models put the
insertion of ``core_clk`` at 695.9 to 789.0 ps and of ``ring_clk`` at
579.9 to 665.3 ps at SS (``scripts/insertion_table.py``, Table 5 of the
integration notes), within 0.4 ps and 2.7 ps of top-r11's, and their area
at 114,529 um2, 10 um2 more than top-r11's after the ECO's 99 hold
buffers. The scan trace found 18 chains of the same lengths as in
handoff-h1.
