#!/usr/bin/env python3
"""Writes the testbench's directed scenarios as text vectors.

usage: python3 model/generate.py --out tb/vectors [RUN ...]
"""

import argparse
import copy
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rpm_model as m  # noqa: E402

COMMAND = "python3 model/generate.py --out tb/vectors"

HOST_ID = 0x01
OWN_ID = 0x7E

# one SPI frame is 40 bits of 100 ns, so about 134 slots, and the master leaves cs_n high between frames;
# a read reaches the core at bit 24 (about 52 slots in) and a write at bit 40
SPI_SLOTS = 140
SPI_READ_AT = 54
SPI_WRITE_AT = 134

OP_HOST = 0x01
OP_PATH = 0x02
OP_SPI = 0x03
OP_EXPECT_HOST = 0x05
OP_EXPECT_PLANE = 0x06
OP_INJECT = 0x07
OP_RESEND = 0x08
OP_CHECK = 0x09
OP_RESET = 0x0A
OP_BEGIN = 0x0B
OP_SYNC = 0x0C
OP_TEST_MODE = 0x0D
OP_SPI_ABORT = 0x0E
OP_WORKLOAD = 0x0F
OP_EXPECT_PROBES = 0x10
OP_SWEEP_EDGE = 0x11
OP_PROBE_BEFORE = 0x12
OP_TURNAROUND_RESETS = 0x13
OP_EXPECT_ONCE = 0x14
OP_EXPECT_FIRST = 0x15

SPI_WRITE = 1
SPI_EQUAL = 2
SPI_AT_LEAST = 4

MODES = {"normal": 0, "dead": 1, "twice": 2}


def pack(data):
    data = bytes(data)
    words = []
    for index in range(0, len(data), 4):
        chunk = data[index:index + 4].ljust(4, b"\0")
        words.append(int.from_bytes(chunk, "big"))
    return words


def masked(wire):
    """A plane packet without the TID that the part chose, where it chooses one."""
    if wire[0] >> 4 in m.REQUEST_TYPES:
        return wire[:3] + b"\0" + wire[4:]
    return bytes(wire)


class Run:
    """One vector file: a model system and the records that drive and check it."""

    def __init__(self, name):
        self.name = name
        self.system = m.System()
        self.lines = []
        self.base = 0
        self.spi_free = 0
        self.tid = 0
        self.sequence = 0
        self.scenario = None
        # the vectors start as the power-up reset ends, so that the first SPI frames fall in the quiet period
        self.system.core_reset(0)
        self.reset_release = 0
        self.overrides = {}
        self.override_wires = {}
        self.reads = []
        self.frames = 0
        self.loose = False
        self.paced = False

    # records

    def record(self, op, arg, words, comment):
        head = op << 24 | len(words) << 16 | (arg & 0xFFFF)
        text = " ".join("%08x" % word for word in [head] + words)
        self.lines.append(text + ("  // " + comment if comment else ""))

    def now(self):
        return self.system.slot - self.base

    def run_to(self, slot):
        self.system.run_until(self.base + slot)

    # stimulus

    def begin(self, name, number):
        self.system.run_until(self.system.slot)
        self.base = self.system.slot
        self.scenario = name
        self.spi_free = 0
        self.overrides = {}
        self.override_wires = {}
        self.loose = False
        text = name.encode().ljust(8, b" ")[:8]
        self.record(OP_BEGIN, number, pack(text), name)
        self.expect_at = len(self.lines)
        self.mark()

    def host(self, slot, body, comment="", crc=True, invert=False):
        wire = m.with_crc(body, invert) if crc else bytes(body)
        self.record(OP_HOST, len(wire), [slot] + pack(wire), comment)
        self.system.send_host(wire, self.base + slot)
        return wire

    def next_tid(self):
        self.tid = (self.tid + 1) % 256
        return self.tid

    def read(self, slot, dest, address, comment=""):
        tid = self.next_tid()
        return self.host(slot, m.packet(m.READ, dest, HOST_ID, tid, address), comment or "read %02x:%04x" % (dest, address))

    def write(self, slot, dest, address, kind=m.WRITE_RESPONSE, comment=""):
        tid = self.next_tid()
        self.sequence += 1
        data = bytes((self.sequence >> 8 & 0xFF, self.sequence & 0xFF, dest, address & 0xFF, 0xC3, 0x3C, tid, 0x99))
        return self.host(slot, m.packet(kind, dest, HOST_ID, tid, address, data), comment or "write %02x:%04x" % (dest, address))

    def path(self, slot, plane, dest, mode="normal", latency=8):
        self.record(OP_PATH, plane << 8 | dest, [slot, MODES[mode] << 24 | latency],
                    "plane %s path %02x %s %d" % ("AB"[plane], dest, mode, latency))
        self.system.at(self.base + slot, lambda system: system.planes[plane].set_path(dest, mode, latency))

    def spi_start(self, slot):
        self.frames += 1
        start = max(slot, self.spi_free)
        self.spi_free = start + SPI_SLOTS
        return start

    def spi_write(self, slot, address, data, comment="", delay=0):
        start = self.spi_start(slot)
        self.record(OP_SPI, delay << 8 | SPI_WRITE, [slot, address << 16 | data, 0], comment or "write register %04x" % address)
        self.system.at(self.base + start + SPI_WRITE_AT, lambda system: self.apply_write(system, address, data))
        return start + SPI_SLOTS

    def apply_write(self, system, address, data):
        if system.slot < self.sweep_done():
            return
        system.part.write(address, data, system.slot)

    def sweep_done(self):
        if self.reset_release < 0:
            return 0
        return self.reset_release + m.SWEEP_CYCLES // m.SLOT_CYCLES + 2

    def spi_read(self, slot, address, expect=None, mask=0xFFFF, at_least=False, comment=""):
        start = self.spi_start(slot)
        index = len(self.lines)
        self.record(OP_SPI, 0, [slot, address << 16, 0], comment or "read register %04x" % address)

        def sample(system):
            if system.slot < self.sweep_done():
                value = m.NOT_READY
            else:
                value = system.part.read(address)
                if address == m.REG_STATUS and system.slot < system.closed_until:
                    value &= ~(1 << 8)
            if expect is not None:
                value = expect
            flags = SPI_AT_LEAST if at_least else SPI_EQUAL
            text = self.lines[index].split("  // ")
            head = int(text[0].split()[0], 16) & ~0xFFFF | flags
            words = [slot, address << 16, mask << 16 | (value & mask)]
            self.lines[index] = " ".join("%08x" % word for word in [head] + words) + "  // " + text[1]
            self.reads.append((address, value))

        self.system.at(self.base + start + SPI_READ_AT, sample)
        return start + SPI_SLOTS

    def spi_abort(self, slot, address, data, bits):
        start = self.spi_start(slot)
        self.frames -= 1
        self.spi_free = start + bits * 100 // 30 + 10
        self.record(OP_SPI_ABORT, bits, [slot, address << 16 | data], "write %04x cut after %d bits" % (address, bits))

    def inject(self, slot, plane, wire, comment=""):
        self.record(OP_INJECT, plane << 8 | len(wire), [slot] + pack(wire), comment)
        self.system.at(self.base + slot, lambda system: system.planes[plane].inject(wire, system.slot))

    def resend(self, slot, plane, dest, address):
        self.record(OP_RESEND, plane, [slot, dest << 16 | address], "plane %s sends again %02x:%04x" % ("AB"[plane], dest, address))
        self.system.at(self.base + slot, lambda system: system.planes[plane].resend(dest, address, system.slot))

    def core_reset(self, slot, cycles):
        self.record(OP_RESET, cycles, [slot], "core reset for %d cycles" % cycles)

        self.frames = 0

        def pulse(system):
            system.core_reset(cycles)
            self.reset_release = system.slot + cycles // m.SLOT_CYCLES

        self.system.at(self.base + slot, pulse)

    def sync(self, slot, mode, count, comment):
        self.record(OP_SYNC, mode, [slot, count], comment)

    def test_mode(self, slot, mode, cycles):
        text = {1: "capture with rst_n high", 2: "shift and capture with rst_n low",
                3: "shift with rst_n high, then a core reset"}[mode]
        self.record(OP_TEST_MODE, mode, [slot, cycles], "test mode, %s, %d scan clocks" % (text, cycles))

    def probes(self, plane, start, end, low, high):
        """Count of probes on a plane between two slots."""
        self.record(OP_EXPECT_PROBES, plane, [start, end, low << 16 | high],
                    "plane %s probes from slot %d to %d: %d..%d" % ("AB"[plane], start, end, low, high))

    def probe_before(self, plane, dest, other, wire, start=False, follow=0):
        """No probe to dest on a plane starts after a packet has ended, or started, on the other plane; with follow,
        none starts more than that many slots after the packet has ended on the probe's own plane."""
        marker = masked(wire)
        self.record(OP_PROBE_BEFORE, plane << 8 | dest, [follow << 20 | start << 16 | other << 8 | len(marker)] + pack(marker),
                    "no probe to %02x on plane %s after %s has %s on plane %s" % (dest, "AB"[plane], marker.hex(),
                                                                                "started" if start else "ended",
                                                                                "AB"[other]))

    def sweep_edge(self, slot, first, count, expected):
        """Core resets, each with a read of ID one cycle later after the release, across the end of the sweep."""
        self.record(OP_SWEEP_EDGE, expected, [slot, first << 16 | count],
                    "reads of ID from %d to %d cycles after a release, first accepted at %d" % (first, first + count - 1,
                                                                                                 expected))
        last = slot + 160 * (count - 1)

        def pulse(system):
            system.core_reset(4)
            self.reset_release = system.slot + 1

        self.system.at(self.base + last, pulse)
        self.spi_free = max(self.spi_free, last + 160)

    def turnaround_resets(self, slot, first, last):
        """Core resets that end just before each spi_sclk edge from first to last of a read of OWN_ID."""
        self.record(OP_TURNAROUND_RESETS, 0, [slot, first << 16 | last],
                    "core resets before spi_sclk edges %d to %d of reads of OWN_ID" % (first, last))
        end = slot + 2 * SPI_SLOTS * (last - first + 1) + 80

        def pulse(system):
            system.core_reset(4)
            self.reset_release = system.slot + 1

        self.system.at(self.base + end, pulse)
        self.spi_free = max(self.spi_free, end + 10)

    def workload(self, slot):
        self.record(OP_WORKLOAD, 0, [slot], "sustained workload")

    # expectations

    def mark(self):
        self.host_mark = len(self.system.host_received)
        self.plane_mark = [len(plane.received) for plane in self.system.planes]

    def check(self, settle=None, margin=1500):
        """Expected results of the scenario, placed right after its first record."""
        system = self.system
        if settle is None:
            system.run_quiet()
        else:
            system.run_until(self.base + settle)
        system.run_until(max(system.slot, self.base + self.spi_free))
        expected = []
        for wire, count in sorted(Counter(system.host_received[self.host_mark:]).items()):
            expected.append((OP_EXPECT_HOST, len(wire), [count] + pack(wire), "host gets %s x%d" % (wire.hex(), count)))
        for plane in (m.PLANE_A, m.PLANE_B):
            seen = Counter()
            example = {}
            for _, wire in system.planes[plane].received[self.plane_mark[plane]:]:
                if wire[0] >> 4 == m.PROBE and wire[2] == system.part.registers[m.REG_OWN_ID]:
                    continue
                key = (masked(wire)[:-2], m.crc_good(wire))
                seen[key] += 1
                example[key] = masked(wire)
            for (p, key), wire in self.override_wires.items():
                if p == plane:
                    example.setdefault(key, wire)
            keys = set(seen) | {key for (p, key) in self.overrides if p == plane}
            for key in sorted(keys):
                low, high = self.overrides.get((plane, key), (0 if self.loose else seen[key], seen[key]))
                wire, good = example[key], key[1]
                flags = 0 if good else 1
                expected.append((OP_EXPECT_PLANE, plane << 8 | len(wire), [flags << 24 | low << 12 | high] + pack(wire),
                                 "plane %s gets %s%s %d..%d" % ("AB"[plane], wire.hex(), "" if good else " bad crc", low, high)))
        lines = []
        for op, arg, words, comment in expected:
            head = op << 24 | len(words) << 16 | arg
            lines.append(" ".join("%08x" % word for word in [head] + words) + "  // " + comment)
        self.lines[self.expect_at:self.expect_at] = lines
        settled = self.now()
        limit = settled + margin
        self.record(OP_CHECK, int(self.paced), [limit, settled],
                    "all expected by slot %d, the part idle from slot %d" % (limit, settled))
        self.overrides = {}
        self.override_wires = {}
        self.mark()
        self.expect_at = len(self.lines)

    def once(self, wire):
        """A packet that the planes together send exactly once with a good CRC."""
        body = masked(wire)
        self.record(OP_EXPECT_ONCE, len(body), pack(body), "planes send %s once" % body.hex())

    def first(self, plane, wire, limit):
        """A packet whose first copy on a plane starts at most limit slots after the other plane failed."""
        body = masked(wire)
        self.record(OP_EXPECT_FIRST, plane << 8 | len(body), [limit] + pack(body),
                    "plane %s first sends %s within %d slots of the failure" % ("AB"[plane], body.hex(), limit))

    def allow(self, plane, wire, low, high, good=True):
        """Widen the expected count of one plane packet where the design's timing decides it."""
        key = (masked(wire)[:-2], good)
        self.overrides[(plane, key)] = (low, high)
        self.override_wires[(plane, key)] = masked(wire)

    def text(self):
        lines = ["// generated by model/generate.py from model/rpm_model.py: %s" % COMMAND,
                 "// run %s, one record per line: op, word count and argument, then its words" % self.name]
        return "\n".join(lines + self.lines + ["%08x  // end" % 0]) + "\n"


