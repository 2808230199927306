# ============================================================================
# test_evictions.py  Unit tests of EVICTIONS (0x0D) in the reference model
# ============================================================================
"""ECO 1: EVICTIONS counts each line that the victim buffer takes, one a
victim whatever its sharers, 16 bits, saturating, cleared by a write of any
value, reset by core reset alone. A clearing write and a victim taken at the
same edge leave the victim counted, and a read includes a victim taken at
its edge. Run with python3 model/test_evictions.py (or pytest)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import qsf_ref as ref  # noqa: E402
import gen_cases  # noqa: E402

SLICE = 5
N_CAND = 8
LATENCY = 150   # ring_latency of the default variant


def evicting_builder(seed=21):
    b = gen_cases.Builder(seed, SLICE, N_CAND)
    b.agent(delay=30)
    return b


def test_reads_ok_and_resets_to_zero():
    m = ref.Slice(SLICE)
    assert ref.REG_EVICTIONS == 0x0D
    assert m.ring(0, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 0)
    assert m.ring(1000, True, SLICE, ref.REG_EVICTIONS, 0xFFFFFFFF) == (ref.RING_OK, 0)
    assert m.ring(2000, False, SLICE + 1, ref.REG_EVICTIONS) is None
    # the registers around it are unchanged
    assert m.ring(3000, False, SLICE, 0x0E) == (ref.RING_NO_TARGET, 0)
    assert m.ring(4000, False, SLICE, ref.REG_VALID) == (ref.RING_OK, 0)


def test_one_count_per_victim_whatever_its_sharers():
    b = evicting_builder()
    m = b.model
    _, victim = gen_cases.case_eviction(b, 2, delay=30, sixteen=True)
    b.quiet()
    assert m.ring(b.cycle, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 1)
    snoops = [e for e in m.events if e[0] == "snp" and e[2] == victim]
    assert len(snoops) == 16
    b.cycle = m.now + 200
    for depth in (1, 2, 1):
        gen_cases.case_eviction(b, depth, delay=30)
        b.quiet()
    assert m.ring(b.cycle, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 4)
    assert m.victim_count == 4


def test_fills_and_free_walks_do_not_count():
    b = evicting_builder(22)
    m = b.model
    gen_cases.case_fill(b, 50)
    line, _, _ = b.build("free2")
    b.insert(line)
    b.quiet()
    assert m.ring(b.cycle, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 0)


def test_write_of_any_value_clears():
    b = evicting_builder(23)
    m = b.model
    for depth in (1, 2):
        gen_cases.case_eviction(b, depth, delay=30)
        b.quiet()
    assert b.ring(False, ref.REG_EVICTIONS) == (ref.RING_OK, 2)
    assert b.ring(True, ref.REG_EVICTIONS, 0x1234) == (ref.RING_OK, 0)
    assert b.ring(False, ref.REG_EVICTIONS) == (ref.RING_OK, 0)
    gen_cases.case_eviction(b, 1, delay=30)
    b.quiet()
    assert b.ring(False, ref.REG_EVICTIONS) == (ref.RING_OK, 1)
    assert m.evictions == 1


def test_saturates_at_ffff():
    m = ref.Slice(SLICE)
    m.evictions = 0xFFFD
    for k in range(4):
        m.evict(ref.line_address(k, 0, SLICE), 1, 100 + k)
    assert m.ring(1000, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 0xFFFF)
    m.evict(ref.line_address(9, 0, SLICE), 1, 2000)
    assert m.ring(3000, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 0xFFFF)
    assert m.ring(4000, True, SLICE, ref.REG_EVICTIONS, 0) == (ref.RING_OK, 0)
    m.evict(ref.line_address(10, 0, SLICE), 1, 5000)
    assert m.ring(6000, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 1)


def clearing_write_against(taken):
    """A clearing write carried out at edge 1000 + LATENCY, one victim taken
    at edge taken, two others long before. Returns (write reply, later read)."""
    m = ref.Slice(SLICE)
    m.evict(ref.line_address(1, 0, SLICE), 1, 100)
    m.evict(ref.line_address(2, 0, SLICE), 3, 200)
    m.evict(ref.line_address(3, 0, SLICE), 1, taken - 1)
    write = m.ring(1000, True, SLICE, ref.REG_EVICTIONS, 0xFFFF)
    read = m.ring(5000, False, SLICE, ref.REG_EVICTIONS)
    return write, read


def test_clearing_write_and_eviction_at_one_edge():
    edge = 1000 + LATENCY
    assert clearing_write_against(edge - 1) == ((ref.RING_OK, 0), (ref.RING_OK, 0))
    assert clearing_write_against(edge) == ((ref.RING_OK, 1), (ref.RING_OK, 1))
    assert clearing_write_against(edge + 1) == ((ref.RING_OK, 0), (ref.RING_OK, 1))


def test_read_includes_eviction_at_its_edge():
    edge = 1000 + LATENCY
    for taken, expect in ((edge - 1, 3), (edge, 3), (edge + 1, 2)):
        m = ref.Slice(SLICE)
        m.evict(ref.line_address(1, 0, SLICE), 1, 100)
        m.evict(ref.line_address(2, 0, SLICE), 1, 200)
        m.evict(ref.line_address(3, 0, SLICE), 1, taken - 1)
        assert m.ring(1000, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, expect)
        assert m.ring(5000, False, SLICE, ref.REG_EVICTIONS) == (ref.RING_OK, 3)


def test_eviction_taken_one_cycle_after_the_decision():
    m = ref.Slice(SLICE)
    m.evict(ref.line_address(1, 0, SLICE), 1, 500)
    assert m.eviction_count(500) == 0
    assert m.eviction_count(501) == 1


def test_core_reset_clears_and_ring_traffic_leaves_it():
    b = evicting_builder(24)
    m = b.model
    gen_cases.case_eviction(b, 1, delay=30)
    b.quiet()
    # accesses to other registers and stations change nothing
    b.ring(False, ref.REG_WALK)
    b.ring(True, ref.REG_STALE_CMP, 0)
    b.ring(False, ref.REG_EVICTIONS, station=(SLICE + 1) % 8)
    assert b.ring(False, ref.REG_EVICTIONS) == (ref.RING_OK, 1)
    b.reset()
    assert m.evictions == 0 and not m.evictions_due
    assert b.ring(False, ref.REG_EVICTIONS) == (ref.RING_OK, 0)


def test_generator_vectors_agree_on_a_settled_count():
    b = evicting_builder(25)
    for depth in (1, 2):
        gen_cases.case_eviction(b, depth, delay=30)
    b.quiet()
    b.ring(False, ref.REG_EVICTIONS)
    b.end()
    nominal = gen_cases.verify(b.items, SLICE, N_CAND)
    rings = [reply for reply in nominal[2].values() if reply is not None]
    assert rings[-1] == (ref.RING_OK, 2)


def test_count_follows_the_variant_decision_time():
    # the same insert is taken at a later edge under a slower variant
    slow = ref.Variant(decide_latency=48, ring_latency=60)
    counts = []
    for variant in (ref.Variant(), slow):
        b = gen_cases.Builder(26, SLICE, N_CAND)
        b.model.variant = variant
        line, tree, _ = b.build("evict")
        b.make_oldest(tree, [b.unique_position(tree, 1)[0]])
        b.insert(line)
        issue = b.model.now
        counts.append((b.model.eviction_count(issue + variant.decide_latency),
                       b.model.eviction_count(issue + variant.decide_latency + 1)))
    assert counts == [(0, 1), (0, 1)]


if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    failed = 0
    for name in names:
        try:
            globals()[name]()
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    sys.exit(1 if failed else 0)
