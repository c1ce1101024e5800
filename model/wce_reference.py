#!/usr/bin/env python3
"""Reference model of Magnesite-WCE, at the level of events.

The model is not cycle-accurate. Core cycles only put events in order: in
each cycle the flits that reach the checks are decided in the order given,
then the top reads one FIFO head, classifies it, releases at most one flit
and moves the coalescer by one step. A flit can therefore reach its check and
its release in the same cycle, and latencies are shorter than in the RTL.
The model gives the order and content of what the ports show: the kind, seq
and core_ready of each sideband word, the released sequence, the beats and
the eight status words. The rfd bit depends on cycle timing and is not
modelled. Every module starts trained at full rate, and cycle 0 is the first
cycle after core_rst_n rises.
"""

import argparse
import json
import sys
import zlib
from collections import deque

SEQ_VALUES = 4096
WINDOW_SLOTS = 256
FIFO_DEPTH = 4
OFFSET_VALUES = 1 << 16
CREDIT_LIMIT = 255
CORE_READY_DELAY = 80      # core cycles from a core reset until core_ready rises

KIND_IDLE, KIND_WRITE, KIND_CONFIG = 0, 1, 2
SB_IDLE, SB_ACK, SB_REFUSAL, SB_REPLAY = 0, 1, 2, 3
SB_NAMES = ("idle", "ack", "refusal", "replay")

REG_STATUS_SELECT = 0x00
REG_COALESCE_ENABLE = 0x01


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# FLIT FORMAT

def make_header(seq, kind=KIND_WRITE, queue=0, chunks=0, offset=0, tag=0):
    return seq % SEQ_VALUES | kind << 12 | queue << 16 | chunks << 24 | (offset % OFFSET_VALUES) << 26 | tag << 42


def flit_crc(flit):
    return zlib.crc32(flit.to_bytes(64, "little")[:60])


def make_flit(header, data=(0, 0, 0), link_word=0, crc_good=True):
    flit = header | link_word << 448
    for c, chunk in enumerate(data):
        flit |= chunk << (64 + 128 * c)
    return flit | (flit_crc(flit) ^ int(not crc_good)) << 480


def crc_good(flit):
    return field(flit, 480, 32) == flit_crc(flit)


def flit_words(flit):
    return [field(flit, 128 * w, 128) for w in range(4)]


class Flit:
    def __init__(self, value):
        self.seq = field(value, 0, 12)
        self.kind = field(value, 12, 4)
        self.queue = field(value, 16, 8)
        self.chunks = field(value, 24, 2)
        self.offset = field(value, 26, 16)
        self.tag = field(value, 42, 22)
        self.data = [field(value, 64 + 128 * c, 128) for c in range(3)]


# DESCRAMBLER

def scramble_step(state):
    key = 0
    for k in range(8):
        key |= ((state >> 15) & 1) << k
        feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
        state = ((state << 1) | feedback) & 0xFFFF
    return key, state


def keystream(lane, count):
    state = 0xFFFF - lane
    keys = []
    for _ in range(count):
        key, state = scramble_step(state)
        keys.append(key)
    return keys


def scramble(words):
    """XOR the words that follow the marker with each lane's keystream.

    The same call descrambles."""
    keys = [keystream(lane, len(words)) for lane in range(16)]
    result = []
    for n, word in enumerate(words):
        mask = 0
        for lane in range(16):
            mask |= keys[lane][n] << (8 * lane)
        result.append(word ^ mask)
    return result


# ACCEPTANCE AND SIDEBAND

def accept(kind, seq, crc_ok, rel_ptr_sync, core_ready, fifo_room, window=WINDOW_SLOTS):
    """Decide one flit at the check: (store, sideband kind, counter name)."""
    if not crc_ok:
        return False, SB_REPLAY, "crc_errors"
    if kind not in (KIND_WRITE, KIND_CONFIG):
        return False, SB_IDLE, None
    if not core_ready:
        return False, SB_REFUSAL, "refusals"
    distance = (seq - rel_ptr_sync) % SEQ_VALUES
    if distance < window:
        if fifo_room:
            return True, SB_ACK, None
        return False, SB_REFUSAL, "refusals"
    if distance >= SEQ_VALUES - window:
        return False, SB_ACK, None
    return False, SB_REFUSAL, "window_errors"