# route entries
PROBED = 0x10

BOTH = m.ROUTE_BOTH
ONLY_A = m.ROUTE_A
ONLY_B = m.ROUTE_B

# SPI frames are the slow part of every run (533 core cycles each), so a run writes only the registers
# that differ from their reset values and reads back only the counters that its scenarios decide


def setup(run, routes, registers=(), standby=None, number=0, opened=False, hold_probes=False):
    """Registers, then the route table written as standby and swapped in, from the start or once the ports are open."""
    run.begin("setup", number)
    slot = max(0, run.system.closed_until - run.base) if opened else 0
    probes = [(address, value) for address, value in registers
              if address == m.REG_CONTROL and value & 1 and hold_probes and not opened]
    for address, value in registers:
        slot = run.spi_write(slot, address, value & ~1 if (address, value) in probes else value)
    for dest, value in sorted(routes.items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, value)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap")
    for dest, value in sorted((standby or {}).items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, value)
    # Release 1.3 sent probes in the quiet period, where their answers are discarded and count as misses, so the
    # runs made for it enable probes only once the ports are open. Their vectors are kept as they were made.
    for address, value in probes:
        slot = run.spi_write(max(slot, run.system.closed_until - run.base - SPI_WRITE_AT + 8), address, value)
    run.system.run_quiet()
    run.check(settle=max(run.now(), run.system.closed_until - run.base))


def counters(run, slot, expect, at_least=(), clear=True):
    """Reads the counters given, then clears all of them."""
    run.system.run_until(max(run.system.slot, run.base + run.spi_free))
    for index, value in sorted(expect.items()):
        model = run.system.part.counters[index]
        if model < value if index in at_least else model != value:
            raise RuntimeError("%s %s: counter %02x is %d in the model, %d in the run" % (run.name, run.scenario, index, model, value))
        slot = run.spi_read(slot, m.REG_COUNTER + index, expect=value, at_least=index in at_least,
                            comment="counter %02x" % (m.REG_COUNTER + index))
    if clear:
        slot = run.spi_write(slot, m.REG_COMMAND, 2, "clear counters")
    return slot


def all_counters(run, slot, expect=None, clear=True):
    """Reads every counter as the model has it, so that each one is checked bit for bit."""
    run.system.run_until(max(run.system.slot, run.base + run.spi_free))
    values = {index: run.system.part.counters[index] for index in range(15)}
    values.update(expect or {})
    return counters(run, slot, values, clear=clear)


# duplicates: R1 and R2

def run_duplicates():
    run = Run("duplicates")
    routes = {0x20: BOTH, 0x28: BOTH, 0x50: BOTH, 0x51: BOTH, 0x52: ONLY_B, 0x53: ONLY_A, 0x54: ONLY_B}
    setup(run, routes, [(m.REG_CONTROL, 0x10), (m.REG_REQUEST_TIMEOUT, 16), (m.REG_DRAIN_TIMEOUT, 8),
                        (m.REG_MISS_THRESHOLD, 0)])

    # A and B copies of one response at offsets of 0 to 12 slots either way
    run.begin("r1offset", 1)
    slot = 10
    for lead in list(range(13)) + [-3, -7, -12]:
        run.path(slot - 5, m.PLANE_A, 0x20, latency=24 + max(0, -lead))
        run.path(slot - 5, m.PLANE_B, 0x20, latency=24 + max(0, lead))
        run.read(slot, 0x20, 0x0010 + lead % 256)
        slot += 64
    run.write(slot, 0x20, 0x0040)
    run.read(slot + 64, 0x20, 0x0040)
    run.check()

    # allocations to one destination while its responses are decided
    run.begin("r1alloc", 2)
    run.path(0, m.PLANE_A, 0x28, latency=12)
    run.path(0, m.PLANE_B, 0x28, latency=15)
    for index in range(40):
        if index % 5 == 4:
            run.write(10, 0x28, 0x0100 + index % 3)
        else:
            run.read(10, 0x28, 0x0100 + index % 3)
    run.check()
    counters(run, 0, {m.COUNT_DUPLICATES: 58, m.COUNT_STRAYS: 0})
    run.check()

    # more than 64 maintenance reads to one destination, late B copies under reuse pressure
    run.begin("r2reuse", 3)
    run.path(0, m.PLANE_A, 0x50, latency=10)
    run.path(0, m.PLANE_B, 0x50, latency=440)
    for index in range(100):
        tid = run.next_tid()
        run.host(10, m.packet(m.PROBE, 0x50, HOST_ID, tid, 0x0200 + index), "maintenance read %02x:%04x" % (0x50, 0x200 + index))
    run.check()
    counters(run, 0, {m.COUNT_DUPLICATES: 100, m.COUNT_STRAYS: 0, m.COUNT_REFUSED: 0})
    run.check()

    # plane B delivers each response a second time after the entry has been freed: the copy is a stray, and
    # the next write to the same destination has another TID, so it cannot take the copy for its own
    run.begin("twice", 5)
    run.path(0, m.PLANE_B, 0x52, latency=16)
    run.write(10, 0x52, 0x0400, comment="w1 to 0x52 on B")
    run.resend(150, m.PLANE_B, 0x52, 0x0400)
    run.write(160, 0x52, 0x0400, comment="w2 to 0x52 on B")
    run.resend(300, m.PLANE_B, 0x52, 0x0400)
    run.check()
    counters(run, 0, {m.COUNT_STRAYS: 2, m.COUNT_DUPLICATES: 0})
    run.check()

    # 64 live to one destination, the rest refused
    run.begin("r2limit", 4)
    run.path(0, m.PLANE_A, 0x51, "dead")
    run.path(0, m.PLANE_B, 0x51, "dead")
    for index in range(68):
        run.read(10, 0x51, 0x0300 + index)
    run.check()
    counters(run, 0, {m.COUNT_REFUSED: 4, m.COUNT_TIMEOUTS: 64}, clear=False)
    run.check()

    # a failover of plane B sends each of 14 unanswered requests once on plane A, in their order, also when
    # plane A answers only after the whole set has gone out
    run.begin("replay", 6)
    run.path(0, m.PLANE_B, 0x52, "dead")
    run.path(0, m.PLANE_A, 0x52, latency=240)
    for index in range(14):
        run.read(10, 0x52, 0x0600 + index)
    slot = run.spi_write(80, m.REG_CONTROL, 0x18, "fail plane B")
    run.check(settle=slot + 700)
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane B")
    run.path(slot, m.PLANE_B, 0x52, latency=16)
    run.path(slot, m.PLANE_A, 0x52, latency=8)
    run.check()
    ready_scenario(run)
    return run


def ready_scenario(run):
    """Responses that become ready together, each sent to the host once and its TID given again at once."""
    run.begin("readyonce", 6)
    run.path(0, m.PLANE_A, 0x53, latency=24)
    run.path(0, m.PLANE_B, 0x54, latency=16)
    for index in range(12):
        run.read(10 + 24 * index, 0x53, 0x0500 + index)
        run.read(18 + 24 * index, 0x54, 0x0500 + index)
    run.check()


# ordering and failover: R3, R4, R5, a swap behind a held queue, a stale descriptor, automatic swap

