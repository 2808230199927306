.. ============================================================================
.. bench-t2.rst  Top testbench with the slice-5 race
.. ============================================================================

===================================================
bench-t2: top testbench with the slice-5 race
===================================================

``signoff run signoff/qsf_top.toml --only lock,design,bench,coverage,mutants
-j 12`` ran on the working tree of commit ``cea9a5d``, whose ``engine_race``
case has a fourth part aimed at mutant 29 (the walker conflict compare of
slice 5). Nothing else ran beside it, and it took 16 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 934 s
   figures: bench_far_slice_latency_cycles=11 bench_slice_throughput=0.616

.. table:: Top testbench mutants over the three runs

   ============================  ============  ============  ============
   figure                        top-s6        bench-t1      bench-t2
   ============================  ============  ============  ============
   commit                        b0ba7bb       d55a760       cea9a5d
   mutants, whole design         27 of 30      27 of 30      28 of 30
   mutants, control logic        15 of 20      18 of 20      18 of 20
   lines, branches covered       97.3%, 94.5%  97.5%, 94.7%  97.5%, 94.7%
   RTL simulation, twelve runs   31.1 s        25.0 s        23.8 s
   ============================  ============  ============  ============

Mutant 29 is caught, and the survivors are 5 and 26 of the whole design
and 97 and 109 in control logic, analysed in the verification document
(Table 2-5 and section 2.9). The part meets the race in one of its 20
rounds at the default seed, so a change of timing could move it off the
race, and other seeds were not tried. The simulation times are wall-clock
times and vary with the machine's load. This run judged no layout.
