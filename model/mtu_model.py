#!/usr/bin/env python3
"""Transaction-level reference model of the mtu block, and generator of the testbench's case files."""

import argparse
import filecmp
import random
import sys
import tempfile
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

PAGE_BITS = 36
FRAME_BITS = 28
ATTR_BITS = 8
LINES_PER_PAGE = 64
SB_ENTRIES = 128
MERGE_ENTRIES = 16
CACHE_WAYS = 4
PARKED_LIMIT = 64
PAYLOAD_WORDS = 1024
BLOCK_ID = 0x4D545531

VERTEX = 0
INDEX = 1

# Request words in the expectation file carry this bit for a block that
# faults, because such a block sends no L2 request.
NO_REQUEST = 1 << 63


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def mask(width):
    return (1 << width) - 1


# Field packing

@dataclass(frozen=True)
class Block:
    page: int
    line: int
    lines_m1: int


@dataclass(frozen=True)
class Descriptor:
    vertex: Block
    index: Block
    word: int

    def pack(self):
        value = self.vertex.page
        value |= self.vertex.line << 36
        value |= self.vertex.lines_m1 << 42
        value |= self.index.page << 46
        value |= self.index.line << 82
        value |= self.index.lines_m1 << 88
        value |= self.word << 92
        return value

    @staticmethod
    def unpack(value):
        vertex = Block(bits(value, 0, 36), bits(value, 36, 6), bits(value, 42, 4))
        index = Block(bits(value, 46, 36), bits(value, 82, 6), bits(value, 88, 4))
        return Descriptor(vertex, index, bits(value, 92, 36))

    def block(self, kind):
        return self.vertex if kind == VERTEX else self.index


@dataclass(frozen=True)
class Translation:
    frame: int
    attr: int
    fault: bool = False


def launch_word(descriptor_value, faults=(False, False), errors=(False, False)):
    word = bits(descriptor_value, 0, 46)
    word |= bits(descriptor_value, 82, 10) << 46
    word |= bits(descriptor_value, 92, 36) << 56
    word |= int(faults[VERTEX]) << 92
    word |= int(faults[INDEX]) << 93
    word |= int(errors[VERTEX]) << 94
    word |= int(errors[INDEX]) << 95
    return word


def l2_request(translation, block, kind, slot):
    word = (translation.frame << 6) | block.line
    word |= block.lines_m1 << 34
    word |= kind << 38
    word |= slot << 39
    word |= translation.attr << 47
    return word


def l2_request_tag(word):
    return bits(word, 38, 9)


def walk_request(page, entry, context):
    return page | (entry << 36) | (context << 40)


def fill_word(entry, translation):
    word = translation.frame | (translation.attr << 28)
    word |= int(translation.fault) << 36
    word |= entry << 37
    return word


def parse_fill(word):
    translation = Translation(bits(word, 0, 28), bits(word, 28, 8), bool(bits(word, 36, 1)))
    return bits(word, 37, 4), translation


# Page table seen by the walker, one mapping per version and context

class PageTable:
    def __init__(self):
        self.entries = {}
        self.bad_frames = set()

    def add(self, version, context, page, translation, bad=False):
        self.entries[(version, context, page)] = translation
        if bad:
            self.bad_frames.add(translation.frame)

    def walk(self, version, context, page):
        return self.entries[(version, context, page)]

    def read_error(self, request):
        return bits(request, 6, FRAME_BITS) in self.bad_frames


# Core of the block

@dataclass
class Fetch:
    slot: int
    kind: int
    block: Block


@dataclass
class Slot:
    descriptor: int
    pending: int = 2
    faults: list = field(default_factory=lambda: [False, False])
    errors: list = field(default_factory=lambda: [False, False])


@dataclass
class MergeEntry:
    page: int
    parked: list = field(default_factory=list)
    marked: bool = False