def run_ordering():
    run = Run("ordering")
    group = range(0x70, 0x78)
    routes = {0x30: ONLY_A, 0x38: ONLY_A, 0x3A: ONLY_B, 0x3B: ONLY_A, 0x78: ONLY_A, 0x79: ONLY_B}
    routes.update({dest: ONLY_A for dest in group})
    standby = {0x38: ONLY_B, 0x3A: ONLY_B, 0x3B: ONLY_A}
    # destinations of the later scenarios, which run on either table
    queued = range(0x60, 0x64)
    for table, other in ((routes, standby), (standby, routes)):
        table.update({dest: ONLY_A for dest in queued})
        table.update({0x3C: ONLY_A, 0x3E: BOTH, 0x90: ONLY_A})
    routes.update({0x3D: ONLY_A, 0x3F: ONLY_B, 0x5C: ONLY_B, 0x5D: ONLY_B})
    standby.update({0x3D: ONLY_B, 0x3F: ONLY_A, 0x5C: ONLY_A, 0x5D: ONLY_B})
    # probe timing is set from the start, so that the sweeps keep a short period once probes are enabled
    setup(run, routes, [(m.REG_CONTROL, 0x10), (m.REG_REQUEST_TIMEOUT, 32), (m.REG_DRAIN_TIMEOUT, 17),
                        (m.REG_PROBE_INTERVAL, 2), (m.REG_PROBE_TIMEOUT, 1), (m.REG_PROBE_OVERDUE, 1),
                        (m.REG_MISS_THRESHOLD, 1)], standby)

    # writes to one address across a failover of plane A
    run.begin("r3fail", 1)
    run.path(0, m.PLANE_A, 0x30, "dead")
    run.path(0, m.PLANE_B, 0x30, latency=16)
    run.write(0, 0x30, 0x0100)
    run.write(20, 0x30, 0x0100)
    run.read(40, 0x30, 0x0100)
    run.spi_write(60, m.REG_CONTROL, 0x14, "fail plane A")
    run.write(300, 0x30, 0x0100)
    run.read(320, 0x30, 0x0100)
    run.check(settle=700)
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    run.path(slot, m.PLANE_A, 0x30, latency=16)
    run.check()

    # more than 100 requests outstanding on a dead plane at full host rate, replayed in order
    run.begin("r5replay", 4)
    for dest in group:
        run.path(0, m.PLANE_A, dest, "dead")
        run.path(0, m.PLANE_B, dest, latency=24)
    for index in range(160):
        dest = 0x70 + index % 8
        address = 0x0500 + (index // 8) % 4
        if index % 2:
            run.read(0, dest, address)
        else:
            run.write(0, dest, address)
    failed = run.base + run.spi_write(1300, m.REG_CONTROL, 0x14, "fail plane A")
    run.system.run_quiet()
    total = Counter()
    near = Counter()
    sample = {}
    for when, wire in run.system.planes[m.PLANE_A].received[run.plane_mark[m.PLANE_A]:]:
        key = masked(wire)[:-2]
        total[key] += 1
        sample[key] = wire
        if failed - 80 <= when:
            near[key] += 1
    for key, count in near.items():
        run.allow(m.PLANE_A, sample[key], total[key] - count, total[key])
        # the copy that plane A is sending when it fails ends with an inverted CRC
        run.allow(m.PLANE_A, sample[key], 0, 1, good=False)
    run.check()
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    for dest in group:
        run.path(slot, m.PLANE_A, dest, latency=24)
    counters(run, slot, {m.COUNT_REFUSED: 0, m.COUNT_TIMEOUTS: 0, m.COUNT_REPLAYED: 100}, at_least=(m.COUNT_REPLAYED,))
    run.check()

    # writes to one address across a route swap
    run.begin("r4swap", 2)
    run.path(0, m.PLANE_A, 0x38, latency=400)
    run.path(0, m.PLANE_B, 0x38, latency=16)
    run.write(0, 0x38, 0x0200)
    run.spi_write(20, m.REG_COMMAND, 1, "swap: 0x38 to B")
    run.write(170, 0x38, 0x0200)
    run.read(190, 0x38, 0x0200)
    run.check()

    # a swap moves 0x3b to B while its write on A waits behind a held head
    run.begin("heldswap", 3)
    run.path(0, m.PLANE_A, 0x3A, latency=20)
    run.path(0, m.PLANE_B, 0x3A, latency=1000)
    run.path(0, m.PLANE_A, 0x3B, latency=20)
    run.path(0, m.PLANE_B, 0x3B, latency=20)
    run.write(0, 0x3A, 0x0300, comment="x1 to 0x3a on B, answered late")
    slot = run.spi_write(0, m.REG_ROUTE_STANDBY + 0x3A, ONLY_A)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x3a to A")
    run.write(slot + 20, 0x3A, 0x0300, comment="x2 to 0x3a on A, held behind x1")
    run.write(slot + 30, 0x3B, 0x0400, comment="w1 to 0x3b on A, behind x2")
    slot = run.spi_write(slot + 40, m.REG_ROUTE_STANDBY + 0x3B, ONLY_B)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x3b to B")
    run.write(slot + 40, 0x3B, 0x0400, comment="w2 to 0x3b on B, waits for w1")
    run.read(slot + 60, 0x3B, 0x0400)
    run.check()

    # a request replayed after its path failed never leaves from the failed plane's queue
    run.begin("stale", 5)
    slot = run.spi_write(0, m.REG_CONTROL, 0x11, "probes on")
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap back to the first table")
    base = slot
    run.path(0, m.PLANE_A, 0x78, "dead")
    run.path(0, m.PLANE_B, 0x78, latency=16)
    run.path(0, m.PLANE_A, 0x79, latency=20)
    run.path(0, m.PLANE_B, 0x79, latency=1000)
    run.write(base, 0x79, 0x0600, comment="x1 to 0x79 on B, answered late")
    slot = run.spi_write(base, m.REG_ROUTE_STANDBY + 0x79, ONLY_A)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + 0x78, ONLY_A | m.ROUTE_PROBED)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + PROBED, BOTH | m.ROUTE_PROBED)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x79 to A, 0x78 probed")
    run.write(slot + 10, 0x79, 0x0600, comment="x2 to 0x79 on A, held behind x1")
    run.write(slot + 16, 0x78, 0x0700, comment="w1 to 0x78 on A, behind x2")
    run.write(base + 1300, 0x78, 0x0700, comment="w2 to 0x78, now on B")
    run.read(base + 1320, 0x78, 0x0700)
    run.check()
    slot = run.spi_write(0, m.REG_CONTROL, 0x12, "probes off, automatic swap on")
    slot = run.spi_write(slot, m.REG_COMMAND, 4, "restore plane A")
    run.check()

    # a write times out with its copy lost in a dead path on A, the timeout fails the path, and the later
    # writes are replayed on B in order while A stays silent
    run.begin("silent", 7)
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 8)
    run.path(0, m.PLANE_A, 0x3C, "dead")
    run.path(0, m.PLANE_B, 0x3C, latency=16)
    run.write(slot, 0x3C, 0x0800, comment="w1 to 0x3c on A, lost")
    for index in range(12):
        run.write(slot + 300 + 16 * index, 0x3C, 0x0800, comment="later write to 0x3c on A, lost")
    run.read(slot + 1000, 0x3C, 0x0800)
    run.check()
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 32)
    slot = run.spi_write(slot, m.REG_COMMAND, 4, "restore plane A")
    run.path(slot, m.PLANE_A, 0x3C, latency=16)
    run.check()

    # the same on plane B, with a short timeout: the timeout fails path 0x5d on B and the later writes go to A
    run.begin("silentb", 13)
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 8)
    run.path(0, m.PLANE_B, 0x5D, "dead")
    run.path(0, m.PLANE_A, 0x5D, latency=16)
    run.write(slot, 0x5D, 0x0800, comment="w1 to 0x5d on B, lost")
    for index in range(6):
        run.write(slot + 420 + 16 * index, 0x5D, 0x0800, comment="later write to 0x5d on B, lost")
    run.read(slot + 1000, 0x5D, 0x0800)
    run.check()
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 32)
    slot = run.spi_write(slot, m.REG_COMMAND, 8, "restore plane B")
    run.path(slot, m.PLANE_B, 0x5D, latency=16)
    run.check()

    # redundant writes: the late copies on B reach the destination after the later write, which drops them
    run.begin("redundant", 8)
    run.path(0, m.PLANE_A, 0x3E, latency=16)
    run.path(0, m.PLANE_B, 0x3E, latency=300)
    run.write(10, 0x3E, 0x0900, comment="w1 to 0x3e on both")
    run.write(10, 0x3E, 0x0900, comment="w2 to 0x3e on both")
    run.read(700, 0x3E, 0x0900)
    run.check()

    # a swap moves 0x3d to A while its write x0 on B is unanswered: the next write waits at the head of A's
    # queue, with a host response and two dozen packets behind it
    run.begin("held", 9)
    run.path(0, m.PLANE_B, 0x3D, latency=600)
    run.path(0, m.PLANE_A, 0x3D, latency=16)
    for dest in queued:
        run.path(0, m.PLANE_A, dest, latency=16)
        run.path(0, m.PLANE_B, dest, latency=16)
    run.path(0, m.PLANE_A, 0x90, latency=16)
    run.write(0, 0x3D, 0x0A00, comment="x0 to 0x3d on B, answered late")
    slot = run.spi_write(10, m.REG_COMMAND, 1, "swap: 0x3d to A")
    run.write(slot + 10, 0x3D, 0x0A00, comment="w1 to 0x3d on A, held behind x0")
    run.inject(slot, m.PLANE_A, m.with_crc(m.packet(m.READ, HOST_ID, 0x90, 0x51, 0x1401)), "remote read from 0x90")
    run.host(slot + 40, m.packet(m.RESPONSE, 0x90, HOST_ID, 0x51, 0, bytes(range(8))), "host answers 0x90")
    for index in range(24):
        dest = 0x60 + index % 4
        if index % 3:
            run.write(slot + 60, dest, 0x0C00 + index // 4)
        else:
            run.read(slot + 60, dest, 0x0C00 + index // 4)
    run.write(slot + 60, 0x3D, 0x0A00, comment="w2 to 0x3d on A, last")
    run.check()

    # the same with plane A failed while its queue is held: every packet of it, the host response too, is
    # replayed on B, and the replay of w1 still waits for x0
    run.begin("heldfail", 10)
    run.path(0, m.PLANE_B, 0x3F, latency=700)
    run.path(0, m.PLANE_A, 0x3F, "dead")
    run.write(0, 0x3F, 0x0B00, comment="x0 to 0x3f on B, answered late")
    slot = run.spi_write(10, m.REG_COMMAND, 1, "swap: 0x3f to A")
    run.write(slot + 10, 0x3F, 0x0B00, comment="w1 to 0x3f on A, held behind x0")
    run.inject(slot, m.PLANE_A, m.with_crc(m.packet(m.READ, HOST_ID, 0x90, 0x52, 0x1402)), "remote read from 0x90")
    run.host(slot + 40, m.packet(m.RESPONSE, 0x90, HOST_ID, 0x52, 0, bytes(range(8))), "host answers 0x90")
    for dest in queued:
        run.path(slot, m.PLANE_A, dest, "dead")
    for index in range(16):
        run.write(slot + 60, 0x60 + index % 4, 0x0D00 + index // 4)
    run.write(slot + 60, 0x3F, 0x0B00, comment="w2 to 0x3f on A, last")
    slot = run.spi_write(slot + 80, m.REG_CONTROL, 0x14, "fail plane A")
    run.check()
    slot = run.spi_write(0, m.REG_CONTROL, 0x12, "restore plane A")
    for dest in queued:
        run.path(slot, m.PLANE_A, dest, latency=16)
    run.check()

    sending_scenario(run)

    # w1 times out while its copy is still on its way through plane A, and a swap then moves 0x5c to B: w1
    # keeps its place until its copy is back, so w2 reaches the destination after it
    run.begin("timedout", 12)
    slot = run.spi_write(0, m.REG_MISS_THRESHOLD, 0, "no path failure on a miss")
    slot = run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 8)
    run.path(0, m.PLANE_A, 0x5C, latency=1000)
    run.path(0, m.PLANE_B, 0x5C, latency=16)
    run.write(slot, 0x5C, 0x0E00, comment="w1 to 0x5c on A, answered after its timeout")
    slot = run.spi_write(slot + 640, m.REG_COMMAND, 1, "swap: 0x5c to B")
    run.write(slot, 0x5C, 0x0E00, comment="w2 to 0x5c on B, waits for w1")
    run.read(slot + 20, 0x5C, 0x0E00)
    run.check()
    slot = run.spi_write(0, m.REG_MISS_THRESHOLD, 1)
    run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 32)
    run.check()

    # a plane failure with automatic swap takes the standby table
    run.begin("autoswap", 6)
    slot = run.spi_write(0, m.REG_ROUTE_STANDBY + 0x71, ONLY_B)
    slot = run.spi_write(slot, m.REG_CONTROL, 0x16, "fail plane A")
    slot = run.spi_read(slot, m.REG_STATUS, mask=0x000F)
    run.read(slot, 0x71, 0x0500)
    run.check()
    replay_scenarios(run)
    stale_set_scenario(run)
    service_scenario(run)
    return run


# slots from the start of the host response to the landing of the failing write, and core cycles by which that
# write is held back: the first two fail plane A in the cycles before the last data byte is read, the others in
# each cycle of the two slots after it
SENDING_OFFSETS = [(19, 2), (19, 3)] + [(lead, delay) for lead in (20, 21) for delay in range(4)]


def sending_scenario(run):
    """Plane A fails by command at each core cycle around the end of a host response's send there."""
    run.begin("sending", 11)
    run.path(0, m.PLANE_A, 0x90, latency=16)
    # each failing write waits for a slot that is still to come, so that its hold starts on a slot edge
    slot = 1
    for step, (lead, delay) in enumerate(SENDING_OFFSETS):
        # the write is queued ahead of the host packet, whose record holds the vectors until its slot
        restore = run.spi_write(slot, m.REG_CONTROL, 0x14, "fail plane A", delay=delay)
        body = m.packet(m.RESPONSE, 0x90, HOST_ID, 0x60 + step, 0, bytes(range(8)))
        comment = "host response to 0x90 on A, plane A failed %d slots and %d cycles after its start" % (lead, delay)
        wire = run.host(slot + SPI_WRITE_AT - lead, body, comment)
        # which plane carries the good copy depends on the slot reader, and never both
        run.allow(m.PLANE_A, wire, 0, 1)
        run.allow(m.PLANE_A, wire, 0, 1, good=False)
        run.allow(m.PLANE_B, wire, 0, 1)
        run.once(wire)
        slot = run.spi_write(restore, m.REG_CONTROL, 0x12, "restore plane A") + 1
    run.check()


# N_REPLAY_DESC
READY_SET = 16

# first byte of a replay from a complete ready set, in slots from the write's last SPI bit: the 28-cycle bound of
# a first byte to an idle plane, and 20 cycles for the crossing of the write and the start of the scope, which the
# specification gives only as a few cycles
REPLAY_FIRST_SLOTS = 12


def stale_set_scenario(run):
    """Reads that time out in plane A's ready set leave their places to a later write, which is replayed at once."""
    run.begin("staleset", 23)
    slot = run.spi_write(0, m.REG_COMMAND, 4, "restore plane A, whose path to 0x6b failed in otherdrop")
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, 0, "no path failure on a miss")
    run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 4)
    run.path(0, m.PLANE_A, 0x6A, "dead")
    for index in range(READY_SET):
        run.read(SPI_SLOTS + 8 * index, 0x6A, 0x1900 + index, comment="read to 0x6a on A, lost, times out")

    # the last read has timed out 4 x 256 + 1,280 cycles after its allocation, and the set is complete again
    start = 740
    restore = run.spi_write(start, m.REG_CONTROL, 0x14, "fail plane A")
    wire = run.write(start + SPI_WRITE_AT - 30, 0x6A, 0x1910, comment="w1 to 0x6a on A after the timeouts, lost")
    run.first(m.PLANE_B, wire, REPLAY_FIRST_SLOTS)
    slot = run.spi_write(restore, m.REG_CONTROL, 0x10, "restore plane A")
    slot = run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 32)
    run.spi_write(slot, m.REG_MISS_THRESHOLD, 1)
    run.path(slot, m.PLANE_A, 0x6A, latency=16)
    run.check()


# failovers that the ready sets, the head rule and the settled rules of a replay must get right

REPLAY_ROUTES = {0x6A: ONLY_A, 0x6C: BOTH, 0x6E: ONLY_B}

# 0x6b and 0x6d are on B in one table and on A in the other, so one swap moves them either way
MOVED = 0x6B
MOVED_TOO = 0x6D


