#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Directed vector files for the slice testbench
# ============================================================================
"""Write the directed vector files of the slice testbench into tests/cases/.

Each file is read by $readmemh. It starts with a comment line naming this
generator, the seed and N_CAND, followed by one 128-bit record a line (32 hex
digits, then an optional // comment, which names the case that starts there).
Bits are listed from 127 down.

  kind [127:124]   record
  ---------------  -----------------------------------------------------------
  0  HEADER        [95:64] magic 32'h51534631, [63:56] slice id,
                   [55:48] N_CAND, [31:0] number of records including
                   this one
  1  REQ           [123:92] issue cycle, [91:90] port, [89:32] request word,
                   [31:30] check (0 exact, 1 scoreboard only),
                   [29] late issue allowed, [18:16] status, [15:0] sharers
  2  SNP           [123:108] victim number, [107:68] address, [67:64] host,
                   [63:48] completion delay, [47:44] completion plan,
                   [43:40] host of a wrong-host completion
  3  RING          [123:92] cycle, [91] write, [87:84] station,
                   [83:76] register, [75:44] write data, [43:42] reply
                   status, [41:10] reply value, [9:0] slack (value may exceed
                   the expected one by this much)
  4  RESET         [123:92] cycle, [91:76] cycles held in core reset
  5  LOOSE         [123:92] cycle, [63:48] completion delay; until the next
                   RESET snoops are checked by the scoreboard alone
  6  BURST         [123:92] cycle, [91:60] length; the testbench fills every
                   cycle that no REQ takes with a lookup of a held line,
                   checks the rate and the first lookup's latency
  15 END           [123:92] cycle at which the run ends

Cycles count core clock edges from the first edge after core reset is
released, and restart after every RESET record. A REQ is issued at its cycle,
and its response is matched by transaction tag. REQ records use the tags below
BURST_TAGS, and bursts the rest. SNP records list the expected
snoops in order, and the testbench's agent completes each after its delay
following the plan (qsf_ref CMP_*). A RING record is sent at its cycle, or as
soon as the previous ring access has replied; a message to another station
must come back unchanged.

Every outcome written here is the same under all timing variants of the
model, so the vectors test only what the interface fixes.
"""

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import qsf_ref as ref  # noqa: E402

KIND_HEADER, KIND_REQ, KIND_SNP, KIND_RING, KIND_RESET, KIND_LOOSE, KIND_BURST = 0, 1, 2, 3, 4, 5, 6
KIND_END = 15
MAGIC = 0x51534631
RING_BUDGET = 200
BURST_TAGS = 1792
FIRST_CYCLE = 600

VARIANTS = [
    ref.Variant(),
    ref.Variant(tick_phase=-10, decide_latency=6, snoop_latency=2, free_latency=1, ring_latency=60),
    ref.Variant(tick_phase=10, decide_latency=6, snoop_latency=2, free_latency=1, ring_latency=60),
    ref.Variant(tick_phase=-10, decide_latency=48, snoop_latency=24, free_latency=8, ring_latency=180),
    ref.Variant(tick_phase=10, decide_latency=48, snoop_latency=24, free_latency=8, ring_latency=180),
    ref.Variant(touch_on_noop=False),
]


class GenError(Exception):
    pass


def walk_word(cand, move, rate):
    return cand | (move << 8) | (rate << 12)


# ============================================================================
# Builder
# ============================================================================

