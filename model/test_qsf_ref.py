# ============================================================================
# test_qsf_ref.py  Unit tests of the slice reference model
# ============================================================================
"""Run with python3 -m pytest model/test_qsf_ref.py, or as a script."""

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import qsf_ref as ref  # noqa: E402
import gen_cases  # noqa: E402

SLICE = 5
N_CAND = 8
WIDE = 16       # enough candidates for a third level


def raises(exception, function, *args):
    try:
        function(*args)
    except exception:
        return True
    return False


# ============================================================================
# Hashes and code
# ============================================================================

def test_hash_is_linear_and_differs_by_way():
    rng = random.Random(3)
    for _ in range(200):
        a, b = rng.getrandbits(28), rng.getrandbits(28)
        for seed in ref.RESET_SEEDS:
            assert ref.way_hash(seed, a ^ b) == ref.way_hash(seed, a) ^ ref.way_hash(seed, b)
    tag = 0x0000001
    values = [ref.way_hash(seed, tag) for seed in ref.RESET_SEEDS]
    assert len(set(values)) == 4


def test_hash_bit_rule():
    # bit i of H(1) is bit 0 of the seed rotated left by 3i
    seed = ref.RESET_SEEDS[0]
    expect = sum(((ref.rotl28(seed, 3 * i) & 1) << i) for i in range(9))
    assert ref.way_hash(seed, 1) == expect
    assert ref.rotl28(0x8000000, 1) == 1


def test_code_layout():
    assert ref.ecc_encode(0) == 0
    assert ref.ecc_encode(1) == 0b1111
    word = ref.ecc_encode(1 << 56)
    assert word >> 63 == 1
    for data in (1, 1 << 56, 0x123456789ABCDEF & ((1 << 57) - 1)):
        word = ref.ecc_encode(data)
        syndrome = 0
        for position in range(1, 64):
            if (word >> position) & 1:
                syndrome ^= position
        assert syndrome == 0
        assert bin(word).count("1") % 2 == 0


def test_code_corrects_one_and_detects_two():
    rng = random.Random(5)
    for _ in range(100):
        data = rng.getrandbits(57)
        word = ref.ecc_encode(data)
        assert ref.ecc_decode(word) == (data, False, False)
        first = rng.randrange(64)
        assert ref.ecc_decode(word ^ (1 << first)) == (data, True, False)
        second = rng.choice([b for b in range(64) if b != first])
        assert ref.ecc_decode(word ^ (1 << first) ^ (1 << second))[2]


# ============================================================================
# Requests
# ============================================================================

def fresh(rng):
    return ref.line_address(rng.getrandbits(28), rng.getrandbits(9), SLICE)


def test_opcodes_on_hit_and_miss():
    m = ref.Slice(SLICE)
    rng = random.Random(1)
    line = fresh(rng)
    assert m.request(10, ref.LOOKUP, line, 1, 0) == (ref.MISS, 0)
    assert m.request(20, ref.READ_OWN, line, 1, 1) == (ref.MISS, 0)
    assert m.request(30, ref.READ_SHARED, line, 1, 2) == (ref.OWNED, 0x0002)
    assert m.request(40, ref.LOOKUP, line, 9, 3) == (ref.OWNED, 0x0002)
    assert m.request(50, ref.READ_SHARED, line, 4, 4) == (ref.OWNED, 0x0002)
    assert m.request(60, ref.READ_SHARED, line, 6, 5) == (ref.SHARED, 0x0012)
    assert m.request(70, ref.READ_OWN, line, 6, 6) == (ref.SHARED, 0x0052)
    assert m.request(80, ref.RELEASE, line, 6, 7) == (ref.OWNED, 0x0040)
    assert m.request(90, ref.LOOKUP, line, 6, 8) == (ref.MISS, 0)
    assert m.request(100, 5, line, 6, 9) == (ref.ERROR, 0)
    assert m.request(110, ref.READ_SHARED, line ^ 1, 6, 10) == (ref.ERROR, 0)
    assert m.request(120, ref.READ_SHARED, line, 6, 11) == (ref.MISS, 0)
    assert m.request(130, ref.INVALIDATE, line, 2, 12) == (ref.SHARED, 0x0040)
    assert m.request(140, ref.INVALIDATE, line, 2, 13) == (ref.MISS, 0)
    assert m.check() == 0