def replay_scenarios(run):
    run.begin("replayset", 14)
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, 0, "no path failure on a miss")
    for dest, value in sorted(REPLAY_ROUTES.items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, value)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + MOVED, ONLY_B)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + MOVED_TOO, ONLY_B)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap")
    for dest, value in sorted(REPLAY_ROUTES.items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, value)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + MOVED, ONLY_A)
    run.spi_write(slot, m.REG_ROUTE_STANDBY + MOVED_TOO, ONLY_A)
    for dest in list(REPLAY_ROUTES) + [MOVED, MOVED_TOO]:
        run.path(0, m.PLANE_A, dest, latency=16)
        run.path(0, m.PLANE_B, dest, latency=16)
    run.check()

    # plane A fails by command while a plain write is cut through there: the copy under way ends with an
    # inverted CRC, and the write reaches its destination once, by the replay on B after its last byte
    run.begin("cutcopy", 15)
    landing = SPI_WRITE_AT
    run.spi_write(0, m.REG_CONTROL, 0x14, "fail plane A")
    tid = run.next_tid()
    run.host(landing - 12, m.packet(m.WRITE, 0x6A, HOST_ID, tid, 0x1100, bytes(range(8))), "write to 0x6a, cut through on A")
    run.check()
    run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    run.check()

    # the same with a bad CRC from the host: the copy on A is cut, and nothing is replayed, because the
    # replay takes an entry only once its host packet has ended
    run.begin("badcopy", 16)
    run.spi_write(0, m.REG_CONTROL, 0x14, "fail plane A")
    tid = run.next_tid()
    wire = run.host(landing - 6, m.packet(m.WRITE_RESPONSE, 0x6A, HOST_ID, tid, 0x1200, bytes(range(8))),
                    "write to 0x6a with a bad CRC, cut through on A, failed early in the packet", invert=True)
    # whether A had begun the copy when it failed depends on the cut-through latency
    run.allow(m.PLANE_A, wire, 0, 1, good=False)
    run.check()
    run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    run.check()

    # a redundant read times out with its copy on B lost and its copy on A behind a held write; A then
    # fails: the replay cancels that copy, the error response is written, and A never sends the copy
    run.begin("failcopy", 17)
    run.path(0, m.PLANE_B, MOVED, latency=1000)
    run.path(0, m.PLANE_B, 0x6C, "dead")
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 4)
    run.write(slot, MOVED, 0x1300, comment="x0 to 0x6b on B, answered late")
    slot = run.spi_write(slot + 10, m.REG_COMMAND, 1, "swap: 0x6b to A")
    tid = run.next_tid()
    run.host(slot, m.packet(m.WRITE, MOVED, HOST_ID, tid, 0x1300, bytes(range(8))), "plain write w1 to 0x6b on A, held behind x0")
    run.read(slot + 20, 0x6C, 0x1301, comment="redundant read to 0x6c, its copy on A behind w1")
    run.spi_write(slot + 230, m.REG_CONTROL, 0x14, "fail plane A just after the timeout")
    run.check()
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x6b back to B")
    run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 32)
    run.path(slot, m.PLANE_B, MOVED, latency=16)
    run.path(slot, m.PLANE_B, 0x6C, latency=16)
    run.check()

    # a pending set names plane A when A fails: a new write joins it on B, behind the replay of the older
    # one, instead of waiting on the failed plane
    run.begin("pendfail", 18)
    run.path(0, m.PLANE_B, MOVED, latency=1000)
    run.path(0, m.PLANE_B, MOVED_TOO, latency=300)
    run.write(0, MOVED, 0x1400, comment="x1 to 0x6b on B, answered late")
    run.write(10, MOVED_TOO, 0x1401, comment="x2 to 0x6d on B")
    slot = run.spi_write(20, m.REG_COMMAND, 1, "swap: 0x6b and 0x6d to A")
    run.write(slot, MOVED, 0x1400, comment="r1 to 0x6b on A, held behind x1")
    run.write(slot + 4, MOVED, 0x1400, comment="r2 to 0x6b on A, held behind x1")
    tid = run.next_tid()
    run.host(slot + 10, m.packet(m.WRITE, MOVED_TOO, HOST_ID, tid, 0x1401, bytes(range(8))),
             "plain write y2 to 0x6d on A, held behind x2, whose take waits behind r1 and r2")
    slot = run.spi_write(slot + 20, m.REG_CONTROL, 0x14, "fail plane A")
    run.write(slot + 20, MOVED_TOO, 0x1401, comment="w2 to 0x6d after the failure, while y2 waits behind r1")
    run.read(slot + 40, MOVED_TOO, 0x1401)
    run.check()
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x6b and 0x6d back to B")
    run.path(slot, m.PLANE_B, MOVED, latency=16)
    run.path(slot, m.PLANE_B, MOVED_TOO, latency=16)
    run.check()

    # both planes fail at once with plain writes held on A: nothing can be sent, so the writes are dropped,
    # the read sent on B before ends by its timeout, and neither plane sends an old packet after the restore
    run.begin("bothfail", 20)
    run.path(0, m.PLANE_B, MOVED, "dead")
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 4)
    run.read(slot, MOVED, 0x1600, comment="r0 to 0x6b on B, never answered")
    slot = run.spi_write(slot + 10, m.REG_COMMAND, 1, "swap: 0x6b to A")
    for index in range(2):
        tid = run.next_tid()
        run.host(slot + 20 * index, m.packet(m.WRITE, MOVED, HOST_ID, tid, 0x1601 + index, bytes(range(8))),
                 "plain write to 0x6b on A, held behind r0")
    slot = run.spi_write(slot + 60, m.REG_CONTROL, 0x1C, "fail both planes")
    slot = run.spi_write(slot, m.REG_CONTROL, 0x10, "restore both planes")
    run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 32)
    run.path(slot, m.PLANE_B, MOVED, latency=16)
    run.check()
    slot = run.spi_read(0, m.REG_STATUS, mask=0x003C, comment="status: no plane failed, no replay pending")
    run.spi_write(slot, m.REG_MISS_THRESHOLD, 1)
    run.check()

    # a packet of an unknown type is posted: cut through, freed once sent, and no longer counted
    run.begin("othertype", 21)
    tid = run.next_tid()
    run.host(10, m.packet(0x4, 0x6A, HOST_ID, tid, 0x1700, bytes(range(8))), "type 4 packet to 0x6a, cut through on A")
    run.check()
    run.spi_read(0, m.REG_HEALTH_LOW + 0x6A, mask=0x3FFF, comment="health of 0x6a: nothing counted")
    run.check()

    # the same type held on B when both planes fail: it is dropped and freed, and 0x6b counts nothing
    run.begin("otherdrop", 22)
    run.path(0, m.PLANE_A, MOVED, "dead")
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 4)
    run.read(slot, MOVED, 0x1800, comment="r0 to 0x6b on A, never answered")
    slot = run.spi_write(slot + 10, m.REG_COMMAND, 1, "swap: 0x6b to B")
    tid = run.next_tid()
    run.host(slot, m.packet(0x4, MOVED, HOST_ID, tid, 0x1801, bytes(range(8))), "type 4 packet to 0x6b on B, held behind r0")
    slot = run.spi_write(slot + 40, m.REG_CONTROL, 0x1C, "fail both planes")
    slot = run.spi_write(slot, m.REG_CONTROL, 0x10, "restore both planes")
    run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 32)
    run.path(slot, m.PLANE_A, MOVED, latency=16)
    run.check()
    run.read(0, 0x6E, 0x1802, comment="read to 0x6e on B")
    slot = run.spi_read(0, m.REG_HEALTH_LOW + MOVED, mask=0x3FFF, comment="health of 0x6b: nothing counted")
    run.spi_read(slot, m.REG_HEALTH_HIGH + 0x6E, mask=0x0FFF, comment="health of 0x6e: no miss on A")
    run.check()


def service_scenario(run):
    """Plane A taken out of service by command as the integration notes give it, while it still delivers."""
    run.begin("service", 23)
    dest = 0x44
    request_timeout = 10
    drain_timeout = 10
    slot = run.spi_write(0, m.REG_COMMAND, 2, "clear counters")
    slot = run.spi_write(slot, m.REG_REQUEST_TIMEOUT, request_timeout)
    slot = run.spi_write(slot, m.REG_DRAIN_TIMEOUT, drain_timeout)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, ONLY_A)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x44 to A")
    run.path(0, m.PLANE_A, dest, latency=500)
    run.path(0, m.PLANE_B, dest, latency=16)

    # writes in flight on A when the route moves away from it
    for index in range(4):
        run.write(slot + 20 * index, dest, 0x1900, comment="write to 0x44 on A, in flight at the swap")
    run.read(slot + 80, dest, 0x1900)
    slot = run.spi_write(slot + 40, m.REG_ROUTE_STANDBY + dest, ONLY_B)
    swapped = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x44 to B, A still holding its writes")
    for index in range(4):
        run.write(swapped + 100 + 10 * index, dest, 0x1900, comment="write to 0x44 on B, waits for those on A")
    run.read(swapped + 140, dest, 0x1900)

    # the wait of the integration notes, counted from the swap's own frame
    wait = (request_timeout + drain_timeout + 10) * m.TICK_SLOTS
    slot = run.spi_write(swapped + wait, m.REG_CONTROL, 0x14, "fail plane A by command, nothing left to replay")
    for index in range(2):
        run.write(slot + 10 * index, dest, 0x1900, comment="write to 0x44 on B after the failure")
    run.read(slot + 20, dest, 0x1900)
    run.check()
    slot = counters(run, 0, {m.COUNT_REPLAYED: 0, m.COUNT_TIMEOUTS: 0})
    slot = run.spi_read(slot, m.REG_STATUS, mask=0x003C, comment="status: plane A failed, no replay pending")
    slot = run.spi_write(slot, m.REG_CONTROL, 0x10, "restore plane A")
    slot = run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 32)
    run.spi_write(slot, m.REG_DRAIN_TIMEOUT, 17)
    run.check()


# health and staging: R6, probes on a saturated plane, both planes answering at full rate, remote requests

def run_health():
    run = Run("health")
    # the probe windows and the adjacent read of lastbit are placed for a round trip's wait after each check
    run.paced = True
    routes = {dest: BOTH | m.ROUTE_PROBED for dest in range(0x10, 0x12)}
    routes.update({0x14: ONLY_A, 0x15: ONLY_A | m.ROUTE_PROBED, 0x40: ONLY_A, 0x41: ONLY_B, 0x90: ONLY_A, 0x91: BOTH})
    setup(run, routes, [(m.REG_CONTROL, 0x11), (m.REG_OWN_ID, OWN_ID), (m.REG_DRAIN_TIMEOUT, 2),
                        (m.REG_PROBE_TIMEOUT, 2), (m.REG_PROBE_INTERVAL, 4), (m.REG_PROBE_OVERDUE, 255)],
          hold_probes=True)

    # an idle plane is probed; the sweep period that the reset value set may run out first, so the
    # window opens 68 ticks after the opening of the ports
    run.begin("idle", 1)
    window = run.system.closed_until - run.base + 68 * m.TICK_SLOTS
    run.probes(m.PLANE_A, window, window + 700, 3, 20)
    run.probes(m.PLANE_B, window, window + 700, 3, 20)
    run.check(settle=window + 700)

    # a saturated plane takes no probe while its queue holds a packet
    run.begin("busy", 2)
    for index in range(64):
        run.write(20, 0x14, 0x0800 + index % 4)
    run.probes(m.PLANE_A, 100, 1000, 0, 0)
    run.probes(m.PLANE_B, 100, 1000, 1, 20)
    run.check()

    # a dead path on a saturated plane still fails: overdue probes and timeouts count as misses
    run.begin("starve", 3)
    run.spi_write(0, m.REG_PROBE_OVERDUE, 2)
    run.path(0, m.PLANE_A, 0x15, "dead")
    run.path(0, m.PLANE_B, 0x15, latency=16)
    late = []
    for index in range(120):
        if index % 20 == 10:
            late.append(run.write(150, 0x15, 0x0900 + index % 2))
        else:
            run.write(150, 0x14, 0x0800 + index % 4)
    for wire in late:
        run.allow(m.PLANE_A, wire, 0, 1)
        run.allow(m.PLANE_B, wire, 0, 1)
    run.check()
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "probes off")
    slot = run.spi_write(slot, m.REG_COMMAND, 4, "restore plane A")
    counters(run, slot, {m.COUNT_TIMEOUTS: 0, m.COUNT_MISSES: 1}, at_least=(m.COUNT_MISSES,))
    run.check()

    # reads alternating between A and B: responses come back at twice the host port's rate
    run.begin("fullrate", 4)
    run.path(0, m.PLANE_A, 0x40, latency=24)
    run.path(0, m.PLANE_B, 0x41, latency=24)
    for index in range(48):
        run.read(10, 0x40 + index % 2, 0x1300 + index)
    run.check()

    # remote requests reach the host unchanged and host responses keep their TID
    run.begin("remote", 5)
    for tid in (0x41, 0x42, 0x43):
        run.inject(10, m.PLANE_A, m.with_crc(m.packet(m.READ, HOST_ID, 0x90, tid, 0x1400 + tid)), "remote read from 0x90")
    run.inject(10, m.PLANE_B, m.with_crc(m.packet(m.WRITE_RESPONSE, HOST_ID, 0x91, 0x07, 0x1500, bytes(8))),
               "remote write from 0x91")
    for tid in (0x41, 0x42, 0x43):
        data = bytes((0x90, tid, 1, 2, 3, 4, 5, 6))
        run.host(120, m.packet(m.RESPONSE, 0x90, HOST_ID, tid, 0, data), "host answers 0x90")
    run.host(120, m.packet(m.RESPONSE, 0x91, HOST_ID, 0x07, 0), "host answers 0x91")
    run.check()
    counters(run, 0, {m.COUNT_REFUSED: 0, m.COUNT_REMOTE_DROPPED: 0}, clear=False)
    run.check()

    # a sweep that waits at a due probe for longer than PROBE_INTERVAL goes on once the probe has left,
    # and the sweeps after it probe plane A again
    run.begin("resume", 6)
    slot = run.spi_write(0, m.REG_PROBE_OVERDUE, 255)
    run.spi_write(slot, m.REG_CONTROL, 0x11, "probes on")
    for index in range(48):
        run.write(300, 0x14, 0x0A00 + index % 4)
    run.probes(m.PLANE_A, 1250, 1950, 2, 40)
    run.probes(m.PLANE_B, 1250, 1950, 2, 40)
    run.check()

    # 63 reads live to 0x40 on a dead path leave one bit of its window idle. Once probes are on, plane B's
    # probe to 0x10 takes the next TID, whose low bits are that bit, and the 64th read to 0x40 reads the
    # window in the slot after the probe's read: it is accepted, because only 63 are live to 0x40
    run.begin("lastbit", 7)
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 12)
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, 0)
    slot = run.spi_write(slot, m.REG_CONTROL, 0x10, "probes off")
    run.path(0, m.PLANE_A, 0x40, "dead")
    for index in range(63):
        run.read(slot, 0x40, 0x0B00 + index)
    slot = run.spi_write(slot + 63 * 8 + 20, m.REG_CONTROL, 0x11, "probes on")
    # two slots after the frame the window read lands one slot after the probe's; a change of the
    # sweep's or the allocator's timing moves that slot, and the read is then no longer adjacent
    run.read(slot + 2, 0x40, 0x0B40, "the 64th read to 0x40")
    run.check()
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 40)
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, 3)
    run.path(slot, m.PLANE_A, 0x40, latency=8)
    run.check()
    fence_trial(run)
    return run