class Builder:
    """Builds a stimulus list while a nominal model follows it."""

    def __init__(self, seed, slice_id, n_cand):
        self.rng = random.Random(seed)
        self.slice_id = slice_id
        self.n_cand = n_cand
        self.model = ref.Slice(slice_id, n_cand=n_cand)
        self.items = []
        self.cycle = FIRST_CYCLE
        # tags from BURST_TAGS up are the testbench's, for lookup bursts
        self.tags = itertools.cycle(range(BURST_TAGS))

        # Third-level candidates exist only beyond the twelve children of
        # the first level. Cases at depth 3 need all three children of the
        # first one, so below 15 they are built at depth 2.
        self.depth = 3 if n_cand >= 15 else 2
        self.deep = "free3" if self.depth == 3 else "free2"

    # ------------------------------------------------------------------
    # time
    # ------------------------------------------------------------------

    def safe(self, cycle, span):
        """First cycle from cycle whose window [c-24, c+span] holds no tick."""
        period = self.model.period()
        while True:
            boundary = -(-(cycle - 24) // period) * period
            if boundary > cycle + span:
                return cycle
            cycle = boundary + 25

    def wait_ticks(self, count):
        self.cycle += count * self.model.period()

    def quiet(self):
        """Move on until every victim is freed under the slowest variant."""
        m = self.model
        while True:
            last = max([v.free_time for v in m.victims] + [self.cycle, m.now])
            m.advance(last)
            if m.waiting is None and all(v.free_time <= m.now for v in m.victims):
                break
        self.cycle = max(self.cycle, m.now + 200)

    # ------------------------------------------------------------------
    # stimulus
    # ------------------------------------------------------------------

    def req(self, op, addr, host, port=None, gap=12, check="exact", at=None, late=False):
        long_span = 90 if op in (ref.READ_SHARED, ref.READ_OWN) else 24
        cycle = at if at is not None else self.safe(self.cycle, long_span)
        tag = next(self.tags)
        port = self.rng.randrange(4) if port is None else port
        item = dict(kind="req", cycle=cycle, op=op, addr=addr, host=host, tag=tag,
                    port=port, check=check, late=late)
        self.items.append(item)
        result = (None, None)
        kind = "peek"
        if check != "peek":
            result = self.model.request(cycle, op, addr, host, tag, port)
            kind = self.model.last_kind
        follow = 64 if kind in ("walk", "evict", "wait") else gap
        self.cycle = max(self.cycle, cycle + follow)
        return result

    def ring(self, write, reg, data=0, station=None, slack=0):
        station = self.slice_id if station is None else station
        cycle = self.cycle
        reply = self.model.ring(cycle, write, station, reg, data)
        self.items.append(dict(kind="ring", cycle=cycle, write=write, station=station,
                               reg=reg, data=data, slack=slack))
        self.cycle = cycle + RING_BUDGET
        return reply

    def agent(self, delay=None, plan=None):
        self.model.set_agent(delay, plan)
        self.items.append(dict(kind="agent", delay=delay, plan=plan))

    def forgive(self, reason):
        """Let the model accept an outcome whose only open point is an ECC
        count, for cases that read no counter afterwards."""
        self.model.forgiven.add(reason)
        self.items.append(dict(kind="forgive", reason=reason))

    def loose(self, delay=16):
        self.model.set_agent(delay)
        self.items.append(dict(kind="loose", cycle=self.cycle, delay=delay))

    def mark(self, name):
        """Name the case that starts here in the comment of its first record."""
        self.items.append(dict(kind="mark", name=name))

    def burst(self, length, at=None):
        """Lookups in every free request cycle from at (default now) for
        length cycles. Returns the first cycle after the burst."""
        cycle = self.cycle if at is None else at
        self.items.append(dict(kind="burst", cycle=cycle, length=length))
        return cycle + length

    def reset(self, length=16):
        self.quiet()
        self.items.append(dict(kind="reset", cycle=self.cycle, length=length))
        self.model.reset()
        self.cycle = FIRST_CYCLE

    def end(self):
        self.quiet()
        self.items.append(dict(kind="end", cycle=self.cycle + 100))

    # ------------------------------------------------------------------
    # lines and slots
    # ------------------------------------------------------------------

    def fresh_line(self):
        tag = self.rng.getrandbits(28)
        base = self.rng.getrandbits(9)
        return ref.line_address(tag, base, self.slice_id)

    def line_at(self, way, index):
        tag = self.rng.getrandbits(28)
        base = index ^ ref.way_hash(self.model.seeds[way], tag)
        return ref.line_address(tag, base, self.slice_id)

    def occupant(self, slot):
        valid, bad, fields = self.model.read(slot, count=False)
        if not valid:
            return None
        return self.model.entry_address(slot, fields[0])

    def insert(self, addr, host=None, op=None):
        host = self.rng.randrange(16) if host is None else host
        op = self.rng.choice((ref.READ_SHARED, ref.READ_OWN)) if op is None else op
        return self.req(op, addr, host)

    def occupy(self, slot, depth=0):
        """Fill slot by inserting a line whose earlier ways are full."""
        if depth > 6:
            raise GenError("occupy recursion too deep")
        for _ in range(20):
            if self.occupant(slot) is not None:
                return
            way, index = slot
            if self.model.slot_is_bad(slot):
                raise GenError("slot %s holds an uncorrectable word" % (slot,))
            line = self.line_at(way, index)
            lowers = [(lower, self.model.index(lower, line)) for lower in range(way)]
            if any(self.model.slot_is_bad(lower) for lower in lowers):
                continue
            for lower in lowers:
                self.occupy(lower, depth + 1)
            if self.occupant(slot) is not None:
                return
            self.insert(line)
            if self.model.find(line) != slot:
                raise GenError("line did not land in the slot it was built for")
            return
        raise GenError("could not occupy %s" % (slot,))

    def full_line(self):
        """A new line whose four first-level slots are held, found among
        random lines so that few inserts are needed."""
        best, most = None, -1
        for _ in range(3000):
            line = self.fresh_line()
            held = sum(self.occupant(slot) is not None for slot in self.model.slots_of(line))
            if held > most:
                best, most = line, held
            if held == 4:
                break
        for slot in self.model.slots_of(best):
            self.occupy(slot)
        return best

    def touch(self, addr):
        """Update addr so that its age is the present counter."""
        slot = self.model.find(addr)
        sharers = self.model.read(slot, count=False)[2][1]
        free = [h for h in range(16) if not (sharers >> h) & 1]
        if not free:
            raise GenError("no new host to touch a line of 16 sharers")
        self.req(ref.READ_SHARED, addr, self.rng.choice(free))

    def build(self, want, avoid=(), given=None):
        """A new line whose insert walks as wanted: 'free2', 'free3' or 'evict'.
        Returns (line, tree, target)."""
        for _ in range(1 if given else 40):
            line = given if given else self.fresh_line()
            slots = self.model.slots_of(line)
            if any(slot in avoid or self.model.slot_is_bad(slot) for slot in slots):
                continue
            for slot in slots:
                self.occupy(slot)
            kind, tree, target = self.model.plan_walk(line)
            if any(self.model.slot_is_bad(slot) for slot, _, _ in tree):
                continue
            if want == "free2":
                if (kind == "free" and tree[target][1] == 2
                        and not any(slot in avoid for slot, _, _ in tree)):
                    return line, tree, target
                continue
            for i, (slot, depth, _) in enumerate(tree):
                if depth == 2:
                    self.occupy(slot)
            kind, tree, target = self.model.plan_walk(line)
            if any(slot in avoid for slot, _, _ in tree):
                continue
            if want == "free3":
                if kind == "free" and tree[target][1] == 3:
                    return line, tree, target
                continue
            for i, (slot, depth, _) in enumerate(tree):
                if depth == 3:
                    self.occupy(slot)
            kind, tree, target = self.model.plan_walk(line)
            if kind == "evict" and not any(slot in avoid for slot, _, _ in tree):
                return line, tree, target
        raise GenError("could not build a %s walk" % want)

    def build_at(self, kind, position):
        """A new line whose walk takes a free slot ('free') or evicts ('evict')
        at the given breadth-first position."""
        m = self.model
        for _ in range(40):
            line = self.fresh_line()
            for slot in m.slots_of(line):
                self.occupy(slot)
            limit = position if kind == "free" else 4 + m.cand_limit
            for i in range(limit):
                tree = m.candidates(line)
                if i < len(tree):
                    self.occupy(tree[i][0])
            tree = m.candidates(line)
            if position >= len(tree):
                continue
            if kind == "free" and self.occupant(tree[position][0]) is not None:
                # An entry's slots in earlier ways were full when it was
                # placed, so such a slot is emptied here.
                holder = self.occupant(tree[position][0])
                if holder in self.tree_lines(tree[:position]):
                    continue
                self.req(ref.INVALIDATE, holder, 0)
                tree = m.candidates(line)
            if kind == "evict":
                if position not in self.unique_position(tree, tree[position][1]):
                    continue
                self.make_oldest(tree, [position])
            plan, tree, target = m.plan_walk(line)
            if plan == kind and target == position:
                return line, tree, target
        raise GenError("could not build a walk to position %d" % position)

    def tree_lines(self, tree):
        lines = []
        for slot, _, _ in tree:
            addr = self.occupant(slot)
            if addr is not None and addr not in lines:
                lines.append(addr)
        return lines

    def unique_position(self, tree, depth):
        """Positions at depth whose slot appears once in the tree and is full."""
        counts = {}
        for slot, _, _ in tree:
            counts[slot] = counts.get(slot, 0) + 1
        return [i for i, (slot, d, _) in enumerate(tree)
                if d == depth and counts[slot] == 1 and self.occupant(slot) is not None]

    def make_oldest_many(self, trees, positions):
        """Touch every line of the trees but one a tree, which is left oldest."""
        keep = [self.occupant(tree[i][0]) for tree, i in zip(trees, positions)]
        self.wait_ticks(1)
        for tree in trees:
            for addr in self.tree_lines(tree):
                if addr not in keep:
                    self.touch(addr)
        self.wait_ticks(1)

    def make_oldest(self, tree, order):
        """Touch the tree's lines so that the lines in order are the oldest,
        the first of them oldest of all."""
        lines = self.tree_lines(tree)
        chosen = [self.occupant(tree[i][0]) for i in order]
        self.wait_ticks(1)
        for addr in chosen[1:]:
            self.touch(addr)
            self.wait_ticks(1)
        for addr in lines:
            if addr not in chosen:
                self.touch(addr)
        self.wait_ticks(1)


# ============================================================================
# Replay under every variant
# ============================================================================

def replay(items, slice_id, n_cand, variant):
    model = ref.Slice(slice_id, n_cand=n_cand, variant=variant)
    responses = {}
    snoops = []
    rings = {}
    open_tags = {}
    loose = False
    for position, item in enumerate(items):
        mark = len(model.events)
        kind = item["kind"]
        if kind == "req":
            open_tags[item["tag"]] = position
            if item["check"] != "peek":
                model.request(item["cycle"], item["op"], item["addr"], item["host"],
                              item["tag"], item["port"])
        elif kind == "ring":
            rings[position] = model.ring(item["cycle"], item["write"], item["station"],
                                         item["reg"], item["data"])
        elif kind == "agent":
            model.set_agent(item["delay"], item["plan"])
        elif kind == "forgive":
            model.forgiven.add(item["reason"])
        elif kind == "loose":
            model.set_agent(item["delay"])
            loose = True
        elif kind == "reset":
            model.advance(item["cycle"])
            model.reset()
            loose = False
        elif kind == "end":
            model.advance(item["cycle"])
        for event in model.events[mark:]:
            if event[0] == "rsp":
                responses[open_tags[event[1]]] = (event[3], event[4])
            elif not loose:
                snoops.append((position,) + event[1:])
        if position % 64 == 0 or kind in ("reset", "end"):
            model.check()
    return responses, snoops, rings, model.ambiguous


def verify(items, slice_id, n_cand):
    results = [replay(items, slice_id, n_cand, variant) for variant in VARIANTS]
    nominal = results[0]
    for variant, result in zip(VARIANTS, results):
        if result[3]:
            raise GenError("ambiguous outcome under %s: %s" % (variant, result[3][:3]))
        for position, item in enumerate(items):
            if item["kind"] == "req" and item["check"] == "exact":
                if result[0].get(position) != nominal[0].get(position):
                    raise GenError("request %d (cycle %d, %s) differs under %s: %s against %s" % (
                        position, item["cycle"], ref.OP_NAMES[item["op"]], variant,
                        result[0].get(position), nominal[0].get(position)))
            if item["kind"] == "ring" and result[2][position] != nominal[2][position]:
                raise GenError("ring access %d differs under %s" % (position, variant))
        first = [s[1:] for s in nominal[1]]
        other = [s[1:] for s in result[1]]
        if first != other:
            k = next((i for i, (a, c) in enumerate(zip(first, other)) if a != c), min(len(first), len(other)))
            where = nominal[1][k][0] if k < len(nominal[1]) else len(items) - 1
            raise GenError("snoop %d differs under %s, near item %d (cycle %s): %s against %s" % (
                k, variant, where, items[where].get("cycle"), first[k:k + 1], other[k:k + 1]))
    return nominal


# ============================================================================
# Records
# ============================================================================

def records(items, slice_id, n_cand, nominal):
    responses, snoops, rings, _ = nominal
    by_position = {}
    for snoop in snoops:
        by_position.setdefault(snoop[0], []).append(snoop[1:])
    lines = []
    label = None
    for position, item in enumerate(items):
        kind = item["kind"]
        if kind == "mark":
            label = item["name"]
            continue
        first = len(lines)
        if kind == "req":
            word = ref.request_word(item["addr"], item["op"], item["host"], item["tag"])
            check = 0 if item["check"] == "exact" else 1
            status, sharers = responses.get(position, (0, 0))
            if check == 0 and position not in responses:
                raise GenError("exact request %d has no response" % position)
            value = ((KIND_REQ << 124) | (item["cycle"] << 92) | (item["port"] << 90)
                     | (word << 32) | (check << 30) | (int(item["late"]) << 29)
                     | (status << 16) | sharers)
            note = "req c=%d %s %010x h%d p%d" % (item["cycle"], ref.OP_NAMES[item["op"]],
                                                   item["addr"], item["host"], item["port"])
            if check == 0:
                note += " -> %s %04x" % (ref.STATUS_NAMES[status], sharers)
            lines.append((value, note))
        elif kind == "ring":
            reply = rings[position]
            status, expect = (0, 0) if reply is None else reply
            slack = item["slack"]
            value = ((KIND_RING << 124) | (item["cycle"] << 92) | (int(item["write"]) << 91)
                     | (item["station"] << 84) | (item["reg"] << 76) | (item["data"] << 44)
                     | (status << 42) | (expect << 10) | slack)
            note = "ring c=%d %s st%d reg %02x" % (item["cycle"], "wr" if item["write"] else "rd",
                                                   item["station"], item["reg"])
            if item["write"]:
                note += " data %08x" % item["data"]
            note += " -> forwarded" if reply is None else " -> status %d value %x" % (status, expect)
            lines.append((value, note))
        elif kind == "reset":
            value = (KIND_RESET << 124) | (item["cycle"] << 92) | (item["length"] << 76)
            lines.append((value, "core reset c=%d for %d cycles" % (item["cycle"], item["length"])))
        elif kind == "loose":
            value = (KIND_LOOSE << 124) | (item["cycle"] << 92) | (item["delay"] << 48)
            lines.append((value, "snoops checked by the scoreboard alone until reset"))
        elif kind == "burst":
            value = (KIND_BURST << 124) | (item["cycle"] << 92) | (item["length"] << 60)
            lines.append((value, "lookup burst c=%d for %d cycles" % (item["cycle"], item["length"])))
        elif kind == "end":
            value = (KIND_END << 124) | (item["cycle"] << 92)
            lines.append((value, "end c=%d" % item["cycle"]))
        for number, addr, host, delay, plan, extra in by_position.get(position, []):
            value = ((KIND_SNP << 124) | ((number & 0xFFFF) << 108) | (addr << 68) | (host << 64)
                     | (delay << 48) | (plan << 44) | (extra << 40))
            lines.append((value, "snp victim %d %010x h%d delay %d plan %d" % (
                number, addr, host, delay, plan)))
        if label is not None and len(lines) > first:
            lines[first] = (lines[first][0], "case %s: %s" % (label, lines[first][1]))
            label = None
    header = ((KIND_HEADER << 124) | (MAGIC << 64) | (slice_id << 56) | (n_cand << 48)
              | (len(lines) + 1))
    return [(header, "header")] + lines


def write_file(path, seed, slice_id, n_cand, items):
    nominal = verify(items, slice_id, n_cand)
    rows = records(items, slice_id, n_cand, nominal)
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py, do not edit; seed %d, N_CAND %d\n"
                  % (seed, n_cand))
        for value, note in rows:
            out.write("%032x // %s\n" % (value, note))
    return len(rows)


