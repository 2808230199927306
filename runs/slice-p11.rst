.. ============================================================================
.. slice-p11.rst  Equivalence against RTL that moved during the run
.. ============================================================================

============================================
slice-p11: RTL changed under the proof
============================================

slice-p11 placed a later RTL (50,865 cells) at +47.1 ps, and the floorplan
check passed, but the equivalence check ended without an answer after five
minutes, where earlier runs had passed in one:

.. code-block:: text

   qsf_slice.v (synthesis)   15:33:30
   rtl/qsf_slice.sv          15:34:35
   reference of the RTL      15:34:54
   verdict                   no answer (exit 2)

The RTL had been edited between synthesis and the reference, so the proof
compared two different designs, and no answer was the right outcome. A
second proof of the stage 4 netlist, started later still, was stopped.

Synthesis now copies the RTL into its own folder and reads the copy, and the
equivalence check reads that copy too, so both always see one text. A change
of the sources still starts synthesis again through the content stamps.

.. table:: Before and after

   ==========================  ======================  ======================
   figure                      slice-p11               slice-p12
   ==========================  ======================  ======================
   RTL of the reference        sources at proof time   copy read by synthesis
   equivalence                 no answer               equivalent
   ==========================  ======================  ======================
