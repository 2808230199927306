.. ============================================================================
.. slice-p10.rst  Placed slice on the current RTL
.. ============================================================================

====================================
slice-p10: placed slice, first tree
====================================

slice-p10 is the flow of slice-p9 on a later RTL (49,723 cells, 8,339
registers from synthesis), through the first clock tree. It is the run that
the physical datasheet quotes.

.. code-block:: text

   stage 5   setup_wns  -98.0 ps   setup_tns  -9080.6 ps   hold_wns   5.5 ps
   stage 6   setup_wns   55.8 ps   setup_tns      0.0 ps   hold_wns  17.8 ps
   stage 7   setup_wns   20.8 ps   setup_tns      0.0 ps   hold_wns  18.1 ps

   55.8  13  u_regs.seed[65]/QN  u_walker.g_engine[2].u_engine.idx[57]/D
   20.8  11  rsp_ready           u_responses.count[3]/D       (stage 7)

After the tree, ``core_clk`` reaches its registers 316 to 335 ps after the
port, and the worst end is the response queue behind ``rsp_ready``, whose
611 ps budget now counts from the mean arrival at the registers.

The floorplan check passed, the SLVT share was 7.2%, and the stage 6
netlist was proved equal to the RTL with ``scan_en`` held at 0. Global
routing, routing, extraction and every sign-off check but the early one were
not run. The early check ran on slice-p7 with the port budgets of the
datasheet and passed.