def test_insert_takes_first_free_way():
    b = gen_cases.Builder(2, SLICE, N_CAND)
    m = b.model
    line = b.fresh_line()
    slots = m.slots_of(line)
    b.occupy(slots[0])
    b.occupy(slots[2])
    b.insert(line)
    assert m.find(line) == slots[1]


def test_walk_moves_and_evicts():
    b = gen_cases.Builder(4, SLICE, WIDE)
    m = b.model
    b.ring(True, ref.REG_WALK, gen_cases.walk_word(WIDE, 2, 0))

    line, tree, target = b.build("free3")
    path = gen_cases.path_of(tree, target)
    moved = [b.occupant(tree[i][0]) for i in path[:-1]]
    b.insert(line)
    assert m.find(line) == tree[path[0]][0]
    assert m.find(moved[0]) == tree[path[1]][0]
    assert m.find(moved[1]) == tree[path[2]][0]

    line, tree, _ = b.build("evict")
    position = b.unique_position(tree, 3)[0]
    victim = b.occupant(tree[position][0])
    b.make_oldest(tree, [position])
    before = len(m.events)
    b.insert(line)
    snoops = [e for e in m.events[before:] if e[0] == "snp"]
    hosts = [e[3] for e in snoops]
    assert all(e[2] == victim for e in snoops)
    assert hosts == sorted(hosts) and hosts
    assert m.find(victim) is None
    assert m.request(b.cycle, ref.LOOKUP, victim, 0, 99) == (ref.RETRY, 0)
    assert m.check() > 0


def test_eviction_tie_goes_to_earliest():
    b = gen_cases.Builder(6, SLICE, N_CAND)
    m = b.model
    b.ring(True, ref.REG_WALK, gen_cases.walk_word(0, 0, 0))
    line = b.fresh_line()
    for slot in m.slots_of(line):
        b.occupy(slot)
    b.wait_ticks(400)
    kind, tree, target = m.plan_walk(line, m.ticks_at(b.cycle))
    assert kind == "evict" and target == 0
    distances = [m.distance(slot, m.ticks_at(b.cycle)) for slot, _, _ in tree]
    assert distances == [128] * 4


def test_limits_are_clamped_and_counters_clear():
    m = ref.Slice(SLICE)
    assert m.ring(0, True, SLICE, ref.REG_WALK, 0xFFFFFFFF) == (ref.RING_OK, 0x7200 | N_CAND)
    assert m.ring(500, True, SLICE, ref.REG_WALK, N_CAND - 1) == (ref.RING_OK, N_CAND - 1)
    assert m.ring(1000, False, SLICE, 0x06) == (ref.RING_NO_TARGET, 0)
    assert m.ring(2000, False, SLICE + 1, ref.REG_WALK) is None
    assert m.ring(3000, True, SLICE, ref.REG_INJECT, 0xFFFF) == (ref.RING_OK, 0x7F7F)
    m.stale_cmp = 9
    assert m.ring(4000, True, SLICE, ref.REG_STALE_CMP, 5) == (ref.RING_OK, 0)


def test_seed_write_only_when_empty():
    m = ref.Slice(SLICE)
    rng = random.Random(8)
    assert m.ring(0, True, SLICE, ref.REG_SEED0, 0x1234567) == (ref.RING_OK, 0x1234567)
    line = fresh(rng)
    m.request(1000, ref.READ_SHARED, line, 3, 0)
    assert m.ring(2000, True, SLICE, ref.REG_SEED0 + 1, 7) == (ref.RING_REJECTED, ref.RESET_SEEDS[1])
    assert m.ring(3000, False, SLICE, ref.REG_REJECTED) == (ref.RING_OK, 1)


