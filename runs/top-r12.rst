.. ============================================================================
.. top-r12.rst  Top ECO with a hold margin
.. ============================================================================

==========================================
top-r12: the top's ECO keeps a hold margin
==========================================

Run top-r12 is the top of commit ``14cfdc6`` around the slice of run
slice-r12. It differs from top-r11 only in the ECO stage ``10_eco``, which
now starts a hold repair below 12 ps by its own timer and repairs to 15 ps,
for the hold miss that sign-off found at ``scan_in[17]`` in run top-s4
(+1.8 ps by the ECO's timer, -6.3 ps at sign-off). The stages up to
``10_detail_route`` are those of top-r11: they were taken from the
signoff-m1 build and not run again, as their inputs had not changed, and
the slice's own ECO ran again and left its netlist unchanged
(``c03b2801673d``).

.. table:: The ECO stage, top-r11 and top-r12 (ECO's own timer, ps)

   ===================================  =============  =============
   figure                               top-r11        top-r12
   ===================================  =============  =============
   repairs of round 1                   setup, limits  setup, hold,
                                                       limits
   setup WNS, func SS, after            +6.5           +6.8
   hold WNS, func FF, after             +7.4           +14.8
   hold WNS, shift FF, after            +1.8           +14.8
   hold WNS, shift SS, after            +25.8          +34.4
   cells added, of them hold buffers    494, 0         594, 99
   cells resized                        289            348
   nets routed again                    1,042          1,347
   router violations                    0              0
   ===================================  =============  =============

``signoff run signoff/qsf_top.toml --only slack,electrical -j 8`` (own
``--out``) on top-r12 passed both checks in 23 minutes:

.. table:: Sign-off slack, top-r11 (top-s4) and top-r12 (ps)

   ===============  ==============  ==============
   item             top-r11         top-r12
   ===============  ==============  ==============
   setup, func SS   +104.4          +67.0
   hold, func FF    +9.8            +14.3
   hold, func TT    +23.2           +23.2
   hold, shift FF   -6.3            +12.5
   hold, shift TT   +2.4            +23.2
   worst slew, SS   299.2 of 320    314.5 of 320
   ===============  ==============  ==============

Setup lost 37 ps at SS to the hold buffers and the nets routed again, and
keeps 67 ps. The worst slew is now at the input of ``load_slew44938``, a
BUFx12 load buffer that an earlier repair put behind an INVx1 on net
``_03149_``, which also drives one scan flop. The ECO repairs slews only
when one is over its limit, so it left this one with 5.5 ps to spare; the
margin of 20 ps that top-r11 had is not kept, and this is listed as open.
The layout is signed off whole in run top-s5 (``make signoff``, run
signoff-m2).