class Mtu:
    """Meshlets in, launch words out; the caller plays the walker and the L2."""

    def __init__(self, sb_entries=SB_ENTRIES):
        self.sb_entries = sb_entries
        self.payload = PayloadBuffer()
        self.registers = Registers(self)
        self.victims = random.Random(5)
        self.reset()

    def reset(self):
        self.queue = deque()
        self.slots = {}
        self.cache = {}
        self.merge = {}
        self.waiting = deque()
        self.walks = deque()
        self.requests = deque()
        self.outstanding = {}
        self.context = 0
        self.pending_context = None
        self.invalidating = False
        self.launch_count = 0
        self.miss_count = 0
        self.walk_count = 0
        self.fault_count = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.payload.reset()

    # Intake

    def accept(self, descriptor_value):
        if self.pending_context is not None:
            return False
        self.queue.append(descriptor_value)
        self.split()
        return True

    def split(self):
        while self.queue and len(self.slots) < self.sb_entries:
            slot = min(set(range(self.sb_entries)) - set(self.slots))
            value = self.queue.popleft()
            self.slots[slot] = Slot(value)
            descriptor = Descriptor.unpack(value)
            for kind in (VERTEX, INDEX):
                self.lookup(Fetch(slot, kind, descriptor.block(kind)))

    # Translation and miss merging

    def lookup(self, fetch):
        translation = self.cache.get(fetch.block.page)
        if translation is not None:
            self.request(fetch, translation)
            return
        self.miss_count += 1
        self.park(fetch)

    def park(self, fetch):
        for entry in self.merge.values():
            if entry.page == fetch.block.page:
                entry.parked.append(fetch)
                return
        free = set(range(MERGE_ENTRIES)) - set(self.merge)
        if not free:
            self.waiting.append(fetch)
            return
        number = min(free)
        self.merge[number] = MergeEntry(fetch.block.page, [fetch])
        self.send_walk(number)

    def send_walk(self, number):
        self.walk_count += 1
        self.walks.append(walk_request(self.merge[number].page, number, self.context))

    def fill(self, word):
        number, translation = parse_fill(word)
        entry = self.merge[number]
        if entry.marked:
            entry.marked = False
            self.send_walk(number)
            self.finish_invalidation()
            return
        del self.merge[number]
        if translation.fault:
            for fetch in entry.parked:
                self.retire(fetch.slot, fetch.kind, fault=True)
        else:
            self.store(entry.page, translation)
            for fetch in entry.parked:
                self.request(fetch, translation)
        waiting, self.waiting = self.waiting, deque()
        for fetch in waiting:
            self.lookup(fetch)

    def store(self, page, translation):
        # A set of one bank is page bits [8:0]. A full set loses a
        # pseudo-random way, so only the rule that four fit is exact.
        index = page & mask(9)
        held = [cached for cached in self.cache if cached & mask(9) == index]
        if len(held) == CACHE_WAYS:
            del self.cache[self.victims.choice(held)]
        self.cache[page] = translation

    # Prefetch and completions

    def request(self, fetch, translation):
        word = l2_request(translation, fetch.block, fetch.kind, fetch.slot)
        tag = l2_request_tag(word)
        if tag in self.outstanding:
            raise AssertionError(f"tag {tag:#x} reused before its completion")
        self.outstanding[tag] = fetch
        self.requests.append(word)

    def complete(self, tag, error):
        fetch = self.outstanding.pop(tag)
        self.retire(fetch.slot, fetch.kind, error=error)

    def retire(self, slot, kind, fault=False, error=False):
        state = self.slots[slot]
        state.pending -= 1
        state.faults[kind] = fault
        state.errors[kind] = error

    # Scoreboard

    def ready_slots(self):
        return [slot for slot, state in self.slots.items() if state.pending == 0]

    def launch(self, slot):
        state = self.slots.pop(slot)
        word = launch_word(state.descriptor, state.faults, state.errors)
        self.launch_count = (self.launch_count + 1) & mask(32)
        if any(state.faults):
            self.irq_status |= 1 << 2
        if any(state.errors):
            self.irq_status |= 1 << 3
        if any(state.faults) or any(state.errors):
            self.fault_count = (self.fault_count + 1) & mask(32)
        self.split()
        self.take_context()
        return word

    # Invalidation and context

    def invalidate(self):
        if self.invalidating or self.pending_context is not None:
            return
        self.invalidating = True
        self.cache.clear()
        for entry in self.merge.values():
            entry.marked = True
        self.finish_invalidation()

    def finish_invalidation(self):
        if not self.invalidating:
            return
        if any(entry.marked for entry in self.merge.values()):
            return
        self.invalidating = False
        if self.pending_context is not None:
            self.pending_context = None
            self.irq_status |= 1 << 1
        else:
            self.irq_status |= 1 << 0

    def write_context(self, value):
        if self.invalidating or self.pending_context is not None:
            return
        self.pending_context = value & 0xFF
        self.take_context()

    def take_context(self):
        if self.pending_context is None or self.invalidating:
            return
        if self.slots or self.queue:
            return
        self.context = self.pending_context
        self.invalidating = True
        self.cache.clear()
        for entry in self.merge.values():
            entry.marked = True
        self.finish_invalidation()

    def status(self):
        value = int(self.invalidating and self.pending_context is None) << 1
        value |= int(self.pending_context is not None) << 2
        value |= int(not self.slots and not self.queue) << 3
        return value


