# ============================================================================
# qsf_ref.py  Reference model of one directory slice
# ============================================================================
"""Transaction-level model of qsf_slice for serialized traffic.

Every request is applied at its issue cycle, one at a time. Timing that the
interface leaves to the implementation (walk latency, snoop latency, the
phase of the age tick) is taken from a Variant, so that a caller can run the
same stimulus under several variants and keep only outcomes that agree.
"""

from dataclasses import dataclass, field
from functools import lru_cache

# ============================================================================
# Constants
# ============================================================================

WAYS = 4
SETS = 512
SLOTS = WAYS * SETS
VB_ENTRIES = 16
HOSTS = 16

RESET_SEEDS = (0x5A3C96E, 0xB1E4D27, 0x2D7F0B9, 0xE6918C5)

LOOKUP, READ_SHARED, READ_OWN, RELEASE, INVALIDATE = 0, 1, 2, 3, 4
OP_NAMES = ("LOOKUP", "READ_SHARED", "READ_OWN", "RELEASE", "INVALIDATE",
            "RSVD5", "RSVD6", "RSVD7")

MISS, SHARED, OWNED, RETRY, ERROR = 0, 1, 2, 3, 4
STATUS_NAMES = ("MISS", "SHARED", "OWNED", "RETRY", "ERROR")

INVALID_STATE, SHARED_STATE, OWNED_STATE = 0, 1, 2

RING_OK, RING_REJECTED, RING_NO_TARGET, RING_RESET_ABORT = 0, 1, 2, 3

REG_SEED0 = 0x00
REG_WALK = 0x04
REG_INJECT = 0x05
REG_ECC_CORR = 0x08
REG_ECC_UNCORR = 0x09
REG_STALE_CMP = 0x0A
REG_REJECTED = 0x0B
REG_VALID = 0x0C
REG_EVICTIONS = 0x0D

# stale completion plans, one per snoop
CMP_NORMAL = 0
CMP_DUPLICATE = 1
CMP_WRONG_HOST = 2
CMP_WRONG_GENERATION = 3
CMP_FREE_ENTRY = 4

MASK28 = (1 << 28) - 1


class ModelError(Exception):
    """Raised when the model's own invariants or an expectation fail."""


class Ambiguous(Exception):
    """Raised when an outcome depends on timing the interface leaves open."""


# ============================================================================
# Field packing
# ============================================================================

def request_word(addr, op, host, tag):
    return (addr << 18) | (op << 15) | (host << 11) | tag


def response_word(tag, status, sharers):
    return (tag << 19) | (status << 16) | sharers


def line_address(tag28, base, slice_id):
    return (tag28 << 12) | (base << 3) | slice_id


def split_address(addr):
    return (addr >> 12) & MASK28, (addr >> 3) & 0x1FF, addr & 0x7


# ============================================================================
# Hashes
# ============================================================================

def rotl28(value, amount):
    amount %= 28
    return ((value << amount) | (value >> (28 - amount))) & MASK28


def parity(value):
    return bin(value).count("1") & 1


def way_hash(seed, tag):
    result = 0
    for i in range(9):
        result |= parity(tag & rotl28(seed, 3 * i)) << i
    return result


# ============================================================================
# Entry word and SEC-DED code
# ============================================================================

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
CHECK_POSITIONS = [1 << k for k in range(6)]


def pack_entry(tag, sharers, state, age):
    return (tag << 29) | (sharers << 13) | (state << 11) | (age << 3)


def unpack_entry(data):
    return ((data >> 29) & MASK28, (data >> 13) & 0xFFFF,
            (data >> 11) & 0x3, (data >> 3) & 0xFF)


def ecc_encode(data):
    word = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            word |= 1 << position
    for k in range(6):
        check = 0
        for position in DATA_POSITIONS:
            if position & (1 << k):
                check ^= (word >> position) & 1
        word |= check << (1 << k)
    word |= parity(word)
    return word


@lru_cache(maxsize=1 << 16)
def ecc_decode(word):
    """Return (data, corrected, uncorrectable)."""
    syndrome = 0
    for position in range(1, 64):
        if (word >> position) & 1:
            syndrome ^= position
    overall = parity(word)
    corrected = False
    if syndrome == 0 and overall == 0:
        pass
    elif overall == 1:
        word ^= 1 << syndrome
        corrected = True
    else:
        return 0, False, True
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= ((word >> position) & 1) << bit
    return data, corrected, False