# ============================================================================
# Directed cases
# ============================================================================

def case_fill(b, count):
    lines = []
    for _ in range(count):
        line = b.fresh_line()
        b.insert(line)
        lines.append(line)
    return lines


def case_opcodes(b, lines):
    m = b.model
    a, c, d, e = lines[:4]
    owner = m.read(m.find(a), count=False)[2][1].bit_length() - 1

    # every opcode on a hit
    b.req(ref.LOOKUP, a, 3)
    b.req(ref.READ_SHARED, a, (owner + 1) % 16)
    b.req(ref.READ_SHARED, a, owner)
    b.req(ref.READ_OWN, a, (owner + 2) % 16)
    b.req(ref.READ_SHARED, a, (owner + 2) % 16)
    b.req(ref.READ_SHARED, a, (owner + 5) % 16)
    b.req(ref.RELEASE, a, (owner + 2) % 16)
    b.req(ref.RELEASE, a, (owner + 9) % 16)
    b.req(ref.RELEASE, a, (owner + 5) % 16)
    b.req(ref.LOOKUP, a, 0)

    # an owned line read by its owner stays owned
    b.req(ref.READ_OWN, c, 7)
    b.req(ref.READ_SHARED, c, 7)
    b.req(ref.READ_SHARED, c, 8)
    b.req(ref.INVALIDATE, c, 1)
    b.req(ref.LOOKUP, c, 1)
    b.req(ref.INVALIDATE, c, 1)
    b.req(ref.RELEASE, c, 1)

    # reserved opcodes and a wrong slice
    for op in (5, 6, 7):
        b.req(op, d, 2)
        b.req(op, b.fresh_line(), 2)
    for other in range(8):
        if other != b.slice_id:
            b.req(ref.READ_SHARED, (d & ~7) | other, 4)
    b.req(ref.LOOKUP, d, 4)
    b.req(ref.LOOKUP, b.fresh_line(), 4)
    b.req(ref.RELEASE, b.fresh_line(), 4)

    # release to free, then insert again
    b.req(ref.READ_OWN, e, 12)
    b.req(ref.RELEASE, e, 12)
    b.req(ref.LOOKUP, e, 12)
    b.req(ref.READ_SHARED, e, 13)
    b.req(ref.LOOKUP, e, 13)


def case_walks(b):
    m = b.model
    for want in ("free2", b.deep, b.deep):
        line, tree, target = b.build(want)
        moved = [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]]
        b.insert(line)
        for addr in moved + [line]:
            b.req(ref.LOOKUP, addr, 0)
    b.req(ref.INVALIDATE, moved[0], 1)
    b.req(ref.LOOKUP, moved[0], 1)
    b.req(ref.READ_SHARED, moved[-1], 7)
    b.req(ref.LOOKUP, moved[-1], 1)

    # An eviction among lines that the last walk moved or placed: the
    # victim is an older line, and the moved lines keep their own ages.
    slot = m.find(line)
    around, tree, target = b.build("evict", given=b.line_at(*slot))
    if b.occupant(tree[target][0]) in moved + [line]:
        raise GenError("walk-placed line is the oldest candidate")
    b.agent(delay=30)
    b.insert(around)
    b.quiet()
    b.req(ref.LOOKUP, line, 2)