# Payload buffer

class PayloadBuffer:
    """Order by handshake, writes of a cycle ahead of its reads."""

    def __init__(self):
        self.words = {}
        self.responses = deque()

    def reset(self):
        self.responses.clear()

    def cycle(self, write=None, read=None):
        if write is not None:
            address, data = write
            self.words[address & mask(10)] = data & mask(128)
        if read is not None:
            self.responses.append(self.words.get(read & mask(10)))

    def response(self):
        return self.responses.popleft()


# Register block

REGISTERS = {
    0x000: "ID",
    0x004: "STATUS",
    0x008: "CONTEXT",
    0x00C: "INVALIDATE",
    0x010: "IRQ_STATUS",
    0x014: "IRQ_ENABLE",
    0x018: "LAUNCH_COUNT",
    0x01C: "MISS_COUNT",
    0x020: "WALK_COUNT",
    0x024: "FAULT_COUNT",
}


class Registers:
    def __init__(self, core):
        self.core = core

    def access(self, write, address, size, data=0, core_in_reset=False):
        """Returns (error, read data) of one AHB-Lite transfer."""
        name = REGISTERS.get(address)
        if size != 2 or address & 3 or name is None:
            return True, 0
        if name == "ID":
            return False, BLOCK_ID
        if core_in_reset:
            return True, 0
        core = self.core
        if write:
            if name == "CONTEXT":
                core.write_context(data)
            elif name == "INVALIDATE" and data & 1:
                core.invalidate()
            elif name == "IRQ_STATUS":
                core.irq_status &= ~data & 0xF
            elif name == "IRQ_ENABLE":
                core.irq_enable = data & 0xF
            return False, 0
        values = {
            "STATUS": core.status(),
            "CONTEXT": core.context,
            "INVALIDATE": int(core.invalidating and core.pending_context is None),
            "IRQ_STATUS": core.irq_status,
            "IRQ_ENABLE": core.irq_enable,
            "LAUNCH_COUNT": core.launch_count,
            "MISS_COUNT": core.miss_count,
            "WALK_COUNT": core.walk_count,
            "FAULT_COUNT": core.fault_count,
        }
        return False, values[name]

    def irq(self):
        return bool(self.core.irq_status & self.core.irq_enable)


# Expected results of one descriptor

def expected(descriptor_value, table, version, context):
    """Launch word and the two L2 requests (slot zero) for one descriptor."""
    descriptor = Descriptor.unpack(descriptor_value)
    requests = []
    faults = []
    errors = []
    for kind in (VERTEX, INDEX):
        block = descriptor.block(kind)
        translation = table.walk(version, context, block.page)
        if translation.fault:
            requests.append(NO_REQUEST)
            faults.append(True)
            errors.append(False)
            continue
        request = l2_request(translation, block, kind, 0)
        requests.append(request)
        faults.append(False)
        errors.append(table.read_error(request))
    return launch_word(descriptor_value, faults, errors), requests


# Case generation

def line_pairs():
    pairs = [(line, lines_m1) for lines_m1 in range(16) for line in range(LINES_PER_PAGE - lines_m1)]
    random.Random(904).shuffle(pairs)
    return pairs


PAIRS = line_pairs()