def test_injected_errors():
    m = ref.Slice(SLICE)
    rng = random.Random(9)
    line = fresh(rng)
    m.ring(0, True, SLICE, ref.REG_INJECT, 17 | (1 << 6))
    m.request(1000, ref.READ_SHARED, line, 3, 0)
    assert m.ring(2000, False, SLICE, ref.REG_INJECT) == (ref.RING_OK, 17)
    assert m.request(3000, ref.LOOKUP, line, 3, 1) == (ref.SHARED, 0x0008)
    assert m.ecc_corr == 1
    m.request(3100, ref.READ_SHARED, line, 4, 2)
    m.request(3200, ref.LOOKUP, line, 3, 3)
    assert m.ecc_corr == 2
    other = fresh(rng)
    m.ring(4000, True, SLICE, ref.REG_INJECT, 2 | (1 << 6) | (40 << 8) | (1 << 14))
    m.request(5000, ref.READ_OWN, other, 3, 4)
    assert m.request(5100, ref.LOOKUP, other, 3, 5) == (ref.ERROR, 0)
    assert m.ecc_uncorr == 1


def test_stale_completions_counted():
    b = gen_cases.Builder(10, SLICE, N_CAND)
    b.ring(True, ref.REG_WALK, gen_cases.walk_word(N_CAND, 2, 0))
    gen_cases.case_stale(b)
    _, snoops, rings, _ = gen_cases.replay(b.items, SLICE, N_CAND, ref.Variant())
    reads = [rings[i] for i, item in enumerate(b.items)
             if item["kind"] == "ring" and item["reg"] == ref.REG_STALE_CMP and not item["write"]]
    assert reads == [(ref.RING_OK, 4), (ref.RING_OK, 0)]
    plans = [s[5] for s in snoops]
    assert plans.count(ref.CMP_NORMAL) == len(plans) - 4
    assert len([s for s in snoops if s[1] == snoops[0][1]]) == 16


# ============================================================================
# The model's own checks fail on bad input
# ============================================================================

def test_check_catches_a_line_held_twice():
    b = gen_cases.Builder(11, SLICE, N_CAND)
    m = b.model
    line = b.fresh_line()
    b.insert(line)
    slot = m.find(line)
    fields = m.read(slot, count=False)[2]
    other = [s for s in m.slots_of(line) if s != slot][0]
    m.write(other, fields[0], fields[1], fields[2], 0)
    assert raises(ref.ModelError, m.check)


def test_check_catches_an_entry_without_sharers():
    m = ref.Slice(SLICE)
    m.write((2, 17), 0x1234567, 0, ref.SHARED_STATE, 0)
    assert raises(ref.ModelError, m.check)


def test_time_cannot_run_backwards():
    m = ref.Slice(SLICE)
    m.request(500, ref.LOOKUP, 5, 0, 0)
    assert raises(ref.ModelError, m.request, 400, ref.LOOKUP, 5, 0, 1)


def test_generator_rejects_timing_dependent_vectors():
    b = gen_cases.Builder(12, SLICE, N_CAND)
    b.ring(True, ref.REG_WALK, gen_cases.walk_word(N_CAND, 2, 0))
    line, tree, _ = b.build("evict")
    b.make_oldest(tree, [0])
    b.agent(delay=500)
    b.insert(line)
    victim_slot = tree[0][0]
    victim = [v for v in b.model.victims][-1].addr
    assert b.occupant(victim_slot) != victim
    # a lookup of the victim ten cycles after the insert meets an undecided walk
    b.req(ref.LOOKUP, victim, 1, at=b.items[-1]["cycle"] + 10)
    assert raises(gen_cases.GenError, gen_cases.verify, b.items, SLICE, N_CAND)


def test_injection_with_old_entries_is_refused():
    b = gen_cases.Builder(14, SLICE, N_CAND)
    b.ring(True, ref.REG_WALK, gen_cases.walk_word(N_CAND, 2, 0))
    gen_cases.case_fill(b, 5)
    b.wait_ticks(130)
    b.ring(True, ref.REG_INJECT, 9 | (1 << 6))
    b.insert(b.fresh_line())
    assert raises(gen_cases.GenError, gen_cases.verify, b.items, SLICE, N_CAND)


def test_generator_accepts_settled_vectors():
    b = gen_cases.Builder(13, SLICE, N_CAND)
    gen_cases.case_fill(b, 30)
    gen_cases.verify(b.items, SLICE, N_CAND)