def sideband_word(kind, rfd, core_ready, seq):
    return kind << 14 | rfd << 13 | core_ready << 12 | seq


# WINDOW AND RELEASE

class Window:
    def __init__(self, window=WINDOW_SLOTS):
        self.window = window
        self.rel_ptr = 0
        self.slots = {}            # stored flits by seq, one per set scoreboard bit
        self.duplicates = 0
        self.releases = 0

    def classify(self, flit):
        distance = (flit.seq - self.rel_ptr) % SEQ_VALUES
        if distance >= self.window or flit.seq in self.slots:
            self.duplicates += 1
            return False
        self.slots[flit.seq] = flit
        return True

    def head_ready(self):
        return self.rel_ptr in self.slots

    def release(self):
        flit = self.slots.pop(self.rel_ptr)
        self.rel_ptr = (self.rel_ptr + 1) % SEQ_VALUES
        self.releases += 1
        return flit


def release_order(seqs, window=WINDOW_SLOTS):
    """Arrivals in order, one classify and one release a step, credit unlimited.

    Returns the released sequence numbers and the duplicate count."""
    slots = Window(window)
    released = []
    for seq in seqs:
        slots.classify(Flit(make_header(seq)))
        if slots.head_ready():
            released.append(slots.release().seq)
    while slots.head_ready():
        released.append(slots.release().seq)
    return released, slots.duplicates


# COALESCER

class Beat:
    def __init__(self, flit, start):
        self.queue = flit.queue
        self.offset = (flit.offset + start) % OFFSET_VALUES
        self.tag = flit.tag
        self.seq = flit.seq
        self.flits = 1
        self.chunks = flit.data[start:flit.chunks]

    def header(self):
        count = len(self.chunks)
        return (self.offset | self.queue << 16 | count << 24 | int(count == 4) << 27 | self.tag << 28
                | self.seq << 50 | (self.flits - 1) << 62)

    def data(self):
        return sum(chunk << (128 * k) for k, chunk in enumerate(self.chunks))

    def record(self):
        return {"queue": self.queue, "offset": self.offset, "count": len(self.chunks),
                "full": len(self.chunks) == 4, "tag": self.tag, "seq": self.seq,
                "flits": self.flits, "header": self.header(), "data": self.data()}


class Coalescer:
    def __init__(self):
        self.open = None
        self.status_select = 0
        self.coalesce_enable = 1

    def continues(self, flit):
        beat = self.open
        if not self.coalesce_enable or beat is None:
            return False
        next_offset = (beat.offset + len(beat.chunks)) % OFFSET_VALUES
        return flit.queue == beat.queue and flit.tag == beat.tag and flit.offset == next_offset

    def close(self):
        beat = self.open
        self.open = None
        return beat

    def configure(self, flit):
        value = field(flit.data[0], 0, 64)
        if flit.queue == REG_STATUS_SELECT:
            self.status_select = value & 0x7
        elif flit.queue == REG_COALESCE_ENABLE:
            self.coalesce_enable = value & 0x1

    def step(self, flit):
        """One cycle with a released flit, or None; returns the beat that leaves."""
        if flit is None or flit.kind == KIND_CONFIG or flit.chunks == 0:
            beat = self.close()
            if flit is not None and flit.kind == KIND_CONFIG:
                self.configure(flit)
            return beat

        if not self.continues(flit):
            beat = self.close()
            self.open = Beat(flit, 0)
            return beat

        beat = self.open
        taken = min(4 - len(beat.chunks), flit.chunks)
        beat.chunks = beat.chunks + flit.data[:taken]
        beat.seq = flit.seq
        beat.flits += 1
        if len(beat.chunks) < 4:
            return None
        self.open = Beat(flit, taken) if taken < flit.chunks else None
        return beat


def coalesce(flits, enable=True):
    """Beats from released flits in order, None for a cycle without a release."""
    coalescer = Coalescer()
    coalescer.coalesce_enable = int(enable)
    beats = []
    for flit in list(flits) + [None]:
        beat = coalescer.step(flit)
        if beat is not None:
            beats.append(beat.record())
    return beats


# STATUS WORDS

