.. ============================================================================
.. slice-p1.rst  First placement of the slice RTL
.. ============================================================================

=====================================
slice-p1: first placement of the RTL
=====================================

The first slice RTL (53,634 cells, 8,477 registers from synthesis) was taken
through stage 5, which then buffered the ports, repaired slew and
capacitance, and legalized. No setup repair ran before the clock tree.

The design placed on the derived floorplan (outline and pins as in the
physical description), with no cell in an SRAM halo, and the floorplan check
passed. Setup missed by a wide margin with ideal clocks:

.. code-block:: text

   setup_wns        -170.1 ps
   setup_tns     -226960.7 ps
   -170.1  28  u_victims.order[51]/QN      u_victims.order_count[4]/D
   -161.1  21  u_pipe.s0_req[50]/QN        u_pipe.s1[25]/D

Most failing ends lie 21 to 28 levels of logic from their start, which a
cycle of 1,111 ps at the slow corner does not hold without sizing. Setup
repair was added to the placement.

.. table:: Before and after

   ==================  ============  ===================================
   figure              slice-p1      with repair (trial on this layout)
   ==================  ============  ===================================
   WNS                 -170.1 ps     -23.8 ps
   TNS                 -226,961 ps   -4,384 ps
   hold (ideal)        5.5 ps        17.9 ps
   cell area           14,040 um2    14,188 um2
   ==================  ============  ===================================

Routing, the clock tree and hold were not run.
