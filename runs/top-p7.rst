.. ============================================================================
.. top-p7.rst  Slice insertion counted twice
.. ============================================================================

=====================================
top-p7: slice insertion counted twice
=====================================

The slice's views were rewritten from its clock tree stage, so every arc now
holds the slice's own insertion (353 ps at SS, the mean of its shortest and
longest rising clock tree paths). To keep the top's ideal clock in step with
the registers inside the slices, a latency of -353 ps was put on each
slice's ``core_clk`` pin. Setup fell to -343.0 ps and hold to -120.3 ps. The
report showed why:

.. code-block:: text

    -693.3  417.7   clock network delay (ideal)
             387.7 ^ u_slice1/core_clk (qsf_slice)

The timer already takes a block's clock tree paths as a negative latency on
an ideal clock (-340.2 ps on capture, -366.0 ps on launch), so the added
latency counted the insertion a second time. It was taken out again.

.. table:: Before and after (stage 6)

   ===============  ===========================  =====================
   figure           top-p7 (added latency)       top-p8 (views alone)
   ===============  ===========================  =====================
   WNS              -343.0 ps                    +56.8 ps
   TNS              -2,288 ps                    0
   hold (ideal)     -120.3 ps                    +47.9 ps
   ===============  ===========================  =====================