def status_word(select, state):
    if select == 0:
        return (state["duplicates"] & 0xFFFFFFFF) << 32 | (state["releases"] & 0xFFFFFFFF)
    if select == 1:
        link_up = sum(bit << n for n, bit in enumerate(state["link_up"]))
        rate_is_half = sum(bit << n for n, bit in enumerate(state["rate_is_half"]))
        low = state["coalesce_enable"] << 20 | link_up << 16 | rate_is_half << 12 | state["rel_ptr"]
        return (state["beats"] & 0xFFFFFFFF) << 32 | low
    if 2 <= select <= 5:
        crc_errors, refusals, window_errors = state["modules"][select - 2]
        return (window_errors & 0xFFFF) << 32 | (refusals & 0xFFFF) << 16 | (crc_errors & 0xFFFF)
    if select == 6:
        return state["credits_unused"] & 0xFF
    return 0


# WHOLE BLOCK

class Module:
    def __init__(self):
        self.fifo = deque()
        self.last_written = 0
        self.link_up = 1
        self.rate_is_half = 0
        self.counters = {"crc_errors": 0, "refusals": 0, "window_errors": 0}


class Block:
    def __init__(self, window=WINDOW_SLOTS, lag=0):
        self.window_slots = window
        self.lag = lag
        self.modules = [Module() for _ in range(4)]
        self.sideband = []
        self.released = []
        self.beats = []
        self.clear_core(-1, 0)

    def clear_core(self, cycle, ready_delay):
        self.window = Window(self.window_slots)
        self.coalescer = Coalescer()
        self.credits_unused = 0
        self.beats_sent = 0
        self.tie_first = 0
        self.reset_cycle = cycle
        self.ready_from = cycle + ready_delay
        self.credit_from = cycle + 3
        self.history = {}
        for module in self.modules:
            module.fifo.clear()
            for name in module.counters:
                module.counters[name] = 0

    def rel_ptr_sync(self, cycle):
        return self.history.get(max(cycle - self.lag, self.reset_cycle + 1), 0)

    def check(self, cycle, number, value):
        module = self.modules[number]
        if not module.link_up:
            raise ValueError(f"flit at cycle {cycle} on module {number} while it is not trained")

        flit = Flit(value)
        core_ready = cycle >= self.ready_from
        room = len(module.fifo) < FIFO_DEPTH
        store, kind, counter = accept(flit.kind, flit.seq, crc_good(value), self.rel_ptr_sync(cycle),
                                      core_ready, room, self.window_slots)

        # Counters sit in the partition's core domain and are held in reset with the core.
        if counter is not None and cycle != self.reset_cycle:
            module.counters[counter] = (module.counters[counter] + 1) & 0xFFFF

        if kind != SB_IDLE:
            seq = module.last_written if kind == SB_REPLAY else flit.seq
            self.sideband.append([cycle, number, SB_NAMES[kind], seq, int(core_ready)])

        if store:
            module.fifo.append(flit)
            module.last_written = flit.seq

    def event(self, cycle, number, event):
        what = event[1]
        if number is None:
            if what != "reset":
                raise ValueError(f"unknown core event {what}")
            self.clear_core(cycle, event[2] if len(event) > 2 else CORE_READY_DELAY)
            return

        module = self.modules[number]
        if what == "flit":
            self.check(cycle, number, flit_value(event[2]))
        elif what == "idle":
            self.check(cycle, number, make_flit(make_header(0, KIND_IDLE)))
        elif what == "reset":
            module.last_written = 0
            module.link_up = 0
        elif what == "rate":
            module.rate_is_half = int(event[2])
            module.link_up = 0
        elif what == "train":
            module.link_up = 1
        else:
            raise ValueError(f"unknown module event {what}")

    def free_credits(self):
        return self.credits_unused - (1 if self.coalescer.open else 0)

    def core_cycle(self, cycle, credit):
        if cycle == self.reset_cycle:
            return

        # CREDIT
        if credit:
            if cycle < self.credit_from:
                raise ValueError(f"credit at cycle {cycle}, in the first two cycles after reset")
            if self.credits_unused >= CREDIT_LIMIT:
                raise ValueError(f"credit at cycle {cycle} beyond the queue manager's 255")
            self.credits_unused += 1

        # MERGE AND CLASSIFY
        heads = [n for n in range(4) if self.modules[n].fifo]
        if heads:
            def age(n):
                distance = (self.modules[n].fifo[0].seq - self.window.rel_ptr + 2048) % SEQ_VALUES
                return distance, (n - self.tie_first) % 4
            winner = min(heads, key=age)
            self.tie_first = (winner + 1) % 4
            self.window.classify(self.modules[winner].fifo.popleft())

        # RELEASE
        flit = None
        if self.window.head_ready() and self.free_credits() >= 1:
            flit = self.window.release()
            self.released.append(flit.seq)

        # COALESCE
        beat = self.coalescer.step(flit)
        if beat is not None:
            if self.credits_unused < 1:
                raise AssertionError(f"beat without a credit at cycle {cycle}")
            self.credits_unused -= 1
            self.beats_sent += 1
            self.beats.append(beat.record())

    def settled(self, always_credit):
        if any(module.fifo for module in self.modules) or self.coalescer.open:
            return False
        return not (self.window.head_ready() and (always_credit or self.free_credits() >= 1))

    def status_state(self):
        return {"releases": self.window.releases, "duplicates": self.window.duplicates,
                "beats": self.beats_sent, "rel_ptr": self.window.rel_ptr,
                "coalesce_enable": self.coalescer.coalesce_enable,
                "link_up": [module.link_up for module in self.modules],
                "rate_is_half": [module.rate_is_half for module in self.modules],
                "modules": [(m.counters["crc_errors"], m.counters["refusals"], m.counters["window_errors"])
                            for m in self.modules],
                "credits_unused": self.credits_unused}


