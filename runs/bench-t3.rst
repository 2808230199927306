.. ============================================================================
.. bench-t3.rst  Slice testbench with queue_full and two_walks
.. ============================================================================

=======================================================
bench-t3: slice testbench with queue_full and two_walks
=======================================================

``signoff run signoff/qsf_slice.toml --only lock,design,bench,coverage,mutants
-j 3`` ran on commit ``4aa76e8``, whose slice testbench adds ``queue_full``
and ``two_walks`` to the bench list for the response queue's surviving
mutants of run slice-s12. The RTL is that of slice-s12. The top's sign-off
of run signoff-m6 ran beside it.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   all:     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. table:: Slice testbench mutants, slice-s12 and bench-t3

   ============================  ==================  ==================
   figure                        slice-s12           bench-t3
   ============================  ==================  ==================
   commit                        9e6614d             4aa76e8
   mutants, whole design         29 of 30            28 of 30
   mutants, control logic        16 of 20            18 of 20
   survivors                     13; 98, 102, 104,   13, 28; 102, 104
                                 108
   lines, branches covered       99.0%, 97.1%        99.0%, 97.1%
   ============================  ==================  ==================

``queue_full`` catches 108 and ``two_walks`` catches 98 (verification
document, section 1.10). Both runs drew the same mutants, but slice-s12 proved
mutant 28 equivalent and drew mutant 32 in its place, while bench-t3, run
beside the top's sign-off with three jobs, did not prove it and counted it
as surviving. It changes the way of engine 3's second write at a first-level
target, where that write is off and its way is never read, and at a
third-level target, which only ``N_CAND`` above 12 has; the mutation runs
build ``N_CAND`` = 8. Mutants 102 and 104 change a hash unit's rotation
(response times only, which the interface does not bound) and an age bit
of the tracker that nothing reads. This run judged no layout.
