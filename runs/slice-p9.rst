.. ============================================================================
.. slice-p9.rst  Strap pitch from the synthesis power estimate
.. ============================================================================

=======================================
slice-p9: M5 straps every 1.344 um
=======================================

Runs up to slice-p8 had M5 straps 0.12 um wide with each net every
2.016 um. Synthesis then gave a first power figure for the slice, 37 mW at
the slow corner with inputs toggling a tenth of the cycles. Taken as if all
of it came through the rails of the logic band (17,900 um2), a rail of M1 and
M2 (about 28 ohm/um in parallel) carries 0.8 mA/um, and the drop midway
between straps of one net, j r p^2 / 8, is 11 mV at 2.016 um: 1.6% of 0.7 V,
over the slice's share of 1.0%. At 1.344 um it is 5 mV (0.7%).

slice-p8 also put the straps on M5 tracks, which they had missed by 12 nm.

.. table:: Before and after

   ============================  ==========  ==========
   figure                        slice-p8    slice-p9
   ============================  ==========  ==========
   strap pitch, each net         2.016 um    1.344 um
   share of M5 under straps      12%         18%
   estimated rail drop           1.6%        0.7%
   WNS at placement              +50.7 ps    +47.1 ps
   cell area                     13,791 um2  13,817 um2
   ============================  ==========  ==========

The estimate leaves out via resistance and the SRAMs' own share of the
power, which they draw from the straps directly. Sign-off's drop analysis
has not been run on any layout yet.
