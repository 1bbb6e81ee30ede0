#!/usr/bin/env python3
"""Reference model of Matelica-MRE and generator of the testbench cases."""

import argparse
import copy
import os
import random
import sys

# ADDRESS MAP
ID_VALUE = 0x4D524531
ADDR_ID = 0x00000
ADDR_CONTROL = 0x00004
ADDR_HUB_STATUS = 0x00008
ADDR_LOOKUP_STATUS = 0x01000
ADDR_DRAIN = 0x01004
ADDR_DESCRIPTORS = 0x01010
ADDR_HITS = 0x01014
ADDR_MISSES = 0x01018
ADDR_PARITY_ERRORS = 0x0101C
HASH_BASE = 0x10000
SLICE_BASE = 0x20000
REWRITE_OFFSET = 0x800
BSA_LOW_OFFSET = 0xC00
BSA_HIGH_OFFSET = 0xC04
COPIES_OFFSET = 0xC10
BITMAP_PE_OFFSET = 0xC14
REWRITE_PE_OFFSET = 0xC18

WAYS = 8
BUCKETS = 256
GROUPS = 1024
SLICES = 4
PORTS = 16
MASK32 = 0xFFFFFFFF


def hash_addr(way, bucket, high):
    return HASH_BASE | (way << 11) | (bucket << 3) | (high << 2)


def slice_base(n):
    return SLICE_BASE + 0x1000 * n


def bitmap_addr(n, group):
    return slice_base(n) + 4 * (group >> 1)


def rewrite_addr(n, port, ect):
    return slice_base(n) + REWRITE_OFFSET + 4 * ((port << 4) | ect)


def parity(value):
    return bin(value).count("1") & 1


# Degree-8 irreducible polynomials, one per way, x^8 implied.
HASH_POLYNOMIALS = [0x11D, 0x12B, 0x15F, 0x163, 0x165, 0x169, 0x171, 0x187]


def bucket_of(key, way):
    """The key as a polynomial over GF(2), modulo the way's polynomial."""
    poly = HASH_POLYNOMIALS[way]
    remainder = key
    while remainder.bit_length() > 8:
        remainder ^= poly << (remainder.bit_length() - 9)
    return remainder


def make_descriptor(isid, nickname, ect, handle):
    return (handle << 48) | (ect << 44) | (nickname << 24) | isid


def descriptor_fields(desc):
    return desc & 0xFFFFFF, (desc >> 24) & 0xFFFFF, (desc >> 44) & 0xF, (desc >> 48) & ((1 << 48) - 1)


def group_address(nickname, isid):
    return (((nickname >> 16) & 0xF) << 44) | (0x3 << 40) | ((nickname & 0xFFFF) << 24) | isid


def build_header(desc, bsa, rewrite):
    isid, nickname, _, _ = descriptor_fields(desc)
    vid = rewrite & 0xFFF
    pcp = (rewrite >> 12) & 0x7
    dei = (rewrite >> 15) & 0x1
    tagged = (rewrite >> 16) & 0x1
    flags = (pcp << 5) | (dei << 4)
    head = (group_address(nickname, isid) << 128) | (bsa << 80)
    if tagged:
        tci = (pcp << 13) | (dei << 12) | vid
        head |= (0x88A8 << 64) | (tci << 48) | (0x88E7 << 32) | (flags << 24) | isid
    else:
        head |= (0x88E7 << 64) | (flags << 56) | (isid << 32)
    return head, tagged


class Model:
    """Architectural state seen at the ports and registers."""

    def __init__(self):
        self.core_reset()
        self.parity_invert = 0
        self.staging = 0

    def core_reset(self):
        self.hash = [[0] * BUCKETS for _ in range(WAYS)]
        self.bitmap = [[0] * GROUPS for _ in range(SLICES)]      # 17 bits: parity in [16]
        self.rewrite = [[0] * 256 for _ in range(SLICES)]
        self.bsa = [0] * SLICES
        self.sticky_parity = 0
        self.drain_done = 0
        self.counters = {}
        for name in self.counter_names():
            self.counters[name] = [0, 0]

    def fab_reset(self):
        self.parity_invert = 0
        self.staging = 0

    @staticmethod
    def counter_names():
        names = ["descriptors", "hits", "misses", "parity_errors"]
        for n in range(SLICES):
            names += [f"copies{n}", f"bitmap_pe{n}", f"rewrite_pe{n}"]
        return names

    @staticmethod
    def counter_address(name):
        fixed = {"descriptors": ADDR_DESCRIPTORS, "hits": ADDR_HITS, "misses": ADDR_MISSES,
                 "parity_errors": ADDR_PARITY_ERRORS}
        if name in fixed:
            return fixed[name]
        n = int(name[-1])
        offset = {"copies": COPIES_OFFSET, "bitmap_pe": BITMAP_PE_OFFSET, "rewrite_pe": REWRITE_PE_OFFSET}
        return slice_base(n) + offset[name[:-1]]

    # LOOKUP AND REPLICATION
    def lookup(self, key):
        words = [self.hash[w][bucket_of(key, w)] for w in range(WAYS)]
        if any(parity(word & ((1 << 60) - 1)) for word in words):
            return "parity", None
        for word in words:
            if (word >> 58) & 1 and (word & ((1 << 48) - 1)) == key:
                return "hit", (word >> 48) & 0x3FF
        return "miss", None

    def slice_copies(self, n, desc, group):
        """Copies of one job on bus n, and the slice counter increments."""
        _, _, ect, _ = descriptor_fields(desc)
        stored = self.bitmap[n][group]
        if parity(stored):
            return [], {f"bitmap_pe{n}": 1}
        copies = []
        errors = 0
        ports = [p for p in range(PORTS) if (stored >> p) & 1]
        for i, port in enumerate(ports):
            word = self.rewrite[n][(port << 4) | ect]
            error = parity(word)
            errors += error
            header, tagged = build_header(desc, self.bsa[n], word)
            copies.append((port, header, tagged, int(i == len(ports) - 1), error))
        return copies, {f"copies{n}": len(copies), f"rewrite_pe{n}": errors}

    def process(self, desc):
        """Outcome of one descriptor: kind, group, copies per bus, counter increments."""
        key = desc & ((1 << 48) - 1)
        outcome, group = self.lookup(key)
        delta = {"descriptors": 1}
        buses = [[] for _ in range(SLICES)]
        if outcome == "parity":
            delta["parity_errors"] = 1
        elif outcome == "miss":
            delta["misses"] = 1
        else:
            delta["hits"] = 1
            for n in range(SLICES):
                buses[n], slice_delta = self.slice_copies(n, desc, group)
                delta.update(slice_delta)
        return outcome, group, buses, delta

    # AHB REGISTER FILE
    def decode(self, addr):
        addr &= 0x3FFFF
        if addr in (ADDR_ID, ADDR_CONTROL, ADDR_HUB_STATUS, ADDR_LOOKUP_STATUS, ADDR_DRAIN,
                    ADDR_DESCRIPTORS, ADDR_HITS, ADDR_MISSES, ADDR_PARITY_ERRORS):
            return ("reg", addr)
        if HASH_BASE <= addr < HASH_BASE + 0x4000:
            return ("hash", (addr >> 11) & 7, (addr >> 3) & 0xFF, (addr >> 2) & 1)
        if SLICE_BASE <= addr < SLICE_BASE + 0x4000:
            n = (addr >> 12) & 3
            offset = addr & 0xFFF
            if offset < 0x800:
                return ("bitmap", n, offset >> 2)
            if offset < 0xC00:
                return ("rewrite", n, (offset >> 2) & 0xFF)
            if offset in (BSA_LOW_OFFSET, BSA_HIGH_OFFSET, COPIES_OFFSET, BITMAP_PE_OFFSET, REWRITE_PE_OFFSET):
                return ("slicereg", n, offset)
        return None

    def write(self, addr, data):
        target = self.decode(addr)
        assert target is not None
        kind = target[0]
        if kind == "reg":
            if target[1] == ADDR_CONTROL:
                self.parity_invert = data & 1
            elif target[1] == ADDR_LOOKUP_STATUS and data & 2:
                self.sticky_parity = 0
            elif target[1] == ADDR_DRAIN:
                self.drain_done = None
        elif kind == "hash":
            _, way, bucket, high = target
            if not high:
                self.staging = data
            else:
                entry = ((data << 32) | self.staging) & ((1 << 59) - 1)
                entry |= (parity(entry & ((1 << 59) - 1)) ^ self.parity_invert) << 59
                self.hash[way][bucket] = entry
        elif kind == "bitmap":
            _, n, word = target
            for half in range(2):
                bits = (data >> (16 * half)) & 0xFFFF
                self.bitmap[n][2 * word + half] = bits | ((parity(bits) ^ self.parity_invert) << 16)
        elif kind == "rewrite":
            _, n, entry = target
            low = data & 0x1FFFF
            self.rewrite[n][entry] = low | ((parity(low) ^ self.parity_invert) << 31)
        elif kind == "slicereg":
            _, n, offset = target
            if offset == BSA_LOW_OFFSET:
                self.bsa[n] = (self.bsa[n] & ~MASK32) | data
            elif offset == BSA_HIGH_OFFSET:
                self.bsa[n] = (self.bsa[n] & MASK32) | ((data & 0xFFFF) << 32)

    def read(self, addr):
        """Expected read data and mask, or a counter range."""
        target = self.decode(addr)
        assert target is not None
        kind = target[0]
        if kind == "reg":
            reg = target[1]
            if reg == ADDR_ID:
                return ID_VALUE, MASK32
            if reg == ADDR_CONTROL:
                return self.parity_invert, MASK32
            if reg == ADDR_HUB_STATUS:
                return 1, MASK32
            # Unnamed bits read as zero, and drain_done is left open while a drain may still run.
            drain = 0 if self.drain_done is None else self.drain_done
            drain_open = 1 if self.drain_done is None else 0
            if reg == ADDR_LOOKUP_STATUS:
                return (self.sticky_parity << 1) | (drain << 2), MASK32 ^ (drain_open << 2)
            if reg == ADDR_DRAIN:
                return drain, MASK32 ^ drain_open
            name = {ADDR_DESCRIPTORS: "descriptors", ADDR_HITS: "hits", ADDR_MISSES: "misses",
                    ADDR_PARITY_ERRORS: "parity_errors"}[reg]
            return ("range",) + tuple(self.counters[name])
        if kind == "hash":
            _, way, bucket, high = target
            return (self.hash[way][bucket] >> (32 * high)) & MASK32, MASK32
        if kind == "bitmap":
            _, n, word = target
            return (self.bitmap[n][2 * word] & 0xFFFF) | ((self.bitmap[n][2 * word + 1] & 0xFFFF) << 16), MASK32
        if kind == "rewrite":
            _, n, entry = target
            return self.rewrite[n][entry], MASK32
        _, n, offset = target
        if offset == BSA_LOW_OFFSET:
            return self.bsa[n] & MASK32, MASK32
        if offset == BSA_HIGH_OFFSET:
            return self.bsa[n] >> 32, MASK32
        name = {COPIES_OFFSET: "copies", BITMAP_PE_OFFSET: "bitmap_pe", REWRITE_PE_OFFSET: "rewrite_pe"}[offset]
        return ("range",) + tuple(self.counters[f"{name}{n}"])