# slots from the end of a plane's last queued packet to the start of a probe that was due behind it
PROBE_FOLLOW = 4


def fence_trial(run):
    """A path that fails in the cycle in which the probe to its destination is loaded."""
    run.begin("routes", 8)
    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "probes off")
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, 1)
    slot = run.spi_write(slot, m.REG_REQUEST_TIMEOUT, 2)
    routes = {0x14: ONLY_A, 0x20: ONLY_A | m.ROUTE_PROBED, 0x21: ONLY_A, 0xF0: ONLY_A | m.ROUTE_PROBED}
    for dest, route in sorted(routes.items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, route)
    run.spi_write(slot, m.REG_COMMAND, 1, "swap")
    run.check()
    fence_scenario(run, 9)


def fence_scenario(run, number, offset=0):
    # the writes hold the probe to 0x20 until they have left, and the reads on dead paths time out meanwhile.
    # The miss of 0x21 is taken just before that of 0x20, which then goes second in its slot behind a response
    # from 0x14, so the path fails in the cycle in which plane A loads the probe. The slots and the latency of
    # 51 hold only for this sequence and this start of the scenario
    run.begin("fence", number)
    run.loose = True
    run.path(0, m.PLANE_A, 0x20, "dead")
    run.path(0, m.PLANE_A, 0x21, "dead")
    run.path(0, m.PLANE_A, 0x14, latency=51)
    run.read(offset + 14, 0x21, 0x0C01, "read that times out on plane A first")
    run.read(offset + 14, 0x20, 0x0C00, "read that times out on plane A")
    run.spi_write(offset + 14, m.REG_CONTROL, 0x11, "probes on behind the writes")
    for index in range(10):
        last = run.write(offset + 24, 0x14, 0x0C10 + index % 4)
        if index == 3:
            run.write(offset + 24, 0x20, 0x0C20, comment="write replayed on plane B")
    # a due probe leaves at the boundary where plane A's queue empties, or ahead of it once overdue, and not at
    # all once its path has failed, so it never starts long after the last write
    run.probe_before(m.PLANE_A, 0x20, m.PLANE_A, last, follow=PROBE_FOLLOW)
    run.check()


# errors: CRC, framing, no route, timeouts, TID exhaustion

def run_errors():
    run = Run("errors")
    routes = {0x12: BOTH, 0x13: ONLY_A, 0x14: ONLY_A, 0x15: BOTH, 0x61: BOTH}
    routes.update({dest: BOTH for dest in range(0x62, 0x67)})
    routes.update({dest: ONLY_A if dest % 2 else ONLY_B for dest in range(0x68, 0x6D)})
    setup(run, routes, [(m.REG_CONTROL, 0x10), (m.REG_REQUEST_TIMEOUT, 4), (m.REG_DRAIN_TIMEOUT, 2),
                        (m.REG_MISS_THRESHOLD, 0)])

    # a CRC error found while the packet is cut through to both planes
    run.begin("crc", 1)
    run.path(0, m.PLANE_A, 0x12, latency=16)
    run.path(0, m.PLANE_B, 0x12, latency=16)
    tid = run.next_tid()
    run.host(10, m.packet(m.WRITE_RESPONSE, 0x12, HOST_ID, tid, 0x0A00, bytes(range(8))), "write with a bad CRC", invert=True)
    run.read(100, 0x12, 0x0A00)
    for index in range(10):
        run.inject(200, m.PLANE_A, m.with_crc(m.packet(m.RESPONSE, HOST_ID, 0x12, 0x33, index), invert=True),
                   "response with a bad CRC")
    for index in range(13):
        run.inject(200, m.PLANE_B, m.with_crc(m.packet(m.RESPONSE, HOST_ID, 0x12, 0x34, index), invert=True),
                   "response with a bad CRC")
    run.check()

    # FRAME in mid-packet, and an illegal length, on the host port and on a plane
    run.begin("frame", 2)
    tid = run.next_tid()
    cut = m.packet(m.WRITE_RESPONSE, 0x13, HOST_ID, tid, 0x0B00, bytes(range(8)))[:10]
    run.host(10, cut, "write cut after 10 bytes", crc=False)
    run.read(10, 0x13, 0x0B00, "read right behind it")
    tid = run.next_tid()
    run.host(100, bytes((0x2A, 0x13, HOST_ID, tid)) + bytes(12), "length 10", crc=False)
    run.read(100, 0x13, 0x0B01)
    run.inject(300, m.PLANE_A, m.packet(m.RESPONSE, HOST_ID, 0x13, 0x35, 0)[:5], "response cut after 5 bytes")
    run.inject(300, m.PLANE_A, m.with_crc(m.packet(m.READ, HOST_ID, 0x95, 0x21, 0x0C00)), "remote read right behind it")
    run.inject(300, m.PLANE_B, bytes((0x1B, HOST_ID, 0x96, 0x22)) + bytes(12), "length 11")
    run.inject(300, m.PLANE_B, m.with_crc(m.packet(m.READ, HOST_ID, 0x96, 0x23, 0x0C01)), "remote read right behind it")
    run.inject(300, m.PLANE_B, m.with_crc(m.packet(m.READ, HOST_ID, 0x96, 0x24, 0x0C02), invert=True), "remote read with a bad CRC")
    run.inject(300, m.PLANE_B, m.with_crc(m.packet(m.READ, HOST_ID, 0x96, 0x25, 0x0C03)), "remote read right behind it")
    run.inject(300, m.PLANE_B, m.with_crc(m.packet(0x5, HOST_ID, 0x96, 0x26, 0x0C04)), "plane packet of type 5")
    run.check()

    # no route, and request timeouts
    run.begin("noroute", 3)
    run.path(0, m.PLANE_A, 0x61, "dead")
    run.path(0, m.PLANE_B, 0x61, "dead")
    run.read(10, 0x60, 0x0D00)
    run.write(10, 0x60, 0x0D00)
    run.write(10, 0x60, 0x0D00, kind=m.WRITE)
    run.read(100, 0x61, 0x0D01)
    run.write(100, 0x61, 0x0D01)
    run.check()
    all_counters(run, 0, {m.COUNT_HOST_CRC: 1, m.COUNT_A_CRC: 10, m.COUNT_B_CRC: 14, m.COUNT_FRAMING: 4,
                          m.COUNT_REFUSED: 3, m.COUNT_TIMEOUTS: 2, m.COUNT_UNDERRUNS: 1})
    run.check()

    # a redundant write times out after its copy on A has left while its copy on B waits behind a held
    # host response: the copy on B is still sent, so it keeps the write's place on B, and its answer is a
    # late copy
    run.begin("late", 7)
    slot = run.spi_write(0, m.REG_DRAIN_TIMEOUT, 32)
    run.path(0, m.PLANE_A, 0x14, latency=1000)
    run.path(0, m.PLANE_B, 0x14, latency=16)
    run.path(0, m.PLANE_A, 0x15, "dead")
    run.path(0, m.PLANE_B, 0x15, latency=16)
    run.write(slot, 0x14, 0x0F00, comment="x0 to 0x14 on A, answered late")
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + 0x14, ONLY_B)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + 0x15, BOTH)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x14 to B")
    run.host(slot, m.packet(m.RESPONSE, 0x14, HOST_ID, 0x44, 0), "host response to 0x14 on B, held behind x0")
    run.write(slot + 20, 0x15, 0x0F00, comment="w1 to 0x15 on both, lost on A, its copy on B behind the response")
    run.check()
    slot = run.spi_write(0, m.REG_COMMAND, 1, "swap back")
    slot = run.spi_write(slot, m.REG_DRAIN_TIMEOUT, 2)
    counters(run, slot, {m.COUNT_TIMEOUTS: 2, m.COUNT_DUPLICATES: 2})
    run.check()

    # every TID in use: the rest refused, then all time out
    run.begin("exhaust", 4)
    run.spi_write(0, m.REG_REQUEST_TIMEOUT, 36)
    for dest in range(0x62, 0x67):
        run.path(0, m.PLANE_A, dest, "dead")
        run.path(0, m.PLANE_B, dest, "dead")
    for index in range(262):
        run.read(150, 0x62 + index % 5, 0x0E00 + index)
    run.inject(2300, m.PLANE_A, m.with_crc(m.packet(m.READ, HOST_ID, 0x97, 0x27, 0x0E80)), "remote read with every TID in use")
    run.check()
    refused = run.system.part.counters[m.COUNT_REFUSED]
    counters(run, 0, {m.COUNT_REFUSED: refused, m.COUNT_TIMEOUTS: 262 - refused, m.COUNT_REMOTE_DROPPED: 1}, clear=False)
    run.check()
    tid_ring(run)

    # a read cut by the next FRAME right after its destination byte, while its TID is being found: nothing
    # is sent for it, and the read behind it is handled normally
    run.begin("short", 6)
    run.host(10, bytes((0x10, 0x13)), "read cut after its destination byte", crc=False)
    run.read(10, 0x13, 0x0B02, "read right behind it")
    run.check()
    counters(run, 0, {m.COUNT_FRAMING: 1})
    run.check()

    # refusals while the host transmitter is full: both planes send 16-byte remote writes back to back, so
    # that a long packet waits behind the one being sent, and refused reads arrive one every 8 slots
    run.begin("refusals", 8)
    for index in range(7):
        for plane, source in ((m.PLANE_A, 0x92), (m.PLANE_B, 0x93)):
            tid = 0x20 + 2 * index + plane
            wire = m.with_crc(m.packet(m.WRITE_RESPONSE, HOST_ID, source, tid, 0x0A00 + tid, bytes(range(8))))
            run.inject(10, plane, wire, "remote write from %02x" % source)
    for index in range(12):
        run.read(45, 0x60, 0x0A80 + index, "read with no route")
    run.check()
    counters(run, 0, {m.COUNT_REFUSED: 12, m.COUNT_REMOTE_DROPPED: 0})
    run.check()
    drain_scenario(run)
    cut_scenario(run)
    return run


def cut_scenario(run):
    """Plane packets cut short, back to back behind a staged remote write, and one that idle slots complete."""
    run.begin("cut", 9)
    sources = ((m.PLANE_A, 0x94, 0x50), (m.PLANE_B, 0x95, 0x70))
    for plane, source, tid in sources:
        write = m.with_crc(m.packet(m.WRITE_RESPONSE, HOST_ID, source, tid, 0x0A40 + tid, bytes(range(8))))
        run.inject(10, plane, write, "remote write from %02x" % source)
        for length in (1, 2, 3, 5, 7):
            cut = m.packet(m.READ, HOST_ID, source, tid + length, 0x0A40 + length)[:length]
            run.inject(10, plane, cut, "read cut to %d bytes" % length)
        run.inject(10, plane, m.with_crc(write[:9], invert=True), "write ended after 9 bytes with an inverted CRC")
        read = m.with_crc(m.packet(m.READ, HOST_ID, source, tid + 8, 0x0A48))
        run.inject(10, plane, read, "remote read right behind")
        run.inject(10, plane, write[:12], "write cut after 12 bytes")
        later = m.with_crc(m.packet(m.WRITE, HOST_ID, source, tid + 9, 0x0A49, bytes(range(4))))
        run.inject(10, plane, later, "remote write right behind")
        run.inject(10, plane, later[:4], "write cut after 4 bytes")
        run.inject(10, plane, bytes((0x1B, HOST_ID, source, tid + 12)) + bytes(12), "length 11 right behind")
        run.inject(10, plane, m.with_crc(m.packet(m.READ, HOST_ID, source, tid + 13, 0x0A4D)), "remote read right behind")
    for plane, source, tid in sources:
        response = m.packet(m.RESPONSE, HOST_ID, source, tid + 10, 0, bytes(8))
        run.inject(200, plane, m.with_crc(response[:6], invert=True), "response ended after 6 bytes, then idle")
    for plane, source, tid in sources:
        run.inject(260, plane, m.with_crc(m.packet(m.READ, HOST_ID, source, tid + 11, 0x0A4B)), "remote read after the idle")
    run.check()
    counters(run, 0, {m.COUNT_A_CRC: 1, m.COUNT_B_CRC: 1, m.COUNT_FRAMING: 16, m.COUNT_STRAYS: 0,
                      m.COUNT_STAGING_FULL: 0}, clear=False)
    run.check()