def flit_value(flit):
    if isinstance(flit, int):
        return flit
    fields = dict(flit)
    data = fields.pop("data", (0, 0, 0))
    good = fields.pop("crc_good", True)
    return make_flit(make_header(**fields), data, crc_good=good)


def run(case):
    """Run one case: {"window", "lag", "credits", "modules": [[event]], "core": [event]}.

    A module event is [cycle, "flit", flit], [cycle, "idle"], [cycle, "reset"],
    [cycle, "rate", half] or [cycle, "train"], where a flit is a 512-bit
    integer or a dict of header fields with "data" and "crc_good". A core
    event is [cycle, "reset", cycles until core_ready]. Credits are "always"
    (one a cycle while fewer than 255 are unused) or a list of cycles."""
    block = Block(case.get("window", WINDOW_SLOTS), case.get("lag", 0))

    events = []
    for index, event in enumerate(case.get("core", [])):
        events.append((event[0], -1, index, event))
    for number, module_events in enumerate(case.get("modules", [])):
        for index, event in enumerate(module_events):
            events.append((event[0], number, index, event))
    events.sort(key=lambda entry: entry[:3])
    pending = deque(events)

    credits = case.get("credits", "always")
    always = credits == "always"
    credit_cycles = set() if always else set(credits)
    last = max([entry[0] for entry in events] + list(credit_cycles) + [0])

    cycle = 0
    while True:
        block.history[cycle] = block.window.rel_ptr
        while pending and pending[0][0] == cycle:
            _, number, _, event = pending.popleft()
            block.event(cycle, None if number < 0 else number, event)
        if always:
            credit = cycle >= block.credit_from and block.credits_unused < CREDIT_LIMIT
        else:
            credit = cycle in credit_cycles
        block.core_cycle(cycle, credit)
        cycle += 1
        if cycle > last and block.settled(always):
            break
        if cycle > last + 100000:
            raise RuntimeError("case does not settle")

    state = block.status_state()
    words = [status_word(select, state) for select in range(8)]
    return {"sideband": block.sideband, "releases": block.released, "beats": block.beats,
            "status": words, "selected": words[block.coalescer.status_select]}


# SELF-TEST

def label(seq, chunk):
    return seq * 16 + chunk + 1


def write(seq, queue, chunks, offset, tag=0, good=True):
    return {"seq": seq, "kind": KIND_WRITE, "queue": queue, "chunks": chunks, "offset": offset,
            "tag": tag, "data": [label(seq, c) for c in range(3)], "crc_good": good}


def config(seq, address, value):
    return {"seq": seq, "kind": KIND_CONFIG, "queue": address, "data": [value, 0, 0]}


def beat_summary(beat):
    chunks = [field(beat["data"], 128 * k, 128) - 1 for k in range(beat["count"])]
    return (beat["queue"], beat["offset"], beat["tag"], beat["seq"], beat["flits"],
            [(value >> 4, value & 0xF) for value in chunks])


