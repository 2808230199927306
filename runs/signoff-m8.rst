.. ============================================================================
.. signoff-m8.rst  Release 1.2 under the release bars
.. ============================================================================

========================================================================
signoff-m8: release 1.2, make signoff of 332bd39 with --release
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in the project checkout at
commit ``332bd39``; the checkout's uncommitted changes were documents only.
The slice's layout was up to date. The top's ECO and final stages ran again,
because commit ``6a2d0f7`` had moved the ECO's setup options into
``tools/top_eco.tcl``, and the ECO gave the figures of top-r14 again (from
-86.1 ps to +2.9 ps setup at SS, 337 cells added, 1,011 nets routed). The
run ended with exit code 0, 85 minutes after the slice's layout:

.. code-block:: text

   SIGNOFF PASS qsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed: check-floorplan check-top-floorplan scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist latency-netlist check-top-views-cases check-slice-views-cases slvt-share bench-wide
   own checks passed: flat-timing
   make signoff: 85 minutes after the slice's layout
   make signoff: every level and check passed

Both reports hold ``"release": true``, and the record check passed at both
levels against the rows of ``runs/signoff.csv`` that run signoff-m7 wrote.

Slice, run slice-s14: the figures of slice-s13 (setup +45.0 ps at SS, hold
+9.3 ps at FF, worst slew 273.0 ps, 40.03 mW, IR 0.088%). Mutants 29 of 30
and 18 of 20 caught; survivors 13, 102 and 104, and 21 and 28 proved
equivalent.

Top, run top-s11: the figures of top-s10 (setup +14.1 ps at SS, hold
+14.8 ps at FF in both modes, worst slew 278.0 ps at ``_38640_/A1``,
331.25 mW, IR 0.728%, 41,167 cells). Mutants 27 of 30 and 17 of 20 caught;
survivors 6, 26, 29, 97, 110 and 111.

Flat timing gave the table of signoff-m7: setup +20.6 ps at func SS, hold
+9.3 ps at FF (inside the slices; the top's own paths +14.6 ps in shift and
+14.8 ps in functional mode), every slice budget held in both orientations,
at most 492.3 ps of 611 into the inputs and 596.8 ps of 700 after the
outputs. The SLVT share is 4.8% at the slice and 9.2% at the top.
