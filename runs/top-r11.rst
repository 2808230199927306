.. ============================================================================
.. top-r11.rst  Top layout that holds the slices' output budgets
.. ============================================================================

===============================================
top-r11: the slices' output budgets in repair
===============================================

Run top-r11 is the top of commit ``ec8f75e`` around the slice of run
slice-r12, laid out with ``make layout-top THREADS=8`` in a worktree of its
own (25 minutes, of which 8 in the ECO stage). It differs from top-r10 by
one change, for the output budgets that top-r10 missed in flat timing.

Cause and fix
=============

A slice's ``core_clk`` outputs leave the top 700 ps after the mean clock of
the slice's registers (the slice's SDC), so the slice may take the rest,
1111 - 30 - 700 = 381 ps, from that clock to its pin. The top is timed
through the slice's Liberty, whose clock-to-output arcs, with the slice's
314 ps of insertion at SS, are 460 to 536 ps long where the budget allows
695 ps. The top's own timing therefore let its part of these paths grow by
up to 230 ps before any check failed, and whether flat timing found it over
700 ps depended on the skew between the top's registers and the slices'
(top-r10: 743 to 799 ps).

While the top is placed and repaired (stages 3, 6, 7, 9 and the ECO), each
such arc shorter than 694.7 ps is now timed at 694.7 ps
(``top_budget_slice_outputs``, ``set_assigned_delay``), 736 arcs in all.
Sign-off, the final reports and the top's views read the Liberty as it is.

Results
=======

.. table:: top-r10 and top-r11 (flow figures)

   ===================================  =============  =============
   figure                               top-r10        top-r11
   ===================================  =============  =============
   ``ring_clk`` delay buffers, lead     3, 129.1 ps    3, 119.8 ps
   setup WNS after placement repair     -              -11.2 ps
   setup WNS after the tree             -              +3.9 ps
   setup WNS at global route            +14.3 ps       +35.3 ps
   ECO: setup WNS SS before / after     -18.6 / +14.8  -11.4 / +6.5
   ECO: slew misses before / after      16 / 0         2 / 0
   ECO: cells added, resized            55, 56         494, 289
   ECO: nets routed again               116            1,042
   ECO: hold WNS, shift FF              +11.8 ps       +1.8 ps
   top cells in the fences              37,683         37,736
   router violations, final             0              0
   ===================================  =============  =============

The figures with the budget arcs are against the budget, not the Liberty,
so top-r11's setup at SS reads lower than top-r10's. The ECO's first round
took away the wires of 258 nets and its incremental global route those of
516 more, and detailed routing needed six passes to end without violation.

Flat timing (``make flat-timing FLAT_FROM=flow``) passes in both modes at SS
and FF, and every budget holds:

.. code-block:: text

   cmp_* out    core_clk  700.0   506.6      493.8      193.4   u_slice2/cmp_ready SS
   rsp_* out    core_clk  700.0   569.6      549.2      130.4   u_slice0/rsp_port[0] SS
   snp_* out    core_clk  700.0   588.8      578.5      111.2   u_slice0/snp_data[12] SS
   req_* in     core_clk  611.0   532.1      503.4      78.9    u_slice2/req_data[32] SS
   every budget holds

.. table:: Flat timing, top-r11 with slice-r12 (flow SPEF)

   =====  ======  ==========  =========  =====================
   mode   corner  setup WNS   hold WNS   hold inside slices
   =====  ======  ==========  =========  =====================
   func   SS      +43.1       +22.8      +22.8
   func   FF      +351.9      +7.4       +10.1
   shift  SS      +3933.0     +15.3      +22.8
   shift  FF      +4293.0     +5.7       +10.1
   =====  ======  ==========  =========  =====================

The top's own hold in shift mode at FF is the thinnest margin, 1.8 ps by the
ECO's timer and 5.7 ps in flat timing; the ECO repairs hold only below zero.
Its whole sign-off, run top-s3, was cut off by the machine's shut-down; run top-s4
signed it off whole and failed one hold item in shift mode (layout top-r12
mends it).