def path_of(tree, target):
    path = []
    while target is not None:
        path.append(target)
        target = tree[target][2]
    return list(reversed(path))


def case_eviction(b, depth, delay=3000, sixteen=False, plan=None):
    line, tree, _ = b.build("evict")
    choices = b.unique_position(tree, depth)
    if not choices:
        raise GenError("no unique candidate at depth %d" % depth)
    position = choices[0]
    victim = b.occupant(tree[position][0])
    if sixteen:
        sharers = b.model.read(tree[position][0], count=False)[2][1]
        for host in range(16):
            if not (sharers >> host) & 1:
                b.req(ref.READ_SHARED, victim, host)
    b.make_oldest(tree, [position])
    kind, _, target = b.model.plan_walk(line)
    if kind != "evict" or target != position:
        raise GenError("eviction case picked position %s, wanted %d" % (target, position))
    b.agent(delay=delay, plan=plan)
    b.insert(line)
    return line, victim


def case_victim_buffer_retry(b):
    line, victim = case_eviction(b, b.depth, delay=3000)
    b.req(ref.LOOKUP, victim, 1)
    b.req(ref.READ_SHARED, victim, 1)
    b.req(ref.READ_OWN, victim, 2)
    b.req(ref.RELEASE, victim, 2)
    b.req(ref.LOOKUP, line, 1)
    b.quiet()
    b.req(ref.LOOKUP, victim, 1)
    b.req(ref.READ_SHARED, victim, 1)
    b.req(ref.LOOKUP, victim, 1)


def case_stale(b):
    b.agent(delay=40)
    case_eviction(b, 2, delay=40, sixteen=True,
                  plan=[ref.CMP_DUPLICATE, ref.CMP_NORMAL, ref.CMP_WRONG_GENERATION]
                  + [ref.CMP_NORMAL] * 12 + [ref.CMP_FREE_ENTRY])
    b.quiet()
    case_eviction(b, 1, delay=40, plan=[ref.CMP_WRONG_HOST])
    b.quiet()
    b.ring(False, ref.REG_STALE_CMP)
    b.ring(True, ref.REG_STALE_CMP, 0x1234)
    b.ring(False, ref.REG_STALE_CMP)


def case_limits(b):
    m = b.model

    # a short candidate list misses the free slot beyond it
    b.ring(True, ref.REG_WALK, walk_word(4, 2, 0))
    for _ in range(20):
        line, tree, target = b.build("evict")
        saved = m.cand_limit
        m.cand_limit = b.n_cand
        kind = m.plan_walk(line)[0]
        m.cand_limit = saved
        if kind == "free":
            break
    b.make_oldest(tree, [b.unique_position(tree, 2)[-1]])
    b.agent(delay=30)
    b.insert(line)
    b.quiet()

    # one move allowed
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 1, 0))
    if b.depth == 3:
        # a free slot and the oldest line at depth 3 are passed over
        line, tree, target = b.build("evict")
        third = [i for i, (slot, depth, _) in enumerate(tree) if depth == 3]
        b.occupy(tree[third[0]][0])
        old3 = b.unique_position(tree, 3)
        old2 = b.unique_position(tree, 2)
        b.make_oldest(tree, old3[:1] + old2[-1:])
        b.insert(line)
        b.quiet()
    else:
        # the free slot at depth 2 is taken, and then the oldest line at
        # depth 2 is evicted
        line, tree, target = b.build("free2")
        b.make_oldest(tree, [2])
        b.insert(line)
        b.quiet()
        line, tree, target = b.build("evict")
        b.make_oldest(tree, b.unique_position(tree, 2)[-1:])
        b.agent(delay=30)
        b.insert(line)
        b.quiet()

    # no move allowed: only the first level is considered
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))
    line, tree, target = b.build("free2")
    b.make_oldest(tree, [2])
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 0, 0))
    b.insert(line)
    b.quiet()
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))


def case_full_victim_buffer(b):
    m = b.model
    b.ring(True, ref.REG_WALK, walk_word(0, 0, 0))
    b.agent(delay=5000)
    victims = []
    for _ in range(16):
        line = b.full_line()
        kind, tree, target = m.plan_walk(line)
        victims.append(b.occupant(tree[target][0]))
        b.insert(line)
    if len(m.live_victims(b.cycle)) != 16:
        raise GenError("victim buffer not full")

    # the seventeenth eviction waits; others flow past it
    line = b.full_line()
    kind, tree, target = m.plan_walk(line)
    oldest = b.occupant(tree[target][0])
    b.req(ref.READ_SHARED, line, 2, port=0)
    if m.waiting is None:
        raise GenError("walk did not wait for the victim buffer")
    b.req(ref.LOOKUP, line, 3, port=1)
    b.req(ref.READ_SHARED, line, 4, port=2)
    for addr in victims[:4]:
        b.req(ref.LOOKUP, addr, 5)
    b.touch(oldest)
    b.req(ref.LOOKUP, oldest, 9)

    # The same line from the insert's own port must answer after the insert,
    # with RETRY or with the inserted entry, so the scoreboard judges it.
    b.req(ref.LOOKUP, line, 5, port=0, check="peek")
    b.agent(delay=40)
    b.quiet()
    for addr in victims + [line, oldest]:
        b.req(ref.LOOKUP, addr, 6)

    # a waiting walk whose first-level slot is freed meanwhile fills it
    b.agent(delay=5000)
    for _ in range(16):
        b.insert(b.full_line())
    line = b.full_line()
    kind, tree, target = m.plan_walk(line)
    b.req(ref.READ_OWN, line, 3, port=1)
    if m.waiting is None:
        raise GenError("second walk did not wait")
    freed = b.occupant(tree[(target + 1) % 4][0])
    b.req(ref.INVALIDATE, freed, 0)
    b.req(ref.LOOKUP, freed, 0)
    b.agent(delay=40)
    b.quiet()
    b.req(ref.LOOKUP, line, 4)
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))


def case_ring(b):
    b.ring(False, ref.REG_WALK)
    b.ring(True, ref.REG_WALK, 0xFFFFFFFF)
    b.ring(True, ref.REG_WALK, walk_word(31, 3, 0))
    for cand in (b.n_cand + 1, b.n_cand, b.n_cand - 1):
        b.ring(True, ref.REG_WALK, walk_word(cand, 1, 7))
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0) | 0xFFFF0000)
    for reg in (0x06, 0x07, 0x0F, 0x40, 0xFF, 0x14, 0x24, 0x2C, 0x44, 0x48, 0x84, 0x8A):
        b.ring(False, reg)
    b.ring(True, 0x0E, 0x55)
    b.ring(True, 0x24, 0x3010)
    b.ring(True, 0x85, 0x4041)
    b.ring(False, ref.REG_SEED0, station=(b.slice_id + 1) % 8)
    b.ring(True, ref.REG_SEED0 + 1, 0x1234567, station=8)
    b.ring(False, 0x00, station=15)
    for reg in range(4):
        b.ring(False, ref.REG_SEED0 + reg)
    for reg in (ref.REG_INJECT, ref.REG_ECC_CORR, ref.REG_ECC_UNCORR, ref.REG_STALE_CMP,
                ref.REG_REJECTED, ref.REG_VALID, ref.REG_EVICTIONS):
        b.ring(False, reg)


def case_bad_candidate(b):
    """An uncorrectable word among the second-level candidates of an
    evicting walk is neither free nor a victim."""
    m = b.model
    b.ring(True, ref.REG_WALK, walk_word(12, 1, 0))
    line, tree, _ = b.build("evict")
    position = b.unique_position(tree, 2)[0]
    slot = tree[position][0]
    b.make_oldest(tree, [position])
    b.req(ref.INVALIDATE, b.occupant(slot), 0)
    bad = b.line_at(*slot)
    for lower in range(slot[0]):
        b.occupy((lower, m.index(lower, bad)))
    b.ring(True, ref.REG_INJECT, 40 | (1 << 6) | (41 << 8) | (1 << 14))
    b.insert(bad)
    if not m.slot_is_bad(slot):
        raise GenError("uncorrectable word not in the candidate slot")
    b.forgive("walk read a word with an error")
    b.agent(delay=30)
    b.insert(line)
    b.quiet()
    b.req(ref.LOOKUP, line, 0)
    b.req(ref.LOOKUP, bad, 0)


