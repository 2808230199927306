.. ============================================================================
.. top-p9.rst  Top placed, first clock tree and global route
.. ============================================================================

=====================================================
top-p9: top placed, first clock tree and global route
=====================================================

Run top-p9 is the make flow (``make grt-top``) on the RTL of 17,593
synthesized cells and the slice's views from its clock tree stage. Setup is
met at placement with +48.9 ps, against a target of -55 ps. The worst ends
are the return loop of top-p3, now within the return fence:

.. code-block:: text

   slack   stages  wire_um  start                   end
    48.9       12    334.4  u_slice1/rsp_port[1]    u_slice0/rsp_ready
    63.7       12    360.6  u_slice1/rsp_port[1]    u_slice1/rsp_ready
   109.0       16    327.9  u_slice1/rsp_port[1]    gen_far[7].u_rsp_station.out_data[20]/D

The first clock tree is built from the ``core_clk`` pin at the foot of the
spine, with the slices' insertion read from their views. Its trunk runs up
the spine to y = 357 um, and each pair's two slices hang on one tap. The top's
registers and the registers inside the slices then see the clock within
about 40 ps of each other:

.. code-block:: text

   scene  clock     sinks               mean_ps   min_ps   max_ps
   SS     core_clk  top registers         833.8    798.7    872.5
   SS     core_clk  u_slice5 inside       793.6
   SS     core_clk  u_slice7 inside       823.9

Global routing on M2 to M7 ended with no gcell edge short of tracks. The
repair on the routed wires then added 13,394 buffers, nearly all of them on
nets into and over the slices, which the router's repair buffers against
crosstalk, a thing that no limit of the specification asks for. The cells
grew from 28,086 to 42,793, and the demand reached 150% of what detailed
routing can fill at the top of the return fence. A scratch trial with that
buffering turned off (top-p10) added 314 buffers and left no such hotspot.
Turning it off needs a command of the router's own, which belongs in a hook
under ``tools/``, and has not been made part of the flow.

.. table:: Results of top-p9 and the trial top-p10

   ======================  ============  ===========  ==============  ===============
   figure                  6 placement   7 clock      8 global route  top-p10 trial
   ======================  ============  ===========  ==============  ===============
   setup WNS               +48.9 ps      +23.2 ps     -22.9 ps        +1.3 ps
   setup TNS               0             0            -40.9 ps        0
   hold WNS                +46.0 ps      +10.2 ps     +11.9 ps        +11.9 ps
   top cells               26,560        28,086       42,793          not counted
   top cell area           3,848 um2     3,998 um2    5,134 um2       not counted
   ======================  ============  ===========  ==============  ===============

The early sign-off check ran on the placed DEF of stage 6 with a trial
configuration that adds the slice's abstract, its views and the shift mode
to the top's. Its lock, placement (taps), sdc, constrained and exceptions
checks passed (SIGNOFF PARTIAL), once the unused bound from ``core_clk`` to
``ring_clk`` had left the constraints. The configuration under ``signoff/``
lacks those entries, and run as it stands it cannot read the slice.

Hold at stages 7 and 8 is the worse of the SS and FF corners. All figures
rest on the slice's abstract and timing views, and on the typical-only SRAM
model inside them. Detailed routing, extraction and the drop analysis of the
grid have not been run.