def drain_scenario(run):
    """A response after its request's timeout counts as a duplicate while the drain that runs from the answer lasts."""
    run.begin("drain", 8)
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 4)
    slot = run.spi_write(slot, m.REG_DRAIN_TIMEOUT, 8)
    run.path(0, m.PLANE_A, 0x14, latency=600)
    run.read(slot, 0x14, 0x1000, comment="read to 0x14 on A, answered after its timeout and after a drain from allocation")
    run.check()
    slot = run.spi_write(0, m.REG_DRAIN_TIMEOUT, 2)
    run.path(slot, m.PLANE_A, 0x14, latency=16)
    counters(run, slot, {m.COUNT_TIMEOUTS: 1, m.COUNT_DUPLICATES: 1, m.COUNT_STRAYS: 0})
    run.check()


RING_SPACING = 12


def tid_ring(run):
    """Each TID in turn the only free one.

    256 maintenance reads, one every RING_SPACING slots, stay live until the first of them is answered. A
    second wave then sends one read half a spacing after each free, so that the allocator has exactly one TID
    to find, in every position of the search.
    """
    run.begin("tidring", 5)
    slot = run.spi_write(0, m.REG_REQUEST_TIMEOUT, 255)
    ring = range(0x68, 0x6D)
    latency = 256 * RING_SPACING + 64
    for dest in ring:
        run.path(0, m.PLANE_A if dest % 2 else m.PLANE_B, dest, latency=latency)
    start = slot + 10
    for index in range(256):
        dest = ring[index % len(ring)]
        run.host(start + RING_SPACING * index, m.packet(m.PROBE, dest, HOST_ID, run.next_tid(), 0x0F00 + index),
                 "maintenance read %02x, first wave" % dest)
    system = run.system
    part = system.part
    sent = 0
    while sent < 256:
        before = [entry.state for entry in part.entries]
        system.step()
        for tid, entry in enumerate(part.entries):
            if before[tid] != "free" and entry.state == "free" and system.slot > run.base + start + 255 * RING_SPACING:
                free = [t for t, e in enumerate(part.entries) if e.state == "free" and not any(e.queued)]
                if free != [tid]:
                    raise RuntimeError("tidring: TIDs %s free where only %d should be" % (free, tid))
                run.host(run.now() + RING_SPACING // 2, m.packet(m.PROBE, entry.dest, HOST_ID, run.next_tid(), 0x0F80),
                         "maintenance read %02x to take TID %02x" % (entry.dest, tid))
                sent += 1
    run.check()
    # the counts that the exhaust scenario left stand: nothing refused and nothing timed out here
    counters(run, 0, {index: run.system.part.counters[index] for index in (m.COUNT_REFUSED, m.COUNT_TIMEOUTS)})
    run.check()


# registers and tables over SPI, then the sync strobe moved and missing

def run_registers():
    run = Run("registers")
    run.begin("reset", 1)
    # This scenario and the next run in the quiet period, so STATUS shows the sweep done but not ready. The
    # first read waits 40 slots, because the part answered 0xDEAD to a read handed over 353 cycles after the
    # power-up reset, later than the 258 cycles seen after a core reset.
    slot = 40
    for address, value in ((m.REG_ID, m.ID_VALUE), (m.REG_CONTROL, 0x13), (m.REG_OWN_ID, 0),
                           (m.REG_REQUEST_TIMEOUT, 40), (m.REG_DRAIN_TIMEOUT, 64), (m.REG_PROBE_TIMEOUT, 8),
                           (m.REG_PROBE_INTERVAL, 64), (m.REG_MISS_THRESHOLD, 3), (m.REG_PROBE_OVERDUE, 16),
                           (0x0020, 0), (m.REG_COUNTER + m.COUNT_FRAMING, 0), (m.REG_COUNTER + 0xF, 0),
                           (m.REG_STATUS, 0x0240)):
        slot = run.spi_read(slot, address, expect=value)
    run.check()

    run.begin("write", 2)
    slot = 0
    for address, value, back in ((m.REG_OWN_ID, 0xF1A5, 0xA5), (m.REG_REQUEST_TIMEOUT, 0xFF21, 0x21),
                                 (m.REG_MISS_THRESHOLD, 0xFFF9, 0x9), (m.REG_CONTROL, 0xFFE0, 0x00),
                                 (m.REG_ID, 0x1234, m.ID_VALUE), (0x0020, 0xFFFF, 0)):
        slot = run.spi_write(slot, address, value)
        slot = run.spi_read(slot, address, expect=back)
    run.check()

    run.begin("tables", 3)
    values = {0x11: 0xFFFD, 0x12: 0x0003}
    # the read of STATUS, the sixth frame, comes once the ports are open
    slot = max(0, run.system.closed_until - run.base - 5 * SPI_SLOTS - SPI_READ_AT + 16)
    for dest, value in sorted(values.items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, value)
    slot = run.spi_read(slot, m.REG_ROUTE_STANDBY + 0x11, expect=5)
    slot = run.spi_read(slot, m.REG_ROUTE_ACTIVE + 0x11, expect=0)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap")
    slot = run.spi_read(slot, m.REG_STATUS, expect=0x0341, mask=0x03FF)
    slot = run.spi_read(slot, m.REG_ROUTE_ACTIVE + 0x11, expect=5)
    slot = run.spi_read(slot, m.REG_ROUTE_STANDBY + 0x11, expect=0)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + 0x11, 0x0003)
    run.check()

    run.begin("counters", 4)
    run.spi_write(0, m.REG_CONTROL, 0x10)
    run.path(0, m.PLANE_A, 0x12, latency=16)
    run.path(0, m.PLANE_B, 0x12, latency=16)
    tid = run.next_tid()
    run.host(200, m.packet(m.READ, 0x12, HOST_ID, tid, 0x0F00), "read with a bad CRC", invert=True)
    run.read(300, 0x12, 0x0F01)
    run.check(settle=600)
    slot = run.spi_read(0, m.REG_COUNTER + m.COUNT_HOST_CRC)
    slot = run.spi_read(slot, m.REG_HEALTH_LOW + 0x12, mask=0x3FFF)
    slot = run.spi_read(slot, m.REG_HEALTH_HIGH + 0x12, mask=0x0FFF)
    slot = run.spi_write(slot, m.REG_COMMAND, 2, "clear counters")
    slot = run.spi_read(slot, m.REG_COUNTER + m.COUNT_HOST_CRC)
    run.check()

    run.begin("moved", 5)
    run.sync(20, 1, 1, "strobe and board launch one cycle later")
    run.read(100, 0x12, 0x1600)
    run.check()
    slot = run.spi_read(0, m.REG_STATUS, expect=0x00C0, mask=0x00C0)
    slot = run.spi_read(slot, m.REG_COUNTER + m.COUNT_SYNC, expect=1, at_least=True)
    slot = run.spi_write(slot, m.REG_COMMAND, 2, "clear counters and the sync error")
    run.check()

    # the strobe one cycle early while plane A sends: the part realigns only after the packet's last byte
    run.begin("advanced", 7)
    run.read(100, 0x11, 0x1604)
    run.sync(104, 3, 1, "strobe and board launch one cycle earlier")
    run.check()
    slot = run.spi_read(0, m.REG_STATUS, expect=0x00C0, mask=0x00C0)
    slot = run.spi_write(slot, m.REG_COMMAND, 2, "clear counters and the sync error")
    run.check()

    run.begin("missing", 6)
    run.sync(20, 2, 3, "no strobe for three slots")
    run.read(100, 0x12, 0x1602)
    run.check()
    slot = run.spi_read(0, m.REG_STATUS, expect=0x00C0, mask=0x00C0)
    slot = run.spi_read(slot, m.REG_COUNTER + m.COUNT_SYNC, expect=1, at_least=True)
    run.check()

    # a 16-byte read is the last host packet for a while: the last word of its slot takes the 16-byte
    # response from plane A, which reaches the host as the plane sent it
    run.begin("payload", 8)
    run.path(0, m.PLANE_A, 0x11, latency=40)
    tid = run.next_tid()
    run.host(10, m.packet(m.READ, 0x11, HOST_ID, tid, 0x1610, bytes(8)), "read with eight payload bytes")
    run.check()

    # the strobe one cycle late while plane A sends a write, and a second write launched 9 to 16 slots after
    # the first: where no slot in between was idle on every port, the second write leaves on the old slots
    run.begin("held", 9)
    for trial in range(8):
        start = 20 + 60 * trial
        run.host(start, m.packet(m.WRITE, 0x11, HOST_ID, run.next_tid(), 0x1620 + trial), "plain write")
        run.sync(start + 4, 1, 1, "strobe and board launch one cycle later")
        run.host(start + 9 + trial, m.packet(m.WRITE, 0x11, HOST_ID, run.next_tid(), 0x1630 + trial), "plain write behind it")
    run.check()
    return run


# resets: the SPI domain alone, test mode, the core alone with a command held, and test mode in reset

