.. ============================================================================
.. top-s2.rst  Second whole top sign-off, on the layout of run top-r6
.. ============================================================================

====================================================
top-s2: whole top sign-off of top-r6, stopped in DRC
====================================================

The routed top of run top-r6 was signed off from a clean checkout of commit
``113f4bd`` (the top's layout scripts of ``9abc1db``, the feed points of
``becab86``), with the slice of run slice-s3:
``signoff run signoff/qsf_top.toml -j 5 --record``. Every check but DRC
finished in 2 hours 48 minutes, and all of them passed but ``ir``, which
failed only on the stale row ``qsf_top:ir`` of the pending list that the
run had read at its start:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 958 s
   PASS  bench        13 of 13 items passed, 1144 s
   PASS  coverage     3 of 3 items passed, 1196 s
   PASS  gatesim      18 of 18 items passed, 1497 s
   PASS  mutants      2 of 2 items passed, 2965 s
   PASS  crossings    5 of 5 items passed, 3038 s
   PASS  power        4 of 4 items passed, 4085 s
   PASS  electrical   13 of 13 items passed, 4367 s
   PASS  slack        45 of 45 items passed, 4370 s
   PASS  lvs          7 of 7 items passed, 5799 s
   PASS  clocks       16 of 16 items passed, 6648 s
   PASS  sdc          21 of 21 items passed, 6650 s
   FAIL  ir           2 of 3 items passed, 8150 s
           fail pending/*: nothing fails under the pending row qsf_top:ir: remove the row
   PASS  routing      6 of 6 items passed, 10087 s

Both rails' drops pass, as in the run of the same layout with ``--only
slack,electrical,clocks,power,ir`` (run top-r6): 0.73% on VDD and 0.62% on
VSS against 2%. The row left the pending list in commit ``8856680``, while
this run was going.

The testbench of commit ``6e9e2f0`` caught 27 of 30 mutants and 15 of 20 in
control (``mutants/mutants.csv``), so the mutant item of top-s1 is closed.
The RTL and the testbench are those of the earlier run of ``6e9e2f0`` with
``--only``, whose coverage was 98.0% of lines and 95.3% of branches. The
gate-level runs passed 18 of 18, and the routing check's markers at its
tiles' edges moved with the tile size and were left out, as the command
does.

DRC draws 558 windows over the die. At five jobs the windows took about
1.5 minutes each, so DRC would have ended about 2 hours after the other
checks. The run was stopped after 180 windows, and ``levels``, ``goals``
and ``record`` did not run; no figure was recorded. DRC of the same GDS ran
on its own with twelve jobs (run top-d1).

DRC on its own (top-d1)
=======================

``signoff run signoff/qsf_top.toml --only drc -j 12`` on the same GDS, from
the same checkout, drew the same 558 of the die's 2,788 windows and took
83 minutes, about 11 windows a minute once the whole run had stopped. It
failed on one rule that stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5000 s
           fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (268.94, 667.27) in qsf_top, (268.91, 667.27) in qsf_top, (61.54, 468.55) in qsf_top and 33 more; stock blocks have none
           note: the deck ran on 558 of the die's 2788 windows; --seed draws others
           note: 970878 markers lie in 17 rules that stock blocks break too, and are not judged

Every marker lies inside a slice, at slice x = 59.38 to 59.41 um in the
slice's own frame, in copies of both orientations: the column of M4 pins on
the east edge of SRAMs 2 and 6 (``fakeram_256x64`` at x = 42.714 um, S and
FN). The fault is in the slice's layout of run slice-r10. The slice's own
sign-off (slice-s3) drew 56 of its 280 windows and none of them held these
pins. It is listed as ``qsf_top:drc``. The slice's layout of slice-r9 had
the SRAMs in the same places, and whether it had the same markers was not
checked.