def case_bad_candidate_alone(b):
    """The last candidate allowed by CAND_LIMIT 7 is candidate 10, the only
    read of its group. An uncorrectable word there is no victim even when
    every other candidate was touched after it."""
    m = b.model
    b.ring(True, ref.REG_WALK, walk_word(7, 1, 0))
    position = 10
    for _ in range(40):
        line, tree, _ = b.build("evict")
        if position in b.unique_position(tree, 2):
            break
    else:
        raise GenError("no walk with a lone candidate 10")
    slot = tree[position][0]
    b.req(ref.INVALIDATE, b.occupant(slot), 0)
    bad = b.line_at(*slot)
    for lower in range(slot[0]):
        b.occupy((lower, m.index(lower, bad)))
    b.ring(True, ref.REG_INJECT, 40 | (1 << 6) | (41 << 8) | (1 << 14))
    b.insert(bad)
    if not m.slot_is_bad(slot):
        raise GenError("uncorrectable word not in candidate 10")
    b.wait_ticks(2)
    b.cycle = b.safe(b.cycle, 200)
    for addr in b.tree_lines(tree):
        b.touch(addr)
    kind, tree, target = m.plan_walk(line)
    if kind != "evict" or target == position:
        raise GenError("walk does not evict a touched candidate")
    b.forgive("walk read a word with an error")
    b.agent(delay=30)
    b.insert(line)
    b.quiet()
    b.req(ref.LOOKUP, line, 0)
    b.req(ref.LOOKUP, bad, 0)


def case_seed_rejected(b):
    b.ring(False, ref.REG_VALID)
    b.ring(True, ref.REG_SEED0 + 2, 0x0ABCDEF)
    b.ring(False, ref.REG_SEED0 + 2)
    b.ring(False, ref.REG_REJECTED)
    b.ring(True, ref.REG_REJECTED, 0)
    b.ring(False, ref.REG_REJECTED)


def case_ecc(b):
    m = b.model
    for reg, value in enumerate((0x1F2E3D4, 0x0C0FFEE, 0x7654321, 0xA5A5A5A)):
        b.ring(True, ref.REG_SEED0 + reg, value)
    for reg in range(4):
        b.ring(False, ref.REG_SEED0 + reg)
    case_fill(b, 40)
    b.ring(True, ref.REG_ECC_CORR, 0)

    # single-bit errors in every bank, the counter read once at the end
    for k in range(16):
        way, bank = (k // 2) % 4, k % 2
        bit = (7 * k + 3 * way + bank) % 64
        while True:
            index = (b.rng.getrandbits(8) << 1) | bank
            line = b.line_at(way, index)
            if b.occupant((way, index)) is None and m.find(line) is None:
                break
        for lower in range(way):
            b.occupy((lower, m.index(lower, line)))
        if b.occupant((way, index)) is not None:
            continue
        b.ring(True, ref.REG_INJECT, bit | (1 << 6))
        b.insert(line)
        if not m.slot_is_bad((way, index)):
            raise GenError("injected word is not where it was built for")
        b.req(ref.LOOKUP, line, 1)
        b.touch(line)
    b.ring(False, ref.REG_ECC_CORR, slack=4)
    b.ring(True, ref.REG_ECC_CORR, 0)

    # single-bit errors in a data bit, the parity bit and a check bit
    for bit in (13, 0, 32, 63):
        line = b.fresh_line()
        while any(m.read(slot, count=False)[0] for slot in m.slots_of(line)[:1]):
            line = b.fresh_line()
        b.ring(True, ref.REG_INJECT, bit | (1 << 6))
        b.insert(line)
        b.ring(False, ref.REG_INJECT)
        b.req(ref.LOOKUP, line, 1)
        b.req(ref.LOOKUP, line, 2)
        b.ring(False, ref.REG_ECC_CORR, slack=4)
        b.touch(line)
        b.ring(True, ref.REG_ECC_CORR, 0)
        b.req(ref.LOOKUP, line, 3)
        b.ring(False, ref.REG_ECC_CORR)

    # a double-bit error makes every request that needs the word fail, but a
    # line held in another of its slots does not need it
    line = b.fresh_line()
    while any(m.read(slot, count=False)[0] for slot in m.slots_of(line)[:2]):
        line = b.fresh_line()
    bad = m.slots_of(line)[0]
    held = b.line_at(*bad)
    b.insert(held, host=5)
    elsewhere = b.line_at(*bad)
    while any(b.occupant(slot) is not None for slot in m.slots_of(elsewhere)[1:2]):
        elsewhere = b.line_at(*bad)
    b.insert(elsewhere, host=4)
    if m.find(elsewhere) == bad:
        raise GenError("second line took the slot")
    b.req(ref.INVALIDATE, held, 5)
    b.ring(True, ref.REG_INJECT, 20 | (1 << 6) | (45 << 8) | (1 << 14))
    b.insert(line, host=6)
    if not m.slot_is_bad(bad):
        raise GenError("line did not take the emptied slot")
    b.req(ref.LOOKUP, elsewhere, 4)
    b.req(ref.READ_SHARED, elsewhere, 9)
    b.ring(False, ref.REG_INJECT)
    b.req(ref.LOOKUP, line, 6)
    b.req(ref.RELEASE, line, 6)
    b.req(ref.READ_SHARED, line, 7)
    other = b.line_at(*bad)
    b.req(ref.READ_SHARED, other, 8)
    b.req(ref.LOOKUP, other, 8)
    b.ring(False, ref.REG_ECC_UNCORR, slack=6)
    b.ring(False, ref.REG_VALID)
    b.ring(True, ref.REG_SEED0, 0x1111111)
    b.ring(False, ref.REG_REJECTED)


def directed(seed, slice_id, n_cand):
    b = Builder(seed, slice_id, n_cand)
    b.mark("ring_registers")
    case_ring(b)
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))
    b.mark("fill")
    lines = case_fill(b, 300)
    b.ring(False, ref.REG_VALID)
    b.mark("opcodes")
    case_opcodes(b, lines)
    b.ring(False, ref.REG_VALID)
    b.mark("walks")
    case_walks(b)
    b.mark("deepest_victim")
    b.agent(delay=24)
    case_eviction(b, b.depth, delay=24)
    b.quiet()
    b.mark("victim_buffer_retry")
    case_victim_buffer_retry(b)
    b.mark("stale_completions")
    case_stale(b)
    b.mark("walk_limits")
    case_limits(b)
    b.mark("full_victim_buffer")
    case_full_victim_buffer(b)
    b.mark("seed_rejected")
    case_seed_rejected(b)
    b.ring(False, ref.REG_VALID)
    b.ring(False, ref.REG_ECC_CORR)
    b.ring(False, ref.REG_ECC_UNCORR)
    # ECO 1: every victim of the cases above, one a line whatever its
    # sharers, and a clearing write of any value
    b.mark("evictions_counted")
    b.quiet()
    b.ring(False, ref.REG_EVICTIONS)
    b.ring(True, ref.REG_EVICTIONS, 0x0000ABCD)
    b.ring(False, ref.REG_EVICTIONS)
    b.reset()
    b.mark("ecc_counters")
    case_ecc(b)
    b.mark("bad_candidate")
    case_bad_candidate(b)
    b.mark("bad_candidate_alone")
    case_bad_candidate_alone(b)
    # ECO 1: the victims since the core reset alone
    b.quiet()
    b.ring(False, ref.REG_EVICTIONS)
    b.end()
    return b


# ============================================================================
# Age distance beyond the counter's range
# ============================================================================

