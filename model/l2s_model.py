"""Dodoma-L2S transaction model"""

MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15

WAYS = 16
SETS = 64
INSTANCES = 8
SECTOR_BYTES = 64
CODEWORDS = 8

OP_READ_SECTOR = 0
OP_READ_LINE = 1
OP_WRITE_SECTOR = 2
OP_RESERVED = 3

# Response error modes, one per beat
ERR_NONE = 0        # error low, data checked
ERR_SET = 1         # error high, data not checked
ERR_SET_ZERO = 2    # error high, data zero
ERR_ANY = 3         # nothing checked

# Status expectations (bit flags)
STS_HIT = 1
STS_MISS = 2
STS_ANY_WAY = 4
STS_ZERO = 8        # hit 0 and way 0

RESP_OKAY = 0
RESP_SLVERR = 2

REG_ID = 0x000
REG_STATUS = 0x004
REG_REPART = 0x100
REG_REPART_STATUS = 0x104
REG_TAG_CE = 0x110
REG_TAG_UE = 0x114
REG_DATA_CE = 0x118
REG_DATA_UE = 0x11C
REG_INJECT = 0x120
REG_IFT_USED = 0x130
REG_BUF_USED = 0x134
ID_VALUE = 0x4C325301


def reg_hit_mask(inst):
    return 0x010 + 0x10 * inst


def reg_fill_mask(inst):
    return 0x014 + 0x10 * inst


def reg_set_group(inst):
    return 0x018 + 0x10 * inst


def reg_lines(inst):
    return 0x01C + 0x10 * inst


def mix(value):
    product = (value * GOLDEN) & MASK64
    return product ^ (product >> 29)


def pattern(seed):
    """Sector content of a seed as 64 bytes, word k = mix(seed * 8 + k)."""
    out = bytearray()
    for k in range(CODEWORDS):
        out += mix(((seed << 3) | k) & MASK64).to_bytes(8, "little")
    return out


def memory_seed(line, sector):
    """Seed of the channel's initial content of one sector."""
    return (line << 1) | sector


def header(op, inst, rid, pa):
    return (op & 3) | ((inst & 7) << 2) | ((rid & 0xFFF) << 5) | (((pa >> 6) & ((1 << 34) - 1)) << 17)


def line_of(pa):
    return (pa >> 7) & ((1 << 33) - 1)


def sector_of(pa):
    return (pa >> 6) & 1


def remap_set(pa, group):
    mask = group & 3
    base = (group >> 4) & 3
    top = (((pa >> 11) & 3) & ~mask | (base & mask)) & 3
    return (top << 4) | ((pa >> 7) & 0xF)


def popcount(value):
    return bin(value).count("1")


class Sector:
    """One instance's copy of one sector: bytes, poisoned codewords, known bytes."""

    def __init__(self, seed):
        self.data = pattern(seed)
        self.seed = seed
        self.poison = [False] * CODEWORDS
        self.known = (1 << SECTOR_BYTES) - 1

    def write(self, wdata, wstrb, seed=None):
        for byte in range(SECTOR_BYTES):
            if (wstrb >> byte) & 1:
                self.data[byte] = wdata[byte]
        self.known |= wstrb
        for word in range(CODEWORDS):
            if (wstrb >> (8 * word)) & 0xFF == 0xFF:
                self.poison[word] = False
        full = wstrb == (1 << SECTOR_BYTES) - 1
        if full and seed is not None:
            self.seed = seed
        elif wstrb:
            self.seed = None

    def poisoned(self):
        return any(self.poison)

    def fully_known(self):
        return self.known == (1 << SECTOR_BYTES) - 1


class Beat:
    def __init__(self, error_mode, data=None, seed=None):
        self.error_mode = error_mode
        self.data = data
        self.seed = seed


class Expect:
    """Expected outcome of one request."""

    def __init__(self, beats, status):
        self.beats = beats
        self.status = status