class Checker:
    def __init__(self):
        self.errors = []

    def equal(self, what, got, expected):
        if got != expected:
            self.errors.append(f"{what}: got {got!r}, expected {expected!r}")

    def result(self, result, sideband=None, releases=None, beats=None, status=None, selected=None):
        for beat in result["beats"]:
            self.equal("zero beyond count", beat["data"] >> (128 * beat["count"]), 0)
        if sideband is not None:
            self.equal("sideband", result["sideband"], sideband)
        if releases is not None:
            self.equal("releases", result["releases"], releases)
        if beats is not None:
            self.equal("beats", [beat_summary(beat) for beat in result["beats"]], beats)
        for select, word in (status or {}).items():
            self.equal(f"status {select}", hex(result["status"][select]), hex(word))
        if selected is not None:
            self.equal("selected", hex(result["selected"]), hex(selected))


def case_crc_scramble(check):
    check.equal("crc check value", zlib.crc32(b"123456789"), 0xCBF43926)
    flit = make_flit(make_header(7, queue=3, chunks=2), (1, 2, 3), link_word=0x55)
    check.equal("crc field", field(flit, 480, 32), zlib.crc32(flit.to_bytes(64, "little")[:60]))
    check.equal("crc good", crc_good(flit), True)
    check.equal("crc after bit flip", crc_good(flit ^ (1 << 300)), False)
    check.equal("link word covered", crc_good(flit ^ (1 << 450)), False)
    check.equal("word 1 low byte", flit_words(flit)[0] >> 64 & 0xFF, 1)
    check.equal("lane 0 keys", keystream(0, 3), [0xFF, 0xFF, 0x28])
    check.equal("lane 0 first byte", scramble([0x00])[0] & 0xFF, 0xFF)
    words = flit_words(flit)
    check.equal("descramble", scramble(scramble(words)), words)


def case_acceptance(check):
    check.equal("crc bad", accept(KIND_WRITE, 5, False, 0, True, True), (False, SB_REPLAY, "crc_errors"))
    check.equal("good idle", accept(KIND_IDLE, 5, True, 0, True, True), (False, SB_IDLE, None))
    check.equal("kind 3", accept(3, 5, True, 0, True, True), (False, SB_IDLE, None))
    check.equal("core not ready", accept(KIND_WRITE, 5, True, 0, False, True), (False, SB_REFUSAL, "refusals"))
    check.equal("d = W-1", accept(KIND_CONFIG, 255, True, 0, True, True), (True, SB_ACK, None))
    check.equal("fifo full", accept(KIND_WRITE, 255, True, 0, True, False), (False, SB_REFUSAL, "refusals"))
    check.equal("d = W", accept(KIND_WRITE, 256, True, 0, True, True), (False, SB_REFUSAL, "window_errors"))
    check.equal("d = 4096-W", accept(KIND_WRITE, 3840, True, 0, True, True), (False, SB_ACK, None))
    check.equal("wrap", accept(KIND_WRITE, 10, True, 4000, True, True), (True, SB_ACK, None))
    check.equal("ack word", sideband_word(SB_ACK, 1, 1, 0x123), 0x7123)
    check.equal("replay word", sideband_word(SB_REPLAY, 0, 1, 0xFFF), 0xDFFF)


def case_gap_fill(check):
    result = run({"modules": [[[5, "flit", write(0, 7, 3, 0)]],
                              [[0, "flit", write(1, 7, 3, 3)]],
                              [[0, "flit", write(2, 7, 3, 6)]],
                              [[0, "flit", write(3, 7, 3, 9)]]]})
    check.result(result,
                 sideband=[[0, 1, "ack", 1, 1], [0, 2, "ack", 2, 1], [0, 3, "ack", 3, 1], [5, 0, "ack", 0, 1]],
                 releases=[0, 1, 2, 3],
                 beats=[(7, 0, 0, 1, 2, [(0, 0), (0, 1), (0, 2), (1, 0)]),
                        (7, 4, 0, 2, 2, [(1, 1), (1, 2), (2, 0), (2, 1)]),
                        (7, 8, 0, 3, 2, [(2, 2), (3, 0), (3, 1), (3, 2)])],
                 status={0: 0x4})
    check.equal("release_order", release_order([3, 1, 2, 0, 2, 0]), ([0, 1, 2, 3], 2))