# CASE FILES
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_READ_RANGE = 3
OP_DESC = 4
OP_DESC_WAIT = 5
OP_IDLE_WAIT = 6
OP_READY = 7
OP_CYCLES = 8
OP_CORE_RESET = 9
OP_CORE_RELEASE = 10
OP_FAB_RESET = 11
OP_POLL = 12
OP_AHB_SYNC = 13
OP_RATE = 14
OP_LATENCY = 15
OP_FAB_CYCLES = 16
OP_CLEAR_WAIT = 17
OP_BLOCK_WAIT = 18
OP_CORE_PULSE = 19
OP_FAB_STOP = 20

F_ERROR = 1 << 0          # transfer must end with ERROR
F_MARK = 1 << 1           # the table update that the either-outcome descriptors refer to
F_UNBOUND = 1 << 2        # may wait for a reset or the table clear
F_PIPELINED = 1 << 3      # do not wait for the result
F_EITHER = 1 << 4         # ERROR, or OKAY with the expected data
F_CUT = 1 << 5            # cut by a fabric reset, no result
F_SIZE = 1 << 6           # hsize in bits [10:8]
F_HOLD_LOW = 1 << 11      # core reset stays low until OP_CORE_RELEASE
F_BUS_COUNT = 1 << 12     # also equal to the bench's own count of copies on the slice's bus
F_SAME_COUNT = 1 << 13    # as many descriptors taken before the stop as at the first such wait
F_AFTER_RISE = 1 << 14    # OP_CORE_PULSE places its first transfer after the rise, not the fall
F_UP_RULE = 1 << 15       # HUB_STATUS read judged by its fab_clk edge after a restart and after core_clk edge 24

READY_ON = 0
READY_STALL = 1
READY_RANDOM = 2
READY_BURSTS = 3

GAP_RANDOM = 0xFFFFFFFF

CLASS_FIXED = 0
CLASS_HASH = 1
CLASS_SLICE = 2


