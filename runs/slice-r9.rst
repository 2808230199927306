.. ============================================================================
.. slice-r9.rst  Routed slice on OpenROAD commands alone, sign-off groups
.. ============================================================================

===============================================
slice-r9: routed slice, five sign-off groups
===============================================

slice-r9 is the flow of slice-r8 kept to OpenROAD's commands. The repair on
extracted wires after the detailed route, which had changed nothing in
slice-r6 to slice-r8, is gone. The router's check of the finished wiring is
``drt::check_drc``, and the estimates of the routing stages no longer read
the extraction rules. The RTL is that of slice-r7, 51,797 synthesized cells.
It is the run that sections 7.4 to 7.7 of the physical datasheet quote.

The floorplan check and the equivalence check of the routed netlist passed.
The committed sign-off configuration was run with ``--only
slack,electrical,clocks,placement,routing``, and all five groups passed.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 58 s
   PASS  electrical   13 of 13 items passed, 503 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  routing      6 of 6 items passed, 886 s
   PASS  clocks       16 of 16 items passed, 1196 s
   setup_slack_ns=0.046048 hold_slack_ns=0.010429

.. table:: slice-r8 and slice-r9

   ====================================  ==============  ==============
   figure                                slice-r8        slice-r9
   ====================================  ==============  ==============
   func setup slack, SS, flow report     +4.5 ps         +28.1 ps
   func setup slack, SS, sign-off        +22.1 ps        +46.0 ps
   func hold slack, FF, sign-off         +10.1 ps        +10.4 ps
   shift hold slack, SS, sign-off        +27.3 ps        +27.3 ps
   register on a port path, sign-off     17.1 ps         13.7 ps
   clock skew, sign-off                  32.0 ps         27.0 ps
   clock-pin slew, TT, sign-off          31.1 ps         31.4 ps
   vias                                  676,379         658,206
   ====================================  ==============  ==============

The structure and crossings checks passed on slice-r7 with the same
configuration and were not repeated. Function, equivalence and RTL in
sign-off, grid, drop, power, DRC, LVS, SDC and exceptions were not run on
this layout.
