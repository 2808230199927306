.. ============================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ============================================================================

===========================
Queanbeyan-SF design review
===========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. The fixed plan was then reviewed again in the
same way, and six more cases were found. Each finding held for the plan as it
was reviewed, and each fix is now part of the Queanbeyan-SF specification.

Table 1-1 lists the findings, the first eleven from the first review and the
next six from the second. Rows 18 and 19 come from the first layout of the
top and from the four-state reset runs, not from a review. The return lane
skids of row 18 and the reset guard of row 19 changed the architecture, so
they were reviewed in the same way by a reviewer who had only the
requirements and the specification's sections on the spine, the slice ports
and the resets, with the RTL of the changed modules. That review gave rows 20
to 22. It ran its own simulations of the spine station (200,000 random
cycles), of the return lanes at the top under back-pressure with core resets
in mid-traffic, and of each reset order, overlap and single reset, and found
no other fault there. It did not examine the crossbars, the ingress queues or
the slice's internals beyond the response queue, ran no snoop traffic at the
top, and ran no gate-level or scan runs. Sections and rules in the fix column are those of
the specification. The covering runs are tests of the slice and top
testbenches and the cases of the two Murphi models, which ``make model-cases`` runs with each fix turned off in turn.

.. table:: Table 1-1. Review findings

   ===  ========================================  ========  ======================================  ====================================
   #    failing case                              severity  fix                                     covered by
   ===  ========================================  ========  ======================================  ====================================
   1    Before a walk decides, an insert fills a  high      The walk reserves the slots it has      ``make model-cases`` (pipeline)
        slot that it read as free, or an update             read, and a write to one restarts it    ``qsf_slice_tb +test=walk_race``
        adds a host to a candidate that it                  (section 3.4, rule 2). With the victim  ``qsf_slice_tb +test=backpressure``
        copied, and the chain then overwrites               buffer full the walk does not decide
        the newer word. A walk that waited on a             and starts again (section 3.5).
        full victim buffer evicts a stale copy
        of its victim.
   2    A lookup in S0 on the decision edge       high      A walk decides only when no request in  ``make model-cases`` (pipeline)
        reads the old slot, hits the moved                  S0 to S3 has read or will read a slot   ``qsf_slice_tb +test=walk_race``
        line's old entry and writes it back over            of its chain or victim, and its writes
        the line placed there. The victim-buffer            take the banks first (rule 3).
        compare in S2 has the same one-cycle
        gap.
   3    A lookup matches a tracker entry in S0,   high      A tracker entry is freed only after     ``make model-cases`` (pipeline)
        the move lands and the entry is reused              all lookups that matched it have left   ``qsf_slice_tb +test=walk_race``
        for another line, and the lookup                    S3 (rule 5).
        forwards that line's entry in S3.
   4    With eight victim entries and one         high      16 entries (section 3.7), the           ``qsf_slice_tb +test=workload``
        eviction every 8 cycles, a snoop round              throughput workload fixed (section      ``qsf_slice_tb +test=evict_all``
        trip of more than about 54 cycles stalls            12), and the top's bound of four        ``qsf_slice_tb +test=backpressure``
        the walks, and the in-order ingress                 sharers a victim stated.                ``qsf_top_tb +test=workload``
        queues then stall every port.
   5    The age distance wraps after 256 ticks,   medium    The ageing sweep clamps distances at    ``qsf_slice_tb +test=directed``
        so a line idle that long looks young and            128 within 64 ticks, and victim choice  ``qsf_slice_tb +test=workload``
        the walk evicts a younger line.                     compares min(distance, 128) (sections
                                                            3.5 and 3.6).
   6    With the configuration kept in both       high      The registers live in ``core_clk``      ``qsf_slice_tb +test=resets``
        domains, a ring reset restores the                  alone, are reset by core reset and      ``qsf_slice_tb +test=ecc_ring``
        default seeds in the station, and the               have no copy in the station. A seed     ``qsf_top_tb +test=ring``
        next handshake pushes them into the core            write needs an empty slice (section
        while other seeds are in use, so                    3.9).
        resident lines miss.
   7    A ring write presented in the first       medium    ``ring_in_ready``, registered and low   ``qsf_slice_tb +test=resets``
        cycle after ring reset ends is taken by             until the reset has passed the whole    ``qsf_top_tb +test=ring``
        a station still in reset and lost                   ring, which carries the reset with the
        without a reply.                                    data (section 7).
   8    A completion held across a core reset     medium    The agent drops completions of snoops   ``qsf_top_tb +test=core_reset``
        matches a reused tag (entry 0,                      sent before a core reset of the
        generation 0) and clears a host that                filter.
        still holds the line.
   9    The latency table can be read as 13       high      Table 5-1 names the register loaded on  ``qsf_top_tb +test=workload``
        cycles, because two stations make three             each edge: 11 cycles to pairs 2 and 3,  (far_slice_latency_cycles) on RTL
        wire segments.                                      one in hand.                            and netlists
   10   With four decoders a slice checks 32      medium    One decoder for each bank, eight a      ``qsf_slice_tb +test=workload``,
        words in 8 cycles, all of which                     slice (sections 3.2 and 3.10).          walk interval recorded in runs/
        ``N_CAND`` = 16 uses, so a walk takes 8
        to 10 cycles against an insert every 8.
   11   The SRAM model charges clock energy on    medium    Each SRAM clock is gated by its chip    sign-off power and IR-drop checks at
        both edges whether or not the chip                  enable, and the straps are sized for    both levels
        enable is set, and sign-off adds 1.5 mW             Liberty power plus 1.5 mW (sections 6
        a macro, so a grid sized for access                 and 10).
        power alone is too weak.
   12   After two restarts a request held in S0   high      The slice lowers ``req_ready``          ``make model-cases`` (pipeline)
        waits for the walk to end, while the                instead, so no request is held in S0    ``qsf_slice_tb +test=walk_race``
        walk cannot decide because that request             and the accepted ones drain (rule 2).
        will read a slot of its chain, so both
        wait for ever.
   13   Two close inserts of different lines      high      Each request substitutes the writes     ``make model-cases`` (pipeline)
        hash to one free slot. The address                  issued since its SRAM read before       ``qsf_slice_tb +test=collide``
        bypass does not apply because the lines             deciding hit and free slot (rule 7).
        differ, so both take the slot and one
        line is lost.
   14   A second allocating request to a line     high      The line's address is held from S3      ``make model-cases`` (pipeline)
        whose walk has not decided misses in the            until its tracker entry exists, and     ``qsf_slice_tb +test=collide``
        SRAM and in the tracker, and inserts a              requests to it get ``RETRY`` (rule 8).  ``qsf_slice_tb +test=walk_race``
        duplicate entry.
   15   A back-invalidate snoop leaves on         high      Agent rule: a grant that arrives after  ``make model-cases`` (messages)
        another port and overtakes the response             a snoop of the same line to the same    ``qsf_top_tb +test=overtake``
        that granted the line, so the host                  host is void, and the request is sent   ``qsf_top_tb +test=routing``
        caches a line that the filter no longer             again (section 4.3, and section 5.1 of
        tracks.                                             the interface specification).
   16   A seed write is accepted while an insert  high      A seed write is accepted only with no   ``qsf_slice_tb +test=ecc_ring``
        hashed with the old seeds is in flight,             valid entry and an empty pipeline,      ``qsf_top_tb +test=ring``
        and the line lands where the new hashes             walker and tracker, and new requests
        never look.                                         are held meanwhile (section 3.9).
   17   The ring accepts an access while the      medium    One message at a time on the ring,      ``qsf_slice_tb +test=resets``
        registers behind it are in core reset,              ``ring_in_ready`` low during core       ``qsf_top_tb +test=core_reset``
        and a later read is lost.                           reset, and ``RESET_ABORT`` for an
                                                            access that meets core reset (sections
                                                            3.9 and 7).
   18   A return lane's ready comes from the      high      Each return lane gets a two-entry       top-r5 (routed, +41.1 ps setup)
        arbiters' grant in the same cycle, so a             skid register whose ready is a          ``qsf_top_tb`` every run (latency
        path runs from one slice's output                   register; an empty skid passes the      11 cycles unchanged)
        through the arbiters to another slice's             word through (``qsf_port_xbar``).
        ready across up to 330 um of spine, and
        misses the clock by 90 ps.
   19   A core reset released before the ring     medium    A core reset resets the ring too, the   ``make reset-x-netlist``, cases
        reset has passed every station leaves a             slices leave core reset only once the   ``ring_early``, ``core_alone`` and
        station's request unknown, which the                ring reset has passed every station,    ``ring_alone`` at both levels
        core side can take as a register access.            and a station's core side serves the
                                                            ring only after it has seen its ring
                                                            reset since its core reset began
                                                            (sections 3.9, 4.5 and 7). A station
                                                            never reset holds its request low
                                                            outside ``RING_REQUEST``.
   20   After a core reset a held flag of the     high      The held flags are reset with the core  ``qsf_slice_tb +test=walk_race``
        response queue, left from a walk before             (``qsf_slice_rsp_queue``).              ``+then=held_reset``
        the reset, matches the next walk of its
        engine in whatever slot it stands: one
        response is sent twice and another is
        lost.
   21   The top's ingress queues leave reset      high      The top's own core logic leaves reset   ``qsf_top_tb +test=reset_accept``
        with ``core_rst_n`` while the slices are            on the edge on which the slices'        and the port monitor of every
        held 9 ring cycles longer, so a host                registers do (section 4.5).             top run
        port takes completions while the logic
        behind it is in reset.
   22   The top ring's ready keeps a core term    low       The term is removed, since a core       equivalence and the top's ring tests
        that the reset guard made dead, and its             reset now resets the ring.
        comment says ready holds through a core
        reset, which no longer holds.
   ===  ========================================  ========  ======================================  ====================================
