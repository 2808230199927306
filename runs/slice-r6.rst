.. ============================================================================
.. slice-r6.rst  Timing met, a scan link through a clock inverter
.. ============================================================================

=============================================
slice-r6: floorplan check loses chain 1
=============================================

slice-r6 met timing in both modes at every corner, with no slew,
capacitance or fanout violation. The floorplan check of the placed slice
then failed.

.. code-block:: text

   FAIL  chain [1] runs from scan_in[1] to scan_out[1]  2626 flops
   FAIL  every scan flop on a chain  1581 left off

The link from ``u_pipe.s0_req[54]`` to ``u_pipe.skid_req[57]`` was intact,
but setup repair had merged it with the flop's logic: QN drives an INVx3,
and a CKINVDCx16 behind it drives the next SI together with twenty logic
pins. The check follows BUF, INV and HB cells by name, not the clock
inverter. CKINVDC cells are now kept off data nets.

.. table:: Before and after

   ===================================  ==============  ==============
   figure                               slice-r6        slice-r7
   ===================================  ==============  ==============
   floorplan check failures             2               0
   CKINVDC cells in the netlist         present         0
   func setup WNS, SS                   +8.2 ps         +7.9 ps
   ===================================  ==============  ==============
