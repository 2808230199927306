.. ============================================================================
.. signoff-m7.rst  Release 1.2: the repaired top, record runs of both levels
.. ============================================================================

=====================================================================
signoff-m7: release 1.2, the repaired top and record runs of 68345b3
=====================================================================

The top was laid out again (run top-r14) with the top flow of commit
``68345b3``, whose ECO stage then carried its setup options in its own
script; commit ``6a2d0f7`` moved them unchanged into ``tools/top_eco.tcl``,
and the ECO run again on the committed files gave the same figures. The
slice's layout (slice-r13) is unchanged. Both levels were then signed off
with ``--record``, by the command lines of ``make signoff``, in the
project checkout with ``build/`` linked to a scratch disk of the 15-core,
48 GB machine: the slice's run beside the top's layout, the top's run
beside the project's own checks, and flat timing last.

.. code-block:: text

   SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed: check-floorplan check-top-floorplan scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases check-slice-views-cases slvt-share bench-wide
   own checks passed: flat-timing

What the top flow changed
=========================

Each of the three faults of run signoff-m6 has its cause handled in the
flow (physical design document, section 9.10):

* The slices' ``core_clk`` inputs are timed at their 611 ps budget share,
  a setup check of 142.0 ps with slice-r13's views, beside the outputs at
  709.0 ps, in every stage from global placement on.
* From the clock tree on, the top's port delays move from the reference
  register of the top's own timing to the flat reference, the earlier of
  the top's registers' mean and the slices' inside mean. In the ECO, on
  extracted wires, that moved ``core_clk`` port delays by -19.8 ps and
  ``ring_clk`` ones by -25.6 ps (SS, the worse scene).
* Slews are held to 240 ps by the flow's own timer at global routing and
  in the ECO. Sign-off read the top's slews up to 18% higher than the flow
  on top-r13 (``load_slew47845/A``, 290.8 ps against 247.0 ps).

Layout: run top-r14
===================

Two trials came first. In the first, the global-route stage moved the port
delays by the tree's estimate from global routes, which read the top's
clock 190 ps later than the placement estimate; the move came out at
66 ps at ``core_clk``, and global routing ended at -52.0 ps. The stage now
moves them by the placement estimate. In the second, the ECO's second round
closed -1.0 ps with 1,184 buffers and left 4,261 router violations; its
setup repair now changes a few cells at a time and moves none.

Global routing ended at +3.5 ps setup and +10.7 ps hold. After detailed
routing without violations, the ECO found -86.1 ps setup at SS, hold
+3.6 ps in shift mode at FF and 712 pins over the 240 ps bar, and repaired
them in two rounds to +2.9 ps setup and +15.5 ps hold in both modes, with
337 cells added, 340 resized, 8 moved and 1,011 nets routed again, without
router violations. The top's own cells number 41,167 (5,797 um2).

Slice: run slice-s13
====================

SIGNOFF PASS with 28 checks, on slice-r13 as in run slice-s12, now with
``queue_full`` and ``two_walks`` in the bench list. Its 15 recorded figures
came out equal to slice-s12's, so ``runs/signoff.csv`` kept the slice's
rows.

Top: run top-s10
================

SIGNOFF PASS with 29 checks; the levels check read slice-s13's verdict.
DRC judged 558 of the die's 2,788 windows.

.. table:: Figures of top-s10 against top-s9

   ===============================  ==================  ==================
   figure                           top-s9              top-s10
   ===============================  ==================  ==================
   setup slack, func SS             +48.7 ps            +14.1 ps
   hold slack, FF (func / shift)    +14.3 / +10.7 ps    +14.8 / +14.8 ps
   worst slew, SS                   319.5 ps of 320     278.0 ps of 320
                                    (load_slew44930/A)  (_38640_/A1)
   IR drop, worst rail              0.728%              0.728%
   power, workload                  331.19 mW           331.25 mW
   synthesized, placed cells        23,289, 40,623      23,289, 41,167
   cell area                        5,687 um2           5,797 um2
   lines, branches covered          97.8%, 95.2%        97.8%, 95.2%
   mutants caught, all / control    27 of 30, 17 of 20  27 of 30, 17 of 20
   throughput at slice 7            0.589               0.589
   farthest-slice latency           11 cycles           11 cycles
   DRC markers judged               0 (558 windows)     0 (558 windows)
   ===============================  ==================  ==================

The surviving mutants are those of top-s9: 6, 26 and 29 of the whole
design and 97, 110 and 111 in control logic. The worst setup ends are now
host input ports into their first registers (``hp3_rsp_ready`` into
``u_rsp_arbiter.gen_port[3].u_output.skid_valid``, +14.1 ps), within the
445 ps that the top's constraints give the agent; that path carries eight
hold buffers. Which of them the move of the port delays asked for was not
traced.

Own checks
==========

All eleven beside the top's run passed; the SLVT share is 4.8% at the
slice and 9.2% at the top (41,167 cells, 3,793 SLVT):

.. code-block:: text

   build/flow/qsf_slice/11_final.v  cells 58053  RVT 47561  LVT 7721  SLVT 2771  SLVT share 4.8% (limit 28%)
   build/flow/qsf_top/11_final.v    cells 41167  RVT 34600  LVT 2774  SLVT 3793  SLVT share 9.2% (limit 28%)

Flat timing
===========

``make flat-timing`` on both runs' netlists and SPEF passed in every mode
and corner, with every slice budget held in both orientations:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  fails  hold WNS  hold TNS  fails  pulse  unannotated  result
   func   SS      20.6       0.0        0      24.6      0.0       0      0      0            pass
   func   FF      358.1      0.0        0      9.3       0.0       0      0      0            pass
   shift  SS      3908.3     0.0        0      24.6      0.0       0      0      0            pass
   shift  FF      4324.5     0.0        0      9.3       0.0       0      0      0            pass

The worst hold at FF, +9.3 ps, lies inside the slices (the slice's own
figure); the top's own paths have +14.6 ps in shift mode and +14.8 ps in
functional mode, where signoff-m6 found -10.4 ps from ``ring_rst_n``. The
top takes at most 490.3 ps of the 611 ps input budget into ``cmp_*``
(``u_slice2/cmp_data[17]``) and 492.3 ps into ``req_*``
(``u_slice2/req_data[45]``), where signoff-m6 found 665.6 and 664.0 ps,
and at most 596.8 ps of the 700 ps output budget (``u_slice0/snp_data[12]``).
The least hold margin at a slice port is 36.1 ps (``snp_data``) in
functional mode and 17.2 ps at ``scan_in[1]`` in shift mode.
