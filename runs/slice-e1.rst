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

Other results
=============

- The ECO's LEF abstract is equal to the release's, byte for byte.
- Scan shift through both chains of the ECO netlist passed: chain 0 4,208
  flops, chain 1 4,225 (the release's 4,209 and the 16 counter flops, spliced
  ahead of ``u_regs.rejected[15]``).
- The ECO's own timing reports, one mode and corner a session, give the
  same setup and hold at SS and hold at FF as the table; setup at func FF
  reads +230.3 ps there.

Not run here: bench, coverage, mutants and gatesim with the patched
testbench, DRC, LVS, power and IR, which the ECO's whole sign-off runs.
