.. ============================================================================
.. signoff-m6.rst  Release 1.2: new layouts and record runs of both levels
.. ============================================================================

==============================================================
signoff-m6: release 1.2, make signoff of 9e6614d with --record
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the project checkout at
commit ``9e6614d``, with ``build/`` linked to an empty folder on a scratch
disk of the 15-core, 48 GB machine. The commit holds ``EVICTIONS`` in the
RTL and the slice's three mends (one counter value per walk decision,
skipped repeated slots, the response queue's ``RETRY``). The layouts were
built from the RTL by the flow of release 1.0, whose scripts and
constraints are unchanged. The run ended 103 minutes after the slice's layout
with exit code 2 from make, because flat timing failed:

.. code-block:: text

   SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed: check-floorplan check-top-floorplan scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases check-slice-views-cases slvt-share bench-wide
   make signoff: 103 minutes after the slice's layout
   make signoff: failed: own-checks-after

A trial layout of the RTL before the mends (commit ``b26a088``, same flow)
stopped in the top's ECO stage with 1,352 router violations left after its
first round, whose setup repair had started from -85.7 ps. It is not a
result of this run, and its slice views were replaced before the run.

Layouts
=======

The slice (slice-r13) came out of routing with +46.5 ps setup at func SS
and +9.7 ps hold at func FF by the flow's own timer, so its ECO stage
changed nothing. The top (top-r13) reached global routing with +27.3 ps;
after detailed routing its ECO stage found -35.7 ps setup at SS and 29 slew
misses, and repaired them in one round to +5.6 ps with 165 cells added, 144
resized, 6 moved and 421 nets routed again, without router violations. Both
abstracts equal release 1.0's to the byte (slice ``1ec71bca11b6``, top
``5a3fc984102f``). The routed netlists are slice ``1ac3a773cee0`` and top
``9ec38461a473``.

Slice: run slice-s12
====================

SIGNOFF PASS with 28 checks in 23 minutes at six jobs; not applicable:
frozen, antenna, rebuilt, levels, faults and record (15 figures written to
``runs/signoff.csv``).

.. table:: Figures of slice-s12 against release 1.0's slice-s8

   ===============================  ==================  ==================
   figure                           slice-s8 (1.0)      slice-s12
   ===============================  ==================  ==================
   setup slack, func SS             +38.1 ps            +45.0 ps
   hold slack, func FF              +9.6 ps             +9.3 ps
   worst slew, SS                   259.1 ps of 320     273.0 ps of 320
                                                        (rebuffer283/A)
   IR drop                          0.058%              0.088%
   power, workload                  39.94 mW            40.03 mW
   synthesized, placed cells        50,547, 56,253      51,892, 58,053
   cell area                        8,097 um2           8,272 um2
   lines, branches covered          98.8%, 96.7%        99.0%, 97.1%
   mutants caught, all / control    28 of 30, 17 of 20  29 of 30, 16 of 20
   throughput, mixed / evict_all    0.606 / 0.481       0.597 / 0.490
   DRC markers judged               0                   0
   ===============================  ==================  ==================

The surviving mutants were 13, 98, 102, 104 and 108. The bench tests
``queue_full`` and ``two_walks`` were then written for the response
queue's survivors 108 and 98, and run bench-t3 caught both.

Top: run top-s9
===============

SIGNOFF PASS with 29 checks in about 80 minutes at twelve jobs; not
applicable: frozen, antenna, rebuilt, faults and record (15 figures
written to ``runs/signoff.csv``). The levels check read slice-s12's
verdict. DRC judged 558 of the die's 2,788 windows.

.. table:: Figures of top-s9 against release 1.0's top-s6

   ===============================  ==================  ==================
   figure                           top-s6 (1.0)        top-s9
   ===============================  ==================  ==================
   setup slack, func SS             +67.0 ps            +48.7 ps
   hold slack, FF (func / shift)    - / +12.5 ps        +14.3 / +10.7 ps
   worst slew, SS                   314.5 ps of 320     319.5 ps of 320
                                                        (load_slew44930/A)
   IR drop, worst rail              0.726%              0.728%
   power, workload                  330.71 mW           331.19 mW
   synthesized, placed cells        23,289, 37,836      23,289, 40,623
   lines, branches covered          97.3%, 94.5%        97.8%, 95.2%
   mutants caught, all / control    27 of 30, 15 of 20  27 of 30, 17 of 20
   throughput at slice 7            0.616               0.589
   farthest-slice latency           11 cycles           11 cycles
   DRC markers judged               0 (558 windows)     0 (558 windows)
   ===============================  ==================  ==================

The surviving mutants were 6, 26 and 29 of the whole design and 97, 110
and 111 in control logic. 110 and 111 are new: they sit in the walk
engine's offer and hash-request logic of one slice, and were not analysed.
The worst slew is 0.5 ps under the limit. The ECO stage starts a slew
repair only where a slew is over the limit, so one just under it stays.

Own checks
==========

``make own-checks`` beside the top's run passed all eleven: the floorplan
checks of both levels (slice utilization 57.1% at placement, channels
between pairs 8.64 um), scan shift through the slice's 2 chains (8,647
bits) and the top's 18 chains, four-state reset on the RTL and the
netlists, the netlist latency (11 cycles, +test=overtake), the view checks
of both levels with every bad view refused, the SLVT share and the slice
bench at ``N_CAND`` = 24:

.. code-block:: text

   build/flow/qsf_slice/11_final.v  cells 58053  RVT 47561  LVT 7721  SLVT 2771  SLVT share 4.8% (limit 28%)
   build/flow/qsf_top/11_final.v    cells 40623  RVT 34502  LVT 3685  SLVT 2436  SLVT share 6.0% (limit 28%)
   bench-wide chain_repeat: pass
   bench-wide tie_tick: pass
   bench-wide retry_walk: pass

Flat timing
===========

``make flat-timing`` read both runs' netlists and SPEF with the slices in
both orientations, and failed:

.. code-block:: text

   mode   corner  setup WNS  setup TNS  fails  hold WNS  hold TNS  fails  pulse  unannotated  result
   func   SS      48.6       0.0        0      24.6      0.0       0      0      0            pass
   func   FF      332.9      0.0        0      7.6       0.0       0      0      0            pass
   shift  SS      3606.3     0.0        0      18.1      0.0       0      0      0            pass
   shift  FF      4243.1     0.0        0      -10.4     -22.9     3      0      0            fail
   over budget: func setup cmp_* in: the top takes 665.6 ps of 611.0 at u_slice2/cmp_data[15] SS
   over budget: func setup req_* in: the top takes 664.0 ps of 611.0 at u_slice2/req_data[30] SS

The three hold misses are the top's own paths from input ports in shift
mode: ``ring_rst_n`` to the removal checks of ``u_ring_reset_sync``
(-10.4 and -9.9 ps) and ``scan_in[16]`` to
``u_top_ring.out_position[0]/SI`` (-2.5 ps). The top's sign-off, with the
slices as Liberty views, gives the top's worst shift hold at FF as +10.7
ps; in the flat run the top's clock reaches these flops later. The
budget misses are on the top's side of the slice inputs: the slice's
Liberty gives ``req_data`` and ``cmp_data`` setup times of about -130 ps
at SS, and the top's flow times only the slices' outputs at their budget
share, so its repair took the room that the view offered. Release 1.0's
flat run (signoff-m3) held every budget, with 532.1 ps into ``req_*``.
Both stay open.