def case_duplicate(check):
    result = run({"modules": [[[0, "flit", write(0, 1, 1, 0)]],
                              [[10, "flit", write(0, 1, 1, 0)]],
                              [[0, "flit", write(0, 1, 1, 0)]]]})
    check.result(result,
                 sideband=[[0, 0, "ack", 0, 1], [0, 2, "ack", 0, 1], [10, 1, "ack", 0, 1]],
                 releases=[0],
                 beats=[(1, 0, 0, 0, 1, [(0, 0)])],
                 status={0: 0x0000000100000001})


def case_three_chunk(check):
    result = run({"modules": [[[0, "flit", write(0, 5, 3, 0x10, 0x2A)]],
                              [[0, "flit", write(1, 5, 3, 0x13, 0x2A)]]]})
    check.result(result,
                 releases=[0, 1],
                 beats=[(5, 0x10, 0x2A, 1, 2, [(0, 0), (0, 1), (0, 2), (1, 0)]),
                        (5, 0x14, 0x2A, 1, 1, [(1, 1), (1, 2)])])
    check.equal("headers", [hex(beat["header"]) for beat in result["beats"]],
                [hex(0x40040002AC050010), hex(0x00040002A2050014)])
    flits = [Flit(flit_value(write(seq, 5, 3, 3 * seq))) for seq in range(2)]
    check.equal("coalescing off", [beat["count"] for beat in coalesce(flits, enable=False)], [3, 3])


def case_one_two_chunk(check):
    sizes = [(1, 0), (2, 1), (1, 3), (2, 4), (2, 6), (1, 8), (1, 9), (1, 10), (1, 11), (1, 12)]
    modules = [[], [], [], []]
    for seq, (chunks, offset) in enumerate(sizes):
        modules[seq % 4].append([0, "flit", write(seq, 2, chunks, offset)])
    check.result(run({"modules": modules}),
                 releases=list(range(10)),
                 beats=[(2, 0, 0, 2, 3, [(0, 0), (1, 0), (1, 1), (2, 0)]),
                        (2, 4, 0, 4, 2, [(3, 0), (3, 1), (4, 0), (4, 1)]),
                        (2, 8, 0, 8, 4, [(5, 0), (6, 0), (7, 0), (8, 0)]),
                        (2, 12, 0, 9, 1, [(9, 0)])])


def case_zero_chunk(check):
    check.result(run({"modules": [[[0, "flit", write(0, 3, 2, 0)]],
                                  [[0, "flit", write(1, 3, 0, 2)]],
                                  [[0, "flit", write(2, 3, 2, 2)]]]}),
                 releases=[0, 1, 2],
                 beats=[(3, 0, 0, 0, 1, [(0, 0), (0, 1)]),
                        (3, 2, 0, 2, 1, [(2, 0), (2, 1)])])


def case_config(check):
    flits = [write(0, 1, 1, 0), config(1, REG_COALESCE_ENABLE, 0x2), write(2, 1, 1, 1), write(3, 1, 1, 2),
             config(4, REG_STATUS_SELECT, 0x9), config(5, 0x22, 5), config(6, REG_COALESCE_ENABLE, 1),
             write(7, 1, 1, 3), write(8, 1, 1, 4)]
    modules = [[], [], [], []]
    for flit in flits:
        modules[flit["seq"] % 4].append([0, "flit", flit])
    check.result(run({"modules": modules}),
                 releases=list(range(9)),
                 beats=[(1, 0, 0, 0, 1, [(0, 0)]), (1, 1, 0, 2, 1, [(2, 0)]),
                        (1, 2, 0, 3, 1, [(3, 0)]), (1, 3, 0, 8, 2, [(7, 0), (8, 0)])],
                 status={1: 0x00000004001F0009},
                 selected=0x00000004001F0009)


def case_tag_queue(check):
    modules = [[[0, "flit", write(0, 3, 1, 0, 1)], [0, "flit", write(4, 4, 1, 5, 2)]],
               [[0, "flit", write(1, 3, 1, 1, 2)]],
               [[0, "flit", write(2, 4, 1, 2, 2)]],
               [[0, "flit", write(3, 4, 1, 3, 2)]]]
    check.result(run({"modules": modules}),
                 releases=[0, 1, 2, 3, 4],
                 beats=[(3, 0, 1, 0, 1, [(0, 0)]), (3, 1, 2, 1, 1, [(1, 0)]),
                        (4, 2, 2, 3, 2, [(2, 0), (3, 0)]), (4, 5, 2, 4, 1, [(4, 0)])])