# ============================================================================
# Timing variant
# ============================================================================

@dataclass
class Variant:
    """Implementation timing that the interface does not fix."""
    tick_phase: int = 0         # cycles the age tick lags a multiple of its period
    start_latency: int = 3      # issue of an insert to its first-level distances (S3)
    decide_latency: int = 8     # issue of an insert to its walk decision
    snoop_latency: int = 4      # decision to the first snoop
    free_latency: int = 2       # last completion to the buffer entry freeing
    ring_latency: int = 150     # ring message start to its effect in the core
    touch_on_noop: bool = True  # an update that changes no field still sets the age


# ============================================================================
# Slice model
# ============================================================================

@dataclass
class Victim:
    number: int                 # eviction sequence number since reset
    addr: int
    sharers: int
    decided: int
    free_time: int
    snoops: list = field(default_factory=list)


@dataclass
class Walk:
    tag: int
    port: int
    op: int
    addr: int
    host: int
    issued: int


class Slice:
    def __init__(self, slice_id=5, n_cand=8, variant=None):
        self.slice_id = slice_id
        self.n_cand = n_cand
        self.variant = variant or Variant()
        self.events = []
        self.victim_count = 0
        self.reset()

    # ------------------------------------------------------------------
    # reset and time
    # ------------------------------------------------------------------

    def reset(self):
        self.words = [[0] * SETS for _ in range(WAYS)]
        self.touch = {}
        self.seeds = list(RESET_SEEDS)
        self.cand_limit = self.n_cand
        self.move_limit = 2
        self.age_rate = 2
        self.inject = 0
        self.ecc_corr = 0
        self.ecc_uncorr = 0
        self.stale_cmp = 0
        self.rejected = 0
        self.evictions = 0
        self.evictions_due = []
        self.now = 0
        self.ticks = 0
        self.victims = []
        self.waiting = None
        self.held = []
        self.last_kind = None
        self.agent_delay = 64
        self.cmp_plan = []
        self.ambiguous = []
        self.forgiven = set()

    def period(self):
        return 256 << self.age_rate

    def tick_cycles(self, start, end):
        """Number of age ticks in cycles (start, end]."""
        if end <= start:
            return 0
        period = self.period()
        phase = self.variant.tick_phase

        def below(c):
            return (c - phase) // period
        return below(end) - below(start)

    def advance(self, cycle):
        if cycle < self.now:
            raise ModelError("time runs backwards: %d after %d" % (cycle, self.now))
        while True:
            nxt = self._next_internal(cycle)
            if nxt is None:
                break
            self._move_time(nxt[0])
            nxt[1]()
        self._move_time(cycle)

    def _move_time(self, cycle):
        self.ticks += self.tick_cycles(self.now, cycle)
        self.now = cycle

    def _next_internal(self, limit):
        if self.waiting is not None:
            free = self.next_free_time()
            if free is not None and free <= limit:
                when = max(free, self.now)
                return (when, self._retry_waiting)
        return None

    # ------------------------------------------------------------------
    # slots
    # ------------------------------------------------------------------

    def index(self, way, addr):
        tag, base, _ = split_address(addr)
        return base ^ way_hash(self.seeds[way], tag)

    def slots_of(self, addr):
        return [(way, self.index(way, addr)) for way in range(WAYS)]

    def read(self, slot, count=True):
        """Decode one slot. Returns (valid, uncorrectable, fields)."""
        way, index = slot
        data, corrected, uncorrectable = ecc_decode(self.words[way][index])
        state = (data >> 11) & 0x3
        if state == 3:
            uncorrectable = True
        if count:
            if corrected:
                self.ecc_corr = min(self.ecc_corr + 1, 0xFFFF)
            if uncorrectable:
                self.ecc_uncorr = min(self.ecc_uncorr + 1, 0xFFFF)
        if uncorrectable:
            return False, True, None
        fields = unpack_entry(data)
        return fields[2] != INVALID_STATE, False, fields

    def slot_is_bad(self, slot):
        way, index = slot
        _, corrected, uncorrectable = ecc_decode(self.words[way][index])
        return corrected or uncorrectable

    def write(self, slot, tag, sharers, state, touch_tick):
        way, index = slot
        age = touch_tick & 0xFF
        word = ecc_encode(pack_entry(tag, sharers, state, age) if state else 0)
        word ^= self.take_inject()
        self.words[way][index] = word
        if state:
            self.touch[slot] = touch_tick
        else:
            self.touch.pop(slot, None)

    def take_inject(self):
        if self.inject & ((1 << 6) | (1 << 14)) and self.touch:
            if max(self.ticks - t for t in self.touch.values()) >= 120:
                self.note("error injection while the ageing sweep rewrites old entries")
        mask = 0
        if self.inject & (1 << 6):
            mask |= 1 << (self.inject & 0x3F)
        if self.inject & (1 << 14):
            mask |= 1 << ((self.inject >> 8) & 0x3F)
        self.inject &= ~((1 << 6) | (1 << 14))
        return mask

    def entry_address(self, slot, tag):
        way, index = slot
        base = index ^ way_hash(self.seeds[way], tag)
        return line_address(tag, base, self.slice_id)

    def valid_count(self):
        return len(self.touch)

    def note(self, reason):
        if reason not in self.forgiven:
            self.ambiguous.append((self.now, reason))

    def find(self, addr):
        """Slot holding addr, or None. Does not count ECC events."""
        tag = split_address(addr)[0]
        for slot in self.slots_of(addr):
            valid, bad, fields = self.read(slot, count=False)
            if valid and fields[0] == tag:
                return slot
        return None

    def lines(self):
        """Every valid line: {addr: (slot, sharers, state)}."""
        result = {}
        for way in range(WAYS):
            for index in range(SETS):
                valid, bad, fields = self.read((way, index), count=False)
                if valid:
                    addr = self.entry_address((way, index), fields[0])
                    result[addr] = ((way, index), fields[1], fields[2])
        return result

    # ------------------------------------------------------------------
    # victim buffer
    # ------------------------------------------------------------------

    def live_victims(self, cycle=None):
        cycle = self.now if cycle is None else cycle
        return [v for v in self.victims if v.decided <= cycle < v.free_time]

    def next_free_time(self):
        live = self.live_victims()
        if len(live) < VB_ENTRIES:
            return self.now
        return min(v.free_time for v in live)


    def in_victim_buffer(self, addr):
        return any(v.addr == addr for v in self.live_victims())

    def evict(self, addr, sharers, decided):
        self.victim_count += 1
        victim = Victim(self.victim_count, addr, sharers, decided, decided)
        first = decided + self.variant.snoop_latency
        last_cmp = first
        hosts = [h for h in range(HOSTS) if (sharers >> h) & 1]
        for k, host in enumerate(hosts):
            plan = self.cmp_plan.pop(0) if self.cmp_plan else CMP_NORMAL
            extra = 0
            if plan == CMP_WRONG_HOST:
                others = [h for h in range(HOSTS) if not (sharers >> h) & 1]
                if not others:
                    raise ModelError("no wrong host exists for a line of 16 sharers")
                extra = others[0]
            if plan != CMP_NORMAL:
                self.stale_cmp = min(self.stale_cmp + 1, 0xFFFF)
            sent = first + k
            cmp_time = sent + self.agent_delay + (1 if plan == CMP_WRONG_GENERATION else 0)
            last_cmp = max(last_cmp, cmp_time)
            victim.snoops.append((host, self.agent_delay, plan, extra))
            self.events.append(("snp", victim.number, addr, host, self.agent_delay, plan, extra))
        victim.free_time = last_cmp + 1 + self.variant.free_latency
        self.victims.append(victim)
        # EVICTIONS takes the line at the edge at which it is written into
        # its buffer entry, one cycle after the decision.
        self.evictions_due.append(decided + 1)

    def take_evictions(self, cycle, at_edge=True):
        """Count into EVICTIONS every victim taken before the edge of cycle,
        and with at_edge those taken at that edge too. Returns the count."""
        left = []
        for due in self.evictions_due:
            if due < cycle or (at_edge and due == cycle):
                self.evictions = min(self.evictions + 1, 0xFFFF)
            else:
                left.append(due)
        self.evictions_due = left
        return self.evictions

    def eviction_count(self, cycle=None):
        """EVICTIONS as it stands after the edge of cycle (default now),
        without changing the model."""
        cycle = self.now if cycle is None else cycle
        taken = sum(1 for due in self.evictions_due if due <= cycle)
        return min(self.evictions + taken, 0xFFFF)

    # ------------------------------------------------------------------
    # requests
    # ------------------------------------------------------------------

    def request(self, cycle, op, addr, host, tag, port=0):
        self.advance(cycle)
        walking = self.waiting
        status, sharers = self._request(op, addr, host, tag, port)
        if status is None:
            return status, sharers
        # A RETRY may pass the waiting insert's response. Any other response
        # to that line on its port leaves after it, and other lines are not
        # held.
        if (status != RETRY and walking is not None and self.waiting is walking
                and walking.addr == addr and walking.port == port):
            self.held.append(("rsp", tag, port, status, sharers))
        else:
            self.events.append(("rsp", tag, port, status, sharers))
        return status, sharers

    def _respond(self, tag, port, status, sharers):
        self.events.append(("rsp", tag, port, status, sharers))

    def _request(self, op, addr, host, tag, port):
        tag28, _, line_slice = split_address(addr)
        slots = self.slots_of(addr)
        early = None
        if op > INVALIDATE or line_slice != self.slice_id:
            early = ERROR
        elif self.in_victim_buffer(addr):
            early = RETRY
        elif self.waiting is not None and self.waiting.addr == addr:
            early = RETRY
        if early is not None:
            if any(self.slot_is_bad(slot) for slot in slots):
                self.note("ECC count of a request answered without lookup")
            self.last_kind = "error" if early == ERROR else "retry"
            return early, 0

        reads = [self.read(slot) for slot in slots]
        hit = None
        for slot, (valid, bad, fields) in zip(slots, reads):
            if valid and fields[0] == tag28:
                hit = slot
                break
        if hit is None and any(bad for _, bad, _ in reads):
            self.last_kind = "error"
            return ERROR, 0
        if hit is not None:
            self.last_kind = "hit"
            return self._hit(op, hit, host)
        if op not in (READ_SHARED, READ_OWN):
            self.last_kind = "miss"
            return MISS, 0

        walk = Walk(tag, port, op, addr, host, self.now)
        return self._insert(walk)

    def _hit(self, op, slot, host):
        tag28, sharers, state, _ = self.read(slot, count=False)[2]
        before = (state, sharers)
        bit = 1 << host
        if op == LOOKUP:
            return state, sharers
        if op == READ_SHARED:
            if state == OWNED_STATE and sharers == bit:
                new = (OWNED_STATE, sharers)
            else:
                new = (SHARED_STATE, sharers | bit)
        elif op == READ_OWN:
            new = (OWNED_STATE, bit)
        elif op == RELEASE:
            left = sharers & ~bit
            new = (state, left) if left else (INVALID_STATE, 0)
        else:
            new = (INVALID_STATE, 0)
        if new == before and not self.variant.touch_on_noop:
            self._rewrite_keep_age(slot, tag28, sharers, state)
        else:
            self.write(slot, tag28, new[1], new[0], self.ticks)
        return state, sharers

    def _rewrite_keep_age(self, slot, tag28, sharers, state):
        self.write(slot, tag28, sharers, state, self.touch[slot])

    # ------------------------------------------------------------------
    # insert, walk and eviction
    # ------------------------------------------------------------------

    def _insert(self, walk):
        first = self.slots_of(walk.addr)
        for slot in first:
            valid, bad, _ = self.read(slot, count=False)
            if not valid and not bad:
                self.last_kind = "fill"
                self._place_new(walk, slot, self.ticks)
                return MISS, 0
        return self._walk(walk, self.now + self.variant.decide_latency,
                          self.ticks_at(self.now + self.variant.start_latency))

    def _place_new(self, walk, slot, ticks):
        state = SHARED_STATE if walk.op == READ_SHARED else OWNED_STATE
        self.write(slot, split_address(walk.addr)[0], 1 << walk.host, state, ticks)

    def ticks_at(self, cycle):
        return self.ticks + self.tick_cycles(self.now, cycle)

    @staticmethod
    def skipped(tree, position):
        """A deeper candidate that repeats one of the new line's first-level
        slots keeps its number but is neither free slot, victim nor parent,
        so no chain names one slot twice."""
        slot, depth, _ = tree[position]
        return depth > 1 and slot in [tree[k][0] for k in range(4)]

    def candidates(self, addr):
        """Breadth-first candidate tree: (slot, depth, parent position)."""
        tree = [(slot, 1, None) for slot in self.slots_of(addr)]
        further = 0
        level = list(range(4))
        while level and further < self.cand_limit:
            next_level = []
            for parent in level:
                if self.skipped(tree, parent):
                    continue
                slot = tree[parent][0]
                valid, bad, fields = self.read(slot, count=False)
                if not valid:
                    continue
                entry = self.entry_address(slot, fields[0])
                for way in range(WAYS):
                    if way == slot[0] or further >= self.cand_limit:
                        continue
                    tree.append(((way, self.index(way, entry)), tree[parent][1] + 1, parent))
                    further += 1
                    next_level.append(len(tree) - 1)
            level = next_level
        return tree

    def plan_walk(self, addr, ticks=None):
        """Outcome of a walk for addr on the present state, without change:
        ('free' or 'evict', tree, target position)."""
        ticks = self.ticks if ticks is None else ticks
        tree = self.candidates(addr)
        usable = [i for i, (slot, depth, _) in enumerate(tree)
                  if depth - 1 <= self.move_limit and not self.skipped(tree, i)]
        for i in usable:
            valid, bad, _ = self.read(tree[i][0], count=False)
            if not valid and not bad:
                return "free", tree, i
        best = None
        for i in usable:
            slot = tree[i][0]
            valid, bad, _ = self.read(slot, count=False)
            if bad or not valid:
                continue
            if best is None or self.distance(slot, ticks) > self.distance(tree[best][0], ticks):
                best = i
        if best is None:
            raise ModelError("walk found no candidate to evict")
        return "evict", tree, best

    def distance(self, slot, ticks=None):
        """Age distance at counter value ticks. The ageing sweep keeps every
        stored distance below 192, so the unbounded tick count stands in for
        (counter - age) mod 256, and an entry stamped after ticks is at 0."""
        ticks = self.ticks if ticks is None else ticks
        gap = ticks - self.touch[slot]
        if gap < 0:
            return 0
        return min(gap, 128)

    def _walk(self, walk, decision, ticks):
        """Every candidate of one decision is compared at ticks, the counter
        when the insert's first-level distances were taken in S3."""
        kind, tree, target = self.plan_walk(walk.addr, ticks)
        for i, (slot, _, _) in enumerate(tree):
            if i < 4 or self.skipped(tree, i):
                continue
            if self.slot_is_bad(slot):
                self.note("walk read a word with an error")
            self.read(slot)
        if kind == "evict" and len(self.live_victims(decision)) >= VB_ENTRIES:
            self.last_kind = "wait"
            self.waiting = walk
            return None, None
        self.last_kind = "evict" if kind == "evict" else "walk"
        self._chain(walk, tree, target, kind == "evict", decision, self.ticks_at(decision))
        return MISS, 0

    def _chain(self, walk, tree, target, victim, decision, ticks):
        path = []
        i = target
        while i is not None:
            path.append(i)
            i = tree[i][2]
        path.reverse()
        if victim:
            slot = tree[target][0]
            fields = self.read(slot, count=False)[2]
            self.evict(self.entry_address(slot, fields[0]), fields[1], decision)
        if self.inject & ((1 << 6) | (1 << 14)) and len(path) > 1:
            self.note("error injection into a walk of several writes")
        for deeper, shallower in reversed(list(zip(path[1:], path[:-1]))):
            source = tree[shallower][0]
            fields = self.read(source, count=False)[2]
            self.write(tree[deeper][0], fields[0], fields[1], fields[2], self.touch[source])
        self._place_new(walk, tree[path[0]][0], ticks)

    def _retry_waiting(self):
        walk = self.waiting
        self.waiting = None
        status, sharers = self._insert_again(walk)
        if status is not None:
            self._respond(walk.tag, walk.port, status, sharers)
            self.events.extend(self.held)
            self.held = []

    def _insert_again(self, walk):
        first = self.slots_of(walk.addr)
        for slot in first:
            self.read(slot)
        for slot in first:
            valid, bad, _ = self.read(slot, count=False)
            if not valid and not bad:
                self._place_new(walk, slot, self.ticks_at(self.now + self.variant.decide_latency))
                return MISS, 0
        # The first-level words are taken again, and the counter with them.
        return self._walk(walk, self.now + self.variant.decide_latency,
                          self.ticks_at(self.now + self.variant.start_latency))

    # ------------------------------------------------------------------
    # completions
    # ------------------------------------------------------------------

    def set_agent(self, delay=None, plan=None):
        if delay is not None:
            self.agent_delay = delay
        if plan is not None:
            self.cmp_plan.extend(plan)

    # ------------------------------------------------------------------
    # register ring
    # ------------------------------------------------------------------

    def ring(self, cycle, write, station, reg, data=0):
        """Returns (status, value) as the reply will carry, or None when the
        message passes to the next station."""
        self.advance(cycle)
        if station != self.slice_id:
            return None
        land = cycle + self.variant.ring_latency
        self.advance(land)
        return self._register(write, reg, data)

    def _register(self, write, reg, data):
        if REG_SEED0 <= reg <= REG_SEED0 + 3:
            way = reg - REG_SEED0
            if write:
                if self.valid_count() != 0 or self.waiting is not None:
                    self.rejected = min(self.rejected + 1, 0xFFFF)
                    return RING_REJECTED, self.seeds[way]
                self.seeds[way] = data & MASK28
            return RING_OK, self.seeds[way]
        if reg == REG_WALK:
            if write:
                self.cand_limit = min(data & 0x1F, self.n_cand)
                self.move_limit = min((data >> 8) & 0x3, 2)
                self.age_rate = (data >> 12) & 0x7
            return RING_OK, self.cand_limit | (self.move_limit << 8) | (self.age_rate << 12)
        if reg == REG_INJECT:
            if write:
                self.inject = data & 0x7F7F
            return RING_OK, self.inject
        counters = {REG_ECC_CORR: "ecc_corr", REG_ECC_UNCORR: "ecc_uncorr",
                    REG_STALE_CMP: "stale_cmp", REG_REJECTED: "rejected"}
        if reg in counters:
            if write:
                setattr(self, counters[reg], 0)
            return RING_OK, getattr(self, counters[reg])
        if reg == REG_EVICTIONS:
            # An access is carried out at one edge: what was taken before it
            # is cleared by a write, and a victim taken at the same edge is
            # counted after the clear and shows in the reply.
            self.take_evictions(self.now, at_edge=False)
            if write:
                self.evictions = 0
            return RING_OK, self.take_evictions(self.now)
        if reg == REG_VALID:
            if write:
                return RING_REJECTED, self.valid_count()
            return RING_OK, self.valid_count()
        return RING_NO_TARGET, 0

    # ------------------------------------------------------------------
    # invariants
    # ------------------------------------------------------------------

    def check(self):
        """Raise ModelError unless every line is held once, every valid
        entry has sharers and an age, and no live victim is also held."""
        seen = {}
        for way in range(WAYS):
            for index in range(SETS):
                valid, bad, fields = self.read((way, index), count=False)
                if bad:
                    continue
                if valid != ((way, index) in self.touch):
                    raise ModelError("slot %s disagrees with the valid count" % ((way, index),))
                if not valid:
                    continue
                if fields[1] == 0:
                    raise ModelError("valid entry without sharers at %s" % ((way, index),))
                addr = self.entry_address((way, index), fields[0])
                if addr in seen:
                    raise ModelError("line %010x held twice" % addr)
                seen[addr] = (way, index)
        for victim in self.live_victims():
            if victim.addr in seen:
                raise ModelError("line %010x in the victim buffer and the directory" % victim.addr)
        if len(self.live_victims()) > VB_ENTRIES:
            raise ModelError("victim buffer over its 16 entries")
        return len(seen)
