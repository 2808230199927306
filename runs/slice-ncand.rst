.. ============================================================================
.. slice-ncand.rst  Candidate count chosen from the cell count
.. ============================================================================

=========================================
slice-ncand: candidates read per insert
=========================================

The first synthesis of the slice counted cells at the three candidate counts
that the specification allows. The counts below are from the flow's own
synthesis script on the RTL of commit ``c58193e`` before its default was
set, with four walk engines.

.. table:: Cells of one slice by candidate count

   ======  ====================  ===========  ================  ================
   N_CAND  synthesized cells     registers    workload          all-evicting
   ======  ====================  ===========  ================  ================
   8       45,406 to 47,952      8,191        0.607             0.493
   16      49,723 to 55,769      9,251        0.569 to 0.597    0.421 to 0.450
   24      54,646 to 59,920      10,167       not run           not run
   ======  ====================  ===========  ================  ================

Each range spans the RTL edits of that afternoon; the throughput figures are
the slice testbench's workload and evict_all runs (requests a cycle, at least
0.5 required for the workload). N_CAND = 8 comes nearest the planned 26,000
cells a slice and is the default. It also gives the higher throughput,
because a shorter walk frees its engine sooner, at the price of fewer
relocation candidates and so more evictions per insert.

No count reaches the plan. The walker holds about half of the slice (four
engines of N_CAND + 4 candidates each), the victim buffer 5,900 cells and
the pipeline 8,200. A version with three walk engines (39,587 cells by the
RTL author's estimate, workload 0.635, all-evicting 0.524 with RETRY
responses not counted) answers an insert RETRY when every engine is busy.
That is a new RETRY case, which the interface and both testbenches do not
yet take, so it stands on the branch ``slice-three-engines`` and is not in
the design.
