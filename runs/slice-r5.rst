.. ============================================================================
.. slice-r5.rst  Shift hold met, slew of new buffers and SRAM clock pins
.. ============================================================================

===============================================
slice-r5: slew after routing, SRAM clock pins
===============================================

slice-r5 met hold in both modes but left ten slew violations at the slow
corner, and the clock pins of four SRAMs came within 3 ps of sign-off's
60 ps clock-pin slew at the typical corner.

.. code-block:: text

   rebuffer4751/Y                        320.00  344.21  -24.21 (VIOLATED)
   _093560_/A2                           320.00  353.29  -33.29 (VIOLATED)

   scene  clock      sinks  mean_ps   min_ps   max_ps port_dev_ps sram_dev_ps   slew_ps sram_slew_ps
   default core_clk    8340    256.0    246.6    264.3        9.4       11.0      26.8      57.2

The slow nets were driven by buffers that setup repair put in after the
design-rule repair of the global route stage, so nothing checked their slew
against routed wires. Design rules are now repaired again after setup
repair. slice-r6 to slice-r8 also repaired timing and design rules on
extracted wires after the detailed route. It found nothing to change in
any of them and has been taken out of the flow (slice-r9).

Each SRAM's clk pin, 25 fF, sits at the closed end of its channel, and its
clock buffer stood at the mouth, 40 um away. A soft blockage now keeps a
pocket of 1.62 um at the closed end of each channel, and the tree puts the
buffer there.

.. table:: Before and after

   ===================================  ==============  ==============
   figure                               slice-r5        slice-r6
   ===================================  ==============  ==============
   max slew violations, SS              10              0
   SRAM clk pin slew, TT                57.2 ps         21.7 ps
   register clock-pin slew, TT          26.8 ps         33.2 ps
   func setup WNS, SS                   +8.5 ps         +8.2 ps
   ===================================  ==============  ==============