# ============================================================================
# N_CAND, bursts and case names in the vector files
# ============================================================================

def test_candidate_levels_follow_n_cand():
    for n_cand, depths in ((8, {1, 2}), (WIDE, {1, 2, 3})):
        b = gen_cases.Builder(15, SLICE, n_cand)
        line = b.full_line()
        for slot, _, _ in b.model.candidates(line)[4:]:
            b.occupy(slot)
        tree = b.model.candidates(line)
        assert len(tree) == 4 + n_cand
        assert set(depth for _, depth, _ in tree) == depths


def test_header_carries_n_cand():
    b = gen_cases.Builder(16, SLICE, N_CAND)
    gen_cases.case_fill(b, 3)
    b.end()
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "slice_test.hex")
        gen_cases.write_file(path, 16, SLICE, N_CAND, b.items)
        with open(path) as vectors:
            lines = vectors.read().splitlines()
    assert "N_CAND %d" % N_CAND in lines[0]
    header = int(lines[1].split()[0], 16)
    assert header >> 124 == gen_cases.KIND_HEADER
    assert (header >> 56) & 0xFF == SLICE
    assert (header >> 48) & 0xFF == N_CAND
    assert header & 0xFFFFFFFF == len(lines) - 1


def test_n_cand_outside_the_range_is_refused():
    saved = sys.argv
    try:
        for value in ("7", "25"):
            sys.argv = ["gen_cases.py", "--n-cand", value, "--out", tempfile.gettempdir()]
            assert raises(SystemExit, gen_cases.main)
    finally:
        sys.argv = saved


def test_burst_and_case_name_records():
    b = gen_cases.Builder(17, SLICE, N_CAND)
    b.mark("example")
    gen_cases.case_fill(b, 2)
    end = b.burst(500)
    b.cycle = end + 40
    gen_cases.case_fill(b, 1)
    b.end()
    rows = gen_cases.records(b.items, SLICE, N_CAND, gen_cases.verify(b.items, SLICE, N_CAND))
    kinds = [value >> 124 for value, _ in rows]
    assert kinds.count(gen_cases.KIND_BURST) == 1
    assert len(rows) == 1 + 3 + 1 + 1
    burst = rows[kinds.index(gen_cases.KIND_BURST)][0]
    assert (burst >> 60) & 0xFFFFFFFF == 500
    assert rows[1][1].startswith("case example: ")
    assert not any(note.startswith("case ") for _, note in rows[2:])


def test_vector_tags_leave_the_burst_tags_free():
    b = gen_cases.Builder(18, SLICE, N_CAND)
    gen_cases.case_fill(b, gen_cases.BURST_TAGS + 10)
    tags = [item["tag"] for item in b.items if item["kind"] == "req"]
    assert max(tags) == gen_cases.BURST_TAGS - 1


# ============================================================================
# One counter value per decision and no slot twice in a tree
# ============================================================================

def put(m, slot, rng, touch=0, tag=None):
    tag = rng.getrandbits(28) if tag is None else tag
    m.write(slot, tag, 1 << rng.randrange(16), ref.SHARED_STATE, touch)
    return m.entry_address(slot, tag)


def fill_candidates(m, line, rng, touch=0, leave=()):
    for _ in range(8):
        for slot, _, _ in m.candidates(line):
            if slot not in leave and not m.read(slot, count=False)[0]:
                put(m, slot, rng, touch)


def test_walk_compares_at_the_counter_of_its_first_level_reads():
    # A tick falls between S3 (issue + 3) and the decision (issue + 8).
    # At S3 candidate 4 is one tick older than candidate 0 and wins; a tick
    # later both saturate at 128 and the tie would go to candidate 0.
    rng = random.Random(31)
    m = ref.Slice(SLICE, n_cand=N_CAND)
    m.age_rate, m.move_limit, m.cand_limit = 0, 1, N_CAND
    line = fresh(rng)
    fill_candidates(m, line, rng, touch=200)
    tree = m.candidates(line)
    m.touch[tree[0][0]] = 200 - 127
    m.touch[tree[4][0]] = 200 - 128
    older = m.entry_address(tree[4][0], m.read(tree[4][0], count=False)[2][0])
    first = m.entry_address(tree[0][0], m.read(tree[0][0], count=False)[2][0])
    issue = 201 * 256 - 5
    assert m.ticks_at(issue + 3) == 200 and m.ticks_at(issue + 8) == 201
    before = len(m.events)
    assert m.request(issue, ref.READ_SHARED, line, 5, 1) == (ref.MISS, 0)
    snooped = {e[2] for e in m.events[before:] if e[0] == "snp"}
    assert snooped == {older}, "victim %s, expected candidate 4 %010x" % (snooped, older)
    assert m.find(line) == tree[0][0]
    assert m.find(first) == tree[4][0]
    assert m.check() > 0


