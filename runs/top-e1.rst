.. ============================================================================
.. top-e1.rst  ECO 1 on the routed top: slew margin
.. ============================================================================

==============================================
top-e1: slew margin of the routed release top
==============================================

Run top-e1 is the top's part of ECO 1, made by ``make eco-top`` (8 threads)
on release 1.0's routed top (``build/flow/qsf_top/11_final``, written by
run top-s6 and left as it was). The ECO'd slice views had not been
delivered yet, so the run used copies of the release's slice views and GDS
in ``build/eco/qsf_slice``. The whole target took 3 minutes.

Cause
=====

Release 1.0 signed off with a worst slew of 314.5 ps against 320 at SS, on
the input of ``load_slew44938``. The layout tool's own extraction read that
pin at 287.6 ps, and some other nets up to 29% lower than sign-off does,
which is why the release's ECO saw no slew to repair. The open tool's
extraction with sign-off's via resistances (``flow/eco/extract.tcl``) gives
sign-off's reading, and on it ten pins on four nets lie over 288 ps in both
modes:

.. code-block:: text

   load_slew44938/A                      288.0  314.7  -26.7 (VIOLATED)
   _31902_/A                             288.0  311.9  -23.9 (VIOLATED)
   u_rsp_arbiter.gen_lane[1].entry[6]$_DFFE_PP_/QN  288.0  311.9  -23.9 (VIOLATED)
   load_slew44909/A                      288.0  299.5  -11.5 (VIOLATED)
   load_slew46647/A                      288.0  293.0   -5.0 (VIOLATED)
   _33012_/A3                            288.0  288.1   -0.1 (VIOLATED)

Three of the nets have the same shape. A scan flop of the return fence
(SDFHx1, the weakest) drives an INVx1 beside it and, on its QN, a BUFx12
load buffer that an earlier repair placed 62 to 64 um away near the next
scan input. The flop drives 17 to 18 fF of wire alone:

.. code-block:: text

   Net _03149_
    Wire capacitance: 17.91
   Driver pins
    u_rsp_arbiter.gen_lane[1].entry[6]$_DFFE_PP_/QN output (SDFHx1_ASAP7_75t_R) (190, 240)
   Load pins
    _31902_/A input (INVx1_ASAP7_75t_R) 0.42-0.58 (191, 240)
    load_slew44938/A input (BUFx12_ASAP7_75t_R) 0.81-1.12 (190, 176)

The fourth, ``net47215``, is a BUFx2 load buffer (``load_slew47217``)
driving 130 um of wire (33.3 fF) to ``_33012_/A3``. The BUFx12 is not
behind the INVx1, as top-r12 has it: both hang on the flop's QN.

Fix
===

``flow/eco/top_slew.tcl`` finds the pins by query, then sizes or buffers
each net's driver. A flop is never sized, since its new pin shapes would
reroute its clock net, so each of the three flops gets a BUFx4 beside it
for the far load. ``load_slew47217`` had 23 free sites to its right once the
fillers were out, and grows in place to BUFx3, the smallest size that the
estimate on the present wires put under 259 ps. Every release cell was
locked while the three buffers were legalized (0.4 um at most). The eight
touched nets were routed with every other net held as special wiring: routed
plainly, the router had moved 105 untouched nets to make way.

The ECO's report compares the release with the ECO'd top, each on the open
tool's extraction, one session a mode and corner:

.. table:: Release 1.0 and the ECO'd top (ps)

   ==========================  ===========  ===========
   figure                      release      ECO'd top
   ==========================  ===========  ===========
   worst slew, SS, both modes  314.7        287.5
   pins over 288 ps, SS        10           0
   worst slew, FF              261.6        261.6
   setup WNS, func SS          +63.2        +63.2
   setup WNS, shift SS         +3893.0      +3893.0
   hold WNS, func FF           +14.3        +14.3
   hold WNS, shift FF          +12.7        +12.7
   cells added, resized        0, 0         3, 1
   cells moved, removed        0, 0         0, 0
   nets rerouted               0            8
   router, wiring, antennas    0, 0, 0      0, 0, 0
   ==========================  ===========  ===========

The fixed pins now read 37 to 96 ps and ``_33012_/A3`` 169 ps. The worst
slew is at ``load_slew47111/A``, 287.5 ps, which the ECO did not touch: a
BUFx3 in SLVT drives it through 142 um of wire, and it stood there in the
release too.

Sign-off
========

Sign-off ran on ``signoff/qsf_top_eco.toml`` with its own folders and
``-j 8``, the slew bar at 0.288 ns in both modes:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       6 of 6 items passed, 255 s
   PASS  electrical   13 of 13 items passed, 1422 s
   PASS  slack        45 of 45 items passed, 1423 s
   ERROR routing      5 of 6 items passed, 2068 s
           error rules: openroad exited with -9

One rule strip of the routing check was killed when the machine ran out of
memory, with another session's runs beside it, and ``--only routing`` alone
then passed in 1036 s. ``--only frozen,goals,sdc`` passed sdc (23 items, the
0.288 ns bar set in both modes) and the five goals of the fix, and could not
judge the three goals of the locked limits, which need the bench and the
layout checks. The frozen figures were cells_added 3, cells_removed 0,
cells_resized 1, cells_moved 0 and nets_rerouted 8. Setup was +67.0 ps and
hold +12.5 ps, as in the release, and the worst slew 0.2875 ns at
``load_slew47111/A`` at SS in both modes.

Not run here: the whole sign-off, with DRC, LVS, power and the bench, and
flat timing.

On the ECO'd slice
==================

``make eco-top`` was run again on the views of the ECO'd slice (layout of
``a8db9ad``) in the build of run signoff-m4, whose release top netlist was
``d4598310e3bf``. Its report gave the figures of the table above to the
tenth of a picosecond: worst slew 287.5 ps at SS on ``load_slew47111/A``,
no pin over 288 ps, setup +63.2 ps (func SS), hold +14.3 ps (func FF) and
+12.7 ps (shift FF), three cells added, one resized and eight nets routed
again. Its first whole sign-off, run top-s7 of signoff-m4, was cut off by
a machine shutdown; run top-s8 of signoff-m5 is the release's.
