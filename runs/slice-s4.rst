.. ============================================================================
.. slice-s4.rst  Whole slice sign-off of slice-r12
.. ============================================================================

=========================================
slice-s4: whole slice sign-off, slice-r12
=========================================

The slice of run slice-r12 was signed off from ``/work/main`` at commit
``e8a9335`` (the layout of ``fdfd863``; later commits until ``e8a9335``
changed only the top and the sign-off configuration's crossing entries):
``signoff run signoff/qsf_slice.toml -j 5 --record``, under
``scripts/run_monitor.py``. It took 53 minutes and ended:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 738 s
   PASS  bench        16 of 16 items passed, 877 s
   PASS  slack        36 of 36 items passed, 1203 s
   PASS  gatesim      24 of 24 items passed, 2668 s
   PASS  ir           2 of 2 items passed, 2694 s
   PASS  drc          3 of 3 items passed, 2919 s
   PASS  mutants      2 of 2 items passed, 3177 s
   SIGNOFF PASS qsf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of the same layout failed ``crossings`` on the new synchronizer
of the station's ring reset, which had no ``[[crossing]]`` entry; the entry
was added in ``e8a9335`` and the run started again.

.. table:: slice-s3 and slice-s4

   ================================  ===============  ===============
   figure                            slice-s3         slice-s4
   ================================  ===============  ===============
   setup slack, SS                   +50.0 ps         +38.1 ps
   hold slack, FF                    +9.9 ps          +9.6 ps
   power, workload                   40.34 mW         39.94 mW
   IR drop, VDD / VSS                0.061%           0.056% / 0.058%
   worst slew, SS                    -                259.1 ps of 320
   mutants caught, all / control     27/30, 17/20     27/30, 16/20
   lines, branches covered           98.9%, 96.6%     98.8%, 96.7%
   synthesized cells                 50,985           50,547
   placed cells                      56,974           56,253
   bench runs                        13               16
   ================================  ===============  ===============

DRC drew 56 of the slice's 280 windows. By ``scripts/drc_windows.py``, one
of them (``window53``, ``window55``) lay over an SRAM's pin column, that of
SRAM 3, for 35% of its height; the columns of SRAMs 2 and 6, where top-d1
found its markers, were not drawn. The windows of the top's DRC cover every
slot in one copy of the slice or another (run drc-w1).

The run monitor charged every process to the run as a whole, because it
matched the output folder by the path given and the tools name its real
path; its figure is the whole run's peak, 16.0 GB resident with five jobs,
with 15.9 GB of the machine's memory still free at the lowest.