def test_entry_stamped_after_the_decision_counter_is_at_distance_0():
    rng = random.Random(32)
    m = ref.Slice(SLICE)
    slot = (2, 17)
    put(m, slot, rng, touch=41)
    assert m.distance(slot, 40) == 0
    assert m.distance(slot, 41) == 0
    assert m.distance(slot, 300) == 128


def test_candidate_repeating_a_first_level_slot_has_no_children():
    # A sits in the new line's way-0 slot and shares its way-1 slot, so
    # candidate 4 repeats candidate 1. Skipped, it gives no children, and the
    # third level reaches the children of candidate 8, one of them free.
    rng = random.Random(33)
    m = ref.Slice(SLICE, n_cand=24)
    m.cand_limit, m.move_limit = 24, 2
    line = fresh(rng)
    tag_n = ref.split_address(line)[0]
    step = next(t for t in iter(lambda: rng.getrandbits(28), None)
                if t and ref.way_hash(m.seeds[0], t) == ref.way_hash(m.seeds[1], t))
    slots = m.slots_of(line)
    a = put(m, slots[0], rng, tag=tag_n ^ step)
    assert m.slots_of(a)[1] == slots[1]
    for slot in slots[1:]:
        put(m, slot, rng)
    for slot, depth, _ in m.candidates(line):
        if depth == 2 and not m.read(slot, count=False)[0]:
            put(m, slot, rng)
    tree = m.candidates(line)
    assert tree[4][0] == slots[1]
    target = next((i for i, (_, depth, parent) in enumerate(tree) if depth == 3 and parent == 8), None)
    assert target is not None, "candidate 8 has no child within CAND_LIMIT"
    free = tree[target][0]
    assert free not in [slot for slot, _, _ in tree[:target]]
    for _ in range(4):
        for slot, _, _ in m.candidates(line):
            if slot != free and not m.read(slot, count=False)[0]:
                put(m, slot, rng)
    before = len(m.events)
    assert m.request(10, ref.READ_SHARED, line, 5, 1) == (ref.MISS, 0)
    assert not [e for e in m.events[before:] if e[0] == "snp"], "walk evicted beside a free slot"
    assert m.last_kind == "walk", m.last_kind
    assert m.find(line) == tree[tree[8][2]][0]
    assert m.read(free, count=False)[0]
    assert m.check() > 0


def test_error_to_a_waiting_line_follows_its_response():
    b = gen_cases.Builder(34, SLICE, N_CAND)
    m = b.model
    b.ring(True, ref.REG_WALK, gen_cases.walk_word(0, 0, 7))
    m.set_agent(delay=5000)
    lines = []
    for _ in range(17):
        line = b.fresh_line()
        for slot in m.slots_of(line):
            b.occupy(slot)
        lines.append(line)
    cycle = b.cycle + 100
    for k, line in enumerate(lines[:16]):
        m.request(cycle + 20 * k, ref.READ_SHARED, line, 1, 100 + k, port=0)
    cycle += 400
    walker = lines[16]
    before = len(m.events)
    assert m.request(cycle, ref.READ_OWN, walker, 2, 200, port=1) == (None, None)
    assert m.request(cycle + 40, ref.LOOKUP, walker, 3, 201, port=1) == (ref.RETRY, 0)
    assert m.request(cycle + 41, 5, walker, 3, 202, port=1) == (ref.ERROR, 0)
    m.advance(cycle + 6000)
    order = [e[1] for e in m.events[before:] if e[0] == "rsp"]
    assert order == [201, 200, 202], order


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