class SliceModel:
    def __init__(self):
        self.lines = {}
        self.memory_poison = set()
        self.reset_main()

    # Reset
    def reset_main(self):
        self.hit_mask = [0] * INSTANCES
        self.fill_mask = [0] * INSTANCES
        self.set_group = [0] * INSTANCES
        self.hit_mask[0] = 0xFFFF
        self.fill_mask[0] = 0xFFFF
        self.counters = {REG_TAG_CE: 0, REG_TAG_UE: 0, REG_DATA_CE: 0, REG_DATA_UE: 0}
        self.inject = 0
        self.walk_busy = False
        self.walk_pending = None
        self.last_refused = False
        self.resident = [dict() for _ in range(INSTANCES)]
        self.uncertain = [set() for _ in range(INSTANCES)]
        self.written = [set() for _ in range(INSTANCES)]

        # Forget written bytes, because dirty data dies with the tags.
        for sector in self.lines.values():
            if sector.seed is None or sector.seed >= (1 << 40) or sector.known != (1 << SECTOR_BYTES) - 1:
                sector.known = 0
                sector.seed = None

    def sector(self, inst, line, index):
        key = (inst, line, index)
        if key not in self.lines:
            entry = Sector(memory_seed(line, index))
            if (line, index) in self.memory_poison:
                entry.poison = [True] * CODEWORDS
            self.lines[key] = entry
        return self.lines[key]

    # Presence
    def _set_lines(self, inst, pa):
        return self.resident[inst].setdefault(remap_set(pa, self.set_group[inst]), [])

    def present(self, inst, pa):
        """True, False, or None when replacement or a walk decides."""
        lines = self._set_lines(inst, pa)
        line = line_of(pa)
        if line not in lines:
            return False
        if line in self.uncertain[inst]:
            return None
        if len(lines) <= popcount(self.fill_mask[inst]):
            return True
        return None

    def dirty(self, inst, pa):
        """True, False, or None when the line may have left the cache since it was written."""
        presence = self.present(inst, pa)
        if presence is None:
            return None
        return presence and (line_of(pa), sector_of(pa)) in self.written[inst]

    def _touch(self, inst, pa):
        if self.fill_mask[inst] == 0:
            return
        lines = self._set_lines(inst, pa)
        line = line_of(pa)
        if line in lines:
            lines.remove(line)
        lines.append(line)

        # A walk can still flush a line that hit in a departing way
        if self.walk_busy and self.walk_pending[0] == inst:
            self.uncertain[inst].add(line)
        else:
            self.uncertain[inst].discard(line)

    def _forget_ways(self, inst):
        """Keep the lines of an instance but stop predicting which are still held."""
        for lines in self.resident[inst].values():
            self.uncertain[inst].update(lines)

    def lines_held(self, inst):
        """Exact LINES_i, or None when the model cannot count them."""
        ways = popcount(self.fill_mask[inst])
        total = 0
        for lines in self.resident[inst].values():
            if len(lines) > ways:
                return None
            total += len(lines)
        if self.uncertain[inst]:
            return None
        return total

    def lines_nonzero(self, inst):
        """True when the instance certainly holds a line."""
        for lines in self.resident[inst].values():
            if lines and lines[-1] not in self.uncertain[inst]:
                return True
        return False

    def _lines_zero(self, inst):
        """Whether LINES_i is 0, for a policy check that depends on it."""
        held = self.lines_held(inst)
        if held is not None:
            return held == 0
        if self.lines_nonzero(inst):
            return False
        raise ValueError("instance %d may or may not hold lines, so the register outcome is unknown" % inst)

    # Requests
    def request(self, op, inst, pa, wdata=None, wstrb=0, seed=None):
        if op == OP_RESERVED:
            return Expect([Beat(ERR_SET_ZERO)], STS_ZERO)

        # A line that the instance has not touched since its last flush cannot hit
        presence = self.present(inst, pa)
        empty_fill = self.fill_mask[inst] == 0
        status = STS_MISS if presence is False else 0
        if empty_fill:
            status = STS_ZERO if presence is False else STS_ANY_WAY
        line = line_of(pa)

        # A fetched line starts clean in both sectors
        if presence is False and not empty_fill:
            self.written[inst].discard((line, 0))
            self.written[inst].discard((line, 1))

        if op == OP_WRITE_SECTOR:
            if empty_fill and presence is False:
                return Expect([Beat(ERR_SET_ZERO)], status)
            if empty_fill and presence is None:
                self.sector(inst, line, sector_of(pa)).known = 0
                return Expect([Beat(ERR_ANY)], status)
            self.sector(inst, line, sector_of(pa)).write(wdata, wstrb, seed)
            if wstrb:
                self.written[inst].add((line, sector_of(pa)))
            self._touch(inst, pa)
            return Expect([Beat(ERR_NONE, data=bytes(SECTOR_BYTES))], status)

        sectors = [0, 1] if op == OP_READ_LINE else [sector_of(pa)]
        beats = []
        for index in sectors:
            if empty_fill and presence is False:
                beats.append(Beat(ERR_SET_ZERO))
                continue
            if empty_fill and presence is None:
                beats.append(Beat(ERR_ANY))
                continue
            entry = self.sector(inst, line, index)
            if not entry.fully_known():
                beats.append(Beat(ERR_ANY))
            elif entry.poisoned():
                beats.append(Beat(ERR_SET))
            else:
                beats.append(Beat(ERR_NONE, data=bytes(entry.data), seed=entry.seed))
        self._touch(inst, pa)
        return Expect(beats, status)

    # Events the generator places at known points
    def lose_data(self, inst, line, index):
        entry = self.sector(inst, line, index)
        entry.known = 0
        entry.seed = None

    def poison_codeword(self, inst, line, index, word=0):
        self.sector(inst, line, index).poison[word] = True

    def poison_memory(self, line, index):
        self.memory_poison.add((line, index))

    def inject_used(self, kind):
        """An injection of kind 1 (tag) or 2 (data) took effect."""
        if not self.inject & 4:
            self.inject &= ~kind

    # Register map
    def _policy_ok(self):
        return not self.walk_busy

    def axi_write(self, addr, value):
        """Return the expected bresp and apply the write."""
        addr &= 0xFFC
        for inst in range(INSTANCES):
            if addr == reg_hit_mask(inst):
                hit = value & 0xFFFF
                if not self._policy_ok():
                    return RESP_SLVERR
                if self.fill_mask[inst] & ~hit:
                    return RESP_SLVERR
                for other in range(INSTANCES):
                    if other != inst and hit & self.fill_mask[other]:
                        return RESP_SLVERR
                if self.hit_mask[inst] & ~hit and not self._lines_zero(inst):
                    return RESP_SLVERR
                self.hit_mask[inst] = hit
                return RESP_OKAY
            if addr == reg_fill_mask(inst):
                fill = value & 0xFFFF
                if not self._policy_ok():
                    return RESP_SLVERR
                if fill & ~self.hit_mask[inst]:
                    return RESP_SLVERR
                for other in range(INSTANCES):
                    if other != inst and fill & (self.hit_mask[other] | self.fill_mask[other]):
                        return RESP_SLVERR
                if fill != self.fill_mask[inst]:
                    self._forget_ways(inst)
                self.fill_mask[inst] = fill
                return RESP_OKAY
            if addr == reg_set_group(inst):
                if not self._policy_ok():
                    return RESP_SLVERR
                group = value & 0x33
                if group != self.set_group[inst] and not self._lines_zero(inst):
                    return RESP_SLVERR
                self.set_group[inst] = group
                self.resident[inst] = {}
                self.uncertain[inst] = set()
                return RESP_OKAY
        if addr == REG_REPART:
            if self.walk_busy:
                self.last_refused = True
                return RESP_SLVERR
            inst = value & 7
            departing = (value >> 16) & 0xFFFF
            self.fill_mask[inst] &= ~departing
            self._forget_ways(inst)
            self.walk_busy = True
            self.walk_pending = (inst, departing)
            self.last_refused = False
            return RESP_OKAY
        if addr in self.counters:
            self.counters[addr] = 0
            return RESP_OKAY
        if addr == REG_INJECT:
            self.inject = value & 0x01FFFF07
            return RESP_OKAY
        return RESP_SLVERR

    def walk_done(self):
        """Finish the walk: lines in the departing ways are flushed, then hits close."""
        inst, departing = self.walk_pending
        self.hit_mask[inst] &= ~departing
        self.walk_busy = False
        self.walk_pending = None

        # Lines in the remaining ways stay, but the model does not know which ways they were in
        if self.hit_mask[inst] == 0:
            self.resident[inst] = {}
            self.uncertain[inst] = set()
        else:
            self._forget_ways(inst)

    def axi_read(self, addr):
        """Return (rresp, value); value None means not predicted."""
        addr &= 0xFFC
        for inst in range(INSTANCES):
            if addr == reg_hit_mask(inst):
                return RESP_OKAY, self.hit_mask[inst]
            if addr == reg_fill_mask(inst):
                return RESP_OKAY, self.fill_mask[inst]
            if addr == reg_set_group(inst):
                return RESP_OKAY, self.set_group[inst]
            if addr == reg_lines(inst):
                return RESP_OKAY, self.lines_held(inst)
        if addr == REG_ID:
            return RESP_OKAY, ID_VALUE
        if addr == REG_INJECT:
            return RESP_OKAY, self.inject
        if addr in self.counters:
            return RESP_OKAY, self.counters[addr]
        if addr == REG_REPART_STATUS and not self.walk_busy:
            return RESP_OKAY, (0x10000 if self.last_refused else 0)
        if addr in (REG_STATUS, REG_REPART_STATUS, REG_IFT_USED, REG_BUF_USED):
            return RESP_OKAY, None
        if addr == REG_REPART:
            return RESP_SLVERR, 0
        return RESP_SLVERR, 0


