.. ============================================================================
.. slice-p4.rst  Paths from slice_id after the repair stage
.. ============================================================================

========================================
slice-p4: paths from the slice number
========================================

With the repair in its own stage, a newer RTL (51,869 cells) reached
-69.8 ps. Every one of the worst ends started at ``slice_id``, which then had
the 611 ps input budget of the other core ports:

.. code-block:: text

   -69.8  22  slice_id[0]  u_walker.g_engine[2].u_engine.status[8]/D
   -65.5  20  slice_id[0]  u_pipe.s1[101]/D
   -65.3  19  slice_id[0]  u_responses.entry[51]/D

``slice_id`` is tied to a constant at the top and never switches, so a
budget for a spine wire does not apply. It feeds the wrong-slice check of S0
and the address rebuild of the walker, 17 to 23 levels deep. Its input delay
was set to the clock edge, in its own part of the constraints.

.. table:: Before and after

   ===============  ===========  ==========================
   figure           slice-p4     slice-p5 (slice_id static)
   ===============  ===========  ==========================
   WNS              -69.8 ps     +58.1 ps
   TNS              -65,914 ps   0
   hold (ideal)     24.3 ps      16.8 ps
   cell area        13,993 um2   13,942 um2
   ===============  ===========  ==========================

The early sign-off check then refused an input budget of exactly 0 ns for
``slice_id`` ("max above 0"), so slice-p6 and later use 10 ps.
