.. ============================================================================
.. handoff-h4.rst  Hand-off files of release 1.2
.. ============================================================================

=============================================
handoff-h4: hand-off files of release 1.2
=============================================

``make handoff`` ran in the checkout of run signoff-m8 after that run had
ended, on its layouts, and ended with exit code 0 after about 90 seconds.
It wrote 12 files for ``qsf_slice`` and 15 for ``qsf_top`` into
``build/handoff/``, each folder with a ``SHA256SUMS``. The routed netlists
are ``1ac3a773cee0`` (slice) and ``bfe88f23a869`` (top); both abstracts
equal release 1.0's to the byte.

.. code-block:: text

   check_views: 0 failed                     (slice views against its netlist)
   handoff_sdc qsf_slice func: setup 37.59 ps, hold 24.75 ps (read back: setup 37.59 ps, hold 24.75 ps)
   handoff_sdc qsf_slice shift: setup 3659.79 ps, hold 24.75 ps (read back: setup 3659.79 ps, hold 24.75 ps)
   check_views: 0 failed                     (top views against its netlist)
   FIGURE far_slice_latency_cycles 11
   latency: PASS, farthest slice within 12 cycles
   handoff_sdc qsf_top func: setup -19.48 ps, hold 39.57 ps (read back: setup -19.48 ps, hold 39.57 ps)
   handoff_sdc qsf_top shift: setup 3876.88 ps, hold 39.57 ps (read back: setup 3876.88 ps, hold 39.57 ps)

The top's functional SDC names ``u_snoop_arbiter.gen_lane[2].entry[107]``
as the reference of its port delays, picked before the SPEF is read. On the
layout tool's extraction that register is clocked 809.4 ps after the edge
at SS, against a mean of 788.2 ps over the top's registers, and the worst
path, from ``hp1_snp_ready`` into
``u_snoop_arbiter.gen_port[1].u_output.out_data[55]``, has -19.48 ps.
Sign-off names ``gen_ingress[2].u_queue.entry[210]`` and finds +14.1 ps.