class WayPredictor:
    """Victim choice and ages for requests that meet no fill in flight."""

    def __init__(self):
        self.owner = [[None] * WAYS for _ in range(SETS)]
        self.age = [[0] * WAYS for _ in range(SETS)]

    def _touch(self, set_index, way, fill_mask):
        ages = self.age[set_index]
        if not (fill_mask >> way) & 1:
            return
        previous = ages[way]
        for other in range(WAYS):
            if other != way and (fill_mask >> other) & 1 and ages[other] <= previous:
                ages[other] = min(ages[other] + 1, 15)
        ages[way] = 0

    def access(self, inst, pa, hit_mask, fill_mask, group=0):
        """Return (hit, way) and update the set."""
        set_index = remap_set(pa, group)
        key = (inst, line_of(pa))
        owners = self.owner[set_index]
        for way in range(WAYS):
            if (hit_mask >> way) & 1 and owners[way] == key:
                self._touch(set_index, way, fill_mask)
                return True, way
        ways = [w for w in range(WAYS) if (fill_mask >> w) & 1]
        invalid = [w for w in ways if owners[w] is None]
        if invalid:
            victim = invalid[0]
        else:
            victim = max(ways, key=lambda w: (self.age[set_index][w], -w))
        self._touch(set_index, victim, fill_mask)
        owners[victim] = key
        return False, victim
