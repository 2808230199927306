.. ============================================================================
.. slice-r7.rst  Sign-off of the routed slice, scan enable slew
.. ============================================================================

=============================================
slice-r7: sign-off finds the scan enable slow
=============================================

slice-r7 (51,797 synthesized cells) passed the floorplan check and the
equivalence check of the routed netlist, and met timing in the flow's own
report. The draft sign-off configuration was run on it with ``--only
slack,electrical,clocks,placement,routing``. Placement, slack, clocks and
routing passed; electrical failed.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 53 s
   FAIL  electrical   11 of 13 items passed, 526 s
           fail slew/func/SS: 22 pins over; worst rebuffer185/A 0.38 ns (at most 0.32)
           fail slew/shift/SS: 22 pins over; worst rebuffer185/A 0.38 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 528 s
   PASS  routing      6 of 6 items passed, 957 s
   PASS  clocks       16 of 16 items passed, 1302 s
   setup_slack_ns=0.020772 hold_slack_ns=0.010295 clock_skew_ns=0.030146
   port_skew_ns=0.016571 clock_slew_ps=31.371

All 22 pins lie in the buffer tree of ``scan_en``, where an INVx2 drives
seven INVx11. The port is held by case analysis in both modes, so repair
left the tree alone, and the flow's own report, which counted limits under
the same case analysis, found nothing. Sign-off holds such nets to the
limits all the same. Design repair now frees the held ports (``held_ports``
in ``setup.tcl``) and reads the constraints again after it, and the timing
report counts limits with them free. On the slice-r7 database that report
then counts 32 slew violations at SS.

.. table:: Before and after

   ===================================  ==============  ==============
   figure                               slice-r7        slice-r8
   ===================================  ==============  ==============
   slew violations, sign-off, SS        22              0
   slew violations, flow report, SS     0 (held)        0 (free)
   func setup WNS, SS, flow report      +7.9 ps         +4.5 ps
   ===================================  ==============  ==============
