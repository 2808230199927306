.. ============================================================================
.. top-p3.rst  Return arbiters answer valid with ready in one cycle
.. ============================================================================

==========================================
top-p3: the return round trip
==========================================

With the strip and station fences, setup repair left -119.2 ps, and every
failing end lay on one loop:

.. code-block:: text

   slack   stages  wire_um  start                   end
   -119.2      27   1002.7  u_slice2/snp_data[12]   gen_far[7].u_snp_station.out_valid/D
   -112.2      17    678.0  u_slice2/snp_data[12]   u_slice3/snp_ready
   -101.6      17    700.7  gen_far[4].u_rsp_station.out_data[30]  u_slice2/rsp_ready

In ``qsf_port_xbar`` each lane's ``lane_ready`` is a function of every lane's
valid and port bits in the same cycle, through the round-robin grant. A
slice of pairs 0 and 1, or a down station at pair 2, sends its valid to the
arbiter and must have the ready back before the edge. With the arbiter in
the strip the loop crossed the spine twice, up to 1,000 um. The plan keeps
every ready off the spine by credits or skid registers, and the request side
does, but the response and snoop return do not.

The layout fix places the arbiters' registers and gates in a fence of their
own halfway between the pins of pair 0 and the stations (y = 234 to 260 um),
which halves the loop. The gates of the loop are found by their registers:
a gate joins a fence when the fence's registers lie in its fan-in or fan-out
and the other side is a register of the fence, a slice pin or a station
register (runs top-p4 and top-p5 took fewer gates and left parts of the loop
in the strip).

.. table:: Before and after (stage 6)

   ===============  ===========  ===========  ===========  ======================
   figure           top-p3       top-p4       top-p5       top-p6 (ends counted)
   ===============  ===========  ===========  ===========  ======================
   WNS              -119.2 ps    -149.2 ps    -280.5 ps    +69.8 ps
   TNS              -15,116 ps   -13,960 ps   -890 ps      0
   hold (ideal)     47.0 ps      48.9 ps      47.2 ps      48.8 ps
   ===============  ===========  ===========  ===========  ======================

The loop still sets the worst paths of the placed top (top-p9: +48.9 ps from
``u_slice1/rsp_port[1]`` to ``u_slice0/rsp_ready``, 334 um). A registered
ready at the spine base, or credits for the return lanes, would take it off
the critical list; that is an RTL change and has not been made.
