.. ============================================================================
.. drc-w1.rst  Sampled DRC windows over the SRAMs' pin columns
.. ============================================================================

================================================
drc-w1: DRC windows over the SRAMs' pin columns
================================================

Sign-off's DRC draws a fifth of the windows of a layout (56 of the slice's
280, 558 of the top's 2,788), which is how the slice's own runs missed the
M4.S.2 markers beside SRAMs 2 and 6 that the top's run top-d1 found. After
the fix of run slice-r12, the windows were read back from each run's
``drc/window*.gds`` with ``scripts/drc_windows.py``, which takes a window's
extent from its upright (M3, M5) and flat (M2, M4) wires and lays it over
the 24 nm pin column of each SRAM, in every copy of the slice at the top.

Slice draws
===========

.. table:: Slice DRC draws

   ==============  ===========  ==============  ==========================================
   run             layout       windows done    pin columns under a window
   ==============  ===========  ==============  ==========================================
   slice_drc_s0    slice-r11a   56 of 56, pass  SRAM 3 (35%: window54, window55)
   seed 1          slice-r11    27 of 56        SRAM 7 (25%: window53)
   seed 2          slice-r11    27 of 56        SRAM 1 (25%: window54)
   slice-s4        slice-r12    56 of 56, pass  SRAM 3 (35%: window53, window55)
   ==============  ===========  ==============  ==========================================

Slice-r11a is the layout of ``8c2e2ee`` (the grid fix with the reset guard
before the review fixes), slice-r11 that of ``d947efc``. The draws with
seeds 1 and 2 were stopped half way when the RTL changed again; their
windows were all written, and the table counts them, but only 27 of each
were checked. Each draw places about one window over a pin column, since
the windows fall mostly in the logic band, so the slice's own draws would
need tens of seeds to reach all eight SRAMs. They were not pursued further.

Top draw
========

The whole top run top-s3 drew 558 windows over top-r11, with the slices of
slice-r12 inside, and was cut off when the machine was shut down. Run
top-s4 (``make signoff``, run signoff-m1) drew the same 558 windows over the
same layout, rebuilt from a clean checkout, as ``scripts/drc_windows.py``
gave the same table for both. They lie over the pin columns of every SRAM
slot in four to six of the eight copies, 39 of the 64 columns in all:

.. table:: Pin columns under the windows of top-s3 and top-s4, by SRAM slot

   ======  =================  =========================
   SRAM    copies covered     largest share of a column
   ======  =================  =========================
   0       6 of 8             53.1%
   1       6 of 8             53.1%
   2       4 of 8             73.0%
   3       5 of 8             73.0%
   4       5 of 8             55.3%
   5       4 of 8             26.2%
   6       5 of 8             26.3%
   7       4 of 8             26.3%
   ======  =================  =========================

Top-s4's DRC passed on all 558 windows, with no marker in a rule that sign-off
judges (969,997 lie in 17 rules that stock blocks break too), where
top-d1 had found 36 M4.S.2 markers beside SRAMs 2 and 6 in the layout of
top-r6. Windows over the pin columns of slot 2 (four copies, up to 73% of a
column) and slot 6 (five copies) were among them. The script exits 1 on
this draw, because 25 of the 64 columns lie under no window; it is a
measure of the sample, not a check that the run must pass.

The full list of windows by SRAM and copy is printed by::

    $PYTHON_EXE scripts/drc_windows.py --def build/flow/qsf_slice/11_final.def \
        --top-def build/flow/qsf_top/11_final.def build/signoff/qsf_top

Slot 2's column in slice 7 lay under four windows (``window359``,
``window399``, ``window533``, ``window553``), and slot 6's in slice 6 under
``window435``.