def case_offset_wrap(check):
    check.result(run({"modules": [[[0, "flit", write(0, 9, 3, 0xFFFE)]],
                                  [[0, "flit", write(1, 9, 3, 0x0001)]]]}),
                 beats=[(9, 0xFFFE, 0, 1, 2, [(0, 0), (0, 1), (0, 2), (1, 0)]),
                        (9, 0x0002, 0, 1, 1, [(1, 1), (1, 2)])])


def case_one_credit(check):
    modules = [[[0, "flit", write(0, 0, 3, 0)]], [[0, "flit", write(1, 0, 3, 3)]],
               [[0, "flit", write(2, 0, 3, 6)]]]
    result = run({"credits": [2], "modules": modules})
    check.result(result,
                 releases=[0],
                 beats=[(0, 0, 0, 0, 1, [(0, 0), (0, 1), (0, 2)])],
                 status={0: 1, 6: 0})
    check.equal("3-chunk header", hex(result["beats"][0]["header"]), hex(0x03000000))
    check.result(run({"credits": [2, 20], "modules": modules}),
                 releases=[0, 1],
                 beats=[(0, 0, 0, 0, 1, [(0, 0), (0, 1), (0, 2)]), (0, 3, 0, 1, 1, [(1, 0), (1, 1), (1, 2)])],
                 status={0: 2, 6: 0})
    try:
        run({"credits": [1], "modules": modules})
        check.errors.append("credit in the second cycle after reset was accepted")
    except ValueError:
        pass


def case_window_edges(check):
    events = [[cycle, "flit", write(cycle, 0, 0, 0)] for cycle in range(10)]
    events += [[20, "flit", write(255, 0, 0, 0)], [21, "flit", write(256, 0, 0, 0)],
               [60, "flit", write(265, 0, 0, 0)], [61, "flit", write(266, 0, 0, 0)],
               [62, "flit", write(3849, 0, 0, 0)], [63, "flit", write(3850, 0, 0, 0)]]
    result = run({"lag": 30, "modules": [events]})
    check.result(result,
                 releases=list(range(10)),
                 beats=[],
                 status={1: 0x1F000A, 2: 0x0000000300000000})
    check.equal("edge words", result["sideband"][10:],
                [[20, 0, "ack", 255, 1], [21, 0, "refusal", 256, 1], [60, 0, "ack", 265, 1],
                 [61, 0, "refusal", 266, 1], [62, 0, "refusal", 3849, 1], [63, 0, "ack", 3850, 1]])


def case_crc_replay(check):
    idle_bad = {"seq": 0, "kind": KIND_IDLE, "crc_good": False}
    result = run({"modules": [[],
                              [[0, "flit", write(0, 1, 1, 0)], [1, "flit", write(1, 1, 1, 1)],
                               [2, "flit", write(2, 1, 1, 2, good=False)], [3, "flit", write(0, 1, 1, 0)],
                               [4, "flit", write(2, 1, 1, 2, good=False)]],
                              [[0, "flit", write(2, 1, 1, 2, good=False)], [1, "flit", idle_bad], [2, "idle"]]]})
    check.result(result,
                 sideband=[[0, 1, "ack", 0, 1], [0, 2, "replay", 0, 1], [1, 1, "ack", 1, 1],
                           [1, 2, "replay", 0, 1], [2, 1, "replay", 1, 1], [3, 1, "ack", 0, 1],
                           [4, 1, "replay", 1, 1]],
                 releases=[0, 1],
                 status={3: 0x2, 4: 0x2})


def case_core_reset(check):
    result = run({"core": [[10, "reset", 80]],
                  "modules": [[[5, "flit", write(9, 0, 1, 9, good=False)], [20, "flit", write(0, 0, 1, 0)],
                               [100, "flit", write(0, 0, 1, 0)]],
                              [[0, "flit", write(1, 0, 1, 1)]],
                              [[0, "flit", write(2, 0, 1, 2)]],
                              [[9, "flit", write(3, 0, 1, 3)], [9, "flit", write(1, 0, 1, 1)],
                               [10, "flit", write(4, 0, 1, 4)]]]})
    check.result(result,
                 sideband=[[0, 1, "ack", 1, 1], [0, 2, "ack", 2, 1], [5, 0, "replay", 0, 1], [9, 3, "ack", 3, 1],
                           [9, 3, "ack", 1, 1], [10, 3, "refusal", 4, 0], [20, 0, "refusal", 0, 0],
                           [100, 0, "ack", 0, 1]],
                 releases=[0],
                 beats=[(0, 0, 0, 0, 1, [(0, 0)])],
                 status={0: 0x1, 2: 0x10000, 5: 0})


