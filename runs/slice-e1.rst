.. ============================================================================
.. slice-e1.rst  First layout ECO runs of EVICTIONS on the slice
.. ============================================================================

=====================================================
slice-e1: EVICTIONS added to the routed slice by ECO
=====================================================

ECO 1 adds the ``EVICTIONS`` counter (0x0D) to the routed slice of release
1.0 with ``flow/eco/slice_evictions.tcl``. The release database has no spare
cells, so every layer from the cells up changes: 16 scan flops and 122 gates
are placed in filler sites, and the new and touched nets are routed again.
The script finds what it joins by register name (``u_ring.acc_addr``,
``u_regs.reply_addr``, ``u_victims.take``, ``u_ring.reply_data`` and the
rest, each read from QN). These runs were made with the script by hand and
then through ``make eco-slice`` at 8 threads, on the release databases of
the build, whose netlists are ``c03b2801673d`` and ``d4598310e3bf`` as in
signoff-m3.

Counter depth
=============

The first version built the counter as the RTL reads: clear, then a ripple
of 15 AND gates for the carry, then the saturation test and the increment.
Setup failed at SS on every counter bit, 22 levels from the ring station's
address register.

.. code-block:: text

   slack  levels  start                              end
   -309.7     22  u_ring.acc_addr[5]$_DFFE_PP_/QN    u_regs.evictions[4]$_DFF_P_/D
     39.4     10  rsp_ready                          u_responses.count[3]$_DFF_P_/D

   eco1_evictions_clear/Y (AND4x2)      16 loads  137.2 ps   686.6 ps
   eco1_evictions_lower_ones[2..15]/Y   AND2x2    about 42 ps each
   eco1_evictions_all_ones/Y                                1475.5 ps

The counter was rebuilt so that the carry comes from the count as it stands,
in groups of four bits (all ones below a bit in three levels), and the clear
and reset come last in the gate before each D input. The decode of the
access then no longer lies ahead of the carry, and the slice's worst path is
the release's own again.

.. table:: Slice timing of the release and the ECO (run 2)

   ======================  =========  =========
   figure                  release    ECO
   ======================  =========  =========
   setup WNS, func SS      +39.4 ps   +39.4 ps
   setup WNS, func FF      +231.8 ps  +231.7 ps
   hold WNS, func SS       +22.8 ps   +22.8 ps
   hold WNS, func FF       +10.1 ps   +10.1 ps
   hold WNS, shift FF      +10.1 ps   +10.1 ps
   slew, cap, fanout       0, 0, 0    0, 0, 0
   ======================  =========  =========

Frozen figures
==============

A run of ``signoff run signoff/qsf_slice_eco.toml --only
frozen,equiv,rtl,structure,size,placement,routing,slack,goals`` on that
layout passed every check but goals. Ports, pins, pin order, outline and
placement showed 0 changes, and equiv proved the layout equal to the
synthesis of the patched RTL. Fillers are not counted as cells.

.. table:: Frozen figures of the first ECO layout

   ================  =========  ========
   figure            stated     measured
   ================  =========  ========
   cells_added       138        138
   cells_removed     0          0
   cells_resized     none       0
   cells_moved       0          0
   nets_rerouted     183        244
   ================  =========  ========

The statement of 183 nets counted the 138 new nets and the 45 nets of the
release that gain or lose a pin. A comparison of the two DEFs' wiring shows
106 release nets with other wires: those 45 and 61 more, which the detailed
router moved out of the way of the new pins and wires (its first pass had
246 markers, cleared in the second). The goal now allows two in five more
than the 183 nets of the patch, 256 in all, and its reason says so.

Second layout: neighbours held
==============================

One of the 61 moved neighbours was a clock net (``clknet_leaf_3_core_clk``)
with new segments along the north edge, 40 um from any new cell, where
sign-off's DRC seldom draws a window (run eco-d1). The script now copies
the wiring of every other net into special wiring, which the router takes
as fixed, detaches the net's own wire while the touched nets are routed,
and attaches it again after. With every net held, 20 markers remained where
new M2 pins are hemmed in by held wires (16 shorts, 4 spacing). The nets
of those markers are freed for a second pass:

.. code-block:: text

   route pass 1: 56925 nets held
   route pass 1: 20 markers, nets freed: _035481_ _043814_ net2408 net2550
       _004973_ _016251_ net2386 _015416_ _039741_ _000236_ net3813 _000239_
       _015700_ _015686_
   route pass 2: 56911 nets held
   router violations: 0

Holding only the nets outside the new cells' area widened by 10 um was
tried first, and made it worse: the router then moved 280 nets inside that
area. The second layout, which ``make eco-slice`` builds at ``bf96093``,
moves 14 neighbours, all beside the new cells, so 197 nets carry new wires
(goal: at most 256). Its DEF (``81c9a96e5940``) and netlist
(``0269d233b7de``) came out the same in the clean clone of run signoff-m4,
before the names of its cells were changed (below).

.. table:: Slice timing of the release and the second ECO layout

   ======================  =========  =========
   figure                  release    ECO
   ======================  =========  =========
   setup WNS, func SS      +39.4 ps   +39.0 ps
   setup WNS, func FF      +231.8 ps  +231.5 ps
   hold WNS, func SS       +22.8 ps   +22.8 ps
   hold WNS, func FF       +10.1 ps   +10.1 ps
   hold WNS, shift FF      +10.1 ps   +10.1 ps
   slew, cap, fanout       0, 0, 0    0, 0, 0
   ======================  =========  =========

Names of the new cells
======================

The first whole sign-off of the second layout (run slice-s9, signoff-m4)
failed parasitics at every corner, while slack passed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 859 s
         fail SS: 141 of 57108 loaded nets have no or partial parasitics
         (unrouted or open?): _021533_, _021536_, _021539_, _021540_,
         _021541_ and 136 more

Every one of the 141 nets has a pin on a new gate whose name holds an index
(``eco1_evictions_carry[10]``, ``eco1_evictions_reply_data[7]``), and the
nets were routed and extracted. The script gave those names to the database
with bare brackets, while the names that synthesis gives
(``u_ring.acc_addr\[5\]$_DFFE_PP_``) and the new flops' own are stored
with escaped brackets. The timer read a bare bracket as a bus bit, so the
extracted networks no longer met the pins. From ``a8db9ad`` the script
escapes them. The layout is otherwise the same: the same 20 markers and 14
freed nets, and the same slack to the tenth of a picosecond. Its DEF is
``aab4bbab1b03`` and its netlist ``3e04515f1108``, and parasitics passed on
it in run slice-s10.

Other results
=============

- The ECO's LEF abstract is equal to the release's, byte for byte.
- Scan shift through both chains of the first layout's netlist passed: chain 0 4,208
  flops, chain 1 4,225 (the release's 4,209 and the 16 counter flops, spliced
  ahead of ``u_regs.rejected[15]``).
- The ECO's own timing reports of the second layout, one mode and corner a
  session, give the same setup and hold at SS and hold at FF as its table;
  setup at func FF reads +231.6 ps there.

Not run here: bench, coverage, mutants and gatesim with the patched
testbench, DRC, LVS, power and IR, which the ECO's whole sign-off runs.