class Case:
    """One bench run: operations, descriptors and expected copies."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Model()
        self.ops = []
        self.descs = []
        self.copies = []
        self.handles = set()

    def op(self, code, flags=0, n=0, a=0, b=0, c=0):
        self.ops.append((code << 120) | (flags << 104) | (n << 96) | ((a & MASK32) << 64)
                        | ((b & MASK32) << 32) | (c & MASK32))

    # AHB
    def write(self, addr, data, wait=False, error=False, mark=False, unbound=False, size=2, apply=True):
        flags = (0 if wait else F_PIPELINED) | (F_ERROR if error else 0) | (F_MARK if mark else 0)
        flags |= (F_UNBOUND if unbound else 0)
        if size != 2:
            flags |= F_SIZE | (size << 8)
        self.op(OP_WRITE, flags, a=addr, b=data)
        if apply and not error:
            self.model.write(addr, data)

    def read(self, addr, error=False, unbound=False, either=False, mask=None, size=2, wait=True, cut=False,
             bus_count=False):
        flags = (F_ERROR if error else 0) | (F_UNBOUND if unbound else 0) | (F_EITHER if either else 0)
        flags |= 0 if wait and not cut else F_PIPELINED
        flags |= (F_CUT if cut else 0) | (F_BUS_COUNT if bus_count else 0)
        if size != 2:
            flags |= F_SIZE | (size << 8)
        if error:
            self.op(OP_READ, flags, a=addr, b=0, c=0)
            return
        expect = self.model.read(addr)
        if expect[0] == "range":
            low, high = expect[1], expect[2]
            if low == high:
                self.op(OP_READ, flags, a=addr, b=low & MASK32, c=MASK32)
            else:
                self.op(OP_READ_RANGE, flags, a=addr, b=low & MASK32, c=high & MASK32)
            return
        value, full = expect
        if mask is not None:
            full &= mask
        self.op(OP_READ, flags, a=addr, b=value & full, c=full)

    def poll(self, addr, value, mask):
        self.op(OP_POLL, a=addr, b=value, c=mask)

    def snapshot(self):
        return {name: value[0] for name, value in self.model.counters.items()}

    def read_live(self, addr, since, cut=False):
        """Counter read during traffic: any count between the snapshot and the end of the traffic."""
        name = [n for n in Model.counter_names() if Model.counter_address(n) == addr][0]
        self.op(OP_READ_RANGE, F_PIPELINED | (F_CUT if cut else 0), a=addr, b=since[name] & MASK32, c=self.model.counters[name][1] & MASK32)

    def sync(self):
        self.op(OP_AHB_SYNC)

    def write_hash(self, way, bucket, entry, **kw):
        self.write(hash_addr(way, bucket, 0), entry & MASK32, **kw)
        self.write(hash_addr(way, bucket, 1), entry >> 32, **kw)

    def read_counters(self):
        for name in Model.counter_names():
            self.read(Model.counter_address(name), wait=False)
        self.sync()

    def clear_wait(self):
        self.op(OP_CLEAR_WAIT)

    # TRAFFIC
    def add_descriptors(self, descs, cls=CLASS_FIXED, alternative=None):
        """Record descriptors and their copies; alternative is the model after a pending update."""
        first = len(self.descs)
        for desc in descs:
            handle = descriptor_fields(desc)[3]
            assert handle not in self.handles
            self.handles.add(handle)
            outcome = [self.model.process(desc)]
            if alternative is not None:
                outcome.append(alternative.process(desc))
            entry = {"desc": desc, "class": cls, "alt": []}
            for _, _, buses, _ in outcome:
                slots = []
                for bus in buses:
                    slots.append((len(self.copies), len(bus)))
                    self.copies.extend(bus)
                entry["alt"].append(slots)
            if len(outcome) == 1:
                entry["alt"].append(entry["alt"][0])
            for name in Model.counter_names():
                values = [o[3].get(name, 0) for o in outcome]
                self.model.counters[name][0] += min(values)
                self.model.counters[name][1] += max(values)
            if any(o[0] == "parity" for o in outcome):
                self.model.sticky_parity = 1
            self.descs.append(entry)
        return first

    def send(self, descs, gap=0, cls=CLASS_FIXED, alternative=None):
        first = self.add_descriptors(descs, cls, alternative)
        self.op(OP_DESC, a=first, b=len(descs), c=gap)
        return first

    def handle(self):
        while True:
            value = self.rng.getrandbits(48)
            if value not in self.handles and value:
                return value

    def ready(self, buses, mode, param=0):
        self.op(OP_READY, n=buses, a=mode, b=param)

    def cycles(self, count):
        self.op(OP_CYCLES, a=count)

    def idle_wait(self):
        self.op(OP_DESC_WAIT)
        self.op(OP_IDLE_WAIT)

    def end(self):
        self.op(OP_END)

    def files(self, folder, command):
        note = f"// generated by {command}; edit the generator, not this file"
        with open(os.path.join(folder, f"{self.name}.ops.hex"), "w") as out:
            out.write(note + "\n")
            for word in self.ops:
                out.write(f"{word:032x}\n")
        with open(os.path.join(folder, f"{self.name}.desc.hex"), "w") as out:
            out.write(note + "\n")
            for entry in self.descs:
                word = entry["desc"] | (entry["class"] << 96)
                for alt in range(2):
                    for n in range(SLICES):
                        start, count = entry["alt"][alt][n]
                        word |= (start | (count << 20)) << (104 + 32 * (alt * SLICES + n))
                out.write(f"{word:096x}\n")
            if not self.descs:
                out.write(f"{0:096x}\n")
        with open(os.path.join(folder, f"{self.name}.copy.hex"), "w") as out:
            out.write(note + "\n")
            for port, header, tagged, last, error in self.copies:
                word = header | (port << 176) | (tagged << 180) | (last << 181) | (error << 182)
                out.write(f"{word:048x}\n")
            if not self.copies:
                out.write(f"{0:048x}\n")


# TABLE CONTENT
class Group:
    def __init__(self, index, isid, nickname, ect, bitmaps):
        self.index = index
        self.isid = isid
        self.nickname = nickname
        self.ect = ect
        self.bitmaps = bitmaps

    @property
    def key(self):
        return (self.ect << 44) | (self.nickname << 24) | self.isid

    def entry(self, valid=1, index=None):
        index = self.index if index is None else index
        return self.key | (index << 48) | (valid << 58)


def place(case, key, used, ways=None):
    """Pick a free bucket for key, lowest free way first unless ways is given."""
    for way in (ways if ways is not None else range(WAYS)):
        bucket = bucket_of(key, way)
        if (way, bucket) not in used:
            used.add((way, bucket))
            return way, bucket
    raise RuntimeError("no free bucket")


def key_in_way(case, tables, way, ect=None):
    """A new key whose bucket in way is still free."""
    while True:
        isid, nickname, e = new_key(case, tables.keys, ect)
        key = (e << 44) | (nickname << 24) | isid
        if (way, bucket_of(key, way)) not in tables.used:
            return isid, nickname, e


def key_in_bucket(case, tables, way, bucket):
    """A new key that reads the given bucket of way."""
    while True:
        isid, nickname, ect = new_key(case, tables.keys)
        key = (ect << 44) | (nickname << 24) | isid
        if bucket_of(key, way) == bucket:
            return make_descriptor(isid, nickname, ect, case.handle())


def new_key(case, seen, ect=None):
    while True:
        isid = case.rng.getrandbits(24)
        nickname = case.rng.getrandbits(20)
        e = case.rng.getrandbits(4) if ect is None else ect
        key = (e << 44) | (nickname << 24) | isid
        if key not in seen:
            seen.add(key)
            return isid, nickname, e


class Tables:
    """Groups and placement kept by a case while it loads the engine."""

    def __init__(self, case):
        self.case = case
        self.groups = []
        self.used = set()
        self.keys = set()
        self.placed = {}

    def group(self, index, bitmaps, ect=None, ways=None, load=True):
        isid, nickname, e = new_key(self.case, self.keys, ect)
        group = Group(index, isid, nickname, e, list(bitmaps))
        self.groups.append(group)
        if load:
            self.load_group(group, ways)
        return group

    def load_group(self, group, ways=None):
        way, bucket = place(self.case, group.key, self.used, ways)
        self.placed[group.key] = (way, bucket)
        self.case.write_hash(way, bucket, group.entry() | (self.case.rng.getrandbits(1) << 59))
        self.load_bitmaps(group)

    def load_bitmaps(self, group):
        model = self.case.model
        for n in range(SLICES):
            bits = group.bitmaps[n]
            partner = model.bitmap[n][group.index ^ 1] & 0xFFFF
            word = (partner << 16 | bits) if group.index & 1 == 0 else (bits << 16 | partner)
            self.case.write(bitmap_addr(n, group.index), word)

    def descriptor(self, group, handle=None):
        handle = self.case.handle() if handle is None else handle
        return make_descriptor(group.isid, group.nickname, group.ect, handle)

    def stranger(self):
        isid, nickname, ect = new_key(self.case, self.keys)
        return make_descriptor(isid, nickname, ect, self.case.handle())


def random_rewrite(case, tagged=None):
    tag = case.rng.getrandbits(1) if tagged is None else tagged
    return (case.rng.getrandbits(16) | (tag << 16) | (case.rng.getrandbits(1) << 31))


def load_rewrites(case, ects, slices=range(SLICES), ports=range(PORTS)):
    for n in slices:
        for port in ports:
            for ect in ects:
                case.write(rewrite_addr(n, port, ect), random_rewrite(case))


def load_bsa(case):
    for n in range(SLICES):
        case.write(slice_base(n) + BSA_LOW_OFFSET, case.rng.getrandbits(32))
        case.write(slice_base(n) + BSA_HIGH_OFFSET, case.rng.getrandbits(16) | 0x0200)


def single_member(case):
    return [1 << case.rng.randrange(PORTS) for _ in range(SLICES)]


def random_bitmaps(case, density=None):
    result = []
    for _ in range(SLICES):
        p = case.rng.choice([0.0, 0.1, 0.3, 0.6, 1.0]) if density is None else density
        result.append(sum(1 << i for i in range(PORTS) if case.rng.random() < p))
    return result


def start(case):
    case.clear_wait()


def finish(case):
    case.idle_wait()
    case.read_counters()
    case.end()


def address_lines(bits):
    """Word 0, every single-bit address, their complements and all ones."""
    top = (1 << bits) - 1
    single = [1 << i for i in range(bits)]
    return [0] + single + [top ^ s for s in single] + [top]


def distinct_values(case, count, width, stored):
    """Random words that differ in the bits that the table keeps."""
    values = []
    seen = set()
    while len(values) < count:
        value = case.rng.getrandbits(width)
        if value & stored not in seen:
            seen.add(value & stored)
            values.append(value)
    return values


def check_address_lines(case, tables):
    """Distinct words at every address line of every bank, written first and then read back."""
    lines = address_lines(8)
    entries = distinct_values(case, WAYS * len(lines), 60, (1 << 59) - 1)
    for way in range(WAYS):
        for bucket, entry in zip(lines, entries[way * len(lines):]):
            case.write_hash(way, bucket, entry)
            tables.used.add((way, bucket))
    for way in range(WAYS):
        for bucket in lines:
            case.read(hash_addr(way, bucket, 0), wait=False)
            case.read(hash_addr(way, bucket, 1), wait=False)
    for n in range(SLICES):
        banks = [[slice_base(n) + 4 * (256 * bank + line) for line in lines] for bank in range(2)]
        for addrs in banks:
            for addr, value in zip(addrs, distinct_values(case, len(addrs), 32, MASK32)):
                case.write(addr, value)
            for addr in addrs:
                case.read(addr, wait=False)
        addrs = [slice_base(n) + REWRITE_OFFSET + 4 * line for line in lines]
        for addr, value in zip(addrs, distinct_values(case, len(addrs), 32, 0x1FFFF)):
            case.write(addr, value)
        for addr in addrs:
            case.read(addr, wait=False)
    case.sync()


def check_hash_ways(case, tables, first_index):
    """Walking-one and walking-zero keys placed in one way at a time, each with its own group."""
    assert first_index % 2 == 0
    ones = (1 << 48) - 1
    keys = [1 << i for i in range(48)] + [ones ^ (1 << i) for i in range(48)]
    groups = []
    patterns = set()
    for j, key in enumerate(keys):
        bitmaps = single_member(case)
        while tuple(bitmaps) in patterns:
            bitmaps = single_member(case)
        patterns.add(tuple(bitmaps))
        tables.keys.add(key)
        groups.append(Group(first_index + j, key & 0xFFFFFF, (key >> 24) & 0xFFFFF, key >> 44, bitmaps))
    for n in range(SLICES):
        for even, odd in zip(groups[0::2], groups[1::2]):
            case.write(bitmap_addr(n, even.index), (odd.bitmaps[n] << 16) | even.bitmaps[n])
    case.sync()

    # the high word commits the staged low word, so a low word equal to the staged one is not written again
    staged = None
    for way in range(WAYS):
        pending = groups
        written = set()
        while pending:
            batch = []
            later = []
            buckets = set()
            for group in pending:
                bucket = bucket_of(group.key, way)
                if bucket in buckets:
                    later.append(group)
                else:
                    buckets.add(bucket)
                    batch.append(group)
            batch.sort(key=lambda g: g.key & MASK32)
            for group in batch:
                bucket = bucket_of(group.key, way)
                entry = group.entry()
                if staged != entry & MASK32:
                    staged = entry & MASK32
                    case.write(hash_addr(way, bucket, 0), staged)
                case.write(hash_addr(way, bucket, 1), entry >> 32)
                written.add(bucket)
            case.sync()
            case.send([tables.descriptor(g) for g in batch])
            case.idle_wait()
            pending = later
        for bucket in sorted(written):
            case.write(hash_addr(way, bucket, 1), 0)
    case.sync()
    return groups


# RUNS
def case_workload():
    case = Case("workload", 11)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    ects = [0, 5, 9]
    load_rewrites(case, ects)
    full = [tables.group(10 + i, [0xFFFF] * 4, ect=ects[i % 3]) for i in range(4)]
    single = [tables.group(100 + i, single_member(case), ect=ects[i % 3]) for i in range(8)]
    case.sync()

    first = case.add_descriptors([tables.descriptor(full[0])])
    case.op(OP_LATENCY, a=first)
    case.op(OP_IDLE_WAIT)

    descs = [tables.descriptor(full[i % 4]) for i in range(48)]
    first = case.add_descriptors(descs)
    case.op(OP_RATE, n=0, a=first, b=len(descs))

    descs = [tables.descriptor(single[case.rng.randrange(8)]) for _ in range(160)]
    first = case.add_descriptors(descs)
    case.op(OP_RATE, n=1, a=first, b=len(descs))

    # walks ending on ports 1 to 15
    ends = []
    for k in range(4):
        lasts = [1 + (4 * k + n) % 15 for n in range(SLICES)]
        bitmaps = [(1 << p) | case.rng.randrange(1, 1 << p) for p in lasts]
        ends.append(tables.group(20 + k, bitmaps, ect=ects[k % 3]))
    case.sync()
    case.send([tables.descriptor(ends[i % 4]) for i in range(8)])
    finish(case)
    return case


def case_random(seed):
    case = Case(f"random_{seed}", 1000 + seed)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    ects = sorted(case.rng.sample(range(16), 4))
    load_rewrites(case, ects, ports=case.rng.sample(range(PORTS), 10))
    indices = case.rng.sample(range(GROUPS), 24)
    groups = [tables.group(i, random_bitmaps(case), ect=case.rng.choice(ects)) for i in indices]
    case.sync()
    case.ready(0xF, READY_RANDOM, 160)
    pool = groups + [None]
    descs = []
    for _ in range(260):
        g = case.rng.choice(pool)
        descs.append(tables.stranger() if g is None else tables.descriptor(g))
    since = case.snapshot()
    case.send(descs[:130], gap=GAP_RANDOM)
    for _ in range(4):
        case.read_live(ADDR_DESCRIPTORS, since)
        case.read_live(slice_base(1) + COPIES_OFFSET, since)
    case.op(OP_DESC_WAIT)
    case.send(descs[130:], gap=0)
    case.ready(0xF, READY_BURSTS)
    finish(case)
    return case


def case_backpressure():
    case = Case("backpressure", 21)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [3], ports=range(0, PORTS, 3))
    groups = [tables.group(200 + i, random_bitmaps(case, 0.5), ect=3) for i in range(6)]
    groups.append(tables.group(220, [0xFFFF] * 4, ect=3))
    case.sync()
    for n in range(SLICES):
        case.ready(1 << n, READY_BURSTS if n % 2 == 0 else READY_RANDOM, 60)
        case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(40)], gap=GAP_RANDOM)
        case.op(OP_DESC_WAIT)
        case.ready(1 << n, READY_STALL)
        case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(45)])
        case.cycles(150)
        case.op(OP_BLOCK_WAIT, a=40)
        case.ready(1 << n, READY_ON)
        case.idle_wait()

    # The slices and their credits are alike, so the same stall on each bus in turn must stop the engine
    # after the same number of descriptors.
    even = tables.group(230, [0x0200] * SLICES, ect=3)
    case.sync()
    for n in range(SLICES):
        case.ready(1 << n, READY_STALL)
        case.send([tables.descriptor(even) for _ in range(45)])
        case.cycles(150)
        case.op(OP_BLOCK_WAIT, F_SAME_COUNT, a=40)
        case.ready(1 << n, READY_ON)
        case.idle_wait()
    finish(case)
    return case


def case_tables():
    case = Case("tables", 31)
    start(case)
    tables = Tables(case)
    rng = case.rng

    # idle right after the clear
    case.write(bitmap_addr(0, 2), 0x80010002, wait=True)
    case.read(bitmap_addr(0, 2))

    # address lines of every hash way, bitmap bank and rewrite table
    check_address_lines(case, tables)

    # every kind at idle
    case.read(ADDR_ID)
    case.read(0xFFFC0000 | ADDR_ID)
    case.write(ADDR_ID, 0x12345678, wait=True)
    case.read(ADDR_ID)
    case.read(ADDR_HUB_STATUS)
    case.write(ADDR_CONTROL, 1, wait=True)
    case.read(ADDR_CONTROL)
    case.write(ADDR_CONTROL, 0, wait=True)
    case.read(ADDR_CONTROL)
    for way in range(WAYS):
        bucket = rng.randrange(BUCKETS)
        entry = rng.getrandbits(48) | (rng.getrandbits(10) << 48) | (rng.getrandbits(1) << 59)
        case.write_hash(way, bucket, entry)
        case.read(hash_addr(way, bucket, 0), wait=False)
        case.read(hash_addr(way, bucket, 1), wait=False)
        tables.used.add((way, bucket))
    case.sync()
    for n in range(SLICES):
        for word in (0, 255, 256, 511):
            case.write(slice_base(n) + 4 * word, rng.getrandbits(32))
            case.read(slice_base(n) + 4 * word, wait=False)
        for entry in (0, 0x5A, 0xFF):
            case.write(slice_base(n) + REWRITE_OFFSET + 4 * entry, random_rewrite(case))
            case.read(slice_base(n) + REWRITE_OFFSET + 4 * entry, wait=False)
        case.write(slice_base(n) + BSA_LOW_OFFSET, rng.getrandbits(32))
        case.write(slice_base(n) + BSA_HIGH_OFFSET, rng.getrandbits(32))
        for offset in (BSA_LOW_OFFSET, BSA_HIGH_OFFSET, COPIES_OFFSET):
            case.read(slice_base(n) + offset, wait=False)
        case.write(slice_base(n) + COPIES_OFFSET, 0x55)
        case.read(slice_base(n) + COPIES_OFFSET, wait=False)
    case.write(ADDR_HITS, 7)
    case.read(ADDR_HITS, wait=False)
    case.sync()

    # errors: unmapped, size, alignment
    unmapped = [0x0000C, 0x00800, 0x01008, 0x0100C, 0x01020, 0x01FFC, 0x02000, 0x0F000, 0x14000,
                0x1FFFC, 0x20C08, 0x20C0C, 0x21C1C, 0x22D00, 0x23FFC, 0x24000, 0x3FFFC]
    for addr in unmapped:
        case.read(addr, error=True)
        case.write(addr, 0xFFFFFFFF, error=True, wait=True)
    for size in (0, 1, 3):
        case.read(ADDR_ID, error=True, size=size)
        case.write(bitmap_addr(1, 2), 0x1234, error=True, size=size, wait=True)
    for offset in (1, 2, 3):
        case.read(ADDR_ID + offset, error=True)
        case.write(bitmap_addr(1, 2) + offset, 0x1234, error=True, wait=True)
    case.read(bitmap_addr(1, 2))

    # traffic with single-copy groups at full rate and accesses meanwhile
    load_bsa(case)
    load_rewrites(case, [1, 2], ports=range(0, PORTS, 5))
    groups = [tables.group(300 + i, single_member(case), ect=1 + (i & 1)) for i in range(8)]
    case.sync()
    descs = [tables.descriptor(rng.choice(groups)) for _ in range(900)]
    since = case.snapshot()
    case.send(descs)
    case.cycles(40)
    spare_buckets = []
    for way in range(WAYS):
        bucket = rng.randrange(BUCKETS)
        while (way, bucket) in tables.used:
            bucket = rng.randrange(BUCKETS)
        tables.used.add((way, bucket))
        spare_buckets.append((way, bucket))
    for way, bucket in spare_buckets[:4]:
        entry = rng.getrandbits(48) | (rng.getrandbits(10) << 48)
        case.write_hash(way, bucket, entry)
        case.read(hash_addr(way, bucket, 0), wait=False)
        case.read(hash_addr(way, bucket, 1), wait=False)
    for n in range(SLICES):
        case.write(slice_base(n) + 4 * 400, rng.getrandbits(32))
        case.read(slice_base(n) + 4 * 400, wait=False)
        case.write(slice_base(n) + REWRITE_OFFSET + 4 * 0xE0, random_rewrite(case))
        case.read(slice_base(n) + REWRITE_OFFSET + 4 * 0xE0, wait=False)
        case.read(slice_base(n) + BSA_LOW_OFFSET, wait=False)
        case.read_live(slice_base(n) + COPIES_OFFSET, since)
    case.read(ADDR_LOOKUP_STATUS, wait=False)
    case.read_live(ADDR_HITS, since)
    case.read(ADDR_ID, wait=False)
    case.sync()
    finish(case)
    return case


def case_slice_stall():
    case = Case("slice_stall", 41)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [7], ports=range(PORTS))
    group = tables.group(40, [0xFFFF, 0x0001, 0x0100, 0x8000], ect=7)
    case.sync()
    case.ready(1 << 2, READY_STALL)
    since = case.snapshot()
    case.send([tables.descriptor(group) for _ in range(40)])
    case.cycles(300)
    case.op(OP_BLOCK_WAIT, a=40)
    case.read(ADDR_LOOKUP_STATUS)
    case.read_live(ADDR_DESCRIPTORS, since)
    case.read_live(slice_base(2) + COPIES_OFFSET, since)
    case.sync()
    case.write(bitmap_addr(2, 600), 0xA5A55A5A, wait=True)
    case.read(bitmap_addr(2, 600))
    case.write(rewrite_addr(2, 9, 3), 0x00012345, wait=True)
    case.read(rewrite_addr(2, 9, 3))
    case.write(slice_base(2) + BSA_HIGH_OFFSET, 0xBEEF, apply=False, wait=True)
    case.read(slice_base(2) + BSA_HIGH_OFFSET, mask=0)
    case.write(slice_base(2) + BSA_HIGH_OFFSET, case.model.bsa[2] >> 32, wait=True)
    case.read(slice_base(2) + BSA_HIGH_OFFSET)
    case.read(bitmap_addr(1, 40))
    case.read(ADDR_HUB_STATUS)
    case.read(ADDR_LOOKUP_STATUS)
    case.cycles(100)
    case.ready(1 << 2, READY_ON)
    case.idle_wait()

    # drain while no descriptor is taken: the write ends within the bound and the marker waits
    case.ready(1 << 2, READY_STALL)
    case.send([tables.descriptor(group) for _ in range(60)])
    case.op(OP_BLOCK_WAIT, a=40)
    case.write(ADDR_DRAIN, 0, wait=True)
    for _ in range(3):
        case.cycles(150)
        case.op(OP_READ, a=ADDR_LOOKUP_STATUS, b=0, c=0x4)
        case.op(OP_READ, a=ADDR_DRAIN, b=0, c=0x1)
    case.op(OP_BLOCK_WAIT, a=40)
    case.ready(1 << 2, READY_ON)
    case.poll(ADDR_LOOKUP_STATUS, 0x4, 0x4)
    case.model.drain_done = 1
    case.read(ADDR_DRAIN)
    finish(case)
    return case


def case_sparse():
    case = Case("sparse", 51)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [0, 15], ports=range(0, PORTS, 2))
    groups = [tables.group(500 + i, single_member(case), ect=(0, 15)[i & 1]) for i in range(4)]
    wide = tables.group(510, random_bitmaps(case, 0.4), ect=0)
    case.sync()
    case.send([tables.descriptor(groups[i % 4]) for i in range(40)], gap=40)
    case.op(OP_DESC_WAIT)
    case.send([tables.descriptor(wide)], gap=0)
    case.op(OP_DESC_WAIT)
    case.cycles(60)
    case.send([tables.descriptor(groups[i % 4]) for i in range(150)], gap=0)
    case.idle_wait()
    case.send([tables.descriptor(groups[i % 4]) for i in range(20)], gap=25)
    case.idle_wait()

    # more drains than credits, each waited for, then full rate again
    for _ in range(20):
        case.write(ADDR_DRAIN, 0, wait=True)
        case.poll(ADDR_LOOKUP_STATUS, 0x4, 0x4)
        case.model.drain_done = 1
    case.read(ADDR_DRAIN)
    descs = [tables.descriptor(groups[case.rng.randrange(4)]) for _ in range(120)]
    first = case.add_descriptors(descs)
    case.op(OP_RATE, n=2, a=first, b=len(descs))
    finish(case)
    return case


def case_fab_reset():
    case = Case("fab_reset", 61)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [2], ports=range(PORTS))
    group = tables.group(60, [0xFFFF, 0x00FF, 0xFF00, 0x8001], ect=2)
    case.write(bitmap_addr(1, 900), 0x13572468)
    case.sync()

    # fabric reset alone in mid-traffic, during a stalled slice read-back
    case.write(ADDR_CONTROL, 1, wait=True)
    case.ready(1 << 1, READY_STALL)
    since = case.snapshot()
    case.send([tables.descriptor(group) for _ in range(60)])
    case.cycles(120)
    case.op(OP_READ, F_PIPELINED | F_CUT, a=bitmap_addr(1, 900))
    case.op(OP_FAB_RESET, n=2, a=6, c=2)
    case.model.fab_reset()
    case.write(bitmap_addr(1, 902), 0x0F0F1E1E)
    case.read(bitmap_addr(1, 902))
    case.read(bitmap_addr(1, 900))
    case.read(ADDR_CONTROL)
    case.ready(1 << 1, READY_ON)
    case.read_live(ADDR_DESCRIPTORS, since)
    case.idle_wait()
    case.read_counters()

    # fabric reset at idle, reads in the first cycles after release
    case.op(OP_FAB_RESET, n=2, a=3, c=0)
    case.model.fab_reset()
    case.read(ADDR_ID, wait=False)
    case.read(bitmap_addr(1, 902), wait=False)
    case.sync()

    # short pulses at many points of a slice read and of a lookup register read, during traffic
    since = case.snapshot()
    case.send([tables.descriptor(group) for _ in range(300)])
    previous = bitmap_addr(1, 902)
    for k in range(40):
        offset = 1 + (k // 2) * 12 // 20
        width = 1 + k % 3
        delay = 150 + (k * 617) % 2200
        if k % 2 == 0:
            case.read(previous, cut=True)
        elif k % 6 == 1:
            case.read(ADDR_LOOKUP_STATUS, cut=True)
        elif k % 6 == 3:
            case.read_live(ADDR_DESCRIPTORS, since, cut=True)
        else:
            case.read_live(ADDR_HITS, since, cut=True)
        n = k % SLICES
        kind = k % 5
        case.op(OP_FAB_RESET, n=(2, 2, 4, 3, 2)[kind], a=width, b=delay, c=offset)
        case.model.fab_reset()
        if kind in (0, 4):
            previous = slice_base(n) + 4 * (460 + k)
            case.write(previous, case.rng.getrandbits(32))
            case.read(previous)
        elif kind == 1:
            previous = rewrite_addr(n, k % PORTS, 13)
            case.write(previous, random_rewrite(case))
            case.read(previous)
        else:
            way = k % WAYS
            bucket = case.rng.randrange(BUCKETS)
            while (way, bucket) in tables.used:
                bucket = case.rng.randrange(BUCKETS)
            tables.used.add((way, bucket))
            entry = case.rng.getrandbits(59)
            if kind == 2:
                case.write(hash_addr(way, bucket, 0), entry & MASK32)
            # kind 3 commits the staging register, which the fabric reset has cleared
            case.write(hash_addr(way, bucket, 1), entry >> 32)
            case.read(hash_addr(way, bucket, 0))
            case.read(hash_addr(way, bucket, 1))
    case.idle_wait()
    case.read_counters()

    # traffic still runs
    case.send([tables.descriptor(group) for _ in range(10)])
    finish(case)
    return case


def case_clear():
    case = Case("clear", 71)
    start(case)
    rng = case.rng
    case.read_counters()
    case.read(ADDR_LOOKUP_STATUS, mask=0x7)
    for n in range(SLICES):
        case.read(slice_base(n) + BSA_LOW_OFFSET, wait=False)
        case.read(slice_base(n) + BSA_HIGH_OFFSET, wait=False)
    samples = [(rng.randrange(WAYS), rng.randrange(BUCKETS), rng.randrange(2)) for _ in range(24)]
    for way, bucket, high in samples:
        case.read(hash_addr(way, bucket, high), wait=False)
    for n in range(SLICES):
        for word in rng.sample(range(512), 6):
            case.read(slice_base(n) + 4 * word, wait=False)
        for entry in rng.sample(range(256), 4):
            case.read(slice_base(n) + REWRITE_OFFSET + 4 * entry, wait=False)
    case.sync()

    tables = Tables(case)
    strangers = [tables.stranger() for _ in range(120)]
    case.send(strangers, gap=GAP_RANDOM)
    case.idle_wait()
    case.read_counters()

    # hash entries only: hits without copies, then bitmaps with cleared rewrites
    groups = [Group(i * 17 + 3, *new_key(case, tables.keys), [0] * 4) for i in range(40)]
    for group in groups:
        way, bucket = place(case, group.key, tables.used)
        case.write_hash(way, bucket, group.entry())
    case.sync()
    case.send([tables.descriptor(g) for g in groups])
    case.idle_wait()
    case.read_counters()
    for group in groups[:6]:
        group.bitmaps = random_bitmaps(case, 0.3)
        tables.load_bitmaps(group)
    case.sync()
    case.send([tables.descriptor(g) for g in groups[:6]])
    case.idle_wait()
    case.read_counters()

    # second core reset and clear, tables empty afterwards
    load_bsa(case)
    case.sync()
    case.send([tables.descriptor(g) for _ in range(3) for g in groups])
    case.cycles(60)
    case.op(OP_CORE_RESET, a=5000)
    case.model.core_reset()
    case.clear_wait()
    case.read_counters()
    case.read(ADDR_LOOKUP_STATUS, mask=0x7)
    for n in range(SLICES):
        case.read(slice_base(n) + BSA_LOW_OFFSET, wait=False)
        case.read(bitmap_addr(n, groups[0].index), wait=False)
    for key in [g.key for g in groups[:6]]:
        for way in range(WAYS):
            case.read(hash_addr(way, bucket_of(key, way), 0), wait=False)
    case.sync()
    case.send([tables.descriptor(g) for g in groups])
    finish(case)
    return case


def case_core_reset():
    case = Case("core_reset", 81)
    start(case)
    tables = Tables(case)

    def load():
        tables.used.clear()
        load_bsa(case)
        load_rewrites(case, [4], ports=range(0, PORTS, 4))
        made = [tables.group(70 + i, random_bitmaps(case, 0.3), ect=4) for i in range(5)]
        made.append(tables.group(90, [1, 2, 4, 8], ect=4))
        case.sync()
        return made

    groups = load()

    # reset in mid-traffic with back-pressure on one bus
    case.ready(1 << 3, READY_RANDOM, 100)
    case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(200)])
    case.cycles(70)
    case.op(OP_CORE_RESET, a=3000)
    case.model.core_reset()
    case.ready(0xF, READY_ON)
    case.read(ADDR_HUB_STATUS, mask=0, unbound=True)
    case.clear_wait()
    case.read_counters()
    groups = load()
    case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(40)])
    case.idle_wait()
    case.read_counters()

    # reset during a transfer, transfers while in reset, one in the first cycle after it
    case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(100)])
    case.cycles(30)
    case.op(OP_READ, F_PIPELINED | F_ERROR | F_UNBOUND, a=slice_base(2) + 4 * 35)
    case.op(OP_CORE_RESET, F_HOLD_LOW, a=0, c=1)
    case.model.core_reset()
    case.read(ADDR_ID)
    case.op(OP_READ, a=ADDR_HUB_STATUS, b=0, c=1)
    case.read(ADDR_LOOKUP_STATUS, error=True)
    case.write(bitmap_addr(0, 6), 0x1, error=True, wait=True)
    case.read(ADDR_HITS, error=True)
    case.op(OP_CORE_RELEASE, n=1)
    case.read(bitmap_addr(0, 6), either=True, unbound=True, wait=False)
    case.sync()
    case.poll(ADDR_HUB_STATUS, 1, 1)
    case.clear_wait()
    case.read(bitmap_addr(0, 6))
    case.read_counters()
    groups = load()
    case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(40)])
    case.idle_wait()

    # pulse shorter than one cycle in mid-traffic, after a lookup register read
    case.read(ADDR_LOOKUP_STATUS)
    case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(100)])
    case.cycles(50)
    case.op(OP_CORE_RESET, a=300)
    case.model.core_reset()
    case.clear_wait()
    case.read_counters()
    for group in groups[:2]:
        way, bucket = tables.placed[group.key]
        case.read(hash_addr(way, bucket, 0), wait=False)
    case.sync()
    case.send([tables.descriptor(g) for g in groups[:3]])
    case.idle_wait()
    case.read_counters()

    # short pulses against core-side writes and HUB_STATUS reads
    for i in range(120):
        short_pulse_write(case, i)
        if i % 3 == 2:
            short_pulse_status(case, i // 3)

    # fab_clk stopped around a core reset, then a write or HUB_STATUS reads at the first edges after the restart
    i = 0
    for d, delay in enumerate(STOP_DELAYS):
        for k in range(1, 7):
            for t, kind in enumerate(("bitmap", "hash")):
                # a hash write that waits for the clear would hold desc_ready low after it
                hash_allowed = k <= REFUSED_EDGES or not stop_waits_for_clear(delay, k)
                if kind == "hash" and not hash_allowed:
                    continue
                # both kinds at every edge for the first delay, one kind an edge for the others
                if d > 0 and hash_allowed and (k + t + d) % 2 == 1:
                    continue
                width = STOP_WIDTHS[(k + t) % 2] if d == 0 else STOP_WIDTHS[(k // 2 + d) % 2]
                fab_stop_write(case, kind, k, width, delay, i)
                i += 1
    for d, delay in enumerate(STATUS_DELAYS):
        for k in (range(1, 7) if delay != STOP_LONG else (1, 2)):
            fab_stop_status(case, k, STOP_WIDTHS[(d + k) % 2], delay)

    groups = load()
    case.send([tables.descriptor(case.rng.choice(groups)) for _ in range(40)])
    finish(case)
    return case


PULSE_KINDS = ["bitmap", "rewrite", "bsa", "hash", "drain"]


def short_pulse_write(case, i, count=120):
    """Core-side write with its address phase 0.05 to 4 ns after the fall of a pulse shorter than a core cycle."""
    rng = case.rng
    kind = PULSE_KINDS[i % len(PULSE_KINDS)]
    target = 50 + ((i * 37) % count) * 3950 // count
    phase = 30 + (i * 53) % 201
    width = (150, 400)[(i // len(PULSE_KINDS)) % 2]
    n = i % SLICES
    if kind == "bitmap":
        words = [bitmap_addr(n, rng.randrange(GROUPS))]
        data = rng.getrandbits(32) | 1
    elif kind == "rewrite":
        words = [rewrite_addr(n, rng.randrange(PORTS), rng.randrange(16))]
        data = random_rewrite(case) | 1
    elif kind == "bsa":
        words = [slice_base(n) + BSA_LOW_OFFSET]
        data = rng.getrandbits(32) | 1
    elif kind == "hash":
        way = i % WAYS
        bucket = rng.randrange(BUCKETS)
        entry = rng.getrandbits(58) | (1 << 58)
        words = [hash_addr(way, bucket, 0), hash_addr(way, bucket, 1)]
        case.write(words[0], entry & MASK32)
        data = entry >> 32
    else:
        words = [ADDR_DRAIN, ADDR_LOOKUP_STATUS]
        data = rng.getrandbits(32)
    case.read(ADDR_HUB_STATUS)
    case.op(OP_CORE_PULSE, n=1, a=width, b=phase, c=target)
    case.op(OP_WRITE, F_ERROR, a=words[-1] if kind == "hash" else words[0], b=data)
    case.model.core_reset()
    case.clear_wait()
    if kind == "drain":
        case.cycles(64)
    for addr in words:
        case.read(addr, wait=False)
    case.sync()


def short_pulse_status(case, k, reads=8):
    """HUB_STATUS read at the first fab_clk edge after the rise of a pulse of 0.1 to 4 ns, then back to back."""
    width = 100 * (k + 1)
    target = 50 + (k * 613) % 2350
    phase = 30 + (k * 53) % 201
    # keep the rise off the core_clk edges, so that the edge counts after it are exact
    while not 30 <= (phase + width) % 840 <= 740:
        phase = 30 + (phase - 30 + 10) % 201
    case.read(ADDR_HUB_STATUS)
    case.op(OP_CORE_PULSE, F_AFTER_RISE, n=reads, a=width, b=phase, c=target)
    for _ in range(reads):
        case.op(OP_READ, F_PIPELINED, a=ADDR_HUB_STATUS, b=0, c=0)
    case.model.core_reset()
    case.clear_wait()


STOP_WIDTHS = (100, 30000)                   # ps of core_rst_n low during the stop
STOP_LONG = 2000000
STOP_DELAYS = (15000, 25000, 300000, STOP_LONG)   # ps from the rise to the first fab_clk edge
STATUS_DELAYS = (6000, 15000, 25000, STOP_LONG)
REFUSED_EDGES = 5
FAB_PERIOD_PS = 2500
CLEAR_END_PS = 264 * 840


def stop_waits_for_clear(delay, k):
    return delay + (k - 1) * FAB_PERIOD_PS < CLEAR_END_PS + 2 * FAB_PERIOD_PS


def fab_stop_write(case, kind, k, width, delay, i, reads=3):
    """Core-side write at restart edge k after a core reset while fab_clk was stopped, then HUB_STATUS reads."""
    rng = case.rng
    if kind == "bitmap":
        words = [bitmap_addr(i % SLICES, rng.randrange(GROUPS))]
        data = rng.getrandbits(32) | 1
        # the stop follows a core-side read
        case.read(words[0], wait=False)
    else:
        bucket = rng.randrange(BUCKETS)
        entry = rng.getrandbits(58) | (1 << 58)
        words = [hash_addr(i % WAYS, bucket, 0), hash_addr(i % WAYS, bucket, 1)]
        case.write(words[0], entry & MASK32)
        data = entry >> 32
    refused = k <= REFUSED_EDGES
    flags = F_ERROR if refused else 0
    if not refused and stop_waits_for_clear(delay, k):
        flags |= F_UNBOUND
    case.op(OP_FAB_STOP, n=1 + reads, a=width, b=delay, c=k)
    case.op(OP_WRITE, flags, a=words[-1], b=data)
    for _ in range(reads):
        case.op(OP_READ, F_UP_RULE, a=ADDR_HUB_STATUS, b=0, c=0)
    case.model.core_reset()
    if not refused:
        case.model.write(words[-1], data)
    case.clear_wait()
    for addr in words:
        case.read(addr, wait=False)
    case.sync()


def fab_stop_status(case, k, width, delay, reads=4):
    """HUB_STATUS reads back to back from restart edge k after a core reset while fab_clk was stopped."""
    case.op(OP_FAB_STOP, n=reads, a=width, b=delay, c=k)
    for _ in range(reads):
        case.op(OP_READ, F_UP_RULE, a=ADDR_HUB_STATUS, b=0, c=0)
    case.model.core_reset()
    case.clear_wait()


def case_parity():
    case = Case("parity", 91)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [6], ports=range(PORTS))
    good = tables.group(120, [0x00F0, 0x0F00, 0xF000, 0x000F], ect=6)
    bad_bitmap = tables.group(130, [0x0003, 0x0300, 0xC000, 0x0030], ect=6)
    bad_hash = tables.group(140, [0x0001, 0x0001, 0x0001, 0x0001], load=False)
    neighbour = tables.group(150, [0x0002, 0x0002, 0x0002, 0x0002], ect=6)
    case.sync()

    # hash entry with inverted parity
    tables.load_bitmaps(bad_hash)
    case.write(ADDR_CONTROL, 1)
    way, bucket = place(case, bad_hash.key, tables.used)
    tables.placed[bad_hash.key] = (way, bucket)
    case.write_hash(way, bucket, bad_hash.entry())
    case.write(ADDR_CONTROL, 0)
    case.read(hash_addr(way, bucket, 1))
    case.read(ADDR_LOOKUP_STATUS)
    case.send([tables.descriptor(bad_hash), tables.descriptor(good), tables.descriptor(bad_hash)])
    case.idle_wait()
    case.read(ADDR_LOOKUP_STATUS)
    case.read_counters()

    # the sticky bit outlives hash reads and writes and other register reads
    case.read(hash_addr(way, bucket, 0))
    case.read(hash_addr(way, bucket, 1))
    for other in range(WAYS):
        spare = case.rng.randrange(BUCKETS)
        while (other, spare) in tables.used:
            spare = case.rng.randrange(BUCKETS)
        tables.used.add((other, spare))
        case.write_hash(other, spare, case.rng.getrandbits(48) | (case.rng.getrandbits(10) << 48))
        case.read(hash_addr(other, spare, other & 1), wait=False)
    case.read(ADDR_ID, wait=False)
    case.read(ADDR_CONTROL, wait=False)
    case.read(ADDR_DRAIN, wait=False)
    case.read(bitmap_addr(2, good.index), wait=False)
    case.read_counters()
    case.read(ADDR_LOOKUP_STATUS)
    case.write(ADDR_LOOKUP_STATUS, 0x5, wait=True)
    case.read(ADDR_LOOKUP_STATUS)
    case.write(ADDR_LOOKUP_STATUS, 0x2, wait=True)
    case.read(ADDR_LOOKUP_STATUS)

    # a word whose bucket another key shares: that key fails too
    sharer = None
    for _ in range(20000):
        isid, nickname, ect = new_key(case, tables.keys)
        key = (ect << 44) | (nickname << 24) | isid
        if bucket_of(key, way) == bucket:
            sharer = make_descriptor(isid, nickname, ect, case.handle())
            break
    if sharer is not None:
        case.send([sharer])
        case.idle_wait()
        case.read(ADDR_LOOKUP_STATUS)

    # a new error right after the clear
    case.write(ADDR_LOOKUP_STATUS, 0x2, wait=True)
    case.send([tables.descriptor(bad_hash)])
    case.idle_wait()
    case.read(ADDR_LOOKUP_STATUS)

    # repair the hash entry
    case.write_hash(way, bucket, bad_hash.entry())
    case.sync()
    case.send([tables.descriptor(bad_hash)])
    case.idle_wait()

    # inverted parity in each way in turn, for the entry's own key and for a key that only shares its bucket
    for way in range(WAYS):
        victim = Group(200 + way, *key_in_way(case, tables, way, ect=6), [0x0101 << (way & 7)] * 4)
        tables.load_bitmaps(victim)
        bucket = bucket_of(victim.key, way)
        tables.used.add((way, bucket))
        case.write(ADDR_CONTROL, 1)
        case.write_hash(way, bucket, victim.entry())
        case.write(ADDR_CONTROL, 0)
        case.sync()
        case.send([tables.descriptor(victim), key_in_bucket(case, tables, way, bucket)])
        case.idle_wait()
        case.read(ADDR_PARITY_ERRORS)
        case.read(ADDR_HITS)
        case.write_hash(way, bucket, victim.entry())
        case.sync()
        case.send([tables.descriptor(victim)])
        case.idle_wait()
        case.read(ADDR_HITS)
    case.write(ADDR_LOOKUP_STATUS, 0x2, wait=True)

    # misses, so that the four lookup counters differ at the end
    case.send([tables.stranger() for _ in range(7)])
    case.idle_wait()

    # bitmap half with inverted parity in slice 1 and 3
    case.write(ADDR_CONTROL, 1)
    for n in (1, 3):
        partner = case.model.bitmap[n][bad_bitmap.index ^ 1] & 0xFFFF
        case.write(bitmap_addr(n, bad_bitmap.index), (partner << 16) | bad_bitmap.bitmaps[n])
    case.write(ADDR_CONTROL, 0)
    case.read(bitmap_addr(1, bad_bitmap.index))
    case.send([tables.descriptor(bad_bitmap), tables.descriptor(good), tables.descriptor(bad_bitmap)])
    case.idle_wait()
    case.read_counters()

    # rewrite entries with inverted parity, one in the middle of a walk and one on the last copy
    case.write(ADDR_CONTROL, 1)
    case.write(rewrite_addr(0, 5, 6), random_rewrite(case, 1))
    case.write(rewrite_addr(2, 15, 6), random_rewrite(case, 0))
    case.write(rewrite_addr(3, 1, 6), random_rewrite(case, 1))
    case.write(ADDR_CONTROL, 0)
    case.read(rewrite_addr(0, 5, 6))
    case.send([tables.descriptor(good), tables.descriptor(neighbour), tables.descriptor(good)])
    case.idle_wait()
    case.read_counters()
    for n in range(SLICES):
        case.read(slice_base(n) + COPIES_OFFSET, bus_count=True, wait=False)
        case.read(slice_base(n) + REWRITE_PE_OFFSET, bus_count=True, wait=False)
    case.sync()
    lookup_counts = [case.model.counters[name][0] for name in ("descriptors", "hits", "misses", "parity_errors")]
    assert 0 not in lookup_counts and len(set(lookup_counts)) == 4, lookup_counts
    finish(case)
    return case


def case_update():
    case = Case("update", 101)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [8, 9], ports=range(PORTS))
    a = tables.group(160, [0x0FF0, 0x00FF, 0xF00F, 0x1111], ect=8)
    c = tables.group(170, [0x0101, 0x8000, 0x0002, 0x0C00], ect=9)
    case.sync()

    def pending(writes):
        after = copy.deepcopy(case.model)
        for addr, data in writes:
            after.write(addr, data)
        return after

    # bitmap update during traffic
    update = [(bitmap_addr(1, 170), (case.model.bitmap[1][171] & 0xFFFF) << 16 | 0x7E00)]
    case.send([tables.descriptor(c) for _ in range(60)], cls=CLASS_SLICE, alternative=pending(update))
    case.cycles(30)
    case.write(*update[0], mark=True, wait=True)
    c.bitmaps[1] = 0x7E00
    case.idle_wait()
    case.read_counters()

    # rewrite update during traffic
    update = [(rewrite_addr(0, 8, 9), random_rewrite(case, 1))]
    case.send([tables.descriptor(c) for _ in range(60)], cls=CLASS_SLICE, alternative=pending(update))
    case.cycles(25)
    case.write(*update[0], mark=True, wait=True)
    case.idle_wait()

    # B-SA update during traffic
    update = [(slice_base(2) + BSA_LOW_OFFSET, 0x600DF00D)]
    case.send([tables.descriptor(c) for _ in range(60)], cls=CLASS_SLICE, alternative=pending(update))
    case.cycles(25)
    case.write(*update[0], mark=True, wait=True)
    case.idle_wait()
    case.read_counters()

    # hash entry update during traffic: group c moves to index 171
    way, bucket = tables.placed[c.key]
    c2 = Group(171, c.isid, c.nickname, c.ect, [0x0001, 0x0002, 0x0004, 0x0008])
    tables.load_bitmaps(c2)
    case.write(hash_addr(way, bucket, 0), c2.entry() & MASK32)
    case.sync()
    update = [(hash_addr(way, bucket, 1), c2.entry() >> 32)]
    case.send([tables.descriptor(c) for _ in range(60)], cls=CLASS_HASH, alternative=pending(update))
    case.cycles(25)
    case.write(*update[0], mark=True, wait=True)
    case.idle_wait()
    case.read_counters()

    # group index reuse behind a stalled bus
    case.ready(1 << 0, READY_STALL)
    a_way, a_bucket = tables.placed[a.key]
    invalid = a.entry(valid=0)
    update = [(hash_addr(a_way, a_bucket, 0), invalid & MASK32), (hash_addr(a_way, a_bucket, 1), invalid >> 32)]
    case.send([tables.descriptor(a) for _ in range(40)], cls=CLASS_HASH, alternative=pending(update))
    case.cycles(250)
    case.write(*update[0], wait=True)
    case.write(*update[1], mark=True, wait=True)
    case.write(ADDR_DRAIN, 0, wait=True)
    for _ in range(2):
        case.op(OP_READ, a=ADDR_LOOKUP_STATUS, b=0, c=0x4)
        case.op(OP_READ, a=ADDR_DRAIN, b=0, c=0x1)
        case.cycles(200)
    case.ready(1 << 0, READY_ON)
    case.op(OP_DESC_WAIT)
    case.poll(ADDR_LOOKUP_STATUS, 0x4, 0x4)
    case.poll(ADDR_DRAIN, 0x1, 0x1)
    case.model.drain_done = 1
    b = Group(160, *new_key(case, tables.keys), [0x8001, 0x4002, 0x2004, 0x1008])
    tables.load_bitmaps(b)
    b_way, b_bucket = place(case, b.key, tables.used)
    case.write_hash(b_way, b_bucket, b.entry())
    case.sync()
    case.send([tables.descriptor(b) for _ in range(20)] + [tables.descriptor(a) for _ in range(5)])
    case.idle_wait()

    # second drain while the first marker waits behind a stalled bus, with jobs between the markers
    d = tables.group(180, [0xFFFF, 0x0010, 0x0100, 0x1000], ect=8)
    case.sync()
    case.ready(1 << 0, READY_STALL)
    case.send([tables.descriptor(d) for _ in range(2)])
    case.op(OP_DESC_WAIT)
    case.cycles(20)
    case.write(ADDR_DRAIN, 0, wait=True)
    case.op(OP_READ, a=ADDR_LOOKUP_STATUS, b=0, c=0x4)
    case.send([tables.descriptor(d) for _ in range(8)])
    case.op(OP_DESC_WAIT)
    case.cycles(40)
    case.write(ADDR_DRAIN, 0, wait=True)
    for _ in range(2):
        case.cycles(100)
        case.op(OP_READ, a=ADDR_LOOKUP_STATUS, b=0, c=0x4)
        case.op(OP_READ, a=ADDR_DRAIN, b=0, c=0x1)
    case.ready(1 << 0, READY_ON)
    case.poll(ADDR_LOOKUP_STATUS, 0x4, 0x4)
    case.model.drain_done = 1
    case.read(ADDR_DRAIN)
    finish(case)
    return case


def case_starve():
    case = Case("starve", 111)
    start(case)
    tables = Tables(case)
    load_bsa(case)
    load_rewrites(case, [12], ports=range(PORTS))

    # every key bit at 0 and 1 in every way
    check_hash_ways(case, tables, 800)

    groups = [tables.group(700 + i, single_member(case), ect=12) for i in range(16)]
    way_pair = tables.group(720, [0x0400] * 4, ect=12, ways=[3])
    twin = Group(721, way_pair.isid, way_pair.nickname, way_pair.ect, [0x0010] * 4)
    tables.load_bitmaps(twin)
    low = place(case, way_pair.key, tables.used, ways=[1])
    case.write_hash(*low, twin.entry())
    case.sync()
    case.send([tables.descriptor(way_pair)])
    case.idle_wait()

    # drain markers among descriptors that hit in way 2, and misses
    way_two = []
    for i in range(8):
        way_two.append(Group(740 + i, *key_in_way(case, tables, 2, ect=12), single_member(case)))
        tables.load_group(way_two[-1], ways=[2])
    case.sync()
    case.read_counters()
    descs = []
    for i in range(480):
        descs.append(tables.stranger() if i % 7 == 3 else tables.descriptor(way_two[case.rng.randrange(8)]))
    case.send(descs)
    for k in range(12):
        case.cycles(1 + (k * 5) % 13)
        case.write(ADDR_DRAIN, 0, wait=True)
    case.idle_wait()
    case.poll(ADDR_LOOKUP_STATUS, 0x4, 0x4)
    case.model.drain_done = 1
    case.read_counters()

    descs = [tables.descriptor(groups[case.rng.randrange(16)]) for _ in range(1400)]
    since = case.snapshot()
    case.send(descs)
    case.cycles(30)
    for n in range(SLICES):
        case.write(bitmap_addr(n, 1000), case.rng.getrandbits(32))
        case.read(bitmap_addr(n, 1000), wait=False)
        case.write(rewrite_addr(n, 3, 0), random_rewrite(case))
        case.read(rewrite_addr(n, 3, 0), wait=False)
        case.read(slice_base(n) + BSA_HIGH_OFFSET, wait=False)
        case.read_live(slice_base(n) + COPIES_OFFSET, since)
    case.read_live(ADDR_HITS, since)
    case.sync()
    finish(case)
    return case


def cases():
    return [case_workload(), case_random(1), case_backpressure(), case_tables(), case_slice_stall(),
            case_sparse(), case_fab_reset(), case_clear(), case_core_reset(), case_parity(),
            case_update(), case_starve()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="FOLDER", help="write the bench cases into FOLDER")
    args = parser.parse_args()
    if not args.write:
        parser.print_help()
        return 1
    os.makedirs(args.write, exist_ok=True)
    command = "python3 model/mre_model.py --write tests/cases"
    for case in cases():
        case.files(args.write, command)
        print(f"{case.name}: {len(case.ops)} operations, {len(case.descs)} descriptors, "
              f"{len(case.copies)} copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
