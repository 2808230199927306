.. ============================================================================
.. eco-e1.rst  Routed ECO stage on the slice and the top
.. ============================================================================

=========================================
eco-e1: ECO stage after detailed routing
=========================================

The flow had no stage between detailed routing and the final database, so a
routed block that missed a check could only be mended by a whole new route.
Stage ``10_eco`` now stands between ``10_detail_route`` and ``11_final`` at
both levels. It times the routed database on its own extraction in both
modes (func and shift) at SS and FF, one session with four scenes, and
repairs only what fails: slew and capacitance, then setup, then hold. Cells
that the repair leaves alone are locked while the new and resized ones are
legalized. The wires of every net whose pins changed, or whose cell moved or
took other pin shapes, are taken away, and the incremental global route and
the detailed route wire only those nets. The round ends with a new
extraction, and up to three rounds run while a check still fails. A
database with nothing to fix is written unchanged and nothing is routed.

Runs
====

The inputs were the final databases of slice-r10 and top-r6 without their
fillers, since their detailed-route databases were not kept. The top was
timed on views written from slice-r10's final database. Each run went
through make (``route-slice timing-slice`` or ``route-top``, 8 threads), so
``11_final`` was built from the ECO's database.

Clean databases. Both reported ``nothing to fix, design unchanged``, and
``11_final.def`` and ``11_final.v`` came out identical to those of slice-r10
and top-r6. A second make ran nothing.

.. code-block:: text

   scene     mode   corner state    setup_wns    setup_tns   hold_wns     hold_tns
   SS        func   SS     before        39.1          0.0       25.5          0.0
   FF        func   FF     before       231.2          0.0       10.2          0.0
   SS_shift  shift  SS     before      3717.8          0.0       25.5          0.0
   FF_shift  shift  FF     before      3845.8          0.0       10.2          0.0

Damaged databases. ``tests/cases/eco_damage.tcl`` swaps every cell on the
worst setup paths at SS for the regular-threshold cell of its function with
the least drive, does the same to the six buffers and inverters with the
most loads, removes the hold buffers on the three hold paths at FF closest
to failing, and routes the changed nets again.

.. table:: Damaged routed databases before and after the ECO

   ======================  ==================  ==================
   item                    slice               top
   ======================  ==================  ==================
   cells weakened          92 + 6              15 + 6
   hold buffers removed    4                   8
   setup WNS, func SS      -480.7 / +6.8 ps    -288.2 / +9.3 ps
   setup TNS, func SS      -117,180 / 0 ps     -45,106 / 0 ps
   hold WNS, func FF       -8.4 / +3.5 ps      -20.0 / +8.5 ps
   hold WNS, shift FF      -8.4 / +3.5 ps      -20.0 / +5.5 ps
   slew violations         187 / 0             543 / 0
   capacitance violations  1 / 0               6 / 0
   rounds                  2                   1
   cells added             17                  17
   cells resized           95                  16
   cells removed           0                   0
   nets routed again       76                  51
   ECO stage time          about 1 min         49 s
   ======================  ==================  ==================

Both final stages ended with no router violations. The slice's own timing
target, one mode and corner a session on ``11_final``, agrees with the ECO's
figures: func SS setup +6.5 ps (ECO +6.8), hold +7.1 ps at SS and +3.5 ps at
FF, no slew or capacitance violations.

Against the current hand-off views of the slice, which are newer than
slice-r10, top-r6 misses setup at SS by 49.2 ps (TNS -305.5 ps) on a path
from ``u_slice0/snp_data[13]``. The ECO mended it in one round with 9 cells
resized, 1 moved and 16 nets routed again (+17.1 ps).

Not checked
===========

The shift mode's setup in the four-scene session reads about 20 ps more
slack than in the timing target's own session (3717.8 against 3697.7 ps at
SS); functional figures agree within 0.3 ps. Hold repair reached 3.5 ps at
FF where 5 ps was asked. A miss much larger than these was not always
closed: with the clock buffers on the damaged paths weakened too (-660 ps),
three rounds ended at -32.6 ps. No sign-off run was made on the repaired
layouts, and the stage was not run after a real detailed route, only on
final databases with their fillers removed.