def ageing(seed, slice_id, n_cand):
    """Lines left untouched past the wrap of the age counter, one in each
    bank, at AGE_RATE 0 and under a lookup in every cycle, so that only a
    sweep that forces its slots keeps their distance at 128."""
    b = Builder(seed, slice_id, n_cand)
    m = b.model
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))
    cases = []
    avoid = set()
    for bank in range(8):
        for _ in range(40):
            try:
                line, tree, _ = b.build("evict", avoid=avoid)
            except GenError:
                continue
            positions = [i for i in b.unique_position(tree, 2)
                         if tree[i][0][0] == bank // 2 and tree[i][0][1] % 2 == bank % 2]
            if positions:
                break
        else:
            raise GenError("no stale line in bank %d" % bank)
        avoid |= set(slot for slot, _, _ in tree)
        cases.append((line, tree, positions[0], b.occupant(tree[positions[0]][0])))
    second, tree2, _ = b.build("evict", avoid=avoid)

    # The trees take many ticks to build, so the stale lines are touched
    # again together.
    stale = [addr for _, _, _, addr in cases]
    for addr in stale:
        b.touch(addr)
    ages = [m.touch[m.find(addr)] for addr in stale]
    start = max(ages)
    if start - min(ages) > 2:
        raise GenError("stale lines touched over %d ticks" % (start - min(ages)))

    def wait_tick(tick):
        while m.ticks_at(b.cycle) < tick:
            b.cycle += m.period()

    # lookups in every free cycle from before any stale line reaches 128
    wait_tick(start + 118)
    b.mark("ageing_every_bank")
    b.cycle = b.safe(b.cycle, 90)
    b.burst(0)
    burst = b.items[-1]
    b.cycle += 40

    # touch the other lines of the trees 60 ticks before the inserts
    wait_tick(start + 202)
    for line, tree, position, old in cases:
        for addr in b.tree_lines(tree):
            if addr not in stale:
                b.touch(addr)
    wait_tick(start + 262)
    b.agent(delay=400)
    for line, tree, position, old in cases:
        b.cycle = b.safe(b.cycle, 90)
        ticks = m.ticks_at(b.cycle)
        kind, _, target = m.plan_walk(line, ticks)
        if target != position:
            raise GenError("ageing case does not evict the untouched line")
        raw = {i: (ticks - m.touch[slot]) % 256 for i, (slot, _, _) in enumerate(tree)}
        if max(raw, key=lambda i: (raw[i], -i)) == position:
            raise GenError("ageing case would pass without the distance clamp")
        b.insert(line)
        b.req(ref.LOOKUP, old, 2)

    # every candidate of the second tree is clamped, so the first one goes
    b.mark("ageing_all_clamped")
    b.insert(second)
    burst["length"] = b.cycle + 100 - burst["cycle"]
    b.quiet()
    for old in stale:
        b.req(ref.LOOKUP, old, 2)
    b.ring(False, ref.REG_VALID)
    b.end()
    return b


# ============================================================================
# Collisions
# ============================================================================

def collide(seed, slice_id, n_cand):
    b = Builder(seed, slice_id, n_cand)
    m = b.model
    case_fill(b, 200)

    # one line, consecutive cycles, one port and then several ports
    b.mark("same_line_burst")
    for ports in ((0,) * 8, (0, 1, 2, 3, 3, 2, 1, 0)):
        x = b.fresh_line()
        while all(b.occupant(slot) is not None for slot in m.slots_of(x)):
            x = b.fresh_line()
        start = b.safe(b.cycle, 200)
        script = [(ref.READ_SHARED, 1), (ref.READ_SHARED, 2), (ref.LOOKUP, 0), (ref.READ_OWN, 3),
                  (ref.READ_SHARED, 4), (ref.RELEASE, 3), (ref.RELEASE, 4), (ref.LOOKUP, 5)]
        for k, ((op, host), port) in enumerate(zip(script, ports)):
            b.req(op, x, host, port=port, at=start + k, late=True)
        b.cycle = start + 40

    # two inserts of different lines whose free slot is the same slot
    b.mark("two_fills_one_slot")
    for _ in range(3):
        first = b.fresh_line()
        while b.occupant(m.slots_of(first)[0]) is not None:
            first = b.fresh_line()
        second = b.line_at(*m.slots_of(first)[0])
        while all(b.occupant(slot) is not None for slot in m.slots_of(second)[1:]):
            second = b.line_at(*m.slots_of(first)[0])
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, first, 1, at=start, late=True)
        b.req(ref.READ_OWN, second, 2, at=start + 1, late=True)
        b.req(ref.LOOKUP, first, 3, at=start + 2, late=True)
        b.req(ref.LOOKUP, second, 3, at=start + 3, late=True)
        b.cycle = start + 80

    # a second request to a line whose insert is still walking, and a
    # reserved opcode for it
    b.mark("second_insert_undecided")
    for port in (0, 1):
        line, tree, target = b.build(b.deep)
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 1, port=0, at=start, late=True)
        b.req(ref.READ_SHARED, line, 2, port=port, at=start + 1, late=True, check="peek")
        b.req(ref.LOOKUP, line, 3, port=port, at=start + 2, late=True, check="peek")
        b.req(6, line, 3, port=port, at=start + 3, late=True, check="peek")
        b.cycle = start + 150
        b.req(ref.INVALIDATE, line, 3, check="loose")
        b.req(ref.LOOKUP, line, 3)

    # A release frees a first-level slot of a walking insert and restarts
    # its walk, and a second insert of the line comes a cycle later. The
    # model does not restart walks, so the scoreboard judges from here on.
    b.loose(delay=16)
    for port in (1, 2):
        line, tree, target = b.build("evict")
        holder = b.occupant(tree[0][0])
        sharers = m.read(tree[0][0], count=False)[2][1]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 1, port=0, at=start, late=True, check="loose")
        for host in range(16):
            if (sharers >> host) & 1:
                b.req(ref.RELEASE, holder, host, port=3, at=start + 1, late=True, check="loose")
                break
        b.req(ref.READ_SHARED, line, 2, port=port, at=start + 2, late=True, check="peek")
        b.cycle = start + 150
        b.req(ref.LOOKUP, line, 3, check="loose")
        b.req(ref.LOOKUP, holder, 3, check="loose")
    b.end()
    return b


# ============================================================================
# Walks racing requests
# ============================================================================

