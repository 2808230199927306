.. ============================================================================
.. top-r10.rst  Top layout with the ring delay, the reset guard and the ECO
.. ============================================================================

=============================================================
top-r10: ring delay, reset pipe up the spine, slew margin, ECO
=============================================================

Run top-r10 is the top of commit ``e8a9335`` around the slice of run
slice-r12, laid out with ``make layout-top THREADS=8`` (about 13 minutes to
GDS). Runs top-r9 (commit ``31fe567``) and its successor on ``8af56bb`` were
the steps to it and are summed up below. Its successor top-r11 was signed off whole in run top-s4.

Changes
=======

``ring_clk`` delay. In scan shift both clocks pulse together and the slices
time their crossings as one domain, so ``ring_clk`` must reach the slices'
registers a little before ``core_clk``. Buffers at the ring tree's root
(``flow/qsf_top/clock.tcl``) delay it until, by the placement estimate, it
leads by at most 150 ps at SS. Trial top-r8 stopped at 130 ps. In top-r9
four buffers gave an estimated 115 ps, the routed lead at slices 2 and 3 was
15 ps at FF, and their acknowledge synchronizers missed shift hold by
4.4 ps in flat timing. At 150 ps the loop stops one buffer earlier. In
top-r10 three buffers leave an estimated 129 ps, and flat shift hold inside
every slice is +10.1 ps at FF.

Reset pipe. Global placement packed all twelve stages of the core reset
pipe at the spine base, so the last stage drove 600 um of wire to the far
pair (643 ps against the 611 ps input budget at slice 7 in top-r9). The
stages now move up the spine, a third of the way each, before legalisation.
On ``8af56bb`` the budget was still missed by 114 ps: the inverter behind
each scan flop's QN had joined the south strip's fence, and the reset went
down to the base and back. Gates that only a spine register drives now stay
with it. In top-r10 the top takes 229 ps of the 611 ps at ``core_rst_n``.

Slew margin. ``repair_design`` ran without margin, so routed slews ended
just under the 320 ps limit (318.8 ps at ``load_slew50451/A`` in top-r6, a
BUFx10 driving 133 um of spine to a BUFx2). It now repairs with 20% of slew
and 15% of capacitance margin at stages 5 and 9.

Reset guard and review fixes. The top's core logic and the slices leave
reset 9 ring cycles after ``core_rst_n`` rises, a core reset resets the ring
(specification section 4.5), and the constraints bound the one new crossing.

ECO stage. Detailed routing left 16 slew misses and -18.6 ps of setup at
SS. Stage ``10_eco`` repaired them in one round:

.. code-block:: text

   result     repaired in 1 round
   SS        func   SS     before       -18.6        -70.2       43.2          0.0
   SS        func   SS     after         14.8          0.0       43.2          0.0
   state     max_slew    max_cap max_fanout
   before          16          0          0
   after            0          0          0
   cells added        55
   cells resized      56
   nets  rerouted    116

The final stage found no router violation.

Flat timing
===========

``make flat-timing FLAT_FROM=flow`` on top-r10 and slice-r12 (the flow's
netlists and SPEF, one extraction for every corner):

.. table:: Flat timing, top-r10 with slice-r12

   =====  ======  ============  ==========  ===========  =========
   mode   corner  setup within  setup into  hold within  hold into
   =====  ======  ============  ==========  ===========  =========
   func   SS      +43.1         +104.8      +22.8        +179.5
   func   FF      +465.0        +559.7      +10.1        +70.0
   shift  SS      +4690.9       +3764.6     +22.8        +70.0
   shift  FF      +4846.5       +4277.2     +10.1        +33.9
   =====  ======  ============  ==========  ===========  =========

Every slice's hold in shift mode, and the reset's input budget, now meet.
Three output budgets do not:

.. code-block:: text

   over budget: func setup cmp_* out: the top takes 742.5 ps of 700.0 at u_slice2/cmp_ready SS
   over budget: func setup rsp_* out: the top takes 799.1 ps of 700.0 at u_slice1/rsp_port[0] SS
   over budget: func setup snp_* out: the top takes 742.8 ps of 700.0 at u_slice2/snp_data[12] SS

The top's own timing passes these paths with over 100 ps to spare, because
the slice's Liberty gives its outputs 460 to 536 ps from its clock pin,
where the budget lets the slice take 695 ps (its 314 ps insertion at SS and
381 ps). The top's registers are clocked 0 to 40 ps after the slices'
registers here, against 70 to 110 ps in top-r6, so the top's part of these
paths is longer than the budget allows. The fix is in the top's repair (run
top-r11).

Reset
=====

``make reset-x-netlist`` on the netlists of top-r10 and slice-r12 passes all
twelve runs (``both``, ``core``, ``ring``, ``ring_early``, ``core_alone``
and ``ring_alone`` at both levels).
