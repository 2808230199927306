.. ============================================================================
.. top-p11.rst  Newer RTL on the same flow
.. ============================================================================

=================================
top-p11: newer RTL, same flow
=================================

The RTL changed while run top-p9 was being recorded, and the same flow on
the new netlist (17,544 synthesized cells) reached -9.3 ps at placement,
still within the target of -55 ps. The one failing end is the return loop
of top-p3:

.. code-block:: text

   slack   stages  wire_um  start                   end
    -9.3       13    340.1  u_slice0/rsp_port[1]    u_slice1/rsp_ready
     7.0       12    327.5  u_slice0/rsp_port[1]    u_slice0/rsp_ready

After the clock tree the top's registers see the clock about 40 ps ahead of
the registers inside the slices (763 ps mean at SS, against 800 to 810 ps),
and the same loop is 23.6 ps short. After global routing and its repair the
worst ends are the snoop lanes from pair 3 into the down stations, whose
wires now detour to about 600 um:

.. code-block:: text

   slack   stages  wire_um  start                   end
   -56.6       12    596.3  u_slice6/snp_data[40]   gen_far[6].u_snp_station.out_data[40]/D
   -45.9       13    599.7  u_slice6/snp_data[28]   gen_far[6].u_snp_station.out_data[28]/D

The repair added 15,383 buffers against crosstalk on nets into and over the
slices (as in top-p9), hold fell to -2.3 ps, and one gcell edge in the strip
is one track short, near the foot of the spine (x = 129 um). The demand
near the west corner of the spine base reached 154% of what detailed
routing can fill.

.. table:: top-p9 and top-p11

   ======================  ================  ================
   figure                  top-p9            top-p11
   ======================  ================  ================
   synthesized cells       17,593            17,544
   setup WNS, stage 6      +48.9 ps          -9.3 ps
   setup WNS, stage 7      +23.2 ps          -23.6 ps
   setup WNS/TNS, stage 8  -22.9 / -40.9 ps  -56.6 / -192.8 ps
   hold WNS, stage 8       +11.9 ps          -2.3 ps
   gcell edges short       0                 1
   ======================  ================  ================

Not yet tried: balancing the top's registers later by the 40 ps that the
tree leaves, a wider strip or a lower density at the foot of the spine, and
turning off the crosstalk buffering, which took the routed repair of top-p9
from -22.9 ps to +1.3 ps in the trial top-p10.