def walk_race(seed, slice_id, n_cand):
    b = Builder(seed, slice_id, n_cand)
    m = b.model
    b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))
    case_fill(b, 200)

    # lookups of the moved lines and of the new line in every cycle around the decision
    b.mark("lookup_misses_decision")
    for want in (b.deep, "free2", b.deep):
        line, tree, target = b.build(want)
        moved = [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_OWN, line, 5, port=0, at=start, late=True)
        for k in range(1, 31):
            if k % 3 == 0:
                b.req(ref.LOOKUP, line, 6, port=k % 4, at=start + k, late=True, check="peek")
            else:
                b.req(ref.LOOKUP, moved[k % len(moved)], 6, port=k % 4, at=start + k, late=True)
        b.cycle = start + 120
        b.req(ref.LOOKUP, line, 6)

    # one line looked up in every cycle around a decision, for each line of a
    # chain in turn
    b.mark("move_seen_twice")
    for which in range(b.depth):
        line, tree, target = b.build(b.deep)
        chain = [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]] + [line]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 5, port=1, at=start, late=True)
        for k in range(1, 33):
            b.req(ref.LOOKUP, chain[which], 6, port=2, at=start + k, late=True,
                  check="peek" if chain[which] == line else "exact")
        b.cycle = start + 120
        b.req(ref.LOOKUP, line, 6)

    # an update of the line that an evicting walk moves, at every offset
    # around the decision
    for offset in range(12, 22):
        line, tree, _ = b.build("evict")
        position = b.unique_position(tree, 2)[0]
        b.make_oldest(tree, [position])
        kind, tree, target = m.plan_walk(line)
        moved = b.occupant(tree[path_of(tree, target)[0]][0])
        sharers = m.read(m.find(moved), count=False)[2][1]
        host = [h for h in range(16) if not (sharers >> h) & 1][0]
        b.agent(delay=24)
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 5, at=start, late=True)
        b.req(ref.READ_SHARED, moved, host, at=start + offset, late=True)
        b.cycle = start + 120
        b.quiet()
        for addr in (moved, line):
            b.req(ref.LOOKUP, addr, 1)

    # updates of the moved lines at every other cycle offset, so that some
    # land on the decision edge
    # The first moved line is updated twice in consecutive cycles, so the
    # second update must see the first one's host.
    b.mark("tracker_beats_update")
    for offset in range(4, 30, 2):
        line, tree, target = b.build(b.deep)
        chain = [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 5, at=start, late=True)
        for k, addr in enumerate(chain + chain[:1]):
            sharers = m.read(m.find(addr), count=False)[2][1]
            host = [h for h in range(16) if not (sharers >> h) & 1][-1]
            b.req(ref.READ_SHARED, addr, host, at=start + offset + k, late=True)
        b.cycle = start + 120
        for addr in chain + [line]:
            b.req(ref.LOOKUP, addr, 1)

    # a free slot at every further candidate position and a victim at every
    # position, each taken by a walk alone
    b.mark("walk_positions")
    for kind, positions in (("free", range(4, 4 + n_cand)), ("evict", range(4 + n_cand))):
        for position in positions:
            line, tree, target = b.build_at(kind, position)
            chain = [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]]
            b.agent(delay=24)
            b.insert(line)
            b.quiet()
            for addr in chain + [line]:
                b.req(ref.LOOKUP, addr, 1)

    # updates of the chain's lines and one more candidate while the walk runs,
    # so that the walk restarts twice and the slice holds new requests, then
    # a lookup of the chain that must wait at the port and not in S0
    b.mark("held_request_deadlock")
    for offset in (1, 2, 3, 5, 8):
        line, tree, target = b.build(b.deep)
        chain = [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]]
        chain += [addr for addr in b.tree_lines(tree) if addr not in chain][:1]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 5, at=start, late=True)
        for k, addr in enumerate(chain):
            sharers = m.read(m.find(addr), count=False)[2][1]
            host = [h for h in range(16) if not (sharers >> h) & 1][0]
            b.req(ref.READ_SHARED, addr, host, at=start + offset + k, late=True)
        b.req(ref.LOOKUP, chain[0], 6, at=start + offset + len(chain), late=True)
        b.cycle = start + 120
        for addr in chain + [line]:
            b.req(ref.LOOKUP, addr, 1)

    # back-to-back walks, more moves than the tracker holds, and lookups of the moved lines
    b.mark("back_to_back_walks")
    count = 4 if b.depth == 3 else 9
    for _ in range(40):
        walks = []
        avoid = set()
        for _ in range(count):
            line, tree, target = b.build(b.deep, avoid=avoid)
            avoid |= set(slot for slot, _, _ in tree)
            walks.append(line)
        trees = [m.plan_walk(line) for line in walks]
        slots = [slot for _, tree, _ in trees for slot, _, _ in tree]
        if len(slots) == len(set(slots)) and all(k == "free" for k, _, _ in trees):
            break
    else:
        raise GenError("no %d disjoint walks" % count)
    walks = [(line, [b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]])
             for line, (_, tree, target) in zip(walks, trees)]
    start = b.safe(b.cycle, 200)
    for k, (line, _) in enumerate(walks):
        b.req(ref.READ_SHARED, line, 9, at=start + k, late=True)
    moved = [addr for _, chain in walks for addr in chain]
    for k in range(24):
        b.req(ref.LOOKUP, moved[k % len(moved)], 2, at=start + count + k, late=True)
    b.cycle = start + 160
    for line, chain in walks:
        for addr in chain + [line]:
            b.req(ref.LOOKUP, addr, 1)
    for line, chain in walks:
        b.req(ref.INVALIDATE, chain[0], 2)
        b.req(ref.LOOKUP, chain[0], 2)

    # four walks at once, one for each engine, each with an update of its
    # chain, and then four evicting walks at once, each tree's first-level
    # line in way 1 the oldest
    b.mark("concurrent_walks")
    for want in (b.deep, "evict"):
        for _ in range(10):
            lines, trees, avoid = [], [], set()
            for _ in range(4):
                line, tree, target = b.build(want, avoid=avoid)
                avoid |= set(slot for slot, _, _ in tree)
                lines.append(line)
                trees.append(tree)
            trees = [m.plan_walk(line)[1] for line in lines]
            slots = [slot for tree in trees for slot, _, _ in tree]
            if len(slots) == len(set(slots)):
                break
        else:
            raise GenError("no four disjoint walks")
        if want == "evict":
            b.make_oldest_many(trees, [1, 1, 1, 1])
            b.agent(delay=40)
        plans = [m.plan_walk(line) for line in lines]
        if want == "evict" and any(target != 1 for _, _, target in plans):
            raise GenError("concurrent evictions do not take the way-1 line")
        chains = [[b.occupant(tree[i][0]) for i in path_of(tree, target)[:-1]]
                  for _, tree, target in plans]
        start = b.safe(b.cycle, 200)
        for k, line in enumerate(lines):
            b.req(ref.READ_SHARED, line, 9, at=start + k, late=True)
        if want != "evict":
            for k, chain in enumerate(chains):
                sharers = m.read(m.find(chain[0]), count=False)[2][1]
                host = [h for h in range(16) if not (sharers >> h) & 1][0]
                b.req(ref.READ_SHARED, chain[0], host, at=start + 3 + k, late=True)
        b.cycle = start + 200
        b.quiet()
        for line, chain in zip(lines, chains):
            for addr in chain + [line]:
                b.req(ref.LOOKUP, addr, 3)

    # A lookup of a walk's new line that reaches S0 in the decision's own
    # cycle takes the new entry from the tracker and holds it while a second
    # walk decides. The offsets straddle the decision, which comes about 16
    # cycles after the insert. The second line is owned by another host, so
    # its entry forwarded in place of the first shows in the response.
    b.mark("tracker_freed_early")
    for offset in range(11, 23):
        first, tree1, target1 = b.build("free2")
        second, tree2, target2 = b.build("free2", avoid=set(slot for slot, _, _ in tree1))
        moved = [b.occupant(tree1[path_of(tree1, target1)[0]][0]),
                 b.occupant(tree2[path_of(tree2, target2)[0]][0])]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, first, 9, port=0, at=start, late=True)
        b.req(ref.READ_OWN, second, 4, port=2, at=start + 1, late=True)
        b.req(ref.LOOKUP, first, 2, port=1, at=start + offset, late=True, check="peek")
        b.cycle = start + 120
        for addr in [first, second] + moved:
            b.req(ref.LOOKUP, addr, 1)

    # a fill into a slot that the walk has read
    b.mark("fill_into_read_slot")
    for offset in (2, 5, 9):
        b.reset()
        case_fill(b, 100)
        for _ in range(40):
            line, tree, target = b.build(b.deep)
            free = [i for i, (slot, d, _) in enumerate(tree)
                    if d == b.depth and b.occupant(slot) is None]
            if len(free) >= 2:
                break
        slot = tree[free[0]][0]
        fill = b.line_at(*slot)
        for lower in range(slot[0]):
            b.occupy((lower, m.index(lower, fill)))
        if m.find(fill) is not None or b.occupant(slot) is not None:
            raise GenError("fill line not set up")
        b.loose(delay=16)
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 1, at=start, late=True)
        b.req(ref.READ_OWN, fill, 2, at=start + offset, late=True, check="loose")
        b.cycle = start + 150
        b.req(ref.LOOKUP, line, 1, check="loose")
        b.req(ref.LOOKUP, fill, 1, check="loose")

    # An update of the oldest candidate while an evicting walk runs, from its
    # reads to past its decision. Whichever line goes is snooped at the
    # sharers it has when it leaves.
    b.mark("stale_walk_candidates")
    for offset in (1, 2, 3, 4, 6, 8, 10, 12, 13, 14, 15, 16, 17, 18, 19, 20, 22, 24):
        b.reset()
        b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))
        case_fill(b, 60)
        line, tree, _ = b.build("evict")
        position = b.unique_position(tree, 2)[0]
        oldest = b.occupant(tree[position][0])
        b.make_oldest(tree, [position])
        b.loose(delay=16)
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, line, 1, at=start, late=True)
        b.req(ref.READ_SHARED, oldest, 7, at=start + offset, late=True, check="loose")
        b.cycle = start + 200
        b.req(ref.LOOKUP, oldest, 1, check="loose")
    b.end()
    return b


