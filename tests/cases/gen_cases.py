#!/usr/bin/env python3
"""Slice testbench case generator"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import l2s_model as m  # noqa: E402

FULL = (1 << 64) - 1

CMD_REQ = 0x01
CMD_WAIT_IDLE = 0x02
CMD_WAIT = 0x03
CMD_AXI_WRITE = 0x04
CMD_AXI_READ = 0x05
CMD_POLL = 0x06
CMD_SET_MASKS = 0x07
CMD_RSP_READY = 0x08
CMD_CHANNEL = 0x09
CMD_POISON = 0x0A
CMD_RESET_MAIN = 0x0B
CMD_RESET_AXIL = 0x0C
CMD_PHASE_SHIFT = 0x0D
CMD_REC_COMPARE = 0x0E
CMD_WINDOW_BEGIN = 0x10
CMD_WINDOW_END = 0x11
CMD_LABEL = 0x12
CMD_TRACK = 0x13
CMD_WAIT_AXI = 0x14
CMD_ITEM = 0x15
CMD_AXI_OFFERED = 0x16
CMD_REPEAT = 0x17
CMD_END = 0xFF

CHANNEL_RD_CREDITS = 0
CHANNEL_WB_CREDITS = 1
CHANNEL_LATENCY = 2
CHANNEL_SHUFFLE = 3
CHANNEL_FILL_PERCENT = 4
CHANNEL_JITTER = 5

COMPARE_EQ = 0
COMPARE_NONZERO = 1
COMPARE_ANY = 2
COMPARE_GE = 3

RESP_EITHER = 0xF

SRC_WORDS = 0
SRC_SEED = 1
SRC_NONE = 2
SRC_ZERO = 3

WINDOW_READ = 0
WINDOW_WRITE = 1
WINDOW_FILL = 2
WINDOW_LOOKUPS = 3
WINDOW_MISSES = 4
WINDOW_MIXED = 5
WINDOW_LATENCY = 6

INJECT_TAG = 1
INJECT_DATA = 2
INJECT_STICKY = 4
INJECT_TWO = 1 << 24


def address(inst, set_index, tag, sector=0):
    return (inst << 37) | (tag << 13) | (set_index << 7) | (sector << 6)


def strobe(first, last):
    """Byte enables first..last inclusive."""
    return ((1 << (last + 1)) - 1) & ~((1 << first) - 1)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.SliceModel()
        self.words = []
        self.next_id = 0
        self.next_seed = 1 << 40
        self.requests = 0
        self.rsp_percent = 100

    # Emit helpers
    def command(self, code, fields=0, *extra):
        self.words.append((code << 56) | fields)
        self.words.extend(extra)

    def label(self, text):
        count, words = self.text_words(text)
        self.command(CMD_LABEL, count, *words)

    @staticmethod
    def text_words(text):
        count = (len(text) + 7) // 8
        raw = text.encode("ascii").ljust(8 * count, b" ")
        return count, [int.from_bytes(raw[8 * k:8 * k + 8], "big") for k in range(count)]

    def new_seed(self):
        self.next_seed += 1
        return self.next_seed

    # Requests
    def req(self, op, inst, pa, wstrb=FULL, delay=0, strict=False, record=0, status=0,
            errors=None, reserved=0, way=None, same_way=False, timed=False, report=False):
        if strict:
            assert self.rsp_percent == 100, "strict latency needs xbar_rsp_ready held high"
        rid = self.next_id
        self.next_id = (self.next_id + 1) & 0xFFF
        self.requests += 1
        seed = None
        wdata = None
        if op == m.OP_WRITE_SECTOR:
            seed = self.new_seed()
            wdata = m.pattern(seed)
        expect = self.model.request(op, inst, pa, wdata, wstrb, seed)
        beats = expect.beats
        if errors is not None:
            for beat, mode in zip(beats, errors):
                beat.error_mode = mode

        # Send write data as a seed, and expect zero data on acknowledges
        payload = []
        sources = [SRC_NONE, SRC_NONE]
        if op == m.OP_WRITE_SECTOR:
            payload += [wstrb, seed]
        else:
            for index, beat in enumerate(beats):
                if beat.error_mode in (m.ERR_SET, m.ERR_ANY):
                    sources[index] = SRC_NONE
                elif beat.error_mode == m.ERR_SET_ZERO:
                    sources[index] = SRC_ZERO
                elif beat.seed is not None:
                    sources[index] = SRC_SEED
                    payload.append(beat.seed)
                else:
                    sources[index] = SRC_WORDS
                    payload += [int.from_bytes(beat.data[8 * k:8 * k + 8], "little") for k in range(8)]
        errs = [b.error_mode for b in beats] + [0]

        fields = ((delay & 0xFF) << 48) | ((1 if same_way else 0) << 41) | ((1 if strict else 0) << 40)
        fields |= ((1 if timed else 0) << 42) | ((1 if report else 0) << 43)
        fields |= len(beats) << 36
        fields |= ((expect.status | status) & 0xF) << 32
        fields |= (errs[0] << 28) | (errs[1] << 24) | (sources[0] << 20) | (sources[1] << 16)
        fields |= (record & 0xFF) << 8
        if way is not None:
            fields |= 0x80 | way
        head = m.header(op, inst, rid, pa) | ((reserved & 0x1FFF) << 51)
        self.command(CMD_REQ, fields, head, *payload)
        return rid

    def read(self, inst, pa, line=False, **kw):
        return self.req(m.OP_READ_LINE if line else m.OP_READ_SECTOR, inst, pa, **kw)

    def write(self, inst, pa, wstrb=FULL, **kw):
        return self.req(m.OP_WRITE_SECTOR, inst, pa, wstrb=wstrb, **kw)

    # Flow control
    def wait_idle(self, extra=0):
        self.command(CMD_WAIT_IDLE, extra)

    def wait(self, cycles):
        self.command(CMD_WAIT, cycles)

    def quiesce(self, buffer_empty=True):
        self.wait_idle(20)
        self.poll(m.REG_IFT_USED, 0x7F, 0)
        if buffer_empty:
            self.poll(m.REG_BUF_USED, 0x7F, 0)
        self.wait(20)

    # Registers
    def axi_write(self, addr, value, nowait=False, resp=None):
        expected = self.model.axi_write(addr, value) if resp is None else resp
        self.command(CMD_AXI_WRITE, ((1 if nowait else 0) << 52) | (expected << 44) | (addr << 32), value)
        return expected

    def axi_read(self, addr, compare=None, value=None, mask=0xFFFFFFFF, nowait=False, resp=None):
        model_resp, model_value = self.model.axi_read(addr)
        if resp is None:
            resp = model_resp
        if compare is None:
            if value is None and model_value is None:
                compare = COMPARE_NONZERO if self.model_lines_nonzero(addr) else COMPARE_ANY
            else:
                compare = COMPARE_EQ
        if value is None:
            value = model_value or 0
        fields = ((1 if nowait else 0) << 52) | (compare << 48) | (resp << 44) | (addr << 32)
        self.command(CMD_AXI_READ, fields, (mask << 32) | (value & 0xFFFFFFFF))

    def model_lines_nonzero(self, addr):
        for inst in range(m.INSTANCES):
            if addr == m.reg_lines(inst):
                return self.model.lines_nonzero(inst)
        return False

    def poll(self, addr, mask, value, timeout=6000):
        self.command(CMD_POLL, (addr << 32) | timeout, (mask << 32) | value)

    def wait_axi(self):
        self.command(CMD_WAIT_AXI)

    def item(self, text):
        """Name the item that later error lines belong to, each with its own error limit."""
        count, words = self.text_words(text)
        self.command(CMD_ITEM, count, *words)

    def axi_offered(self):
        """Wait until the queued access is offered; a request that follows is sampled with it."""
        self.command(CMD_AXI_OFFERED)

    def read_repeated(self, count, inst, pa, **kw):
        """Send one read count times back to back, each with its own ID."""
        self.command(CMD_REPEAT, count)
        rid = self.read(inst, pa, **kw)
        self.next_id = (rid + count) & 0xFFF
        self.requests += count - 1

    def masks(self, inst, hit=None, fill=None):
        hit = self.model.hit_mask[inst] if hit is None else hit
        fill = self.model.fill_mask[inst] if fill is None else fill
        group = self.model.set_group[inst]
        self.command(CMD_SET_MASKS, (inst << 48) | (group << 40) | (hit << 16) | fill)

    def take_ways(self, inst, departing):
        """Take ways from an instance that holds lines, with a walk."""
        self.masks(inst, hit=self.model.hit_mask[inst], fill=self.model.fill_mask[inst])
        assert self.axi_write(m.REG_REPART, inst | (departing << 16)) == m.RESP_OKAY
        self.masks(inst, hit=self.model.hit_mask[inst] | departing, fill=self.model.fill_mask[inst])
        self.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
        self.model.walk_done()
        self.masks(inst)

    def setup(self, ways, groups=None):
        """Give each instance its own ways (hit and fill) from the reset policy."""
        groups = groups or {}
        first = ways.get(0, 0)
        assert self.axi_write(m.reg_fill_mask(0), first) == m.RESP_OKAY
        assert self.axi_write(m.reg_hit_mask(0), first) == m.RESP_OKAY
        self.masks(0)
        for inst, mask in sorted(ways.items()):
            if inst == 0:
                continue
            if inst in groups:
                assert self.axi_write(m.reg_set_group(inst), groups[inst]) == m.RESP_OKAY
            assert self.axi_write(m.reg_hit_mask(inst), mask) == m.RESP_OKAY
            assert self.axi_write(m.reg_fill_mask(inst), mask) == m.RESP_OKAY
            self.masks(inst)
        if 0 in groups:
            assert self.axi_write(m.reg_set_group(0), groups[0]) == m.RESP_OKAY
            self.masks(0)

    # Bench controls
    def rsp_ready(self, percent, cycles=0):
        """Drive xbar_rsp_ready; a hold with cycles runs in the background and then returns to 100."""
        if not cycles:
            self.rsp_percent = percent
        self.command(CMD_RSP_READY, (cycles << 8) | percent)

    def channel(self, item, value, cycles=0):
        """Set a channel control; with cycles it reverts to its default in the background."""
        self.command(CMD_CHANNEL, (item << 40) | (cycles << 16) | value)

    def poison(self, line, sector):
        self.model.poison_memory(line, sector)
        self.command(CMD_POISON, sector, line)

    def reset_main(self, cycles=30, offset_tenths=0):
        self.model.reset_main()
        self.command(CMD_RESET_MAIN, (offset_tenths << 40) | cycles)

    def reset_axil(self, cycles=20, offset_tenths=0):
        self.command(CMD_RESET_AXIL, (offset_tenths << 40) | cycles)

    def phase_shift(self):
        self.command(CMD_PHASE_SHIFT)

    def track(self, on):
        self.command(CMD_TRACK, 1 if on else 0)

    def window(self, kind, name=""):
        count, words = self.text_words(name)
        self.command(CMD_WINDOW_BEGIN, (count << 8) | kind, *words)

    def window_end(self):
        self.command(CMD_WINDOW_END)

    def rec_compare(self, first, second, count):
        self.command(CMD_REC_COMPARE, (count << 16) | (first << 8) | second)

    def save(self, folder):
        self.command(CMD_END)
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py from model/l2s_model.py, do not edit\n")
            for word in self.words:
                handle.write("%016x\n" % word)
        return path, len(self.words)


# Traffic helpers

def random_traffic(case, pools, count, partial=0.15, reserved_op=0.02, delays=(0, 0, 0, 1, 2),
                   strict=False, record=None):
    """Random mix over per-instance address pools."""
    rng = case.rng
    instances = sorted(pools)
    for _ in range(count):
        inst = rng.choice(instances)
        pa = rng.choice(pools[inst])
        roll = rng.random()
        delay = rng.choice(delays)
        extra = dict(delay=delay, strict=strict, reserved=rng.getrandbits(13) if rng.random() < 0.1 else 0)
        if record and inst in record:
            extra["record"] = record[inst]
        if roll < reserved_op:
            case.req(m.OP_RESERVED, inst, pa, **extra)
        elif roll < 0.35:
            case.read(inst, pa | (rng.getrandbits(1) << 6), **extra)
        elif roll < 0.50:
            case.read(inst, pa, line=True, **extra)
        elif roll < 1.0 - partial:
            case.write(inst, pa | (rng.getrandbits(1) << 6), **extra)
        else:
            first = rng.randrange(64)
            last = rng.randrange(first, 64)
            wstrb = strobe(first, last) if rng.random() < 0.6 else rng.getrandbits(64)
            case.write(inst, pa | (rng.getrandbits(1) << 6), wstrb=wstrb, **extra)


def pool(inst, sets, tags, base=0):
    return [address(inst, s, base + t) for s in sets for t in range(tags)]


def warm_dirty(case, inst, lines):
    """Write both sectors of each line, so later writes find them dirty."""
    for pa in lines:
        case.write(inst, pa)
        case.write(inst, pa | 64)


def strict_hits(case, lines_by_inst, count):
    """Hits on resident dirty lines at full rate, every latency asserted."""
    rng = case.rng
    instances = sorted(lines_by_inst)
    for _ in range(count):
        inst = rng.choice(instances)
        pa = rng.choice(lines_by_inst[inst]) | (rng.getrandbits(1) << 6)
        assert case.model.present(inst, pa) is True
        roll = rng.random()
        hit = dict(strict=True, status=m.STS_HIT)
        if roll < 0.4:
            case.read(inst, pa, **hit)
        elif roll < 0.6:
            case.read(inst, pa & ~64, line=True, **hit)
        elif roll < 0.85:
            case.write(inst, pa, **hit)
        else:
            first = rng.randrange(64)
            case.write(inst, pa, wstrb=strobe(first, rng.randrange(first, 64)), **hit)


def exact(predictor, case, inst, pa):
    """Expected hit and way of a request in a set where the ages alone decide."""
    hit, way = predictor.access(inst, pa, case.model.hit_mask[inst], case.model.fill_mask[inst])
    return dict(way=way, status=m.STS_HIT if hit else m.STS_MISS)


class BurstWays(m.WayPredictor):
    """Ways of a set while the misses of a burst still hold theirs, until the next quiesce."""

    def __init__(self):
        super().__init__()
        self.busy = set()
        self.dirty = set()
        self.blocked = set()
        self.ages_unknown = set()
        self.owners_unknown = set()

    def settle(self, case):
        case.quiesce()
        self.busy.clear()
        self.blocked.clear()

    def resident(self, case, inst, pa):
        set_index = m.remap_set(pa, case.model.set_group[inst])
        if (set_index, inst) in self.owners_unknown:
            return None
        return (inst, m.line_of(pa)) in self.owner[set_index]

    def access(self, case, inst, pa, write):
        """Status and way checks of one request, empty where a retry can move its way."""
        set_index = m.remap_set(pa, case.model.set_group[inst])
        hit_mask = case.model.hit_mask[inst]
        fill_mask = case.model.fill_mask[inst]
        if (set_index, inst) in self.owners_unknown:
            return {}
        key = (inst, m.line_of(pa))
        owners = self.owner[set_index]
        for way in range(m.WAYS):
            if not ((hit_mask >> way) & 1 and owners[way] == key):
                continue
            # Joining a fetch is neither a hit nor an allocation, so the ages are left unpredicted after it
            if (set_index, way) in self.busy:
                self.ages_unknown.add((set_index, inst))
                return dict(same_way=True)
            self._touch(set_index, way, fill_mask)
            if write:
                self.dirty.add((set_index, way))
            return dict(status=m.STS_HIT, way=way)

        # Stop predicting where a fill of the instance can complete while the miss retries
        mine = [w for w in range(m.WAYS) if (fill_mask >> w) & 1]
        free = [w for w in mine if (set_index, w) not in self.busy]
        invalid = [w for w in free if owners[w] is None]
        if (not free or set_index in self.blocked) and len(free) < len(mine):
            self.owners_unknown.add((set_index, inst))
            return {}
        if invalid or len(free) == 1:
            victim = (invalid or free)[0]
        elif (set_index, inst) in self.ages_unknown:
            self.owners_unknown.add((set_index, inst))
            return {}
        else:
            victim = max(free, key=lambda w: (self.age[set_index][w], -w))
        self._touch(set_index, victim, fill_mask)
        owners[victim] = key
        self.busy.add((set_index, victim))
        if (set_index, victim) in self.dirty:
            self.blocked.add(set_index)
        self.dirty.discard((set_index, victim))
        if write:
            self.dirty.add((set_index, victim))
        return dict(status=m.STS_MISS, way=victim)


def read_back(case, inst, lines):
    for pa in lines:
        case.read(inst, pa, line=True)


# Runs

def case_random(seed):
    case = Case("random_%d" % seed, 1000 + seed)
    rng = case.rng
    if seed == 1:
        ways = {0: 0x000F, 1: 0x00F0, 2: 0x0F00, 3: 0xF000}
        groups = {}
    else:
        ways = {0: 0x0003, 1: 0x003C, 2: 0x03C0, 5: 0xFC00}
        groups = {2: 0x13, 5: 0x01}
        case.channel(CHANNEL_SHUFFLE, 1)
        case.channel(CHANNEL_JITTER, 24)
    case.label("setup of the instances")
    case.setup(ways, groups)
    case.axi_read(m.REG_ID)
    case.axi_read(m.REG_ID + 3)
    for inst in ways:
        case.axi_read(m.reg_hit_mask(inst))
        case.axi_read(m.reg_fill_mask(inst))
        case.axi_read(m.reg_set_group(inst))
    case.track(True)

    # Mix traffic with evictions
    pools = {}
    for inst, mask in ways.items():
        sets = rng.sample(range(48), 6)
        pools[inst] = pool(inst, sets, m.popcount(mask) + 3)
    case.label("random mixed traffic")
    random_traffic(case, pools, 700)

    case.label("empty masks and opcode 3")
    idle = 6 if seed == 1 else 7
    for k in range(6):
        pa = address(idle, k, 1)
        case.read(idle, pa, line=bool(k & 1))
        case.write(idle, pa, wstrb=strobe(0, 7 * k))
        case.req(m.OP_RESERVED, idle, pa)

    case.label("back-pressure in mixed traffic")
    case.rsp_ready(60)
    random_traffic(case, pools, 200)
    case.rsp_ready(0, cycles=250)
    random_traffic(case, pools, 100)
    case.rsp_ready(100)

    # Send hits only, with every latency asserted
    case.label("resident lines, strict latency")
    case.quiesce()
    resident = {}
    for inst, mask in ways.items():
        group = case.model.set_group[inst]
        taken = {m.remap_set(pa, group) for pa in pools[inst]}
        chosen = []
        for s in range(48, 64):
            target = m.remap_set(address(inst, s, 0), group)
            if target not in taken:
                taken.add(target)
                chosen.append(s)
        resident[inst] = pool(inst, chosen[:4], min(m.popcount(mask), 4), base=0x400)
        warm_dirty(case, inst, resident[inst])
    case.quiesce()
    strict_hits(case, resident, 400)
    case.quiesce()

    case.label("read back")
    for inst in ways:
        read_back(case, inst, pools[inst])
        read_back(case, inst, resident[inst])
    case.quiesce()
    for inst in ways:
        case.axi_read(m.reg_lines(inst))
    return case


def mixed_windows(case):
    rng = case.rng
    model = case.model
    # Start again from empty tags, with ways 0 to 7 for the hits and 8 to 15 for the misses
    case.label("reset, ways split between a hitting and a missing instance")
    case.reset_main()
    case.poll(m.REG_STATUS, 0x3, 0x3)
    case.setup({0: 0x00FF, 1: 0xFF00})
    warm = [address(0, s, 0x40 + t) for t in range(8) for s in range(64)]
    for pa in warm:
        case.read(0, pa, line=True, status=m.STS_MISS)
    case.quiesce()

    # Send one read miss to a new line in every k requests, hits otherwise
    fresh = iter([address(1, s, 0x80 + t) for t in range(8) for s in range(64)])
    for k in (4, 8, 16):
        case.label("hits with one miss in %d" % k)
        case.window(WINDOW_MIXED, "k%d" % k)
        for index in range(1024):
            if index % k == k - 1:
                pa = next(fresh) | (rng.getrandbits(1) << 6)
                assert model.present(1, pa) is False
                case.read(1, pa, status=m.STS_MISS)
            else:
                pa = rng.choice(warm) | (rng.getrandbits(1) << 6)
                assert model.present(0, pa) is True
                case.read(0, pa, strict=True, status=m.STS_HIT)
        case.wait_idle()
        case.window_end()
        case.quiesce()


def case_workload():
    case = Case("workload", 7)
    rng = case.rng
    model = case.model
    ages = m.WayPredictor()
    case.channel(CHANNEL_LATENCY, 40)
    case.track(True)

    # Follow the ages of instance 0, which holds every way and meets no fill in flight when it hits
    def expect(pa):
        hit, way = ages.access(0, pa, 0xFFFF, 0xFFFF)
        return dict(way=way, status=m.STS_HIT if hit else m.STS_MISS)

    # Write the second sector while the line's fetch is open, which joins it and leaves the ages alone
    def make_dirty(lines):
        for pa in lines:
            case.write(0, pa, **expect(pa))
            case.write(0, pa | 64, same_way=True)
        case.quiesce()
        for s in range(64):
            assert {key[1] for key in ages.owner[s]} == {m.line_of(pa) for pa in lines if (pa >> 7) & 63 == s}

    # Make the oldest way of set s one of bank s mod 4 by touching the ways older than it, oldest first
    def age_bank_first():
        for s in range(64):
            age = ages.age[s]
            oldest = max(range(4 * (s % 4), 4 * (s % 4) + 4), key=lambda w: (age[w], -w))
            older = sorted((w for w in range(16) if age[w] > age[oldest]), key=lambda w: -age[w])
            for way in older:
                pa = ages.owner[s][way][1] << 7
                case.read(0, pa, **expect(pa))
        case.quiesce()

    dirty = [address(0, s, t) for t in range(16) for s in range(64)]
    case.label("make 1024 lines dirty")
    make_dirty(dirty)

    case.label("read hit window")
    case.window(WINDOW_READ)
    for _ in range(1024):
        pa = rng.choice(dirty) | (rng.getrandbits(1) << 6)
        assert model.present(0, pa) is True
        case.read(0, pa, strict=True, **expect(pa))
    case.wait_idle()
    case.window_end()
    case.quiesce()

    case.label("dirty rewrite window")
    case.window(WINDOW_WRITE)
    for _ in range(1024):
        pa = rng.choice(dirty) | (rng.getrandbits(1) << 6)
        assert model.dirty(0, pa) is True
        case.write(0, pa, strict=True, **expect(pa))
    case.wait_idle()
    case.window_end()
    case.quiesce()

    # Send 1024 misses to new lines in sets 0 to 63 in turn, each evicting a line dirty in both sectors
    streams = (
        ("", "read sector misses, sectors alternating", False, lambda s: s & 1),
        ("sector0", "read sector misses, all of sector 0", False, lambda s: 0),
        ("line_read", "line read misses", True, lambda s: 0),
    )
    for index, (name, text, line, sector) in enumerate(streams):
        if index:
            case.label("make 1024 new lines dirty")
            dirty = [address(0, s, 16 * (index + 1) + t) for t in range(16) for s in range(64)]
            make_dirty(dirty)
        age_bank_first()
        case.label("fill and writeback window, " + text)
        case.window(WINDOW_MISSES if name else WINDOW_FILL, name)
        for t in range(16):
            for s in range(64):
                pa = address(0, s, 16 * (index + 1) + 0x100 + t, sector(s))
                assert model.present(0, pa) is False
                case.read(0, pa, line=line, **expect(pa))
        case.wait_idle()
        case.quiesce()
        case.window_end()

    case.label("read back of the victims")
    for pa in dirty[::7]:
        case.read(0, pa, line=True, **expect(pa))
    case.quiesce()

    return case


def case_reset():
    case = Case("reset", 11)
    rng = case.rng
    ways = {0: 0x00FF, 1: 0xFF00}
    case.label("setup")
    case.setup(ways)
    pools = {0: pool(0, range(8), 10), 1: pool(1, range(8, 16), 10)}
    random_traffic(case, pools, 150)

    case.label("rst_n alone in mid-traffic")
    case.axi_read(m.REG_ID, nowait=True, resp=RESP_EITHER)
    case.reset_main(40)
    for inst in (0, 1):
        case.masks(inst)
    fresh = pool(0, range(16, 24), 4, base=0x200)
    case.read(0, fresh[0])
    case.read(0, fresh[1], line=True)
    case.write(0, fresh[2])
    case.read(0, fresh[2])
    case.axi_read(m.reg_hit_mask(1))
    case.axi_read(m.reg_fill_mask(0))
    case.axi_read(m.REG_TAG_CE)
    case.poll(m.REG_STATUS, 0x3, 0x3)

    case.label("setup after rst_n")
    case.quiesce()
    case.take_ways(0, 0xFFFF & ~ways[0])
    case.setup(ways)
    pools = {0: pool(0, range(24, 32), 10, base=0x300), 1: pool(1, range(32, 40), 10, base=0x300)}
    random_traffic(case, pools, 150)

    case.label("rst_axil_n alone in mid-traffic")
    case.axi_write(m.reg_hit_mask(2), 0x0, nowait=True, resp=RESP_EITHER)
    case.reset_axil(40)
    case.axi_read(m.reg_hit_mask(1), nowait=True)
    random_traffic(case, pools, 100)
    case.wait_axi()
    case.axi_read(m.reg_fill_mask(1))
    case.axi_write(m.REG_TAG_CE, 0)
    case.quiesce()
    read_back(case, 0, pools[0])
    read_back(case, 1, pools[1])

    case.label("clk_phase shifted in mid-run")
    case.quiesce()
    case.phase_shift()
    case.wait(4)
    case.axi_read(m.REG_ID)
    case.axi_read(m.reg_hit_mask(0))
    case.axi_write(m.reg_set_group(3), 0x11)
    case.axi_read(m.reg_set_group(3))
    random_traffic(case, pools, 60)

    case.label("rst_n between clock edges")
    case.axi_write(m.reg_hit_mask(3), 0x0, nowait=True, resp=RESP_EITHER)
    case.reset_main(24, offset_tenths=3)
    case.masks(0)
    case.masks(1)
    case.wait_axi()
    case.read(0, address(0, 40, 0x500))
    case.axi_read(m.reg_hit_mask(0))
    case.quiesce()

    case.label("rst_axil_n between clock edges")
    case.axi_read(m.REG_ID, nowait=True, resp=RESP_EITHER)
    case.reset_axil(10, offset_tenths=4)
    case.axi_read(m.REG_ID, nowait=True)
    random_traffic(case, pools, 40)
    case.wait_axi()
    case.quiesce()
    return case


def case_stress():
    case = Case("stress", 13)
    rng = case.rng
    ways = {0: 0x00FF, 1: 0xFF00}
    case.setup(ways)
    case.track(True)
    pools = {0: pool(0, range(0, 16), 10), 1: pool(1, range(16, 32), 10)}

    case.label("xbar_rsp_ready low 400 cycles")
    random_traffic(case, pools, 100)
    case.rsp_ready(0, cycles=400)
    random_traffic(case, pools, 60)
    case.quiesce()

    case.label("read credits held at zero")
    case.channel(CHANNEL_RD_CREDITS, 0, cycles=400)
    case.wait(100)
    random_traffic(case, pools, 80)
    case.quiesce()

    case.label("full in-flight table")
    case.channel(CHANNEL_LATENCY, 400)
    for k in range(100):
        case.read(k & 1, address(k & 1, 32 + (k % 32), 0x100 + k // 32), line=bool(k & 2))
    case.axi_read(m.REG_IFT_USED, compare=COMPARE_NONZERO)
    case.wait_idle()
    case.channel(CHANNEL_LATENCY, 40)
    case.quiesce()

    case.label("full eviction buffer")
    dirty = [address(0, s, 0x200 + t) for s in range(8) for t in range(8)]
    warm_dirty(case, 0, dirty)
    case.quiesce()
    case.channel(CHANNEL_WB_CREDITS, 0, cycles=700)
    case.wait(60)
    for t in range(8):
        for s in range(8):
            case.read(0, address(0, s, 0x300 + t))
    case.axi_read(m.REG_BUF_USED, compare=COMPARE_NONZERO)
    case.quiesce()
    read_back(case, 0, dirty)

    case.label("both credits held, fill shuffle")
    case.channel(CHANNEL_SHUFFLE, 1)
    case.channel(CHANNEL_FILL_PERCENT, 40)
    case.channel(CHANNEL_RD_CREDITS, 0, cycles=300)
    case.channel(CHANNEL_WB_CREDITS, 0, cycles=300)
    random_traffic(case, pools, 120)
    case.rsp_ready(50)
    random_traffic(case, pools, 150)
    case.rsp_ready(100)
    case.quiesce()
    for inst in pools:
        read_back(case, inst, pools[inst])
    case.quiesce()
    return case


def case_errors():
    case = Case("errors", 17)
    ways = {0: 0x000F, 1: 0x00F0}
    case.setup(ways)
    case.quiesce()
    model = case.model

    def inject(value):
        case.axi_write(m.REG_INJECT, value)

    # Take each flip in a new line's allocation after ways below it were filled clean, so it lands in the way under
    # test, and read the line once the pipeline is empty. Bits 7 and 35 are the ends of the tag, 10 and 34 lie
    # between, and a flip that is not corrected leaves the scrubbed entry with another tag, so the read misses.
    case.label("single tag errors in each way of bank 0")
    predictor = m.WayPredictor()
    flips = 0
    for way in range(4):
        for index, bit in enumerate((7, 10, 34, 35)):
            lines = [address(0, 16 + 4 * way + index, 0x80 + k) for k in range(way + 1)]
            for pa in lines[:-1]:
                case.read(0, pa, **exact(predictor, case, 0, pa))
                case.wait_idle(4)
            inject(INJECT_TAG | (bit << 8))
            case.read(0, lines[-1], **exact(predictor, case, 0, lines[-1]))
            model.inject_used(INJECT_TAG)
            case.wait_idle(20)
            case.read(0, lines[-1], line=True, **exact(predictor, case, 0, lines[-1]))
            case.wait_idle(4)
            flips += 1
    case.quiesce()
    case.axi_read(m.REG_TAG_CE, value=flips)
    case.axi_read(m.REG_TAG_UE, value=0)
    case.axi_read(m.REG_DATA_CE, value=0)
    case.axi_write(m.REG_TAG_CE, 0)

    # Flip one bit of codeword 0 in the sector that a fill writes, for every bit of the codeword
    case.label("single data errors at each bit of codeword 0")
    for bit in range(72):
        line = address(0, 32 + bit % 32, 0x90 + bit // 32)
        inject(INJECT_DATA | (bit << 8))
        case.read(0, line)
        model.inject_used(INJECT_DATA)
        case.wait_idle(4)
        case.read(0, line)
        case.wait_idle(4)
        case.axi_read(m.REG_DATA_CE, compare=COMPARE_GE, value=1)
        case.axi_write(m.REG_DATA_CE, 0)
    case.axi_read(m.REG_DATA_UE, value=0)

    # Pair bits whose positions differ in a single bit of the index, for every index bit high and low, so that a
    # position field with a stuck bit would flip one bit twice and leave the codeword good
    case.label("double data errors at bit pairs one index bit apart")
    pairs = [(1 << bit, 0) for bit in range(7)]
    pairs += [(71 & ~(1 << bit), 71) for bit in (0, 1, 2, 6)]
    pairs += [(56 & ~(1 << bit), 56) for bit in (3, 4, 5)]
    pairs += [(second, first) for first, second in pairs]
    for number, (first, second) in enumerate(pairs):
        line = address(0, 32 + number % 32, 0x98 + number // 32)
        inject(INJECT_DATA | INJECT_TWO | (first << 8) | (second << 16))
        model.poison_codeword(0, m.line_of(line), 0, 0)
        case.read(0, line)
        model.inject_used(INJECT_DATA)
        case.wait_idle(4)
        case.axi_read(m.REG_DATA_UE, compare=COMPARE_GE, value=1)
        case.axi_write(m.REG_DATA_UE, 0)
    case.axi_write(m.REG_DATA_CE, 0)
    case.quiesce()

    case.label("single tag error")
    line = address(1, 3, 0x10)
    inject(INJECT_TAG | (5 << 8))
    case.read(1, line)
    model.inject_used(INJECT_TAG)
    case.quiesce()
    case.axi_read(m.REG_INJECT)
    case.read(1, line, line=True)
    case.quiesce()
    case.axi_read(m.REG_TAG_CE, value=1)
    case.axi_read(m.REG_TAG_UE, value=0)
    case.axi_write(m.REG_TAG_CE, 0)
    model.counters[m.REG_TAG_CE] = 0

    case.label("double tag error, clean line")
    line = address(1, 4, 0x10)
    inject(INJECT_TAG | INJECT_TWO | (7 << 8) | (20 << 16))
    case.read(1, line)
    case.quiesce()
    case.read(1, line, line=True, errors=[m.ERR_SET, m.ERR_SET], status=m.STS_MISS)
    case.quiesce()
    case.axi_read(m.REG_TAG_UE, value=1)
    case.read(1, line, line=True)
    case.quiesce()

    case.label("double tag error, dirty line")
    line = address(1, 5, 0x10)
    case.write(1, line)
    case.quiesce()
    inject(INJECT_TAG | INJECT_TWO | (2 << 8) | (33 << 16))
    case.write(1, line | 64)
    case.quiesce()
    case.read(1, line, errors=[m.ERR_SET], status=m.STS_MISS)
    model.lose_data(1, m.line_of(line), 0)
    model.lose_data(1, m.line_of(line), 1)
    case.quiesce()
    case.axi_read(m.REG_TAG_UE, value=2)
    case.write(1, line)
    case.write(1, line | 64)
    case.read(1, line, line=True)
    case.quiesce()

    # The sticky arm also flips the scrub write, so the retry finds a second error.
    case.label("repeated tag error")
    line = address(1, 6, 0x10)
    inject(INJECT_TAG | INJECT_STICKY | (11 << 8))
    case.read(1, line)
    case.quiesce()
    case.read(1, line, errors=[m.ERR_SET], status=m.STS_MISS)
    case.wait_idle(40)
    inject(0)
    case.quiesce()
    case.read(1, line, line=True)
    case.quiesce()
    case.axi_read(m.REG_TAG_UE, compare=COMPARE_GE, value=3)
    case.axi_write(m.REG_TAG_UE, 0)
    model.counters[m.REG_TAG_UE] = 0
    case.axi_read(m.REG_TAG_UE, value=0)

    # The channel sends beat 0 first, so sector 0 is the first sector that a fill writes.
    case.label("single data error in a fill")
    line = address(0, 7, 0x20)
    inject(INJECT_DATA | (9 << 8))
    case.read(0, line, line=True)
    model.inject_used(INJECT_DATA)
    case.quiesce()
    case.axi_read(m.REG_INJECT)
    case.read(0, line)
    case.quiesce()
    case.axi_read(m.REG_DATA_CE, compare=COMPARE_GE, value=1)
    case.axi_read(m.REG_DATA_UE, value=0)

    case.label("repeated single data errors")
    inject(INJECT_DATA | INJECT_STICKY | (17 << 8))
    for k in range(3):
        case.read(0, address(0, 10 + k, 0x20), line=True)
        case.quiesce()
    inject(0)
    case.axi_read(m.REG_DATA_CE, compare=COMPARE_GE, value=4)
    case.axi_read(m.REG_DATA_UE, value=0)

    case.label("double data error, partial writes")
    line = address(0, 8, 0x20)
    inject(INJECT_DATA | INJECT_TWO | (3 << 8) | (40 << 16))
    model.poison_codeword(0, m.line_of(line), 0, 0)
    case.read(0, line)
    model.inject_used(INJECT_DATA)
    case.quiesce()
    case.axi_read(m.REG_DATA_UE, compare=COMPARE_GE, value=1)
    case.write(0, line, wstrb=strobe(9, 9))
    case.read(0, line)
    case.write(0, line, wstrb=strobe(0, 7))
    case.read(0, line)
    case.quiesce()

    case.label("poisoned dirty victim")
    line = address(0, 9, 0x20)
    inject(INJECT_DATA | INJECT_TWO | (1 << 8) | (70 << 16))
    model.poison_codeword(0, m.line_of(line), 0, 0)
    case.read(0, line, line=True)
    model.inject_used(INJECT_DATA)
    case.write(0, line, wstrb=strobe(8, 63))
    case.quiesce()
    for tag in range(4):
        case.read(0, address(0, 9, 0x30 + tag))
    case.quiesce()
    for word in range(8):
        model.poison_codeword(0, m.line_of(line), 0, word)
    case.read(0, line, line=True)
    case.write(0, line, wstrb=strobe(0, 7))
    case.read(0, line)
    case.write(0, line)
    case.read(0, line, line=True)
    case.quiesce()

    case.label("poisoned fills")
    for k in range(4):
        line = address(1, 10 + k, 0x40)
        case.poison(m.line_of(line), k & 1)
        case.read(1, line, line=True)
    case.quiesce()
    line = address(1, 10, 0x40)
    case.write(1, line, wstrb=strobe(16, 31))
    case.read(1, line)
    case.write(1, line)
    case.read(1, line, line=True)
    line = address(1, 11, 0x40)
    case.write(1, line | 64)
    case.read(1, line, line=True)
    case.quiesce()

    case.label("poisoned fill under a parked write")
    line = address(1, 14, 0x40)
    case.poison(m.line_of(line), 0)
    case.write(1, line, wstrb=strobe(0, 15))
    case.read(1, line)
    case.quiesce()

    # Leave one codeword of the parked write uncovered, in turn for each codeword of both sectors
    case.label("poisoned fill under a parked write, one codeword uncovered")
    for sector in (0, 1):
        for word in range(8):
            line = address(0, word, 0x60 + sector) | (sector << 6)
            case.poison(m.line_of(line), sector)
            case.write(0, line, wstrb=FULL & ~(0xFF << (8 * word)))
            case.read(0, line)
    case.quiesce()
    return case


def case_repart():
    case = Case("repart", 19)
    ways = {0: 0xF000, 1: 0x00FF, 2: 0x0F00}
    case.setup(ways)
    case.channel(CHANNEL_LATENCY, 150)
    pools = {1: pool(1, range(16), 10), 2: pool(2, range(16), 6)}
    case.label("traffic before the walk")
    random_traffic(case, pools, 250, reserved_op=0)
    for k in range(12):
        case.read(1, address(1, k, 0x80 + k), line=True)

    case.label("REPART of instance 1 ways 4..7")
    case.masks(1, hit=0x00FF, fill=0x00FF)
    case.axi_write(m.REG_REPART, 1 | (0x00F0 << 16))
    case.masks(1, hit=0x00FF, fill=0x000F)
    random_traffic(case, pools, 120, reserved_op=0)
    case.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
    case.model.walk_done()
    case.masks(1)
    case.axi_read(m.reg_hit_mask(1))
    case.axi_read(m.reg_fill_mask(1))
    case.axi_read(m.REG_STATUS, value=0, mask=0x4)
    random_traffic(case, pools, 150, reserved_op=0)
    case.quiesce()
    read_back(case, 1, pools[1])
    case.quiesce()

    # Read credits held keep the walk waiting on instance 2's misses, so it is busy throughout.
    case.label("refusals during a walk")
    case.channel(CHANNEL_RD_CREDITS, 0, cycles=1500)
    for k in range(8):
        case.read(2, address(2, 20 + k, 0x100))
    case.masks(2, hit=0x0F00, fill=0x0F00)
    case.axi_write(m.REG_REPART, 2 | (0x0F00 << 16))
    case.masks(2, hit=0x0F00, fill=0)
    case.axi_write(m.REG_REPART, 1 | (0x0003 << 16))
    case.axi_read(m.REG_REPART_STATUS, value=0x10001, mask=0x10001)
    case.axi_read(m.REG_STATUS, value=0x4, mask=0x4)
    case.axi_write(m.reg_hit_mask(0), 0xF000)
    case.axi_write(m.reg_fill_mask(1), 0x000F)
    case.axi_write(m.reg_set_group(4), 0x11)
    case.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
    case.model.walk_done()
    case.masks(2)
    case.axi_read(m.REG_REPART_STATUS, value=0, mask=0x1)
    case.axi_read(m.reg_lines(2), value=0)
    for k in range(4):
        case.read(2, address(2, 20 + k, 0x100), line=bool(k & 1))
        case.write(2, address(2, 20 + k, 0x100))

    case.label("set group after a full flush")
    case.quiesce()
    case.axi_write(m.reg_set_group(2), 0x12)
    case.axi_write(m.reg_hit_mask(2), 0x0F00)
    case.axi_write(m.reg_fill_mask(2), 0x0F00)
    case.masks(2)
    pools[2] = pool(2, range(16), 6, base=0x40)
    random_traffic(case, pools, 120, reserved_op=0)
    case.quiesce()

    case.label("mask refusals")
    case.axi_write(m.reg_hit_mask(2), 0x0F0F)
    case.axi_write(m.reg_hit_mask(2), 0x0E00)
    case.axi_write(m.reg_hit_mask(2), 0x0FF0)
    case.axi_write(m.reg_fill_mask(2), 0x1F00)
    case.axi_write(m.reg_hit_mask(0), 0xF0F0)
    case.axi_write(m.reg_fill_mask(0), 0xF0F0)
    case.axi_write(m.reg_hit_mask(0), 0xF000)
    case.axi_write(m.reg_fill_mask(2), 0x0FF0)
    case.axi_write(m.reg_fill_mask(1), 0x00F0)
    case.masks(0)
    case.masks(2)
    case.axi_read(m.reg_fill_mask(2))
    pools[2] += pool(2, range(16, 24), 8, base=0x40)
    random_traffic(case, pools, 100, reserved_op=0)

    case.label("set group refusals")
    case.quiesce()
    case.axi_write(m.reg_set_group(2), 0x33)
    case.axi_write(m.reg_set_group(4), 0x23)
    case.axi_read(m.reg_set_group(4))
    case.axi_read(m.reg_lines(4), value=0)
    read_back(case, 1, pools[1])
    read_back(case, 2, pools[2])
    case.quiesce()
    return case


def case_isolation():
    case = Case("isolation", 23)
    rng = case.rng
    ways = {1: 0x000F, 2: 0x00F0}
    case.setup(ways)
    case.channel(CHANNEL_LATENCY, 20)
    sequence = []
    for _ in range(120):
        s = rng.randrange(4)
        sequence.append((s, rng.randrange(7), rng.random() < 0.3))

    # Instance 1 meets no fill of its own in flight, so its ways follow from its ages alone
    def play(base, hammer):
        predictor = m.WayPredictor()
        for s, tag, is_write in sequence:
            pa = address(1, s, base + tag)
            expect = dict(record=2 if hammer else 1, **exact(predictor, case, 1, pa))
            if is_write:
                case.write(1, pa, **expect)
            else:
                case.read(1, pa, **expect)
            if hammer:
                for k in range(4):
                    other = address(2, s, 0x20 + rng.randrange(9))
                    if k & 1:
                        case.write(2, other)
                    else:
                        case.read(2, other, line=True)
            case.wait_idle(80 if is_write else 0)

    case.label("instance 1 alone")
    play(0x10, False)
    case.quiesce()
    case.label("rst_n between the two passes")
    case.reset_main(20)
    case.masks(0)
    case.masks(1)
    case.masks(2)
    case.wait(200)
    case.setup(ways)
    case.quiesce()
    case.label("instance 1 with 2 hammering")
    play(0x100, True)
    case.quiesce()
    case.rec_compare(1, 2, len(sequence))
    return case


def case_review():
    case = Case("review", 29)
    ways = {0: 0x00FF, 1: 0x0F00, 2: 0xF000}
    case.setup(ways)
    case.channel(CHANNEL_LATENCY, 50)
    case.track(True)
    model = case.model

    case.label("R1 two misses in one set")
    for s in range(4):
        for tag in range(6):
            case.read(1, address(1, s, 0x10 + tag), line=True)
    case.quiesce()
    read_back(case, 1, [address(1, s, 0x10 + t) for s in range(4) for t in range(6)])
    case.quiesce()

    case.label("R1 sector join, write between")
    for k in range(6):
        pa = address(0, 8 + k, 0x20)
        case.read(0, pa)
        case.read(0, pa | 64)
        case.write(0, pa)
        case.write(0, pa | 64, wstrb=strobe(3, 40))
        case.read(0, pa, line=True)
    case.quiesce()

    # The misses must see the ages that the write hit left, so their ways are known exactly
    case.label("R1 write hit on oldest, then miss")
    ages = m.WayPredictor()
    lines = [address(1, 20, 0x30 + t) for t in range(4)]
    for pa in lines:
        case.read(1, pa, **exact(ages, case, 1, pa))
    case.quiesce()
    case.write(1, lines[0], **exact(ages, case, 1, lines[0]))
    for t in (0x40, 0x41):
        pa = address(1, 20, t)
        case.read(1, pa, **exact(ages, case, 1, pa))
    case.quiesce()
    read_back(case, 1, lines)
    case.quiesce()

    case.label("R1 lookup across retirement")
    for k in range(24):
        pa = address(2, 24 + (k % 8), 0x50 + k)
        case.read(2, pa)
        case.read(2, pa, delay=40 + 2 * k)
    case.quiesce()

    case.label("R2 dirty bits of two ways")
    ages = m.WayPredictor()
    lines = [address(1, 30, 0x60 + t) for t in range(4)]
    for pa in lines:
        case.read(1, pa, **exact(ages, case, 1, pa))
    case.quiesce()
    case.write(1, lines[0], **exact(ages, case, 1, lines[0]))
    case.write(1, lines[1] | 64, **exact(ages, case, 1, lines[1]))
    case.quiesce()
    for t in range(4):
        pa = address(1, 30, 0x70 + t)
        case.read(1, pa, **exact(ages, case, 1, pa))
    case.quiesce()
    read_back(case, 1, lines)
    case.quiesce()

    case.label("R3 line hit then sector hit")
    a = address(1, 40, 0x80)
    b = address(2, 40, 0x80)
    case.read(1, a)
    case.read(2, b)
    case.quiesce()
    for k in range(8):
        case.read(1, a, line=True, strict=True, status=m.STS_HIT)
        case.read(2, b | ((k & 1) << 6), strict=True, status=m.STS_HIT)
    case.quiesce()
    case.rsp_ready(0, cycles=300)
    for k in range(10):
        case.read(1, a, line=True)
        case.read(2, b)
    case.quiesce()

    case.label("R4 partial writes back to back")
    pa = address(0, 41, 0x90)
    case.read(0, pa)
    case.quiesce()
    case.write(0, pa, wstrb=strobe(0, 31))
    case.write(0, pa, wstrb=strobe(32, 63))
    case.read(0, pa)
    case.write(0, pa, wstrb=strobe(0, 35))
    case.write(0, pa, wstrb=strobe(28, 63))
    case.write(0, pa, wstrb=strobe(5, 6))
    case.read(0, pa)
    case.quiesce()

    case.label("R5 partial write miss, write in flight")
    for k in range(4):
        pa = address(0, 42 + k, 0xA0)
        case.write(0, pa, wstrb=strobe(4, 20 + k))
        case.read(0, pa)
        pb = address(0, 46 + k, 0xA0)
        case.read(0, pb)
        case.write(0, pb, wstrb=strobe(30, 50))
        case.write(0, pb | 64, wstrb=strobe(0, 1))
        case.read(0, pb, line=True)
    case.quiesce()

    case.label("R6 write to a leaving victim")
    lines = [address(1, 50, 0xB0 + t) for t in range(4)]
    for pa in lines:
        case.write(1, pa)
    case.quiesce()
    case.read(1, address(1, 50, 0xC0))
    case.write(1, lines[0], wstrb=strobe(0, 15))
    case.write(1, lines[1], wstrb=strobe(16, 31))
    case.read(1, address(1, 50, 0xC1))
    case.write(1, lines[2], wstrb=strobe(8, 9))
    case.quiesce()
    read_back(case, 1, lines)
    case.quiesce()

    case.label("R6 evicted line, no wb credits")
    lines = [address(1, 51, 0xB0 + t) for t in range(4)]
    warm_dirty(case, 1, lines)
    case.quiesce()
    case.channel(CHANNEL_WB_CREDITS, 0, cycles=400)
    case.wait(40)
    for t in range(4):
        case.read(1, address(1, 51, 0xD0 + t))
    case.wait(50)
    read_back(case, 1, lines)
    case.quiesce()

    case.label("R6 full buffer, one more miss")
    dirty = [address(0, s, 0xE0 + t) for s in range(8) for t in range(8)]
    warm_dirty(case, 0, dirty)
    case.quiesce()
    case.channel(CHANNEL_WB_CREDITS, 0, cycles=500)
    case.wait(40)
    for t in range(5):
        for s in range(8):
            case.read(0, address(0, s, 0xF0 + t))
    case.quiesce()
    read_back(case, 0, dirty)
    case.quiesce()

    case.label("R7 tag errors")
    case.track(False)
    pa = address(2, 52, 0x10)
    case.axi_write(m.REG_INJECT, INJECT_TAG | (4 << 8))
    case.read(2, pa)
    case.quiesce()
    case.read(2, pa)
    case.quiesce()
    case.axi_read(m.REG_TAG_CE, value=1)
    pa = address(2, 53, 0x10)
    case.write(2, pa)
    case.quiesce()
    case.axi_write(m.REG_INJECT, INJECT_TAG | INJECT_TWO | (4 << 8) | (30 << 16))
    case.write(2, pa | 64)
    case.quiesce()
    case.read(2, pa, errors=[m.ERR_SET])
    model.lose_data(2, m.line_of(pa), 0)
    model.lose_data(2, m.line_of(pa), 1)
    case.quiesce()
    case.axi_read(m.REG_TAG_UE, value=1)

    case.label("R8 poisoned line flushed by a walk")
    pa = address(2, 54, 0x10)
    case.axi_write(m.REG_INJECT, INJECT_DATA | INJECT_TWO | (0 << 8) | (64 << 16))
    model.poison_codeword(2, m.line_of(pa), 0, 0)
    case.read(2, pa)
    model.inject_used(INJECT_DATA)
    case.write(2, pa, wstrb=strobe(8, 15))
    case.quiesce()
    case.read(2, pa)
    case.quiesce()
    case.masks(2, hit=0xF000, fill=0xF000)
    case.axi_write(m.REG_REPART, 2 | (0xF000 << 16))
    case.masks(2, hit=0xF000, fill=0)
    case.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
    model.walk_done()
    case.masks(2)
    for word in range(8):
        model.poison_codeword(2, m.line_of(pa), 0, word)
    case.axi_write(m.reg_hit_mask(2), 0xF000)
    case.axi_write(m.reg_fill_mask(2), 0xF000)
    case.masks(2)
    case.read(2, pa, line=True)
    case.write(2, pa, wstrb=strobe(0, 7))
    case.read(2, pa)
    case.quiesce()

    case.label("R9 repartition in mid-traffic")
    pools = {0: pool(0, range(56, 64), 10), 1: pool(1, range(56, 64), 5)}
    random_traffic(case, pools, 100, reserved_op=0)
    for k in range(8):
        case.read(0, address(0, 56 + k, 0x300 + k))
    case.masks(0, hit=0x00FF, fill=0x00FF)
    case.axi_write(m.REG_REPART, 0 | (0x00C0 << 16))
    case.masks(0, hit=0x00FF, fill=0x003F)
    random_traffic(case, pools, 60, reserved_op=0)
    case.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
    model.walk_done()
    case.masks(0)
    random_traffic(case, pools, 60, reserved_op=0)
    case.quiesce()
    read_back(case, 0, pools[0])
    read_back(case, 1, pools[1])
    case.quiesce()

    # Instance 1 leaves all its ways with its misses held at the channel, so the walk stays busy.
    case.label("R9 refusals during a walk")
    case.channel(CHANNEL_RD_CREDITS, 0, cycles=1200)
    for k in range(6):
        case.read(1, address(1, 56 + k, 0x400))
    case.masks(1, hit=0x0F00, fill=0x0F00)
    case.axi_write(m.REG_REPART, 1 | (0x0F00 << 16))
    case.masks(1, hit=0x0F00, fill=0)
    case.axi_write(m.REG_REPART, 0 | (0x0001 << 16))
    case.axi_read(m.REG_REPART_STATUS, value=0x10001, mask=0x10001)
    case.axi_write(m.reg_fill_mask(0), 0x00C0 | 0x003F)
    case.axi_write(m.reg_hit_mask(2), 0xF000)
    case.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
    model.walk_done()
    case.masks(1)
    case.axi_write(m.reg_fill_mask(0), 0x00FF)
    case.axi_write(m.reg_hit_mask(1), 0x0F00)
    case.axi_write(m.reg_fill_mask(1), 0x0F00)
    case.masks(0)
    case.masks(1)
    random_traffic(case, pools, 60, reserved_op=0)
    case.quiesce()
    read_back(case, 0, pools[0])
    read_back(case, 1, pools[1])
    case.quiesce()

    case.label("R10 rst_n in mid-traffic")
    random_traffic(case, pools, 60, reserved_op=0)
    case.reset_main(16)
    for inst in range(3):
        case.masks(inst)
    case.read(0, address(0, 5, 0x700))
    case.read(0, address(0, 5, 0x701), line=True)
    case.quiesce()

    # Start the second review from empty tags
    case.label("reset before the second review")
    case.reset_main()
    case.poll(m.REG_STATUS, 0x3, 0x3)
    review_second(case)
    return case


def review_second(case):
    ways = {0: 0x00FF, 1: 0x0F00, 2: 0xF000}
    case.setup(ways)
    case.channel(CHANNEL_LATENCY, 50)
    case.track(True)

    case.label("case 1 victim read back, full buffer")
    dirty = [address(0, s, 0x10 + t) for s in range(8) for t in range(8)]
    warm_dirty(case, 0, dirty)
    case.quiesce()
    case.channel(CHANNEL_WB_CREDITS, 0, cycles=600)
    case.wait(40)
    for t in range(5):
        for s in range(8):
            case.read(0, address(0, s, 0x20 + t))
    for s in range(8):
        case.read(0, address(0, s, 0x28))
        case.read(0, address(0, s, 0x10), line=True)
    case.quiesce()

    case.label("case 1 victim read 1 to 3 clocks on")
    lines = [address(1, s, 0x30 + t) for s in range(8, 12) for t in range(4)]
    warm_dirty(case, 1, lines)
    case.quiesce()
    for k, s in enumerate(range(8, 12)):
        case.read(1, address(1, s, 0x40))
        for t in range(4):
            case.read(1, address(1, s, 0x30 + t), delay=k)
    case.quiesce()

    case.label("case 2 parked writes, full buffer")
    dirty = [address(0, s, 0x50 + t) for s in range(16, 24) for t in range(8)]
    warm_dirty(case, 0, dirty)
    case.quiesce()
    case.channel(CHANNEL_WB_CREDITS, 0, cycles=500)
    case.wait(40)
    for t in range(4):
        for s in range(16, 24):
            case.read(0, address(0, s, 0x60 + t))
    for t in range(4):
        for s in range(16, 24):
            pa = address(0, s, 0x70 + t)
            case.write(0, pa, wstrb=strobe(0, 31))
            case.write(0, pa | 64, wstrb=strobe(8, 63))
    case.quiesce()
    read_back(case, 0, [address(0, s, 0x70 + t) for s in range(16, 24) for t in range(4)])
    case.quiesce()

    # Writes retry until the read's entry retires, then hit the way that the read allocated
    case.label("case 3 full write behind a miss")
    for k in range(6):
        s = 24 + k
        lines = [address(1, s, 0x80 + t) for t in range(4)]
        warm_dirty(case, 1, lines)
        case.quiesce()
        y = address(1, s, 0x90)
        case.read(1, y, status=m.STS_MISS)
        case.write(1, y, delay=k % 4, status=m.STS_HIT, same_way=True)
        case.write(1, y | 64, status=m.STS_HIT, same_way=True)
        case.quiesce()
        read_back(case, 1, lines + [y])
        case.quiesce()

    case.label("case 4 hits behind misses")
    hot = [address(2, 40, 0xA0 + t) for t in range(2)]
    for pa in hot:
        case.read(2, pa)
    case.quiesce()
    for k in range(40):
        case.read(0, address(0, 32 + (k % 16), 0xB0 + k // 16), line=True)
        case.read(2, hot[k & 1] | ((k >> 1 & 1) << 6), strict=True, status=m.STS_HIT)
    case.quiesce()
    case.channel(CHANNEL_LATENCY, 120)
    for k in range(60):
        case.read(0, address(0, 32 + (k % 16), 0xC0 + k // 16), line=True)
    case.wait(20)
    for k in range(8):
        case.read(2, hot[k & 1], strict=True, status=m.STS_HIT)
        case.wait(6)
    case.wait_idle()
    case.channel(CHANNEL_LATENCY, 50)
    case.quiesce()

    case.label("case 5 bad data stays visible")
    case.track(False)
    pa = address(2, 44, 0x10)
    case.axi_write(m.REG_INJECT, INJECT_DATA | INJECT_TWO | (6 << 8) | (50 << 16))
    case.model.poison_codeword(2, m.line_of(pa), 0, 0)
    case.read(2, pa)
    case.model.inject_used(INJECT_DATA)
    case.quiesce()
    case.write(2, pa, wstrb=strobe(24, 24))
    case.read(2, pa)
    case.write(2, pa, wstrb=strobe(0, 7))
    case.read(2, pa)
    pb = address(2, 45, 0x10)
    case.poison(m.line_of(pb), 0)
    case.read(2, pb)
    case.write(2, pb, wstrb=strobe(0, 9))
    case.read(2, pb, line=True)
    case.quiesce()
    for t in range(4):
        case.read(2, address(2, 45, 0x20 + t))
    case.quiesce()
    case.read(2, pb)
    case.write(2, pb)
    case.read(2, pb)
    case.quiesce()

    case.label("case 6 rst_n off the clock edge")
    for k in range(4):
        case.axi_write(m.reg_hit_mask(3), 0, nowait=True, resp=RESP_EITHER)
        case.wait(k)
        case.reset_main(12, offset_tenths=2 + 2 * k)
        case.wait_axi()
        case.axi_read(m.reg_hit_mask(3), nowait=True, resp=RESP_EITHER, compare=COMPARE_ANY)
        case.wait(k)
        case.reset_main(12, offset_tenths=7 - k)
        case.wait_axi()
        case.axi_read(m.REG_ID)
        case.read(0, address(0, 1, 0x900 + k))
    case.label("case 6 rst_axil_n off the clock edge")
    for k in range(4):
        case.axi_write(m.reg_hit_mask(3), 0, nowait=True, resp=RESP_EITHER)
        case.wait(k)
        case.reset_axil(6, offset_tenths=1 + 2 * k)
        case.axi_read(m.REG_ID, nowait=True)
        case.read(0, address(0, 2, 0x900 + k))
        case.wait_axi()
    case.quiesce()


def case_tagwrite():
    case = Case("tagwrite", 37)
    ways = {}
    groups = {}
    for bank in range(4):
        ways[2 * bank] = 0x3 << (4 * bank)
        ways[2 * bank + 1] = 0xC << (4 * bank)
        groups[2 * bank + 1] = 0x22
    case.label("setup, two instances a bank")
    case.setup(ways, groups)
    case.channel(CHANNEL_LATENCY, 40)
    case.track(True)

    leaders = ("miss", "clean write", "other group")
    followers = ("read", "write", "miss", "leader line", "other instance")
    ways_seen = None

    def send(inst, pa, op, delay=0, wstrb=FULL, status=0):
        expect = ways_seen.access(case, inst, pa, op == "write")
        expect["status"] = expect.get("status", 0) | status
        if op == "write":
            case.write(inst, pa, wstrb=wstrb, delay=delay, **expect)
        else:
            case.read(inst, pa, line=(op == "line"), delay=delay, **expect)

    for bank in range(4):
        # The second instance of each bank uses set group 2, so its raw set differs from the row it shares
        first = 2 * bank
        second = 2 * bank + 1
        ways_seen = BurstWays()

        for kind, leader in enumerate(leaders):
            case.label("bank %d, %s, distances 1 to 8" % (bank, leader))
            for distance in range(1, 9):
                round_index = 8 * kind + distance - 1
                set_index = 32 + round_index
                base = 0x40 * (round_index + 1)

                # Keep PA[18:13] apart, so the in-flight search never pairs two lines of the round
                own = [address(first, set_index, base + j) for j in range(6)]
                other = [address(second, set_index - 32, base + 6 + j) for j in range(4)]

                # Fill two clean lines of each instance into the row
                for pa in own[:2]:
                    send(first, pa, "read")
                for pa in other[:2]:
                    send(second, pa, "read")
                ways_seen.settle(case)

                # Write the tag row once, then follow at the distance
                if leader == "miss":
                    send(first, own[2], "read")
                elif leader == "clean write":
                    send(first, own[0], "write")
                else:
                    send(second, other[0], "write", wstrb=strobe(8, 47))
                start = (distance + kind + bank) % len(followers)
                for step in range(len(followers)):
                    follower = followers[(start + step) % len(followers)]
                    delay = distance - 1
                    if follower == "read":
                        send(first, own[1], "read", delay)
                    elif follower == "write":
                        send(first, own[1] | 64, "write", delay)
                    elif follower == "miss":
                        send(first, own[3] | 64, "read", delay)
                    elif follower == "other instance" and leader == "other group":
                        send(first, own[0] | 64, "write", delay)
                    elif follower == "other instance":
                        send(second, other[1], "write", delay, wstrb=strobe(0, 31))
                    elif leader == "miss":
                        send(first, own[2] | 64, "read", delay)
                    elif leader == "clean write":
                        send(first, own[0], "read", delay)
                    else:
                        send(second, other[0], "read", delay)
                ways_seen.settle(case)

                # Read the lines that should still hit
                for inst, pa in [(first, pa) for pa in own[:4]] + [(second, pa) for pa in other[:2]]:
                    if ways_seen.resident(case, inst, pa):
                        send(inst, pa, "line")
                ways_seen.settle(case)

                # Evict every line of the row, then read all of them back from memory
                for pa in own[4:]:
                    send(first, pa, "read")
                for pa in other[2:]:
                    send(second, pa, "read")
                ways_seen.settle(case)
                for pa in own[:4]:
                    send(first, pa, "line", status=m.STS_MISS)
                for pa in other[:2]:
                    send(second, pa, "line", status=m.STS_MISS)
                ways_seen.settle(case)
    return case


def case_review3():
    case = Case("review3", 41)
    ways = {0: 0x000F, 1: 0x00F0, 2: 0x0F00, 3: 0x3000, 4: 0xC000}
    case.setup(ways)
    case.channel(CHANNEL_LATENCY, 50)
    case.track(True)
    model = case.model
    hit = dict(status=m.STS_HIT, timed=True)

    # Make the lines of the hit streams dirty in both sectors
    hot = [address(1, s, 0x10 + t) for s in range(16) for t in range(4)]
    case.label("dirty lines for the hit streams")
    warm_dirty(case, 1, hot)
    case.quiesce()

    # Hold a line read behind a write of its group, and read behind it (1A)
    case.label("1A write, other sector, line read, reads behind")
    for k in range(8):
        g = k & 1
        picks = case.rng.sample(hot, 8)
        case.write(1, picks[0] | (g << 6), **hit)
        case.read(1, picks[1] | ((1 - g) << 6), **hit)
        case.read(1, picks[2], line=True, **hit)
        case.read(1, picks[3] | ((1 - g) << 6), **hit)
        for j in range(4):
            case.read(1, picks[4 + j] | (((j + k) & 1) << 6), **hit)
        case.wait_idle(4)

    # Read a sector right after a write and a partial write of it (1B)
    case.label("1B write, partial write, read of one sector")
    for k in range(8):
        g = k & 1
        picks = case.rng.sample(hot, 5)
        first = FULL if k < 4 else strobe(0, 40)
        case.write(1, picks[0] | (g << 6), wstrb=first, **hit)
        case.write(1, picks[1] | (g << 6), wstrb=strobe(8, 23 + k), **hit)
        case.read(1, picks[2] | (g << 6), **hit)
        case.read(1, picks[3] | (g << 6), **hit)
        case.read(1, picks[4], line=True, **hit)
        case.wait_idle(4)

    # Measure hit streams with a group hold in every three or six requests (3 and 8)
    case.label("3 write s0, read s1, read s0 stream")
    case.window(WINDOW_LOOKUPS, "mixed")
    for _ in range(300):
        picks = case.rng.sample(hot, 3)
        case.write(1, picks[0], **hit)
        case.read(1, picks[1] | 64, **hit)
        case.read(1, picks[2], **hit)
    case.wait_idle()
    case.window_end()
    case.quiesce()

    case.label("8 the same with three more reads of s1")
    case.window(WINDOW_LOOKUPS, "mixed_hold")
    for _ in range(150):
        picks = case.rng.sample(hot, 6)
        case.write(1, picks[0], **hit)
        case.read(1, picks[1] | 64, **hit)
        case.read(1, picks[2], **hit)
        for pa in picks[3:]:
            case.read(1, pa | 64, **hit)
    case.wait_idle()
    case.window_end()
    case.quiesce()

    # Send four tag rows to bank 0 on consecutive edges, then a line read held twice (5)
    case.label("5 four tag rows in bank 0, then a held line read")
    for k in range(4):
        base = 4 * k
        clean = [address(0, base + 1, 0x20 + k), address(0, base + 3, 0x28 + k)]
        for pa in clean:
            case.read(0, pa)
        case.quiesce()
        case.read(0, address(0, base, 0x30 + k), timed=True)
        case.write(0, clean[0] | 64, **hit)
        case.read(0, address(0, base + 2, 0x38 + k), timed=True)
        case.write(0, clean[1], wstrb=strobe(4, 19), **hit)
        case.write(1, hot[k] | 64, **hit)
        case.read(1, hot[k + 4], line=True, **hit)
        case.read(1, hot[k + 8] | 64, **hit)
        case.read(1, hot[k + 12], **hit)
        case.quiesce()

    # Send bursts of tag row writes to bank 0 while a walk takes free slots (5)
    case.label("5 tag row bursts during a walk")
    clean = [address(0, 16 + s, 0x40) for s in range(24)]
    for pa in clean:
        case.read(0, pa)
    case.quiesce()
    case.masks(4, hit=0xC000, fill=0xC000)
    assert case.axi_write(m.REG_REPART, 4 | (0xC000 << 16)) == m.RESP_OKAY
    case.masks(4, hit=0xC000, fill=0)
    for burst in range(8):
        for j in range(6):
            pa = clean[(6 * burst + j) // 2] | (((6 * burst + j) & 1) << 6)
            case.write(0, pa, **hit)
        case.wait(3)
    case.poll(m.REG_REPART_STATUS, 0x1, 0x0, timeout=12000)
    model.walk_done()
    case.masks(4)
    case.quiesce()

    # Miss with every fill way in bank 0 and every victim dirty in both sectors (4)
    lines = [address(0, s, 0x50 + t) for t in range(4) for s in range(64)]
    for sectors, name in (("both", "one_bank"), ("zero", "one_bank_sector0")):
        case.label("4 misses with all fill ways in bank 0, sectors %s" % sectors)
        warm_dirty(case, 0, lines)
        case.quiesce()
        case.window(WINDOW_MISSES, name)
        tag = 0x60 if sectors == "both" else 0x70
        for t in range(4):
            for s in range(64):
                sector = case.rng.getrandbits(1) if sectors == "both" else 0
                case.read(0, address(0, s, tag + t, sector), status=m.STS_MISS)
        case.wait_idle()
        case.quiesce()
        case.window_end()
        lines = [address(0, s, tag + t) for t in range(4) for s in range(64)]

    # Retry a read hit once for a corrected tag error, with ten read hits behind it (2)
    case.label("2 retried read, ten read hits behind it")
    line = address(2, 5, 0x11)
    others = [address(2, 6 + k, 0x12 + k) for k in range(10)]
    for pa in [line] + others:
        case.read(2, pa)
    case.quiesce()
    case.axi_write(m.REG_INJECT, INJECT_TAG | (5 << 8))
    case.write(2, line | 64)
    model.inject_used(INJECT_TAG)
    case.quiesce()
    case.axi_read(m.REG_INJECT)
    case.window(WINDOW_LATENCY, "retry")
    case.read(2, line, status=m.STS_HIT, report=True)
    for k, pa in enumerate(others):
        case.read(2, pa | ((k & 1) << 6), status=m.STS_HIT, report=True)
    case.wait_idle()
    case.window_end()
    case.quiesce()
    case.axi_read(m.REG_TAG_CE, value=1)
    case.axi_write(m.REG_TAG_CE, 0)

    # Follow a flip in way 12 with a tag row write of way 13, 1 to 4 lookups later (7)
    case.label("7 flip followed by a row write of the other way")
    for distance in range(1, 5):
        s = 20 + distance
        x = address(3, s, 0x21)
        y = address(3, s, 0x22)
        case.read(3, x, way=12)
        case.quiesce()
        case.read(3, y, way=13)
        case.quiesce()
        case.axi_write(m.REG_INJECT, INJECT_TAG | (9 << 8))
        case.write(3, x, status=m.STS_HIT, way=12)
        model.inject_used(INJECT_TAG)
        case.write(3, y, delay=distance - 1, status=m.STS_HIT, way=13)
        case.quiesce()
        case.axi_read(m.REG_INJECT)
        case.read(3, x, line=True, status=m.STS_HIT, way=12)
        case.read(3, y, line=True, status=m.STS_HIT, way=13)
        case.quiesce()
        case.axi_read(m.REG_TAG_CE, value=0 if distance < 4 else 1)
        case.axi_write(m.REG_TAG_CE, 0)

    # Allocate with a double flip, miss four lookups later, then read the new line (6)
    case.label("6 double flip, miss four lookups later, read of its line")
    for later in (1, 2, 3):
        s = 40 + later
        k = address(3, s, 0x31)
        l = address(3, s, 0x32)
        case.axi_write(m.REG_INJECT, INJECT_TAG | INJECT_TWO | (3 << 8) | (17 << 16))
        case.read(3, k, way=12)
        model.inject_used(INJECT_TAG)
        case.read(3, l, delay=3, way=13, errors=[m.ERR_SET])
        case.read(3, l | 64, delay=later - 1, same_way=True)
        case.quiesce()
        case.axi_read(m.REG_TAG_UE, value=1)
        case.axi_write(m.REG_TAG_UE, 0)
        case.read(3, l, line=True, status=m.STS_HIT, way=13)
        case.read(3, k, line=True)
        case.quiesce()

    # Rewrite a double flip in way 12 with a younger write of the same way (6)
    case.label("6 double flip rewritten by a younger write of the same way")
    for later in (1, 3):
        s = 50 + later
        x = address(3, s, 0x33)
        case.read(3, x, way=12)
        case.quiesce()
        case.axi_write(m.REG_INJECT, INJECT_TAG | INJECT_TWO | (3 << 8) | (17 << 16))
        case.write(3, x, status=m.STS_HIT, way=12)
        model.inject_used(INJECT_TAG)
        case.write(3, x | 64, delay=later - 1, status=m.STS_HIT, way=12)
        case.read(3, x, delay=3 - later, status=m.STS_HIT, way=12)
        case.quiesce()
        case.read(3, x, line=True, status=m.STS_HIT, way=12)
        case.quiesce()
        case.axi_read(m.REG_TAG_UE, value=0)

    # Rewrite a single flip in way 12 with a younger write of the same way (7)
    case.label("7 flip followed by a row write of the same way")
    for later in (1, 3):
        s = 30 + later
        x = address(3, s, 0x23)
        case.read(3, x, way=12)
        case.quiesce()
        case.axi_write(m.REG_INJECT, INJECT_TAG | (9 << 8))
        case.write(3, x, status=m.STS_HIT, way=12)
        model.inject_used(INJECT_TAG)
        case.write(3, x | 64, delay=later - 1, status=m.STS_HIT, way=12)
        case.read(3, x, delay=3 - later, status=m.STS_HIT, way=12)
        case.quiesce()
        case.read(3, x, line=True, status=m.STS_HIT, way=12)
        case.quiesce()
        case.axi_read(m.REG_TAG_CE, value=0)
        case.axi_read(m.REG_TAG_UE, value=0)

    # Measure read hits mixed with one miss in every 4, 8 and 16 requests
    mixed_windows(case)
    return case


# Directed checks of the register block and of LINES_i, one item each, every one from a main reset. An item's
# error lines begin with its name, and each item has its own error limit, so that a failing item does not stop the others.
def case_faults():
    case = Case("faults", 43)
    model = case.model

    def restart():
        case.reset_main()
        case.masks(0)
        case.poll(m.REG_STATUS, 0x3, 0x3)

    # Fill the ways of bank 0 in every set under fill masks that grow, so that the last misses of each set pick
    # their ways by the ages that the reset left
    def grow_fill(sets, tag):
        predictor = m.WayPredictor()
        for fill, count in ((0x000A, 2), (0x000B, 1), (0x000F, 4)):
            case.wait_idle(10)
            case.axi_write(m.reg_fill_mask(0), fill)
            case.masks(0)
            for k in range(count):
                for set_index in sets:
                    pa = address(0, set_index, tag)
                    case.read(0, pa, **exact(predictor, case, 0, pa))
                tag += 1
                case.wait_idle(10)

    case.item("victim order from the ages after power-up")
    case.poll(m.REG_STATUS, 0x3, 0x3)
    grow_fill(range(m.SETS), 0x800)

    # End with an age update in set 57, so that the reset finds a set with ages other than zero last updated
    case.item("victim order from the ages after a main reset")
    case.read(0, address(0, 57, 0x810), status=m.STS_MISS)
    case.quiesce()
    restart()
    grow_fill(range(m.SETS), 0x820)

    # Way 8 is the lowest way of bank 2, and it must not look older than way 7 of bank 1
    case.item("victim order across banks 1 and 2")
    restart()
    predictor = m.WayPredictor()
    case.axi_write(m.reg_fill_mask(0), 0x0180)
    case.masks(0)
    for tag in range(3):
        pa = address(0, 61, 0x800 + tag)
        case.read(0, pa, **exact(predictor, case, 0, pa))
        case.wait_idle(4)

    # A hit in a way outside the fill mask must leave every age alone
    case.item("victim order after a hit outside the fill mask")
    predictor = m.WayPredictor()
    first = address(0, 60, 0x800)
    for fill, pa in ((0x0001, first), (0x0002, address(0, 60, 0x801)), (0x0002, first),
                     (0x0003, address(0, 60, 0x802))):
        case.wait_idle(10)
        case.axi_write(m.reg_fill_mask(0), fill)
        case.masks(0)
        case.read(0, pa, **exact(predictor, case, 0, pa))
    case.wait_idle(10)

    # Give each instance two ways and i + 1 lines, one to a set
    case.item("LINES_i of every instance")
    restart()
    case.setup({inst: 0x3 << (2 * inst) for inst in range(m.INSTANCES)})
    for inst in range(m.INSTANCES):
        for k in range(inst + 1):
            case.read(inst, address(inst, 20 + k, 0x900), status=m.STS_MISS)
    case.quiesce()
    for inst in range(m.INSTANCES):
        case.axi_read(m.reg_lines(inst), value=inst + 1)

    # Slow the fills, so that every request of a round meets the fetches of the round in flight. Misses to other
    # sets fill the lower in-flight entries first, so that the eight fetches under test move up by eight entries a
    # round. A read that meets a fetch joins it and reports a miss in its way, and a read that would be the third on
    # one fetch is retried until the fetch has ended and then hits. The tags keep PA[18:13] at zero.
    case.item("requests that meet a fill in flight")
    restart()
    case.channel(CHANNEL_LATENCY, 300)
    for round_index in range(16):
        tag = 0xA00 + 0x40 * round_index
        depth = 8 * (round_index % 8)
        for set_index in range(depth):
            case.read(0, address(0, set_index, tag), status=m.STS_MISS)
        lines = [address(0, depth + k, tag) for k in range(8)]
        written = lines[4:] if round_index < 8 else lines[:4]
        for pa in lines:
            if pa in written:
                case.write(0, pa, status=m.STS_MISS)
            else:
                case.read(0, pa, status=m.STS_MISS)
        for pa in lines:
            if pa in written:
                case.read(0, pa, status=m.STS_MISS, same_way=True)
            else:
                case.read(0, pa | 64, status=m.STS_MISS, same_way=True)
        for pa in lines:
            if pa not in written:
                case.read(0, pa, status=m.STS_HIT, same_way=True)
        case.wait_idle(10)
    case.channel(CHANNEL_LATENCY, 40)

    # Fill all eight park slots: write misses allocate while three slots are free, and writes to the other sector
    # of their lines park in the last two. Slot 0 holds the first write's bytes until its slow fill merges them.
    case.item("parked bytes while every park slot is full")
    restart()
    case.channel(CHANNEL_LATENCY, 300)
    lines = [address(0, s, 0xB00) for s in range(6)]
    for pa in lines:
        case.write(0, pa, wstrb=strobe(0, 31), status=m.STS_MISS)
    for pa in lines[:3]:
        case.write(0, pa | 64, wstrb=strobe(8, 15), status=m.STS_MISS)
    case.quiesce()
    case.channel(CHANNEL_LATENCY, 40)
    for pa in lines:
        case.read(0, pa, line=True, status=m.STS_HIT)
    case.quiesce()

    # Keep the first eviction buffer row after a reset under a dirty victim, with writeback credits withheld, while
    # twenty parked writes take and return rows one after another. The victim's line must come back from memory
    # with its own write.
    case.item("victim row held while parked writes come and go")
    case.channel(CHANNEL_WB_CREDITS, 0)
    restart()
    case.axi_write(m.reg_fill_mask(0), 0x0001)
    case.masks(0)
    victim = address(0, 40, 0xB10)
    case.read(0, victim, status=m.STS_MISS)
    case.wait_idle(20)
    case.write(0, victim, status=m.STS_HIT)
    case.wait_idle(20)
    case.read(0, address(0, 40, 0xB11), status=m.STS_MISS)
    case.wait_idle(20)
    for set_index in range(20):
        case.write(0, address(0, set_index, 0xB12), wstrb=strobe(0, 15), status=m.STS_MISS)
        case.wait_idle(20)
    case.channel(CHANNEL_WB_CREDITS, 1)
    case.quiesce()
    case.read(0, victim, status=m.STS_MISS)
    case.quiesce()

    # Race 24 full writes against an accepted or refused SET_GROUP_0 change
    for k in range(24):
        case.item("item 1, writes racing SET_GROUP_0, k = %d" % k)
        restart()
        lines = [address(0, s, 0x100 + 2 * k) for s in range(16)]
        lines += [address(0, s, 0x101 + 2 * k) for s in range(8)]
        case.axi_write(m.reg_set_group(0), 0x03 | ((1 + k % 3) << 4), nowait=True, resp=RESP_EITHER)
        case.axi_offered()
        case.wait(k)
        for pa in lines:
            case.write(0, pa)
        case.wait_axi()
        for pa in lines:
            case.read(0, pa)
        case.quiesce()
        case.axi_read(m.reg_lines(0), value=len(lines))

    # Remove way 0, which holds line X, from HIT_MASK_0
    case.item("item 2, HIT_MASK_0 removes a way that holds a line")
    restart()
    case.axi_write(m.reg_fill_mask(0), 0x0003)
    case.axi_write(m.reg_hit_mask(0), 0x0003)
    case.masks(0)
    line = address(0, 9, 0x200)
    case.write(0, line, way=0)
    case.quiesce()
    case.axi_read(m.reg_lines(0), value=1)
    case.axi_write(m.reg_fill_mask(0), 0x0002)
    case.masks(0)

    # The model stops counting lines once the fill mask changes, so give the refusal here
    case.axi_write(m.reg_hit_mask(0), 0x0002, resp=m.RESP_SLVERR)
    case.axi_read(m.reg_hit_mask(0), value=0x0003)
    case.read(0, line, status=m.STS_HIT, way=0)
    case.quiesce()

    # Remove way 2, which never held a line, while way 0 holds one
    case.item("item 2, HIT_MASK_0 removes an empty way")
    restart()
    case.axi_write(m.reg_fill_mask(0), 0x0003)
    case.axi_write(m.reg_hit_mask(0), 0x0007)
    case.masks(0)
    line = address(0, 10, 0x200)
    case.write(0, line, way=0)
    case.quiesce()
    case.axi_read(m.reg_lines(0), value=1)
    assert case.axi_write(m.reg_hit_mask(0), 0x0003) == m.RESP_SLVERR
    case.axi_read(m.reg_hit_mask(0), value=0x0007)
    case.read(0, line, status=m.STS_HIT, way=0)
    case.quiesce()

    # Flip two bits of instance 0's way entry, then let instance 1 find the error
    # The last pair lands in way 3, after clean lines in ways 0 to 2
    for first, second, way in ((4, 5, 0), (2, 3, 0), (5, 6, 0), (4, 20, 0), (4, 5, 3)):
        case.item("item 3, tag error in entry bits %d and %d of way %d" % (first, second, way))
        restart()
        case.setup({0: 0x00FF, 1: 0xFF00})
        for k in range(way):
            case.read(0, address(0, 5, 0x310 + k), status=m.STS_MISS, way=k)
            case.wait_idle(4)
        line = address(0, 5, 0x300)
        case.read(0, line, status=m.STS_MISS, way=way)
        case.quiesce()
        case.axi_read(m.reg_lines(0), value=way + 1)
        case.axi_write(m.REG_INJECT, INJECT_TAG | INJECT_TWO | (first << 8) | (second << 16))
        case.write(0, line | 64, status=m.STS_HIT, way=way)
        model.inject_used(INJECT_TAG)
        case.wait_idle(30)
        case.read(1, address(1, 5, 0x301), status=m.STS_MISS)
        case.quiesce()
        case.axi_read(m.REG_TAG_UE, value=1)
        model.lose_data(0, m.line_of(line), 0)
        model.lose_data(0, m.line_of(line), 1)
        case.axi_read(m.reg_lines(0), value=way)
        for inst in range(1, m.INSTANCES):
            case.axi_read(m.reg_lines(inst))
        case.take_ways(0, 0x00FF)
        case.axi_read(m.reg_lines(0), value=0)
        case.axi_write(m.reg_set_group(0), 0x13)
        case.axi_read(m.reg_set_group(0))

    # Count corrected reads past 0xFFFF
    case.item("item 4, DATA_CE_COUNT past 0xFFFF")
    restart()
    line = address(0, 12, 0x400)
    case.axi_write(m.REG_INJECT, INJECT_DATA | (9 << 8))
    case.read(0, line, status=m.STS_MISS)
    model.inject_used(INJECT_DATA)
    case.quiesce()
    case.axi_read(m.REG_DATA_CE, compare=COMPARE_GE, value=1)
    case.axi_write(m.REG_DATA_CE, 0)
    case.read_repeated(65636, 0, line)
    case.quiesce()
    case.axi_read(m.REG_DATA_CE, value=65636)

    case.item("item 5, read of REPART")
    restart()
    case.axi_read(m.REG_REPART)

    # Write the arm bits only while the slice is idle and clear them at once, because any tag row write or fill
    # would take the flip
    case.item("item 6, INJECT bits that it does not list")
    case.axi_write(m.REG_INJECT, 0x000000F8)
    case.axi_read(m.REG_INJECT, value=0)
    case.axi_write(m.REG_INJECT, 0xFFFFFFFC)
    case.axi_read(m.REG_INJECT, value=0x01FFFF04)
    case.axi_write(m.REG_INJECT, 0x00000003)
    case.axi_read(m.REG_INJECT, value=0x00000003)
    case.axi_write(m.REG_INJECT, 0)
    case.axi_read(m.REG_INJECT, value=0)
    return case


BUILDERS = {
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
    "workload": case_workload,
    "reset": case_reset,
    "stress": case_stress,
    "errors": case_errors,
    "repart": case_repart,
    "isolation": case_isolation,
    "review": case_review,
    "tagwrite": case_tagwrite,
    "review3": case_review3,
    "faults": case_faults,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=sorted(BUILDERS))
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    for name in args.names:
        case = BUILDERS[name]()
        path, count = case.save(args.out)
        print("wrote %s: %d words, %d requests" % (os.path.relpath(path), count, case.requests))


if __name__ == "__main__":
    main()
