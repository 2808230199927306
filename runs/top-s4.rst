.. ============================================================================
.. top-s4.rst  Whole top sign-off of top-r11, run by make signoff
.. ============================================================================

=====================================================
top-s4: whole top sign-off of top-r11, fails on hold
=====================================================

Run top-s4 is the top's half of ``make signoff`` in run signoff-m1 (commit
``b7f4c55``, a clean clone): ``signoff run signoff/qsf_top.toml -j 12
--record`` on layout top-r11, after the slice's run slice-s5 had passed.
It took 105 minutes and ended SIGNOFF FAIL on one item:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2733 s
   PASS  drc          3 of 3 items passed, 3530 s
           note: the deck ran on 558 of the die's 2788 windows; --seed draws others
   PASS  power        4 of 4 items passed, 3574 s
   PASS  electrical   13 of 13 items passed, 3892 s
   FAIL  slack        44 of 45 items passed, 3896 s
           fail hold/shift/FF: -0.006287 ns (at least 0), scan_in[17] to gen_ingress[0].u_queue.entry[122]$_DFFE_PP_/SI; 1 of 12684 endpoints miss, by 0.006287 ns in all
   PASS  ir           2 of 2 items passed, 4668 s
   PASS  routing      6 of 6 items passed, 6298 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL qsf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

It is the first whole top run to reach its end, and the first DRC of the
top since the slice's straps moved: all 558 windows passed (run drc-w1).

The hold miss
=============

In shift mode the input ``scan_in[17]`` is timed from the clock pin of
``u_cmp_router.lane_data[52]``, which the sign-off helper picks as the
register nearest the mean ``core_clk`` arrival, with no delay outside the
block for hold. The first flop of the top's chain 17 is clocked later than
that register:

.. table:: The path from scan_in[17] at FF, shift mode (ps)

   =====================================  ===========  ==========
   item                                   ECO's timer  sign-off
   =====================================  ===========  ==========
   reference register's clock arrival     409.3        438.7
   endpoint's clock arrival               467.1        504.6
   skew between them                      57.8         65.9
   data path (port, input buffer, two     75.9         75.7
   hold buffers)
   slack                                  +1.8         -6.3
   =====================================  ===========  ==========

Both timers see the same data path; sign-off puts both clock arrivals about
30 ps later and their skew 8.1 ps larger. The top's ECO stage starts a hold
repair only below 0 ps by its own timer, so it left this path at +1.8 ps.
Commit ``14cfdc6`` makes the top's ECO repair hold below 12 ps, to 15 ps
(layout top-r12).

Figures
=======

.. table:: top-s4 (layout top-r11)

   ===================================  ==========================
   figure                               value
   ===================================  ==========================
   setup slack, func SS                 +104.4 ps
   hold slack, func FF                  +9.8 ps
   hold slack, shift FF / TT            -6.3 ps / +2.4 ps
   worst slew, SS                       299.2 ps of 320
   clock skew, latency                  60.6 ps, 806.1 ps (SS)
   IR drop                              0.726% (5.09 mV)
   power, workload                      330.71 mW
   synthesized, placed cells            23,289, 37,736
   die area                             269,830 um2
   lines, branches covered              97.3%, 94.5%
   mutants caught, all / control        27 of 30, 15 of 20
   DRC windows, markers judged          558, 0
   farthest-slice latency               11 cycles
   ===================================  ==========================

The surviving mutants are those of run 4 in the verification document's
section on the top's mutants. The figures were written to
``runs/signoff.csv`` by ``--record``, and later replaced by run top-s5's.