# ============================================================================
# Four walks at once
# ============================================================================

def engine_race(seed, slice_id, n_cand):
    """Three walks keep engines 0 to 2 busy, so the fourth insert walks in
    engine 3. Its victim is candidate 6, the way-3 child of the way-0 slot,
    and an invalidate of that line lands at every offset around the walk's
    reads and decision."""
    b = Builder(seed, slice_id, n_cand)
    m = b.model
    b.mark("last_engine_victim")
    for offset in range(2, 40, 2):
        b.reset()
        b.ring(True, ref.REG_WALK, walk_word(b.n_cand, 2, 0))
        case_fill(b, 60)
        line, tree, _ = b.build_at("evict", 6)
        avoid = set(slot for slot, _, _ in tree)
        others = []
        for _ in range(3):
            other, other_tree, _ = b.build("free2", avoid=avoid)
            avoid |= set(slot for slot, _, _ in other_tree)
            others.append(other)
        kind, tree, target = m.plan_walk(line)
        if kind != "evict" or target != 6:
            raise GenError("the last walk no longer evicts candidate 6")
        victim = b.occupant(tree[target][0])
        moved = b.occupant(tree[path_of(tree, target)[0]][0])
        b.loose(delay=16)
        start = b.safe(b.cycle, 200)
        for k, addr in enumerate(others + [line]):
            b.req(ref.READ_SHARED, addr, 9, at=start + k, late=True, check="loose")
        b.req(ref.INVALIDATE, victim, 3, at=start + 3 + offset, late=True, check="loose")
        b.cycle = start + 200
        for addr in others + [line, moved, victim]:
            b.req(ref.LOOKUP, addr, 1, check="loose")
    b.end()
    return b


# ============================================================================
# Two decisions in the tracker at once
# ============================================================================

def tracker_overlap(seed, slice_id, n_cand):
    """Two walks that decide back to back, each writing the new line and one
    move. Lookups of the first walk's two lines hold its entries while the
    second walk takes two more, so four entries are valid and entry 6 takes
    the word of the unused third lane."""
    b = Builder(seed, slice_id, n_cand)
    m = b.model
    stale = ref.line_address(0, 0, slice_id)
    case_fill(b, 200)

    b.mark("four_tracker_entries")
    for offset in range(9, 25):
        for _ in range(40):
            first, tree1, target1 = b.build("free2")
            first_slot = tree1[path_of(tree1, target1)[0]][0]
            target_way, target_index = tree1[target1][0]
            moved = b.occupant(first_slot)
            if (m.index(target_way, first) ^ target_index) & 1 == 0:
                continue
            avoid = set(slot for slot, _, _ in tree1) | set(m.slots_of(moved))
            second, tree2, target2 = b.build("free2", avoid=avoid)
            avoid |= set(slot for slot, _, _ in tree2)
            avoid |= set(m.slots_of(b.occupant(tree2[path_of(tree2, target2)[0]][0])))
            plans = [m.plan_walk(line) for line in (first, second)]
            if plans != [("free", tree1, target1), ("free", tree2, target2)]:
                continue
            writers = [addr for addr, (slot, _, _) in sorted(m.lines().items())
                       if slot[0] == target_way and slot[1] != target_index
                       and (slot[1] ^ target_index) & 1 == 0
                       and not avoid & set(m.slots_of(addr))]
            if writers:
                break
        else:
            raise GenError("no pair of walks for the tracker overlap")

        # The update lands in the way of the first walk's second move on the
        # cycle after its decision, so that move waits a cycle in its lane.
        writer = writers[0]
        sharers = m.read(m.find(writer), count=False)[2][1]
        host = [h for h in range(16) if not (sharers >> h) & 1][0]
        start = b.safe(b.cycle, 200)
        b.req(ref.READ_SHARED, first, 9, port=0, at=start, late=True)
        b.req(ref.READ_OWN, second, 4, port=1, at=start + 1, late=True)
        b.req(ref.READ_SHARED, writer, host, port=2, at=start + offset - 3, late=True)
        b.req(ref.LOOKUP, first, 2, port=3, at=start + offset, late=True, check="peek")
        b.req(ref.LOOKUP, moved, 2, port=3, at=start + offset + 1, late=True)
        b.cycle = start + 120
        for addr in (first, second, moved, writer):
            b.req(ref.LOOKUP, addr, 1)

        # once four entries were valid, entry 6 names this line, never inserted
        b.req(ref.LOOKUP, stale, 1)
    b.end()
    return b


# ============================================================================
# Error correction in every bank
# ============================================================================

def ecc_sweep(seed, slice_id, n_cand):
    """A single-bit error in every tag, sharer and state bit of every bank's
    word, then a double error in every bank."""
    b = Builder(seed, slice_id, n_cand)
    m = b.model
    b.agent(delay=30)
    case_fill(b, 100)
    targets = []
    for way in range(4):
        for bank in range(2):
            while True:
                index = (b.rng.getrandbits(8) << 1) | bank
                line = b.line_at(way, index)
                if b.occupant((way, index)) is None and m.find(line) is None:
                    break
            for lower in range(way):
                b.occupy((lower, m.index(lower, line)))
            if b.occupant((way, index)) is not None:
                raise GenError("target slot taken while it was set up")
            targets.append((line, (way, index)))
    b.ring(True, ref.REG_ECC_CORR, 0)

    b.mark("ecc_every_bit")
    for data_bit in range(11, 57):
        for k, (line, slot) in enumerate(targets):
            b.ring(True, ref.REG_INJECT, ref.DATA_POSITIONS[data_bit] | (1 << 6))
            b.insert(line, host=(data_bit + k) % 16)
            if not m.slot_is_bad(slot):
                raise GenError("injected word is not in its bank")
            b.req(ref.LOOKUP, line, 0)
            b.req(ref.INVALIDATE, line, 0)
    b.ring(False, ref.REG_ECC_CORR, slack=4)
    b.ring(False, ref.REG_ECC_UNCORR)

    for k, (line, slot) in enumerate(targets):
        first = ref.DATA_POSITIONS[11 + 5 * k]
        b.ring(True, ref.REG_INJECT, first | (1 << 6) | ((first + 1) << 8) | (1 << 14))
        b.insert(line, host=k)
        b.req(ref.LOOKUP, line, 0)
    b.ring(False, ref.REG_ECC_UNCORR, slack=4)
    b.end()
    return b


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slice", type=int, default=5)
    parser.add_argument("--n-cand", type=int, default=8, choices=range(8, 25), metavar="8..24")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, build in (("slice_directed", directed), ("slice_ageing", ageing),
                        ("slice_collide", collide), ("slice_walk_race", walk_race),
                        ("slice_ecc", ecc_sweep), ("slice_engine_race", engine_race),
                        ("slice_tracker_overlap", tracker_overlap)):
        builder = build(args.seed, args.slice, args.n_cand)
        path = os.path.join(args.out, name + ".hex")
        count = write_file(path, args.seed, args.slice, args.n_cand, builder.items)
        print("%-40s %6d records, ends at cycle %d" % (os.path.relpath(path), count,
                                                       builder.items[-1]["cycle"]))


if __name__ == "__main__":
    main()