class Case:
    """Descriptor rows and page table of one bench run.

    Row r takes its vertex first line and length from PAIRS[r] and its index
    ones from PAIRS[3r + 101], so no two meshlets in flight share a block
    shape of one kind, and meshlet word bits [9:0] hold the row number.
    """

    def __init__(self, name, seed, variants=((0, 0),)):
        self.name = name
        self.rng = random.Random(seed)
        self.variants = list(variants)
        self.table = PageTable()
        self.rows = []
        self.sets = set()
        self.frames = set()
        self.pages = set()

    def new_frame(self):
        while True:
            frame = self.rng.getrandbits(FRAME_BITS)
            if frame not in self.frames:
                self.frames.add(frame)
                return frame

    def page(self, bank, fault=False, bad=False, low_bits=None, fault_versions=None):
        while True:
            if low_bits is None:
                low = self.rng.getrandbits(9) & ~1 | bank
                if low in self.sets:
                    continue
            else:
                low = low_bits
            page = (self.rng.getrandbits(PAGE_BITS - 9) << 9) | low
            if page not in self.pages:
                break
        if low_bits is None:
            self.sets.add(low)
        self.pages.add(page)
        for version, context in sorted(set(self.variants)):
            faults = fault if fault_versions is None else version in fault_versions
            translation = Translation(self.new_frame(), self.rng.getrandbits(ATTR_BITS), faults)
            self.table.add(version, context, page, translation, bad)
        return page

    def add_version(self, version):
        """Adds a page table version that maps every page so far as version 0 does."""
        contexts = sorted({context for old, context in self.variants if old == 0})
        for (old, context, page), translation in list(self.table.entries.items()):
            if old == 0:
                self.table.add(version, context, page, translation)
        self.variants += [(version, context) for context in contexts]

    def row(self, vertex_page, index_page):
        number = len(self.rows)
        vertex_line, vertex_lines = PAIRS[number % len(PAIRS)]
        index_line, index_lines = PAIRS[(3 * number + 101) % len(PAIRS)]
        word = (self.rng.getrandbits(26) << 10) | number
        descriptor = Descriptor(
            Block(vertex_page, vertex_line, vertex_lines),
            Block(index_page, index_line, index_lines),
            word,
        )
        self.rows.append(descriptor.pack())

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        if len(self.rows) > len(PAIRS):
            raise ValueError(f"{self.name}: more rows than block shapes")
        lines = [f"{len(self.rows):032x}"] + [f"{value:032x}" for value in self.rows]
        (directory / "desc.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{len(self.variants) << 16 | len(self.rows):056x}"]
        for value in self.rows:
            for version, context in self.variants:
                launch, requests = expected(value, self.table, version, context)
                lines.append(f"{launch << 128 | requests[INDEX] << 64 | requests[VERTEX]:056x}")
        (directory / "expect.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{len(self.table.entries):022x}"]
        for (version, context, page), translation in sorted(self.table.entries.items()):
            value = translation.frame
            value |= translation.attr << 28
            value |= int(translation.fault) << 36
            value |= int(translation.frame in self.table.bad_frames) << 37
            value |= page << 38
            value |= context << 74
            value |= version << 82
            lines.append(f"{value:022x}")
        (directory / "pages.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{len(self.variants):03x}"]
        lines += [f"{version << 8 | context:03x}" for version, context in self.variants]
        (directory / "variants.hex").write_text("\n".join(lines) + "\n")


def pick(rng, groups):
    """Picks a page from weighted groups [(weight, pages)]."""
    total = sum(weight for weight, _ in groups)
    choice = rng.random() * total
    for weight, pages in groups:
        if choice < weight:
            return rng.choice(pages)
        choice -= weight
    return rng.choice(groups[-1][1])


def case_workload():
    case = Case("workload", 1)
    vertex = [case.page(0) for _ in range(32)]
    index = [case.page(1) for _ in range(32)]
    for number in range(32):
        case.row(vertex[number], index[number])
    while len(case.rows) < 904:
        case.row(case.rng.choice(vertex), case.rng.choice(index))
    return case


