.. ============================================================================
.. slice-r12.rst  Slice layout with the grid off the SRAM pins and the reset guard
.. ============================================================================

==========================================================
slice-r12: grid clear of the SRAM pins, reset guard, ECO
==========================================================

Run slice-r12 is the slice of commit ``fdfd863``, routed with
``make layout-slice THREADS=8`` (about 5 minutes to GDS). It follows
slice-r10 with four changes, each for a fault found since.

M4 spacing beside SRAMs 2 and 6
================================

DRC of the top of run top-r6 (run top-d1) found 36 markers of M4.S.2 (M4
tip to tip under 40 nm), all at slice x = 59.38 to 59.41 um, the east edge
of SRAMs 2 and 6. The markers lie between the signal wire that enters a pin
(its M4 from x = 59.410) and the M4 of a supply via at x = 59.334 to 59.380.
The SRAMs' supply pins are M4 bars that stop 48 nm short of the macro's
edge, and the slice's M5 straps run over the SRAMs at 1.344 um (pitch) from
an offset of 0.504 um. At SRAM 2 (x = 42.714 um, orientation S) a strap
centre fell 46 nm inside the edge, so pdngen put a via at the very end of
each supply bar, 30 nm from the pin column. At SRAM 0 (x = 1.080 um) the
same strap phase left 45 nm, which passed, and the other slots have their
pins on the far side of any strap. In the GDS the SRAMs are empty boxes, so
only the grid's vias meet the pin wires there, and the router does not know
the tip-to-tip rule.

The straps moved to an offset of 0.264 um (five M5 tracks less, so their
relation to the tracks is unchanged), which leaves every strap at least
0.11 um from any SRAM pin edge. The floorplan now stops on any M4 via shape
over an SRAM within 40 nm of its pin column. At the old offset that check
failed:

.. code-block:: text

   u_sram\[2\].u_macro.u_ram VSS at x 59.334 y 1.548, 0.030 um from the pins
   ...
   Error: floorplan.tcl, 12 110 supply vias lie under 0.040 um from SRAM signal pins

At 0.264 um it passes. DRC of the new layout is in run drc-w1.

Reset guard and review fixes
============================

The ring station's core side now keeps a flag, set by the station's ring
reset seen in ``core_clk`` and cleared by a core reset, and serves the ring
only with it set (specification sections 3.9 and 4.5). The station also
holds its request low outside ``RING_REQUEST``, so a station that was never
reset does not wait on its own stale acknowledge. The response queue resets
its held flags with the core (review row 20). The station's new
synchronizer takes ``ring_rst_n`` from the port, whose budget bound is the
port's 5.5 ns plus a core period in the functional SDC.

ECO stage
=========

The routed database went through stage ``10_eco`` (run eco-e1), which found
nothing to fix and wrote it unchanged:

.. code-block:: text

   result     nothing to fix, design unchanged
   SS        func   SS     before        39.4          0.0       22.8          0.0
   FF        func   FF     before       231.8          0.0       10.1          0.0

Results
=======

.. table:: slice-r10 and slice-r12

   ==================================  ===========  ===========
   figure                              slice-r10    slice-r12
   ==================================  ===========  ===========
   synthesized cells (with SRAMs)      50,993       50,555
   starting utilization                52.2%        52.06%
   setup WNS, func SS (flow timing)    +39.1 ps     +21.3 ps
   hold WNS, func FF                   +10.2 ps     +10.1 ps
   hold WNS, shift FF                  +10.2 ps     +10.1 ps
   slew, capacitance, fanout misses    0            0
   router and antenna violations       0            0
   supply vias near SRAM pins          110          0
   ==================================  ===========  ===========

The ECO stage's own timer gives +39.4 ps of setup at SS where the final
timing report gives +21.3 ps on the same wires; the difference was not
traced, and the sign-off slack check judges the layout.
