.. ============================================================================
.. slice-r8.rst  Routed slice, scan enable repaired, sign-off groups pass
.. ============================================================================

=============================================
slice-r8: routed slice, five sign-off groups
=============================================

slice-r8 is slice-r7 with the scan enable tree repaired (design repair frees
``scan_en`` of its case analysis). The RTL is that of slice-r7, 51,797
synthesized cells. A second run of the whole flow on the same inputs gave
the same DEF, netlist and SPEF, byte for byte.

The draft sign-off configuration was run with ``--only
slack,electrical,clocks,placement,routing``, and all five groups passed.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  electrical   13 of 13 items passed, 388 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  routing      6 of 6 items passed, 881 s
   PASS  clocks       16 of 16 items passed, 1200 s
   setup_slack_ns=0.022138 hold_slack_ns=0.010075

Sign-off's own extraction gives 17.6 ps more setup slack at SS than the
flow's report, and hold within 0.3 ps.

.. table:: Flow report and sign-off (run slice-r8)

   ====================================  ==============  ==============
   figure                                flow report     sign-off
   ====================================  ==============  ==============
   func setup slack, SS                  +4.5 ps         +22.1 ps
   func hold slack, FF                   +10.4 ps        +10.1 ps
   shift hold slack, SS                  +27.1 ps        +27.3 ps
   register on a port path, largest gap  17.0 ps (SS)    17.1 ps
   clock-pin slew, TT                    32.3 ps         31.1 ps
   core_clk latency, SS                  371.3 ps        368.6 ps
   slew violations, SS                   0               0
   ====================================  ==============  ==============

The structure and crossings checks passed on slice-r7 with the same
configuration. The other checks (function, equivalence and RTL in sign-off,
grid, drop, power, DRC, LVS, SDC and exceptions) were not run on this
layout. The flow's equivalence check of the routed netlist against the RTL
passed.
