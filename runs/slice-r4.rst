.. ============================================================================
.. slice-r4.rst  First routed slice timed on extracted parasitics
.. ============================================================================

=============================================
slice-r4: routed clean, shift hold misses
=============================================

slice-r4 was the first route with no marker, through fillers, extraction and
the timing report of each mode and corner. Functional timing was met at
every corner, but in shift mode 38 ends missed hold by up to 216 ps, and
three pins at the slow corner broke the 320 ps slew limit.

.. code-block:: text

   func ss    setup_wns              14.9 ps      shift ss   hold_wns             -216.2 ps
   func ff    hold_wns                9.8 ps      shift ss   hold_fails               38
   func ss    max_slew                  3         shift ff   hold_wns             -124.4 ps

   Startpoint: u_ring.request$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: u_ring.u_request_sync.meta$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     89.2   89.2   clock network delay (propagated)
    389.6  389.6   clock network delay (propagated)
   -216.2   slack (VIOLATED)

In shift mode both clocks come in phase, and the ``ring_clk`` tree (about
90 ps) is shorter than the ``core_clk`` tree (about 390 ps) by more than
the ring station's data paths into core registers take. Those paths end at
the scan flops' D pins, whose hold checks stand although ``scan_en``
selects SI. The open timer read the same slack from the routed netlist and
SPEF, so sign-off will see it too. The functional SDC bounds these paths by
one ``core_clk`` period and has no hold check on them, so the flow had never
repaired them. A new stage, ``8_shift_hold``, reads the shift constraints
and repairs hold at SS and FF before global routing, which took 364
buffers.

The slew misses were on a net of 17.5 fF driven by an OAI22x1. Global
routing now repairs design rules with 15% margins on slew and capacitance.

.. table:: Before and after

   ===================================  ==================  ==================
   figure                               slice-r4            slice-r5
   ===================================  ==================  ==================
   shift hold WNS, SS / FF              -216.2 / -124.4 ps  +26.7 / +10.2 ps
   shift hold failing ends              38                  0
   func setup WNS, SS                   +14.9 ps            +8.5 ps
   max slew violations, SS              3                   10
   ===================================  ==================  ==================
