.. ============================================================================
.. top-p1.rst  Strip logic up the spine, scan ports in function
.. ============================================================================

==============================================
top-p1: strip logic up the spine, scan ports
==============================================

The first placement of the top had a fence for the far stations alone, and
the slice entered as an abstract written from its own placement (no slice
clock tree). After detailed placement the worst ends were of two kinds:

.. code-block:: text

   slack   stages  wire_um  start                   end
   -312.7       7    544.0  scan_in[11]             u_slice5/scan_in[1]
   -303.2      16    554.8  u_slice0/snp_data[12]   u_slice1/snp_ready
   -295.4      14    739.3  u_slice7/scan_out[0]    scan_out[14]
    -68.7       6    335.4  u_snoop_arbiter.gen_port[3].u_output.out_data[45]  hp3_snp_data[45]

The scan ports were timed in functional mode with half a period outside, and
the slices' chains run from the south edge to the far pairs, 540 to 750 um
away. In functional mode ``scan_en`` holds every chain still, so the
functional constraints now take ``scan_in`` and ``scan_out`` out with a
written reason, and the shift constraints time them at 10 ns.

The port output registers stood 300 um from their pins. Of the top's logic,
all but 177 gates had been pulled up the spine towards the slices, because
the placer saw only wire length: the strip was empty. A fence over the south
strip now holds every cell of the netlist except the stations and the reset
pipeline.

.. table:: Before and after (stage 5)

   ===============  ===========  ============================
   figure           top-p1       top-p2 (strip fence)
   ===============  ===========  ============================
   WNS              -312.7 ps    -748.7 ps
   TNS              -6,117 ps    -634,338 ps
   hold (ideal)     56.1 ps      22.8 ps
   ===============  ===========  ============================

The fence made timing worse at first, because a gate that drives the slices'
``rsp_ready`` from the stations' registers joined the strip and its wire went
down and back up the spine (1,029 um). Run top-p3 grew the station fence
around its registers, and top-p6 settled which gates join which fence.
