.. ============================================================================
.. slice-r3.rst  First detailed route, SRAMs back to back too close
.. ============================================================================

==============================================
slice-r3: routed, two markers between SRAMs
==============================================

slice-r3 was the first detailed route. The router ended its own passes with
no violation, but its check of the finished wiring, which the stage runs
before it saves, found two markers and refused the stage.

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_sram\[1\].u_macro.u_ram inst:u_sram\[2\].u_macro.u_ram
           bbox = (42.6400, 1.0800) - (42.6600, 43.0800) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_sram\[5\].u_macro.u_ram inst:u_sram\[6\].u_macro.u_ram
           bbox = (42.6400, 151.2960) - (42.6600, 193.2960) on Layer M4

The SRAMs of two ways stand back to back. The second one's x was rounded up
to the site grid, 0.02 um beyond the first one's edge, and the M4
obstructions of the two are then closer than the M4 spacing of 0.024 um.
Back-to-back SRAMs now stand at least 0.054 um (one site) apart, which puts
``u_sram[2]`` and ``u_sram[6]`` at x = 42.714 um and ``u_sram[3]`` and
``u_sram[7]`` at 67.554 um.

.. table:: Before and after

   ===================================  ==============  ==============
   figure                               slice-r3        slice-r4
   ===================================  ==============  ==============
   gap between back-to-back SRAMs       0.020 um        0.074 um
   router check markers                 2               0
   ===================================  ==============  ==============

The count of markers reads the check's report. Moving ``u_sram[2]`` back by
0.034 um on a clean routed database gave 2,953 markers, and the stage
stops on any.