def run_resets():
    run = Run("resets")
    routes = {0x11: BOTH, 0x12: ONLY_B}
    setup(run, routes, [(m.REG_CONTROL, 0x10)])

    # the SPI domain alone: a frame cut by spi_cs_n in mid-traffic, then a frame at once
    run.begin("spi", 1)
    run.path(0, m.PLANE_A, 0x11, latency=16)
    run.path(0, m.PLANE_B, 0x11, latency=16)
    for index in range(24):
        run.read(0, 0x11, 0x1200 + index % 8)
    run.spi_abort(20, m.REG_OWN_ID, 0x66, 30)
    run.spi_read(20, m.REG_OWN_ID, comment="frame right after the cut one")
    run.spi_write(20, m.REG_OWN_ID, 0x5C)
    run.spi_read(20, m.REG_OWN_ID)
    run.check()

    # test mode in capture with rst_n high, left through a core reset one cycle after test_mode falls: the
    # sweep clears the route tables, and the first read after ready is answered with no route
    run.begin("capture", 2)
    run.test_mode(10, 1, 200)
    run.system.at(run.base + 10, lambda system: system.core_reset(0))
    release = 10 + 200 * 25 // 30 + 6
    run.system.at(run.base + release, lambda system: system.core_reset(0))
    slot = run.spi_read(release + 100, m.REG_STATUS, mask=0x03FF, comment="sweep done, ports closed")
    slot = run.spi_read(slot, m.REG_ROUTE_ACTIVE + 0x11, comment="route table cleared")
    ready = release + (m.SWEEP_CYCLES + m.QUIET_CYCLES) // m.SLOT_CYCLES + 20
    run.read(ready, 0x11, 0x1700, "read after ready, answered with no route")
    run.check(settle=ready + 100)
    setup(run, routes, [(m.REG_CONTROL, 0x10)], number=7)

    # test mode entered while both planes send: scan-out pins read 0 (or the chains) whatever the transmit
    # registers hold, and the core is reset before it leaves test mode
    run.begin("scanout", 5)
    run.loose = True
    run.path(0, m.PLANE_A, 0x11, latency=400)
    run.path(0, m.PLANE_B, 0x11, latency=400)
    for index in range(6):
        run.read(0, 0x11, 0x1180 + index)
    run.test_mode(30, 3, 1000)
    run.system.at(run.base + 30, lambda system: system.core_reset(0))
    release = 30 + 1000 * 25 // 30 + 4
    run.system.at(run.base + release, lambda system: system.core_reset(0))
    run.check(settle=release + m.SWEEP_CYCLES // m.SLOT_CYCLES + 20)
    setup(run, routes, [(m.REG_CONTROL, 0x10)], number=6)

    # a core reset in mid-traffic; a read and a write reach the core during it, and the write is still
    # held when the reset ends
    run.begin("core", 3)
    run.loose = True
    run.path(0, m.PLANE_A, 0x11, latency=400)
    run.path(0, m.PLANE_B, 0x11, latency=400)
    for index in range(24):
        run.read(0, 0x11, 0x1000 + index)
    reset_at = 120
    run.core_reset(reset_at, 1300)
    release = reset_at + 325
    run.spi_read(reset_at + 10, m.REG_OWN_ID, comment="read reaching the core in reset")
    run.spi_write(reset_at + 150, m.REG_OWN_ID, 0x33, "write reaching the core in reset")
    run.read(release, 0x11, 0x1100, "read in the first slot after release")
    run.spi_read(release, m.REG_STATUS, mask=0x03FF, comment="frame from the first cycle after release")
    run.spi_read(release, m.REG_OWN_ID, comment="the held write was not applied")
    run.read(release + 200, 0x11, 0x1101, "read in the quiet period")
    run.check(settle=release + 1000)

    # test mode shifting with rst_n low, then the release and its sweep
    run.begin("shift", 4)
    run.test_mode(10, 2, 300)
    run.system.at(run.base + 10 + 300 * 25 // 30 + 20, lambda system: system.core_reset(0))
    run.check(settle=400)
    slot = run.spi_read(0, m.REG_STATUS, mask=0x03FF)
    slot = run.spi_read(slot, m.REG_ROUTE_ACTIVE + 0x11)
    run.check()

    # the access in the first cycle after the sweep, which ends 258 cycles after rst_n rises (two of the reset
    # synchronizer and 256 of the sweep): a request whose 24th spi_sclk edge comes 256 cycles after rst_n rises
    # reaches the core side through its own two-flop synchronizer in cycle 258, and is the first accepted
    run.begin("edge", 5)
    run.sweep_edge(10, 252, 8, 256)
    run.check()

    # a read of OWN_ID whose request has reached the core, with a core reset inside its turnaround; the read
    # before each one leaves the request toggle at 1
    run.begin("turn", 6)
    run.turnaround_resets(10, 17, 24)
    run.check()
    return run


# sustained workload, opened by requests to idle planes for the latency figure

def run_workload():
    run = Run("workload")
    # The setup waits for the ports and each check for a round trip, as the workload's timing needs. Without
    # them no packet cleared for cut-through found its plane taken meanwhile, which left that path of the egress
    # queue uncovered, and a replay set's insert key stuck at 1 went unseen.
    run.paced = True
    routes = {0x10: BOTH | m.ROUTE_PROBED, 0x11: BOTH | m.ROUTE_PROBED, 0x12: BOTH, 0x13: BOTH,
              0x18: ONLY_A, 0x19: ONLY_A, 0x1C: ONLY_B, 0x1D: ONLY_B, 0x90: ONLY_A, 0x91: ONLY_B}
    setup(run, routes, [(m.REG_CONTROL, 0x11), (m.REG_DRAIN_TIMEOUT, 8), (m.REG_PROBE_INTERVAL, 8),
                        (m.REG_PROBE_OVERDUE, 4)], opened=True)

    run.begin("latency", 1)
    for dest in routes:
        run.path(0, m.PLANE_A, dest, latency=24)
        run.path(0, m.PLANE_B, dest, latency=24)
    slot = 10
    for dest in (0x10, 0x18, 0x1C):
        run.read(slot, dest, 0x1800 + dest)
        run.write(slot + 60, dest, 0x1800 + dest)
        slot += 120
    run.check()

    run.begin("workload", 2)
    run.workload(0)
    run.check(settle=10)
    return run


def run_staging():
    """Remote requests from one node on plane A at the full port rate while both planes probe 16 destinations."""
    run = Run("staging")
    routes = {dest: BOTH | m.ROUTE_PROBED for dest in range(0x20, 0x30)}
    setup(run, routes, [(m.REG_MISS_THRESHOLD, 0), (m.REG_PROBE_INTERVAL, 8), (m.REG_PROBE_TIMEOUT, 4),
                        (m.REG_PROBE_OVERDUE, 1)])

    # a 16-byte write and an 8-byte read in turn, so that a staged write has nine slots to leave; at this
    # start a probe sweep falls on the writes, and with probes served ahead of remote requests a write lost
    # its TID race and the next one found both staging buffers full
    run.begin("rate", 1)
    for index in range(72):
        write = m.packet(m.WRITE_RESPONSE, HOST_ID, 0x92, 0x40 + index, 0x0A00 + index, bytes(range(8)))
        run.inject(12, m.PLANE_A, m.with_crc(write), "remote write")
        read = m.packet(m.READ, HOST_ID, 0x92, 0x60 + index, 0x0B00 + index)
        run.inject(12, m.PLANE_A, m.with_crc(read), "remote read")
    run.check()
    counters(run, 0, {m.COUNT_REMOTE_DROPPED: 0, m.COUNT_STAGING_FULL: 0}, clear=False)
    run.check()
    return run


# a ready set refilled while host packets enter the tracker

# Host packets that enter the tracker while the ageing visit reads the ready set's oldest members make the
# visit read those members again. The refill keeps them once, so the set ends complete and a head on plane B
# leaves at once when plane A then fails. The head is a read that starts two slots after the failure and is
# read whole before it leaves, since nothing is cut through while the flag is set.
HEAD_FIRST_SLOTS = REPLAY_FIRST_SLOTS + 10


REFILL_ROUTES = {0x41: ONLY_A, 0x44: ONLY_B, 0x46: ONLY_B, 0x48: ONLY_B}


def refill_setup(run):
    standby = dict(REFILL_ROUTES)
    standby[0x44] = ONLY_A
    setup(run, REFILL_ROUTES, standby=standby)


def refill_scenario(run, number, start, failed, reads, answer=200, held=900, replayed=None):
    # sixteen reads held on A fill its ready set, and a read to 0x41 before them leaves it incomplete until
    # its answer; the refills then find the sixteen while reads to 0x48 enter the tracker every eight slots
    run.begin("refill", number)
    run.path(0, m.PLANE_A, 0x41, latency=answer)
    run.path(0, m.PLANE_B, 0x44, latency=held)
    run.path(0, m.PLANE_B, 0x46, latency=16)
    run.path(0, m.PLANE_B, 0x48, latency=16)
    run.write(0, 0x44, 0x2400, comment="x0 to 0x44 on B, answered late")
    slot = run.spi_write(10, m.REG_COMMAND, 1, "swap: 0x44 to A")
    # the failing write goes ahead of the host records, whose slots hold the vectors back
    run.spi_write(failed - SPI_WRITE_AT, m.REG_CONTROL, 0x04, "fail plane A")
    run.read(slot, 0x41, 0x2000, comment="read to 0x41 on A")
    for index in range(READY_SET):
        run.read(slot, 0x44, 0x2100 + index, comment="read to 0x44 on A, held behind x0")
    for index in range(reads):
        run.read(start + 8 * index, 0x48, 0x2600 + index, comment="read to 0x48 on B")
    if replayed is not None:
        run.path(failed - 10, m.PLANE_B, 0x44, latency=replayed)
    wire = run.read(failed + 2, 0x46, 0x2500, comment="read to 0x46 on B after the failure")
    run.first(m.PLANE_B, wire, HEAD_FIRST_SLOTS)
    run.check()


def run_refill():
    run = Run("refill")
    refill_setup(run)
    # the start slot 397 puts one of the reads to 0x48 on the visit of the oldest held reads, and the failure
    # falls in the pass after the one in which the set is first complete
    refill_scenario(run, 1, 397, failed=550, reads=17)
    run.spi_write(0, m.REG_CONTROL, 0x00, "restore plane A")
    run.check()
    return run


# Start slots of the reads to 0x48 in the refill sweep, one for each slot of their eight-slot spacing. The
# read to 0x41 is answered near slot 333, some 20 slots before the second refill pass starts, so the second
# pass is the first to complete the set, and plane A fails where a third would run. A single read on the
# visit of the oldest held reads in the second pass then leaves the set incomplete at the failure. The
# scenarios follow one another without a reset, so each meets the ageing visit at a phase of its own.
REFILL_STARTS = range(338, 346)


def run_refillsweep():
    run = Run("refillsweep")
    refill_sweep(run)
    return run


def refill_sweep(run):
    refill_setup(run)
    for number, start in enumerate(REFILL_STARTS, 1):
        # x0 is answered after the failure, and the replays to 0x44 on B come back at once
        refill_scenario(run, number, start, failed=460, reads=11, answer=150, held=540, replayed=16)
        slot = run.spi_write(0, m.REG_CONTROL, 0x00, "restore plane A")
        run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x44 back to B")
        run.check()


# Offsets of the fence scenario's records, one slot apart. The failure of 0x20 must come in the one cycle in
# which plane A loads the probe, and the ageing visit decides that cycle, so each offset runs after a core
# reset, which starts the visit from a fixed point. A step of offset then moves the miss of 0x21, and the
# failure of 0x20 behind it, about one slot earlier against the writes. Offset 55 meets the probe's load.
FENCE_OFFSETS = range(52, 59)


def run_fencesweep():
    run = Run("fencesweep")
    fence_sweep(run, reset_first=False)
    return run


def fence_sweep(run, reset_first=True):
    routes = {0x14: ONLY_A, 0x20: ONLY_A | m.ROUTE_PROBED, 0x21: ONLY_A, 0xF0: ONLY_A | m.ROUTE_PROBED}
    registers = [(m.REG_CONTROL, 0x10), (m.REG_OWN_ID, OWN_ID), (m.REG_REQUEST_TIMEOUT, 2), (m.REG_DRAIN_TIMEOUT, 2),
                 (m.REG_PROBE_TIMEOUT, 2), (m.REG_PROBE_INTERVAL, 4), (m.REG_MISS_THRESHOLD, 1),
                 (m.REG_PROBE_OVERDUE, 255)]
    for number, offset in enumerate(FENCE_OFFSETS, 1):
        if number > 1 or reset_first:
            core_reset_scenario(run, number)
        setup(run, routes, registers, number=number)
        fence_scenario(run, number, offset)


def core_reset_scenario(run, number):
    run.begin("reset", number)
    run.core_reset(0, 4)
    run.check(settle=10)


# path failures of plane A beyond a scope of four, and an error response behind a held queue head

SCOPE_PATHS = range(0x11, 0x15)
FIFTH = 0x15
SIXTH = 0x16
# probed on A and never failed, so that plane A does not fail as a whole
LIVE = 0x17

HELD_REQUEST_TIMEOUT = 4
HELD_DRAIN_TIMEOUT = 16
# a timeout takes effect up to one ageing pass late
AGEING_LATE_CYCLES = 1280
# the held head's health read, the slot readers and the host transmitter's choice, which no document gives
HELD_SLACK_SLOTS = 16


def run_failover():
    run = Run("failover")
    routes = {dest: ONLY_A | m.ROUTE_PROBED for dest in list(SCOPE_PATHS) + [FIFTH, SIXTH, LIVE]}
    routes.update({0x11: ONLY_B | m.ROUTE_PROBED, 0x44: ONLY_B, 0x5E: BOTH})
    standby = dict(routes)
    standby.update({FIFTH: ONLY_B | m.ROUTE_PROBED, SIXTH: ONLY_B | m.ROUTE_PROBED, 0x44: ONLY_A})
    setup(run, routes, [(m.REG_CONTROL, 0x10), (m.REG_DRAIN_TIMEOUT, 8), (m.REG_PROBE_INTERVAL, 2),
                        (m.REG_PROBE_TIMEOUT, 1), (m.REG_PROBE_OVERDUE, 1), (m.REG_MISS_THRESHOLD, 1)], standby)
    fifth_scenario(run)
    restore_scenario(run)
    held_copy_scenario(run)
    return run


def fifth_scenario(run):
    """A fifth and then a sixth path of plane A fail while the running scope holds four."""
    run.begin("fifth", 1)
    for dest in SCOPE_PATHS:
        run.path(0, m.PLANE_A, dest, "dead")

    # The bench has no path that loses only data, so the paths to 0x15 and 0x16 are dead only while the lost
    # writes pass, with probes still off, and answer the probes after them.
    run.path(0, m.PLANE_A, FIFTH, "dead")
    run.path(0, m.PLANE_A, SIXTH, "dead")
    run.write(10, FIFTH, 0x2000, comment="k1 to 0x15 on A, lost")
    run.write(10, FIFTH, 0x2000, comment="k2 to 0x15 on A, lost")
    run.write(10, SIXTH, 0x2000, comment="k3 to 0x16 on A, lost")
    run.path(80, m.PLANE_A, FIFTH)
    run.path(80, m.PLANE_A, SIXTH)

    # s5 and s6 wait at the head of B for the lost writes, and q1 behind them
    slot = run.spi_write(90, m.REG_COMMAND, 1, "swap: 0x15 and 0x16 to B")
    run.write(slot, FIFTH, 0x2000, comment="s5 to 0x15 on B, held behind k1 and k2")
    run.write(slot, SIXTH, 0x2000, comment="s6 to 0x16 on B, held behind k3")
    run.write(slot, 0x11, 0x2100, comment="q1 to 0x11 on B, behind s5 and s6")

    # w1 waits at the head of A for q1, and so will its replay
    slot = run.spi_write(slot + 10, m.REG_ROUTE_STANDBY + 0x11, ONLY_A | m.ROUTE_PROBED)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x11 to A")
    run.write(slot, 0x11, 0x2100, comment="w1 to 0x11 on A, held behind q1")

    # probes fail paths 0x11 to 0x14 on A together, then 0x15 and 0x16 one after the other
    slot = run.spi_write(slot + 10, m.REG_CONTROL, 0x11, "probes on")
    run.path(slot + 600, m.PLANE_A, FIFTH, "dead")
    run.path(slot + 900, m.PLANE_A, SIXTH, "dead")
    run.check()


def restore_scenario(run):
    """Nothing timed out in the scenario before, then plane A is restored for the next."""
    run.begin("restore", 2)
    slot = counters(run, 0, {m.COUNT_TIMEOUTS: 0, m.COUNT_REPLAYED: 4}, at_least=(m.COUNT_REPLAYED,), clear=False)
    slot = run.spi_write(slot, m.REG_CONTROL, 0x10, "probes off")
    for dest in list(SCOPE_PATHS) + [FIFTH, SIXTH]:
        run.path(slot, m.PLANE_A, dest)
    slot = run.spi_write(slot, m.REG_COMMAND, 4, "restore plane A")
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, 0, "no path failure on a miss")
    slot = run.spi_write(slot, m.REG_REQUEST_TIMEOUT, HELD_REQUEST_TIMEOUT)
    run.spi_write(slot, m.REG_DRAIN_TIMEOUT, HELD_DRAIN_TIMEOUT)
    run.check()


def held_copy_scenario(run):
    """A timed-out redundant write whose copy waits behind a head that a lost read holds, with no failover."""
    run.begin("heldcopy", 3)
    run.path(0, m.PLANE_B, 0x44, "dead")
    run.path(0, m.PLANE_B, 0x5E, "dead")
    start = 10
    read = run.read(start, 0x44, 0x2200, comment="o to 0x44 on B, lost, counts until its drain timeout")
    slot = run.spi_write(start + 10, m.REG_COMMAND, 1, "swap: 0x44 to A")
    held = run.write(slot, 0x44, 0x2200, kind=m.WRITE, comment="plain write h to 0x44 on A, held behind o")
    copy = run.write(slot + 20, 0x5E, 0x2300, comment="e to 0x5e on both, lost on B, its copy on A behind h")

    # o stops counting within both timeouts of its last byte, each up to one ageing pass late, then h and the
    # copy of e leave on A, and the error response of e follows
    bound = start + len(read) + ((HELD_REQUEST_TIMEOUT + HELD_DRAIN_TIMEOUT) * m.TICK_CYCLES
                                 + 2 * AGEING_LATE_CYCLES) // m.SLOT_CYCLES
    error = m.with_crc(m.error_response(copy, m.STATUS_TIMEOUT))
    bound += len(held) + len(copy) + HELD_SLACK_SLOTS + len(error)
    run.system.run_quiet()
    if run.now() > bound:
        raise RuntimeError("failover heldcopy: the model settles at slot %d, after the bound of slot %d" % (run.now(), bound))
    run.check(settle=bound, margin=0)


# plain writes leave plane B back to back while the replay of plane A takes redundant requests, each take
# with a health update, so that B's sent events wait for the tracker (design review row H10)

HELD_ROUTES = {0x44: ONLY_B, 0x66: BOTH, 0x77: ONLY_A}
HELD_STANDBY = {0x44: ONLY_A, 0x66: BOTH, 0x77: ONLY_B}
HELD_WRITES = 40
# A fails once this many of the held writes have ended on B
HELD_SENT_BEFORE_FAILURE = 2
# o's answer comes this many slots after the failure
HELD_ANSWER_AFTER_FAILURE = 250


def run_sentevents():
    run = Run("sentevents")
    sent_events(run)
    return run


def sent_events(run, after_reset=False):
    setup(run, HELD_ROUTES, [(m.REG_CONTROL, 0x10), (m.REG_MISS_THRESHOLD, 0), (m.REG_REQUEST_TIMEOUT, 60),
                             (m.REG_DRAIN_TIMEOUT, 8)], HELD_STANDBY)
    if after_reset:
        # The setup ends as the ports open, and the bench does not track a request that starts within 8 cycles of
        # the opening of a core reset, so the first read waits a little.
        run.begin("open", 0)
        run.check(settle=16)
    held_writes_scenario(run, "held4", 1, 4)
    held_writes_scenario(run, "held24", 2, 24)


# The refill sweep runs from the power-up reset as refillsweep does, so that its scenarios meet the ageing visit
# at the phases that catch the replay engine's missed duplicate. The fence scenarios and the sent events each
# start after a core reset, which starts the visit from a fixed point.
def run_sweeps():
    run = Run("sweeps")
    refill_sweep(run)
    fence_sweep(run)
    core_reset_scenario(run, 1)
    sent_events(run, after_reset=True)
    return run


def held_writes_scenario(run, name, number, requests):
    """Plane A fails by command while B sends plain writes that were held at its head, with the copies on A of
    redundant requests behind a held head there."""
    # a trial on a copy finds where B sends the held writes, since the failure is written before them
    trial = copy.deepcopy(run)
    ends = held_writes(trial, name, number, requests, None)
    if len(ends) != HELD_WRITES:
        raise RuntimeError("sentevents %s: the model sends %d of %d held writes on B" % (name, len(ends), HELD_WRITES))
    held_writes(run, name, number, requests, ends[HELD_SENT_BEFORE_FAILURE - 1])

    slot = run.spi_write(0, m.REG_CONTROL, 0x10, "restore plane A")
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap: 0x44 back to B, 0x77 back to A")
    run.path(slot, m.PLANE_A, 0x77)
    run.path(slot, m.PLANE_B, 0x44)
    run.check()


def held_writes(run, name, number, requests, failed):
    run.begin(name, number)
    # q is answered once every host packet is in, and o some slots after the failure; every packet of the
    # scenario is a bare header of 8 bytes, one a slot, so that B ends a plain write every 32 cycles
    answer = 25 + SPI_SLOTS + 8 * (2 + HELD_WRITES + requests) + 25
    run.path(0, m.PLANE_A, 0x77, latency=answer)
    run.path(0, m.PLANE_B, 0x44, latency=answer + 2000 if failed is None else failed + HELD_ANSWER_AFTER_FAILURE)

    # o to 0x44 on B and q to 0x77 on A wait for their answers
    tid = run.next_tid()
    run.host(0, m.packet(m.READ, 0x44, HOST_ID, tid, 0x4400), "o to 0x44 on B, answered late")
    tid = run.next_tid()
    run.host(0, m.packet(m.WRITE_RESPONSE, 0x77, HOST_ID, tid, 0x7700), "q to 0x77 on A, answered late")
    slot = run.spi_write(25, m.REG_COMMAND, 1, "swap: 0x44 to A, 0x77 to B")
    if failed is not None:
        run.spi_write(failed - SPI_WRITE_AT, m.REG_CONTROL, 0x14, "fail plane A")

    # h waits at the head of A behind o, the writes at the head of B behind q, the redundant requests behind both
    tid = run.next_tid()
    run.host(slot, m.packet(m.WRITE, 0x44, HOST_ID, tid, 0x4400), "plain write h to 0x44 on A, held behind o")
    for index in range(HELD_WRITES):
        tid = run.next_tid()
        run.host(slot, m.packet(m.WRITE, 0x77, HOST_ID, tid, 0x7700 + index),
                 "plain write %d to 0x77 on B, held behind q" % index)
    for index in range(requests):
        tid = run.next_tid()
        run.host(slot, m.packet(m.WRITE_RESPONSE, 0x66, HOST_ID, tid, 0x6600 + index),
                 "redundant write %d to 0x66" % index)

    if failed is None:
        run.system.run_quiet()
        return [when - run.base for when, wire in run.system.planes[m.PLANE_B].received[run.plane_mark[m.PLANE_B]:]
                if wire[0] >> 4 == m.WRITE and wire[1] == 0x77]
    run.check()
    return None


# probes in the quiet period after a core reset

QUIET_ROUTES = {0x30: BOTH | m.ROUTE_PROBED, 0x31: ONLY_A | m.ROUTE_PROBED, 0x32: ONLY_B | m.ROUTE_PROBED}
# the part may open its ports a few slots ahead of the model
OPENING_MARGIN_SLOTS = 8
# the first sweep after the opening sends its probes within this many slots
SWEEP_WINDOW_SLOTS = 128


def run_quietprobe():
    run = Run("quietprobe")
    run.begin("open", 0)
    run.check(settle=run.system.closed_until - run.base)
    # one sweep falls due in the quiet period at an interval of 32 ticks, and three at 16
    quiet_probe_scenario(run, "single", 1, threshold=1, interval=32)
    quiet_probe_scenario(run, "three", 3, threshold=3, interval=16)
    # an interval longer than the quiet period starts the first sweep when it falls due, after the opening
    quiet_probe_scenario(run, "late", 5, threshold=1, interval=100)
    direct_push_scenario(run, 7)
    return run


def quiet_probe_scenario(run, name, number, threshold, interval):
    core_reset_scenario(run, number)

    # probed routes and registers written in the quiet period, the routes first so that every sweep finds them
    run.begin(name, number + 1)
    opening = run.system.closed_until - run.base
    slot = 0
    for dest, value in sorted(QUIET_ROUTES.items()):
        slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + dest, value)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap")
    slot = run.spi_write(slot, m.REG_PROBE_INTERVAL, interval, "probe interval %d ticks" % interval)
    slot = run.spi_write(slot, m.REG_MISS_THRESHOLD, threshold, "miss threshold %d" % threshold)
    run.spi_write(slot, m.REG_CONTROL, 0x11, "probes on, no automatic swap")
    due = max(opening, run.system.interval_start - run.base + interval * m.TICK_SLOTS)

    # traffic to every probed destination once the ports are open
    start = opening + 16
    for index, dest in enumerate(sorted(QUIET_ROUTES)):
        run.read(start + 16 * index, dest, 0x3000 + index)
    run.write(start + 48, 0x30, 0x3010)

    slot = run.spi_read(start, m.REG_STATUS, expect=0x0300, mask=0x030C, comment="status: ready, no plane failed")
    for dest in sorted(QUIET_ROUTES):
        slot = run.spi_read(slot, m.REG_HEALTH_HIGH + dest, expect=0, mask=0x0FFC,
                            comment="health of %02x: no miss and no failed path" % dest)
    counters(run, slot, {m.COUNT_MISSES: 0}, clear=False)

    # No probe leaves before the first sweep, which the model starts at the opening or when the interval runs
    # out. The part's interval counts whole ticks, so a later sweep may start up to a tick before the model's.
    settle = max(run.now(), due + SWEEP_WINDOW_SLOTS + 32)
    run.system.run_until(run.base + settle)
    first = max(opening, due - m.TICK_SLOTS) - OPENING_MARGIN_SLOTS
    for plane in (m.PLANE_A, m.PLANE_B):
        sent = [slot - run.base for slot, wire in run.system.planes[plane].received[run.plane_mark[plane]:]
                if wire[0] >> 4 == m.PROBE]
        if not sent or min(sent) < due:
            raise RuntimeError("quietprobe %s: the model sends no probe on plane %s from slot %d" % (name, "AB"[plane], due))
        count = len([slot for slot in sent if slot <= due + SWEEP_WINDOW_SLOTS])
        run.probes(plane, 0, first - 1, 0, 0)
        run.probes(plane, first, due + SWEEP_WINDOW_SLOTS, count, count)
    run.check(settle=settle)