def case_latency():
    # Rows 0-31 single meshlets on two page pairs, then a stream on the same pages
    case = Case("latency", 2)
    even = [case.page(0) for _ in range(2)]
    odd = [case.page(1) for _ in range(2)]
    for number in range(32):
        case.row(even[number % 2], odd[(number // 2) % 2])
    while len(case.rows) < 904:
        case.row(case.rng.choice(even), case.rng.choice(odd))
    return case


def case_merge():
    case = Case("merge", 3)
    pages = [case.page(number % 2) for number in range(40)]
    for number in range(900):
        window = pages[number * 37 // 900:][:4]
        case.row(case.rng.choice(window), case.rng.choice(window))
    return case


def case_faults():
    # Rows 0-399 mixed, 400-423 vertex hit with a fresh faulting index page,
    # 424-447 the mirror, 448-463 every pairing of fault and read error.
    # Rows 464-467 warm four vertex pages of bank 0, and rows 468-767 put
    # their index blocks on a page that faults in version 0 and is mapped in
    # version 1, which leaves every other page as it was.
    case = Case("faults", 4)
    good = [case.page(number % 2) for number in range(8)]
    faulting = [case.page(number % 2, fault=True) for number in range(6)]
    bad = [case.page(number % 2, bad=True) for number in range(4)]
    groups = [(0.6, good), (0.2, faulting), (0.2, bad)]
    for _ in range(400):
        case.row(pick(case.rng, groups), pick(case.rng, groups))
    for _ in range(24):
        case.row(good[0], case.page(1, fault=True))
    for _ in range(24):
        case.row(case.page(0, fault=True), good[1])
    kinds = [good, faulting, bad]
    for vertex_kind in range(3):
        for index_kind in range(3):
            case.row(kinds[vertex_kind][0], kinds[index_kind][1])
    while len(case.rows) < 464:
        case.row(faulting[2], bad[3])
    case.add_version(1)
    mapped_late = case.page(1, fault_versions={0})
    vertex = good[0::2]
    for page in vertex:
        case.row(page, good[1])
    for number in range(300):
        case.row(vertex[number % 4], mapped_late)
    return case


def case_backpressure():
    case = Case("backpressure", 5)
    good = [case.page(number % 2) for number in range(20)]
    faulting = [case.page(number % 2, fault=True) for number in range(3)]
    bad = [case.page(number % 2, bad=True) for number in range(3)]
    groups = [(0.8, good), (0.1, faulting), (0.1, bad)]
    for _ in range(904):
        case.row(pick(case.rng, groups), pick(case.rng, groups))
    return case


def case_core_reset():
    case = Case("core_reset", 6, variants=((0, 0), (1, 0)))
    good = [case.page(number % 2) for number in range(24)]
    faulting = [case.page(number % 2, fault=True) for number in range(2)]
    bad = [case.page(number % 2, bad=True) for number in range(2)]
    groups = [(0.9, good), (0.05, faulting), (0.05, bad)]
    for _ in range(904):
        case.row(pick(case.rng, groups), pick(case.rng, groups))
    return case


def case_fabric_reset():
    case = Case("fabric_reset", 7, variants=((0, 0x33), (0, 0x80), (0, 0x21)))
    vertex = [case.page(0) for _ in range(8)]
    index = [case.page(1) for _ in range(8)]
    for _ in range(904):
        case.row(case.rng.choice(vertex), case.rng.choice(index))
    return case


def case_registers():
    # Row 0 two fresh pages, 1 hits, 2 vertex fault, 3 index read error,
    # 4 read error and fault, 5 one fresh page for both blocks, then hits,
    # rows 16-31 around a context change.
    case = Case("registers", 8, variants=((0, 0), (0, 0x2C)))
    first = case.page(0)
    second = case.page(1)
    faulting = case.page(0, fault=True)
    bad = case.page(1, bad=True)
    shared = case.page(0)
    case.row(first, second)
    case.row(first, second)
    case.row(faulting, second)
    case.row(first, bad)
    case.row(bad, faulting)
    case.row(shared, shared)
    while len(case.rows) < 32:
        case.row(first, second)
    return case


def case_invalidate():
    # Four page table versions, the last also under context 0x5A. Rows
    # 700-749 put their vertex block on a page that faults until version 3.
    case = Case("invalidate", 9, variants=((0, 0), (1, 0), (2, 0), (3, 0), (3, 0x5A)))
    pages = [case.page(number % 2) for number in range(16)]
    remapped = case.page(0, fault_versions={0, 1, 2})
    for _ in range(700):
        case.row(case.rng.choice(pages), case.rng.choice(pages))
    for number in range(50):
        case.row(remapped, pages[2 * (number % 8) + 1])
    while len(case.rows) < 904:
        case.row(case.rng.choice(pages), case.rng.choice(pages))
    return case


def case_payload():
    case = Case("payload", 10)
    vertex = [case.page(0) for _ in range(4)]
    index = [case.page(1) for _ in range(4)]
    for _ in range(64):
        case.row(case.rng.choice(vertex), case.rng.choice(index))
    return case


def case_model_cases():
    """Directed cases of the protocol models and the plan review.

    Row 0 warms two pages. Rows 1-32 are pairs on a fresh vertex page per
    trial and rows 33-64 the same with the second row's index block on that
    page. Rows 80-271 are four rounds of 48 meshlets on twelve pages of one
    set. Rows 280-303 and 304-327 each use sixteen fresh pages one to five
    times. Rows 340-419 are eighty meshlets on one fresh page pair. Rows
    430-491 take one fresh page each, vertex blocks first. Rows 500-567 are
    the replay after eviction on set 5 of bank 0: B1 to B3, twenty on A, B4
    to B8, then forty hits on B1 to B3. Rows 570-609 put their vertex blocks
    on eight fresh pages of bank 0. Rows 620-628 take two fresh pages each.
    Rows 660-699 use twenty fresh pages. Rows 700-703 put their vertex
    blocks on four fresh pages of one set of bank 0 and their index blocks on
    four of one set of bank 1, and rows 704-711 use those pages again. Rows
    712-767 hit, for the launch pick order. Rows 768-821 test the replay
    order and put their vertex blocks on fresh pages of bank 0. Rows
    768-771 and 772-779 each take a fresh index page of bank 1, and rows
    780-783, 784-795 and 796-821 use the index page of 772-779 again. Rows
    796-817 and 819-821 share one vertex page and row 818 has its own, so
    that the shared page parks in places 0 to 21 and 23 to 25. Rows 822-903
    put their vertex blocks on eight fresh pages of one set of bank 0 and
    their index blocks on eight of one set of bank 1.
    """
    case = Case("model_cases", 11)
    set_five = 5 << 1
    case.sets.add(set_five)
    warm = case.page(0)
    hit = case.page(1)
    case.row(warm, hit)
    for _ in range(16):
        page = case.page(0)
        case.row(page, hit)
        case.row(page, hit)
    for _ in range(16):
        page = case.page(0)
        case.row(page, hit)
        case.row(warm, page)
    while len(case.rows) < 80:
        case.row(warm, hit)
    for round_number in range(4):
        low = case.rng.getrandbits(9) & ~1 | round_number % 2
        while low in case.sets:
            low = case.rng.getrandbits(9) & ~1 | round_number % 2
        case.sets.add(low)
        same_set = [case.page(round_number % 2, low_bits=low) for _ in range(12)]
        for number in range(48):
            case.row(same_set[number % 12], same_set[(number + 5) % 12])
    while len(case.rows) < 280:
        case.row(warm, hit)
    for _ in range(2):
        pages = [case.page(number % 2) for number in range(16)]
        uses = [page for number, page in enumerate(pages) for _ in range(number % 5 + 1 if number < 15 else 3)]
        case.rng.shuffle(uses)
        for number in range(24):
            case.row(uses[2 * number], uses[2 * number + 1])
    while len(case.rows) < 340:
        case.row(warm, hit)
    vertex = case.page(0)
    index = case.page(1)
    for _ in range(80):
        case.row(vertex, index)
    while len(case.rows) < 430:
        case.row(warm, hit)
    for _ in range(31):
        case.row(case.page(0), hit)
    for _ in range(31):
        case.row(warm, case.page(1))
    while len(case.rows) < 500:
        case.row(warm, hit)
    first = case.page(0, low_bits=set_five)
    others = [case.page(0, low_bits=set_five) for _ in range(8)]
    for page in others[:3]:
        case.row(page, hit)
    for _ in range(20):
        case.row(first, hit)
    for page in others[3:]:
        case.row(page, hit)
    for number in range(40):
        case.row(others[number % 3], hit)
    while len(case.rows) < 570:
        case.row(warm, hit)
    pages = [case.page(0) for _ in range(8)]
    for number in range(40):
        case.row(pages[number % 8], hit)
    while len(case.rows) < 620:
        case.row(warm, hit)
    for _ in range(9):
        case.row(case.page(0), case.page(1))
    while len(case.rows) < 660:
        case.row(warm, hit)
    pages = [case.page(number % 2) for number in range(20)]
    for _ in range(40):
        case.row(case.rng.choice(pages), case.rng.choice(pages))
    full_sets = []
    for bank in range(2):
        low = case.rng.getrandbits(9) & ~1 | bank
        while low in case.sets:
            low = case.rng.getrandbits(9) & ~1 | bank
        case.sets.add(low)
        full_sets.append([case.page(bank, low_bits=low) for _ in range(CACHE_WAYS)])
    for number in range(CACHE_WAYS):
        case.row(full_sets[0][number], full_sets[1][number])
    for number in range(2 * CACHE_WAYS):
        case.row(full_sets[0][number % CACHE_WAYS], full_sets[1][(number + 1) % CACHE_WAYS])
    while len(case.rows) < 768:
        case.row(warm, hit)
    for count in (4, 8):
        vertex = case.page(0)
        index = case.page(1)
        for _ in range(count):
            case.row(vertex, index)
    for count in (4, 12):
        vertex = case.page(0)
        for _ in range(count):
            case.row(vertex, index)
    shared = case.page(0)
    single = case.page(0)
    for number in range(26):
        case.row(single if number == 22 else shared, index)
    crowded = []
    for bank in range(2):
        low = case.rng.getrandbits(9) & ~1 | bank
        while low in case.sets:
            low = case.rng.getrandbits(9) & ~1 | bank
        case.sets.add(low)
        crowded.append([case.page(bank, low_bits=low) for _ in range(8)])
    while len(case.rows) < len(PAIRS):
        number = len(case.rows)
        case.row(crowded[0][number % 8], crowded[1][3 * number % 8])
    return case


CASES = [
    case_workload,
    case_latency,
    case_merge,
    case_faults,
    case_backpressure,
    case_core_reset,
    case_fabric_reset,
    case_registers,
    case_invalidate,
    case_payload,
    case_model_cases,
]


def generate(directory):
    for builder in CASES:
        case = builder()
        case.write(directory / case.name)


# Self-test

def run_stream(case, rng, rows):
    """Runs rows through the model with random walker and L2 order."""
    mtu = Mtu()
    version, context = case.variants[0]
    mtu.context = context
    launches = []
    walks_out = {}
    completions = []
    source = deque(rows)
    while source or mtu.slots or mtu.queue:
        if source and rng.random() < 0.5:
            if mtu.accept(case.rows[source[0]]):
                source.popleft()
        while mtu.walks:
            word = mtu.walks.popleft()
            page = bits(word, 0, 36)
            entry = bits(word, 36, 4)
            if page in [out[0] for out in walks_out.values()]:
                raise AssertionError(f"second walk of page {page:#x} while one is out")
            if entry in walks_out:
                raise AssertionError(f"entry {entry} walked twice")
            walks_out[entry] = (page, bits(word, 40, 8))
        if walks_out and rng.random() < 0.3:
            entry = rng.choice(sorted(walks_out))
            page, walk_context = walks_out.pop(entry)
            mtu.fill(fill_word(entry, case.table.walk(version, walk_context, page)))
        while mtu.requests:
            word = mtu.requests.popleft()
            fetch = mtu.outstanding[l2_request_tag(word)]
            value = mtu.slots[fetch.slot].descriptor
            _, wanted = expected(value, case.table, version, context)
            if word & ~(mask(8) << 39) != wanted[fetch.kind]:
                raise AssertionError(f"request {word:#x} does not match {wanted[fetch.kind]:#x}")
            completions.append(word)
        if completions and rng.random() < 0.6:
            word = completions.pop(rng.randrange(len(completions)))
            mtu.complete(l2_request_tag(word), case.table.read_error(word))
        ready = mtu.ready_slots()
        if ready and rng.random() < 0.7:
            launches.append(mtu.launch(rng.choice(ready)))
    wanted = sorted(expected(case.rows[row], case.table, version, context)[0] for row in rows)
    if sorted(launches) != wanted:
        raise AssertionError(f"{case.name}: launch words differ from the expectation")
    return mtu


def check_payload(rng):
    buffer = PayloadBuffer()
    shadow = {}
    buffer.cycle(write=(5, 0xAA))
    buffer.cycle(write=(5, 0xBB), read=5)
    buffer.cycle(write=(5, 0xCC))
    if buffer.response() != 0xBB:
        raise AssertionError("same-cycle read did not return the new data")
    buffer = PayloadBuffer()
    for _ in range(2000):
        write = (rng.randrange(16), rng.getrandbits(128)) if rng.random() < 0.5 else None
        read = rng.randrange(16) if rng.random() < 0.5 else None
        if write:
            shadow[write[0]] = write[1]
        buffer.cycle(write, read)
        if read is not None and buffer.response() != shadow.get(read):
            raise AssertionError("payload read does not follow handshake order")


def check_registers():
    mtu = Mtu()
    registers = mtu.registers
    if registers.access(False, 0x000, 2) != (False, BLOCK_ID):
        raise AssertionError("ID")
    if registers.access(False, 0x008, 2, core_in_reset=True) != (True, 0):
        raise AssertionError("core register during reset must give ERROR")
    if registers.access(False, 0x000, 2, core_in_reset=True) != (False, BLOCK_ID):
        raise AssertionError("ID must answer during a core reset")
    for address, size in ((0x014, 0), (0x014, 1), (0x016, 2), (0x028, 2), (0xFFC, 2)):
        if not registers.access(True, address, size, 0xF)[0]:
            raise AssertionError(f"transfer {address:#x} size {size} must give ERROR")
    if registers.access(False, 0x014, 2)[1] != 0:
        raise AssertionError("an ERROR transfer changed IRQ_ENABLE")
    registers.access(True, 0x014, 2, 0xFFFFFFFF)
    if registers.access(False, 0x014, 2)[1] != 0xF:
        raise AssertionError("IRQ_ENABLE unused bits")
    mtu.irq_status = 0xF
    registers.access(True, 0x010, 2, 0x5)
    if registers.access(False, 0x010, 2)[1] != 0xA or not registers.irq():
        raise AssertionError("IRQ_STATUS RW1C")
    registers.access(True, 0x018, 2, 0x1234)
    if registers.access(False, 0x018, 2)[1] != 0:
        raise AssertionError("LAUNCH_COUNT is read-only")
    registers.access(True, 0x008, 2, 0x1A5)
    if registers.access(False, 0x008, 2)[1] != 0xA5 or not mtu.irq_status & 2:
        raise AssertionError("CONTEXT change")


def check_invalidation():
    case = case_invalidate()
    mtu = Mtu()
    descriptor = Descriptor.unpack(case.rows[0])
    mtu.accept(case.rows[0])
    walks = list(mtu.walks)
    mtu.walks.clear()
    mtu.invalidate()
    for word in walks:
        entry = bits(word, 36, 4)
        mtu.fill(fill_word(entry, case.table.walk(0, 0, bits(word, 0, 36))))
    if len(mtu.walks) != len(walks) or mtu.cache:
        raise AssertionError("a fill from before the invalidation was kept")
    for word in list(mtu.walks):
        mtu.fill(fill_word(bits(word, 36, 4), case.table.walk(1, 0, bits(word, 0, 36))))
    frames = {bits(word, 6, 28) for word in mtu.requests}
    wanted = {case.table.walk(1, 0, descriptor.block(kind).page).frame for kind in (VERTEX, INDEX)}
    if frames != wanted or mtu.invalidating:
        raise AssertionError("invalidation did not renew the translations")


def check_cache_ways():
    case = case_model_cases()
    mtu = Mtu()

    def answer_walks():
        while mtu.walks:
            word = mtu.walks.popleft()
            mtu.fill(fill_word(bits(word, 36, 4), case.table.walk(0, 0, bits(word, 0, 36))))
        while mtu.requests:
            word = mtu.requests.popleft()
            mtu.complete(l2_request_tag(word), False)
        for slot in mtu.ready_slots():
            mtu.launch(slot)

    for row in range(700, 704):
        mtu.accept(case.rows[row])
        answer_walks()
    walks = mtu.walk_count
    misses = mtu.miss_count
    for row in range(704, 712):
        mtu.accept(case.rows[row])
        answer_walks()
    if mtu.walk_count != walks or mtu.miss_count != misses:
        raise AssertionError("four pages of one set were not all held")
    page = Descriptor.unpack(case.rows[700]).block(VERTEX).page
    mtu.store(page ^ (1 << 9), case.table.walk(0, 0, page))
    held = [cached for cached in mtu.cache if cached & mask(9) == page & mask(9)]
    if len(held) != CACHE_WAYS or page ^ (1 << 9) not in held:
        raise AssertionError("a fifth page of a full set must replace exactly one")


def self_check():
    rng = random.Random(7)
    for builder in CASES:
        case = builder()
        rows = list(range(min(len(case.rows), 300)))
        mtu = run_stream(case, rng, rows)
        if mtu.launch_count != len(rows):
            raise AssertionError(f"{case.name}: launch count")
        if mtu.miss_count < mtu.walk_count:
            raise AssertionError(f"{case.name}: fewer misses than walks")
    check_payload(rng)
    check_registers()
    check_invalidation()
    check_cache_ways()
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
        for builder in CASES:
            name = builder().name
            for file in ("desc.hex", "expect.hex", "pages.hex", "variants.hex"):
                if not filecmp.cmp(Path(scratch) / name / file, cases / name / file, shallow=False):
                    raise AssertionError(f"tests/cases/{name}/{file} is not what the generator writes")
    print("model check passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--generate", metavar="DIR", type=Path, help="write the bench's case files")
    parser.add_argument("--check", action="store_true", help="run the model's self-test")
    arguments = parser.parse_args()
    if arguments.generate:
        generate(arguments.generate)
    if arguments.check:
        self_check()
    if not arguments.generate and not arguments.check:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
