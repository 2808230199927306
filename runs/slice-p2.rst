.. ============================================================================
.. slice-p2.rst  Setup repair inside the placement session
.. ============================================================================

==============================================
slice-p2, slice-p3: repair in the same session
==============================================

Setup repair was added to stage 5, first before legalization (slice-p2) and
then after it (slice-p3), in the session that had just buffered the ports
and repaired the design. Both stopped far short of the trial of slice-p1,
which had run the same repair in a fresh session on the saved layout. Each
time the repair judged the target out of reach after its first steps and
took fewer steps (the log lines are kept in ``tools/logs``).

Two more variants from the stage 4 database stopped the same way: mirroring
before the repair, and the option that closes reachable ends.

.. table:: Setup repair by session

   =======================================  ==========  ============
   run                                      WNS         TNS
   =======================================  ==========  ============
   slice-p2, repair before legalizing       -160.5 ps   -188,834 ps
   slice-p3, repair after legalizing        -158.3 ps   -180,510 ps
   slice-p3 with mirroring first            -128.2 ps   -144,452 ps
   slice-p3 with reachable ends closed      -147.6 ps   -93,161 ps
   fresh session on the saved layout        -23.8 ps    -4,384 ps
   =======================================  ==========  ============

The repair now has a stage of its own (6_place_repair), which opens the
legal layout of stage 5 in a new session. The cause inside the repair was
not found.
