.. ============================================================================
.. bench-t1.rst  Top testbench with the engine_race case
.. ============================================================================

=================================================
bench-t1: top testbench with engine_race, d55a760
=================================================

``signoff run signoff/qsf_top.toml --only lock,design,bench,coverage,mutants
-j 10`` ran on commit ``d55a760``, after the release, with the top
testbench's ``engine_race`` case chained onto the ``bursts`` run. It ran
beside the last hour of the release run top-s6 and took 21 minutes. The
mutants check drew the same 50 mutants as top-s6 and caught three more in
control logic, 98, 107 and 108, which the case was written for:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 323 s
   PASS  coverage     3 of 3 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 1225 s
   figures: bench_far_slice_latency_cycles=11 bench_slice_throughput=0.616

.. table:: Top testbench before and after the case

   ============================  ====================  ====================
   figure                        top-s6 (b0ba7bb)      bench-t1 (d55a760)
   ============================  ====================  ====================
   mutants, whole design         27 of 30              27 of 30
   mutants, control logic        15 of 20              18 of 20
   lines, branches covered       97.3%, 94.5%          97.5%, 94.7%
   RTL simulation, twelve runs   31.1 s                25.0 s
   ============================  ====================  ====================

The simulation times are wall-clock times of runs on a busy machine, so
they differ by more than the case adds (about 5,500 core cycles).

The survivors are 5, 26 and 29 of the whole design and 97 and 109 in
control logic. Numbers 5, 26, 29 and 97 make the changes of Table 2-5 of
the verification document (its 5, 26, 28 and 96), and 109 is analysed there
as unobservable at ``N_CAND`` = 8. Number 29, the walker conflict compare
of slice 5, needs an update in the very cycle of a decision, and no run has
met it, so it stays a missing test. This run judged no layout. The release
runs slice-s8 and top-s6 are of commit ``b0ba7bb``, whose testbench does
not hold this case.
