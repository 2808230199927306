.. ============================================================================
.. eco-d1.rst  DRC windows over the slice ECO's cells and wires
.. ============================================================================

==============================================
eco-d1: DRC windows over the slice ECO
==============================================

Sign-off's DRC checks 56 of the slice's 280 windows of about 10 um, drawn
with a weight for the wires that each holds. The ECO's new cells and wires
must all lie under a checked window. ``scripts/eco_drc_windows.py`` reads
the added cells and touched nets from the ECO's report, adds every other net
whose wiring differs from the release's DEF, keeps only the wire segments
that the release's DEF does not have, and lays cells and segments under the
windows of the runs given (their ``drc/window*.gds``). It exits 1 unless all
lie under some window.

First ECO layout
================

On the first ECO layout (run slice-e1, 183 nets of the patch and 61 moved
neighbours), 13 draws (the default and seeds 1 to 12, ``signoff run
signoff/qsf_slice_eco.toml --only drc``, each in its own folder) all passed
DRC, but no set of them covered the ECO. One moved neighbour, the clock net
``clknet_leaf_3_core_clk``, had new segments along the slice's north edge
(x 25 to 61 um, y 188 to 189 um), 40 um from any new cell, where the
windows hold few wires and are seldom drawn. Seeds 13 to 24 were started
for their windows and stopped once those were written. The slice ECO was
changed so that the router holds every other net fixed (run slice-e1,
second layout), and the first layout's draws were not used further.

Second ECO layout
=================

The layout of ``flow/eco/slice_evictions.tcl`` at ``bf96093`` (DEF
``81c9a96e5940``, netlist ``0269d233b7de``, the same in the clean clone of
run signoff-m4) has 138 new cells and 8,118 new wire segments on 197 nets:
the 183 of the patch and 14 neighbours beside the new cells. Ten draws (the
default and seeds 1 to 9) were started; once their windows were written,
seeds 1, 3, 5, 7, 8 and 9 were stopped, since the default draw and seeds 2,
4 and 6 already covered every cell and segment:

.. code-block:: text

   eco_drc_s0 window28 (83.3, 94.4): 19 cells, 37 nets
   eco_drc_s0 window32 (101.9, 103.9): 50 cells, 100 nets
   eco_drc_s0 window35 (111.2, 103.9): 35 cells, 96 nets
   eco_drc_s0 window43 (101.9, 113.4): 0 cells, 5 nets
   eco_drc_s0 window50 (111.2, 94.4): 0 cells, 11 nets
   eco_drc_s2 window25 (111.2, 113.4): 13 cells, 47 nets
   eco_drc_s2 window47 (120.5, 103.9): 5 cells, 32 nets
   eco_drc_s4 window43 (92.6, 94.4): 39 cells, 77 nets
   eco_drc_s6 window35 (120.5, 113.4): 5 cells, 48 nets
   ...
   cells under a window: 138 of 138
   wire segments under a window: 8118 of 8118, nets wholly covered: 197 of 197
   ECO DRC COVERAGE PASS

``make signoff`` now runs seeds 2, 4 and 6 after flat timing (``make
eco-drc-seeds``) and then the coverage over them and the whole run's own
draw (``make eco-drc-coverage``). The default draw here is the one that the
whole run of the slice ECO makes on the same layout. The windows are named
by the run that drew them (``windowN`` in its ``drc`` folder), and the
corner given is the window's south-west corner in um.

Not checked: DRC outside the drawn windows, as for the release. The SRAMs
are empty cells in the GDS.