def case_module_reset(check):
    events = [[0, "flit", write(seq, 6, 1, seq)] for seq in range(5)]
    events += [[0, "reset"], [5, "train"], [6, "flit", write(5, 6, 1, 5, good=False)],
               [7, "flit", write(4, 6, 1, 4)]]
    check.result(run({"modules": [[], [], [], events]}),
                 sideband=[[0, 3, "ack", 0, 1], [0, 3, "ack", 1, 1], [0, 3, "ack", 2, 1], [0, 3, "ack", 3, 1],
                           [0, 3, "refusal", 4, 1], [6, 3, "replay", 0, 1], [7, 3, "ack", 4, 1]],
                 releases=[0, 1, 2, 3, 4],
                 beats=[(6, 0, 0, 3, 4, [(0, 0), (1, 0), (2, 0), (3, 0)]), (6, 4, 0, 4, 1, [(4, 0)])],
                 status={1: 0x00000002001F0005, 5: 0x10001})


def case_status_words(check):
    result = run({"credits": [2, 3, 4, 5, 6],
                  "modules": [[[0, "flit", write(0, 1, 1, 0)], [3, "flit", write(1, 2, 1, 0)],
                               [4, "flit", config(2, REG_STATUS_SELECT, 2)], [5, "flit", write(300, 1, 1, 0)]],
                              [[0, "flit", write(0, 1, 1, 0)], [6, "flit", write(9, 1, 1, 0, good=False)],
                               [7, "flit", write(9, 1, 1, 0, good=False)]],
                              [[8, "rate", 1]]]})
    check.result(result,
                 sideband=[[0, 0, "ack", 0, 1], [0, 1, "ack", 0, 1], [3, 0, "ack", 1, 1], [4, 0, "ack", 2, 1],
                           [5, 0, "refusal", 300, 1], [6, 1, "replay", 0, 1], [7, 1, "replay", 0, 1]],
                 releases=[0, 1, 2],
                 status={0: 0x0000000100000003, 1: 0x00000002001B4003, 2: 0x0000000100000000, 3: 0x2,
                         4: 0, 5: 0, 6: 3, 7: 0},
                 selected=0x0000000100000000)


CASES = [
    ("crc and scrambler", case_crc_scramble),
    ("acceptance table", case_acceptance),
    ("gap fill in order", case_gap_fill),
    ("duplicate from another module", case_duplicate),
    ("3-chunk flits with remainder", case_three_chunk),
    ("1- and 2-chunk flits", case_one_two_chunk),
    ("0-chunk write closes a beat", case_zero_chunk),
    ("configuration flits", case_config),
    ("tag and queue changes", case_tag_queue),
    ("offset wrap at 2^16", case_offset_wrap),
    ("credit hold with one credit", case_one_credit),
    ("window edges with lag", case_window_edges),
    ("CRC errors and replay requests", case_crc_replay),
    ("core reset loses unreleased flits", case_core_reset),
    ("module reset keeps the FIFO", case_module_reset),
    ("status words 0 to 7", case_status_words),
]


def selftest():
    failed = 0
    for name, function in CASES:
        check = Checker()
        try:
            function(check)
        except Exception as error:
            check.errors.append(f"{type(error).__name__}: {error}")
        if check.errors:
            failed += 1
            print(f"FAIL {name}: {'; '.join(check.errors)}")
        else:
            print(f"PASS {name}")
    print("SELFTEST PASS" if failed == 0 else "SELFTEST FAIL")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Magnesite-WCE reference model")
    parser.add_argument("--selftest", action="store_true", help="run the directed cases")
    parser.add_argument("--run", metavar="CASE", help="run a JSON case and print the result as JSON")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.run:
        with open(arguments.run) as case_file:
            result = run(json.load(case_file))
        for beat in result["beats"]:
            beat["header"] = f"{beat['header']:016x}"
            beat["data"] = f"{beat['data']:0128x}"
        result["status"] = [f"{word:016x}" for word in result["status"]]
        result["selected"] = f"{result['selected']:016x}"
        print(json.dumps(result, indent=1))
        return 0
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
