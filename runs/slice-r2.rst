.. ============================================================================
.. slice-r2.rst  Global route with chains in order, one SRAM channel full
.. ============================================================================

================================================
slice-r2: overflow in the channel of SRAMs 6, 7
================================================

With the chains in order (slice-r1), all of the remaining overflow lay in
the north channel between ``u_sram[6]`` and ``u_sram[7]``.

.. code-block:: text

   Total          2683251        922067           34.36%             2 /  3 / 471
   (router) tightest area (67.3, 158.5) (69.5, 160.7) um: 201% of what
   detailed routing can fill
   (router) 528 nets must cross the edge of the area from (58.7, 151.6)
   to (67.8, 194.4) um, against 400 tracks across it at these settings

The two SRAMs of a channel have 278 signal pins on its walls, and every wire
to them enters through the mouth of the channel, which is 8.1 um wide. The
rows between the two halos, about 7 um wide, were open, and the placer had
filled them with logic, whose own wires also had to leave through the
mouth. Each channel now carries a placement blockage, and its rows and taps
are removed, so that its tracks serve the SRAM pins alone.

.. table:: Before and after

   ===================================  ==============  ==============
   figure                               slice-r2        slice-r3
   ===================================  ==============  ==============
   overflow (total congestion)          471             0
   global route wire                    670,704 um      645,593 um
   die above 100% of what routing
   can fill                             5.0%            2.8%
   tightest area                        201%            118%
   ===================================  ==============  ==============
