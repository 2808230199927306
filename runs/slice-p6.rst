.. ============================================================================
.. slice-p6.rst  Synchronizer stages apart on the chains
.. ============================================================================

==============================================
slice-p6: synchronizer stages apart on a chain
==============================================

slice-p6 met setup at placement (+57.9 ps) and was proved equal to the RTL,
but the floorplan check, once it learned to find synchronizers through
their reset gates, failed the chains:

.. code-block:: text

   FAIL  chain [0] keeps each synchronizer's stages together  3 apart:
         u_ring.u_acknowledge_sync.meta[0], u_ring.u_acknowledge_sync.meta[1],
         u_ring.u_core_reset_sync.meta
   FAIL  chain [1] keeps each synchronizer's stages together  1 apart:
         u_ring.u_request_sync.meta

The stitch had looked for a first stage only through buffers and inverters.
The synchronous reset of ``qsf_sync`` puts a gate in front of each stage, so
no first stage was found, and ``u_core_reset_sync.stable`` even came ahead
of its ``meta``. A first stage is now a flop whose fan-in, through up to four
levels of logic, holds a flop of the other clock or input ports alone, and
its second stage is the one flop that it feeds. The stitch and the check use
the same rule.

.. table:: Before and after

   ==================================  ==========  ==========
   figure                              slice-p6    slice-p7
   ==================================  ==========  ==========
   synchronizers split on a chain      4           0
   WNS at placement                    +57.9 ps    +59.3 ps
   ==================================  ==========  ==========

The scan shift itself was not simulated.
