.. ============================================================================
.. handoff-h3.rst  Hand-off files of release 1.0
.. ============================================================================

=============================================
handoff-h3: hand-off files of release 1.0
=============================================

``make handoff`` ran in the clone of run signoff-m3 (commit ``b0ba7bb``)
after that run had ended. Both layouts were up to date, so it wrote the
views and files from them, and it ended with exit code 0 after 134 seconds.
It wrote 12 files for ``qsf_slice`` and 15 for ``qsf_top`` into
``build/handoff/``, each folder with a ``SHA256SUMS``. The routed netlists
are ``c03b2801673d`` (slice) and ``d4598310e3bf`` (top), those that signoff-m3
signed off.

.. code-block:: text

   check_views: 0 failed                     (slice views against its netlist)
   handoff_sdc qsf_slice func: setup 21.26 ps, hold 22.78 ps (read back: setup 21.26 ps, hold 22.78 ps)
   handoff_sdc qsf_slice shift: setup 3699.16 ps, hold 22.78 ps (read back: setup 3699.16 ps, hold 22.78 ps)
   check_views: 0 failed                     (top views against its netlist)
   FIGURE far_slice_latency_cycles 11
   latency: PASS, farthest slice within 12 cycles
   handoff_sdc qsf_top func: setup 67.00 ps, hold 34.38 ps (read back: setup 67.00 ps, hold 34.38 ps)
   handoff_sdc qsf_top shift: setup 3935.78 ps, hold 34.38 ps (read back: setup 3935.78 ps, hold 34.38 ps)

The latency file of the hand-off names both netlists and the run:
``+test=overtake`` on the routed netlists, 29 s to build and 99 s to run,
11 cycles for the farthest slice. The figures equal those of handoff-h2,
which was written from the same layouts at ``14cfdc6``. ``make handoff``
built every file from an empty ``build/`` in a clean clone in run
handoff-h1.