# the write behind starts this many slots after the read's answer is due, so that its last byte arrives in the
# slot before plane A finishes the held write; one slot earlier it is queued, one later it is cut through
DIRECT_PUSH_SLOTS = 35


def direct_push_scenario(run, number):
    """A write cleared for cut-through whose plane is busy until its last byte, pushed as the plane falls idle."""
    run.begin("direct", number)
    latency = 400
    slot = run.spi_write(0, m.REG_ROUTE_STANDBY + 0x34, BOTH)
    slot = run.spi_write(slot, m.REG_ROUTE_STANDBY + 0x35, ONLY_A)
    slot = run.spi_write(slot, m.REG_COMMAND, 1, "swap")
    for plane in (m.PLANE_A, m.PLANE_B):
        run.path(0, plane, 0x34, latency=latency)

    # a redundant read to 0x34, then a write to it on plane A alone, which waits in plane A's queue for the answer
    answer = slot + latency
    run.read(slot, 0x34, 0x3400, "redundant read to 34")
    slot = run.spi_write(slot + 4, m.REG_CONTROL, 0x00, "probes off, no redundant send")
    run.write(slot, 0x34, 0x3401, comment="write to 34 on A, held by the read")
    run.write(answer + DIRECT_PUSH_SLOTS, 0x35, 0x3500, comment="write to 35 on A as the held write leaves")
    run.check()


RUNS = {
    "workload": run_workload,
    "resets": run_resets,
    "duplicates": run_duplicates,
    "ordering": run_ordering,
    "health": run_health,
    "errors": run_errors,
    "registers": run_registers,
    "staging": run_staging,
    "refill": run_refill,
    "refillsweep": run_refillsweep,
    "fencesweep": run_fencesweep,
    "failover": run_failover,
    "sentevents": run_sentevents,
    "sweeps": run_sweeps,
    "quietprobe": run_quietprobe,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in options.runs:
        run = RUNS[name]()
        with open(os.path.join(options.out, name + ".hex"), "w") as handle:
            handle.write(run.text())
        print("%-11s %5d records, %6d slots" % (name, len(run.lines), run.system.slot))


if __name__ == "__main__":
    main()
