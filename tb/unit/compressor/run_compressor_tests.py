#!/usr/bin/env python3
"""Runs the header_compressor unit testbench against the bit-exact model.

Every case is a record stream with testbench directives (X lines). The model's
ring writer builds the expected ring image, Icarus runs the RTL on the same
stream, and the testbench compares the two images word for word.
"""
import argparse
import copy
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tracemodel import ring, stream, tlp  # noqa: E402
from tracemodel.stream import EventRecord, TlpRecord  # noqa: E402

DIRECTION = 1
SOURCES = ["rtl/header_compressor.v", "rtl/header_history.v", "rtl/bit_packer.v", "rtl/ring_writer.v",
           "tb/unit/compressor/tb_header_compressor.v"]
MASK48 = (1 << 48) - 1


# ----------------------------------------------------------------------
# record builders
# ----------------------------------------------------------------------

def record(dws, stamp, seq, status=0, header_only=False):
    header = tlp.header_tuple(dws)
    count = tlp.payload_dws(dws[0])
    words = dws[tlp.header_dws(dws[0]):]
    assert len(words) == count
    if header_only:
        words = ()
    return TlpRecord(stamp & MASK48, seq & 0xFFF, header, tlp.dws_to_bytes(words), status, header_only)


class Traffic:
    """Random TLP mix with sequential DMA streams so that coded headers occur."""

    def __init__(self, seed, stamp=0x100000, seq=0):
        self.rng = random.Random(seed)
        self.stamp = stamp
        self.seq = seq
        self.streams = {}

    def step_stamp(self):
        r = self.rng.random()
        if r < 0.6:
            self.stamp += self.rng.randint(0, 120)
        elif r < 0.75:
            self.stamp -= self.rng.randint(1, 129)
        elif r < 0.85:
            self.stamp += self.rng.randint(128, 40000)
        elif r < 0.95:
            self.stamp += self.rng.choice([-1, 1]) * self.rng.randint(1 << 15, 1 << 23)
        else:
            self.stamp += self.rng.randint(1 << 23, 1 << 46)
        self.stamp &= MASK48
        return self.stamp

    def step_seq(self):
        if self.rng.random() < 0.9:
            self.seq = (self.seq + 1) & 0xFFF
        else:
            self.seq = self.rng.randrange(4096)
        return self.seq

    def tlp(self, max_payload=16):
        rng = self.rng
        kind = rng.random()
        requester = rng.choice([0x0100, 0x0200, 0x0208, 0xFC00, 0x1234, 0x8001])
        digest = rng.random() < 0.05
        if kind < 0.45:
            key = (requester, kind < 0.25)
            wide = requester in (0x1234, 0xFC00)
            address, length = self.streams.get(key, (rng.randrange(1 << 34 if wide else 1 << 32) & ~3, 4))
            if rng.random() < 0.2:
                address = rng.randrange(1 << 40 if wide else 1 << 32) & ~3
            length = rng.choice([length, length, rng.randint(1, max_payload)])
            write = kind < 0.25
            dws = tlp.memory_request(requester, rng.randrange(256), address, length, write=write,
                                     digest=digest, force_4dw=wide)
            mask = (1 << 64) - 1 if wide else (1 << 32) - 1
            self.streams[key] = ((address + 4 * length) & mask, length)
        elif kind < 0.7:
            count = rng.randint(1, max_payload)
            payload = [rng.getrandbits(32) for _ in range(count)] if rng.random() < 0.8 else None
            dws = tlp.completion(requester, rng.choice([0x0000, 0x0100]), rng.randrange(256),
                                 4 * count, rng.randrange(128) & ~3, payload=payload, digest=digest)
        elif kind < 0.8:
            dws = tlp.config_request(requester, rng.randrange(256), 1, rng.randrange(32), 0,
                                     rng.randrange(1024) & ~3, write=rng.random() < 0.5,
                                     data=rng.getrandbits(32))
        elif kind < 0.9:
            dws = tlp.io_request(requester, rng.randrange(256), rng.getrandbits(32),
                                 write=rng.random() < 0.5, data=rng.getrandbits(32))
        else:
            dws = tlp.message(requester, rng.randrange(256))
        status = rng.choice([0] * 8 + [1, 2])
        header_only = rng.random() < 0.08
        return record(dws, self.step_stamp(), self.step_seq(), status, header_only)

    def event(self, code=None):
        rng = self.rng
        if code is None:
            code = rng.randrange(5)
        argument = {0: rng.randrange(4), 1: 0, 2: rng.randrange(4096), 3: rng.randrange(256),
                    4: rng.randrange(65536)}.get(code, 0)
        return EventRecord(code, argument, self.step_stamp())


# ----------------------------------------------------------------------
# case building: lines of a record stream with X directives
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, base=0, blocks=4, overwrite=0, time_now=0x1000, stall=0, gaps=0, seed=1):
        self.name = name
        self.stall = stall
        self.gaps = gaps
        self.seed = seed
        self.lines = ["X config %x %x %d" % (base, blocks, overwrite), "X time %012x" % time_now]
        self.checks = []

    def items(self, items):
        self.lines.extend(stream.format_items(items))

    def x(self, text):
        self.lines.append("X " + text)


def model_image(lines):
    """Expected image of the last capture, from the model's ring writer.

    Returns the words, whether the model's stream passed the end of a
    stop-mode region, and the capture's items and gap positions for the
    command-line check.
    """
    blocks, overwrite, time_now = 4, 0, 0
    writer = None
    beats = []
    capture = {}
    # items taken since a stop that drains ("X run 0 drain"), None otherwise
    drained = None

    def flush():
        nonlocal beats, drained
        if beats and writer is not None:
            for item in stream.items_from_beats(stream.parse_beats(beats)):
                # the compressor drops end, ring error and reserved events
                if isinstance(item, EventRecord) and item.event >= stream.END:
                    continue
                if drained is not None:
                    if drained == STOP_DRAIN_ITEMS:
                        stop()
                    drained += 1
                if not writer.ended:
                    writer.add(item)
                    capture["items"].append(item)
        beats = []

    def stop():
        if writer is not None and not writer.ended:
            writer.add(EventRecord(stream.END, 0, time_now))
            capture["end"] = time_now

    for line in lines:
        fields = line.split()
        if fields[0] != "X":
            beats.append(line)
            if fields[0] in "EV":
                flush()
            continue
        flush()
        if fields[1] == "config":
            blocks, overwrite = int(fields[3], 16), int(fields[4])
        elif fields[1] == "time":
            time_now = int(fields[2], 16)
        elif fields[1] == "run" and fields[2] == "1":
            writer = ring.RingWriter(DIRECTION, time_now)
            capture = {"start": time_now, "items": [], "gaps": [], "end": None}
        elif fields[1] == "run" and fields[3:] == ["drain"]:
            drained = 0
        elif fields[1] == "run":
            stop()
        elif fields[1] == "waitstop" and drained is not None:
            stop()
            drained = None
        elif fields[1] == "gap" and writer is not None and not writer.ended:
            writer.void_block(time_now)
            capture["gaps"].append((len(capture["items"]) - 1, time_now))
            capture["items"].append(writer_last_loss(writer, time_now))
    flush()
    stop()
    full = False
    if overwrite:
        words = writer.words(blocks)
    else:
        # Stop mode: the ring is the start of the unbounded stream, cut at the
        # end of the region.
        words = writer.words()
        full = len(writer.blocks) > blocks
        words = words[:blocks * ring.BLOCK_WORDS]
    capture["blocks"] = blocks
    capture["overwrite"] = overwrite
    return words, full, capture


# records and events that the compressor takes at most after a stop
STOP_DRAIN_ITEMS = 64


def writer_last_loss(writer, stamp):
    return EventRecord(stream.LOSS, stream.REASON_RESET, stamp)


def cli_image(capture, work, name):
    """The same ring from the model's command line, or None where the command
    cannot express the case (several gaps, a gap whose loss stamp is not the
    stamp of the record before it)."""
    items = [item for item in capture["items"]]
    void_after = None
    if len(capture["gaps"]) > 1:
        return None
    if capture["gaps"]:
        index, stamp = capture["gaps"][0]
        if index < 0 or items[index].stamp != stamp:
            return None
        void_after = index
        del items[index + 1]
    path = os.path.join(work, name + ".records")
    stream.write_stream(path, items, "records of case %s" % name)
    out = os.path.join(work, name + ".cli.expected")
    command = [sys.executable, "-m", "tracemodel", "ring-encode", "--records", path, "--direction", "ab"[DIRECTION],
               "--start-stamp", "%x" % capture["start"], "--end-stamp", "%x" % capture["end"],
               "--region-blocks", str(capture["blocks"]), "--out", out]
    if void_after is not None:
        command += ["--void-after", str(void_after)]
    subprocess.run(command, check=True, capture_output=True, cwd=os.path.join(ROOT, "model"))
    return out


def script_lines(lines):
    out = []
    for line in lines:
        f = line.split()
        if f[0] == "H":
            out.append("0 %s %s %s %s" % (f[1], f[2], f[3], " ".join(f[4:8])))
        elif f[0] == "P":
            out.append("1 %s" % f[1])
        elif f[0] == "E":
            out.append("2 %s" % f[1])
        elif f[0] == "V":
            out.append("3 %s %s %s" % (f[1], f[2], f[3]))
        elif f[1] == "config":
            out.append("9 %s %s %s" % (f[2], f[3], f[4]))
        elif f[1] == "time":
            out.append("6 %s" % f[2])
        elif f[1] == "run":
            out.append("4 %s" % f[2])
        elif f[1] == "gap":
            out.append("5 1" if f[2:] == ["inburst"] else "5")
        elif f[1] == "idle":
            out.append("7 %x" % int(f[2]))
        elif f[1] == "waitstop":
            out.append("8")
        elif f[1] == "measure":
            out.append("a")
        else:
            raise ValueError(line)
    return out


# ----------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------

def fill_to(writer, traffic, remaining_target, keep=60):
    """Records until the block has at most remaining_target bytes left, and
    never fewer than `keep` unless the block is left exactly."""
    items = []
    while True:
        used = len(writer.data) % ring.DATA_BYTES
        remaining = ring.DATA_BYTES - used
        if remaining <= remaining_target:
            return items
        item = traffic.tlp()
        trial = copy.deepcopy(writer)
        left = remaining - trial.add(item)
        if 0 < left < keep:
            continue
        writer.add(item)
        items.append(item)


def exact_record(writer, traffic, remaining):
    """A memory write whose ring record is exactly `remaining` bytes, or None."""
    base_stamp = traffic.stamp
    for count in range(1, 1024):
        for delta in (1, 200, 40000, 1 << 30):
            for seq_step in (1, 2):
                trial = copy.deepcopy(writer)
                dws = tlp.memory_request(0x0300, 1, 0x2000_0000 + 64 * count, count, write=True)
                item = record(dws, base_stamp + delta, traffic.seq + seq_step)
                if trial.add(item) == remaining:
                    traffic.stamp = (base_stamp + delta) & MASK48
                    traffic.seq = (traffic.seq + seq_step) & 0xFFF
                    writer.add(item)
                    return item
    return None


def case_mixed(seed=11, count=700, **options):
    case = Case("mixed", seed=seed, **options)
    traffic = Traffic(seed)
    case.x("run 1")
    items = []
    for _ in range(count):
        items.append(traffic.event() if traffic.rng.random() < 0.06 else traffic.tlp())
    # decoder-only and reserved events are dropped by the compressor
    items.insert(5, EventRecord(6, 0, traffic.stamp))
    items.insert(9, EventRecord(7, 0, traffic.stamp))
    items.insert(13, EventRecord(5, 0, traffic.stamp))
    case.items(items)
    case.x("time %012x" % ((traffic.stamp + 50) & MASK48))
    case.x("run 0")
    case.x("waitstop")
    return case


def case_carry():
    case = Case("carry", blocks=4)
    rng = random.Random(5)
    stamp, seq = 0x2000, 0
    items = []

    def add(dws):
        nonlocal stamp, seq
        stamp += 7
        seq += 1
        items.append(record(dws, stamp, seq))

    # 4 DW addresses where DW3 + Length carries into DW2, and the 62-bit wrap
    for address, length in [(0x1_FFFF_FFF0, 8), (0x3_FFFF_FFFC, 1), (0xFFFF_FFFF_FFFF_FFF0, 4),
                            (0x7FFF_FFFF_FFFF_F000, 1024), (0x0000_0001_0000_0000 - 4, 2),
                            (0xABCD_FFFF_FFFF_FFC0, 16)]:
        for write in (False, True):
            for step in range(3):
                predicted = (address + 4 * length * step) & ((1 << 64) - 1)
                if step == 2:
                    predicted ^= 0x100
                payload = [rng.getrandbits(32) for _ in range(length)] if write else None
                add(tlp.memory_request(0x0400 + write, step, predicted, length, write=write,
                                       payload=payload, force_4dw=True))
    # 3 DW addresses wrapping at 2^32, locked reads
    for address, length in [(0xFFFF_FFF0, 4), (0xFFFF_F000, 1024)]:
        for step in range(3):
            add(tlp.memory_request(0x0500, step, (address + 4 * length * step) & 0xFFFF_FFFF, length,
                                   locked=True))
    # same key alternating between 3 DW and 4 DW
    for step in range(6):
        add(tlp.memory_request(0x0600, step, 0x1000 + 16 * step, 4, force_4dw=bool(step & 1)))
    case.x("run 1")
    case.items(items)
    case.x("time %012x" % (stamp + 1))
    case.x("run 0")
    case.x("waitstop")
    return case


def case_stamps():
    case = Case("stamps", time_now=MASK48 - 300)
    stamp = MASK48 - 300
    items = []
    deltas = [0, 127, -128, 128, -129, 255, 32767, -32768, 32768, -32769, (1 << 23) - 1, -(1 << 23),
              1 << 23, -(1 << 23) - 1, (1 << 47) - 1, -(1 << 47), 1 << 40, 5, -5, 300, -70000]
    for n, delta in enumerate(deltas):
        stamp = (stamp + delta) & MASK48
        dws = tlp.memory_request(0x0700, n, 0x4000 + 16 * n, 4)
        items.append(record(dws, stamp, n))
        stamp = (stamp + delta) & MASK48
        items.append(EventRecord(2, n, stamp))
    case.x("run 1")
    case.items(items)
    case.x("time %012x" % ((stamp - 200) & MASK48))
    case.x("run 0")
    case.x("waitstop")
    return case


def case_sequence():
    case = Case("sequence")
    items = []
    stamp = 0x3000
    seqs = [4094, 4095, 0, 1, 1, 2, 100, 101, 4095, 0]
    for n, seq in enumerate(seqs):
        stamp += 3
        items.append(record(tlp.memory_request(0x0800, n, 0x100 * n, 1), stamp, seq))
    for code, arg in [(0, 1), (1, 0), (2, 7), (3, 9), (4, 65535), (0, 3)]:
        stamp += 3
        items.append(EventRecord(code, arg, stamp))
        for k in range(2):
            seqs.append((seqs[-1] + 1) & 0xFFF)
            stamp += 3
            items.append(record(tlp.memory_request(0x0800, k, 0x100 * k, 1), stamp, seqs[-1]))
    case.x("run 1")
    case.items(items)
    case.x("run 0")
    case.x("waitstop")
    return case


def case_header_only():
    case = Case("header_only")
    traffic = Traffic(21)
    items = []
    for n in range(60):
        dws = tlp.memory_request(0x0900, n, 0x8000 + 64 * n, 16, write=True, digest=bool(n % 3 == 0))
        items.append(record(dws, traffic.step_stamp(), traffic.step_seq(), n % 3, header_only=bool(n & 1)))
    case.x("run 1")
    case.items(items)
    case.x("run 0")
    case.x("waitstop")
    return case


def case_boundary(seed, stop_inside=False, gap_at_boundary=False):
    """Records spanning a block boundary, one ending exactly at it, and an end event across one."""
    case = Case("boundary_%d" % seed, blocks=6)
    traffic = Traffic(seed)
    writer = ring.RingWriter(DIRECTION, 0x1000)
    case.x("run 1")
    items = fill_to(writer, traffic, 300)
    remaining = ring.DATA_BYTES - len(writer.data) % ring.DATA_BYTES
    item = exact_record(writer, traffic, remaining)
    assert item is not None, "no exact record"
    items.append(item)
    case.items(items)
    if gap_at_boundary:
        case.x("time %012x" % item.stamp)
        case.x("gap")
        writer.void_block(item.stamp)
    items = []
    # one long record across the next boundary
    items += fill_to(writer, traffic, 2000)
    long = record(tlp.memory_request(0x0A00, 3, 0x5000, 1024, write=True), traffic.step_stamp(),
                  traffic.step_seq())
    writer.add(long)
    items.append(long)
    items += fill_to(writer, traffic, 1500)
    if stop_inside:
        # leave one byte, so the end event crosses into the next block
        items += fill_to(writer, traffic, 300)
        remaining = ring.DATA_BYTES - len(writer.data) % ring.DATA_BYTES
        item = exact_record(writer, traffic, remaining - 1)
        assert item is not None
        items.append(item)
    case.items(items)
    case.x("time %012x" % traffic.stamp)
    case.x("run 0")
    case.x("waitstop")
    return case


def case_event_opens_block(code, name):
    """Writes of 56 to 71 DWs, every second one followed by an event, so that
    several blocks open with the event and the next TLP record is the first
    of its block with the short sequence form applying."""
    case = Case(name, blocks=12)
    writer = ring.RingWriter(DIRECTION, 0x1000)
    stamp, seq = 0x2000, 100
    items = []
    opened = 0
    for n in range(260):
        length = 56 + (n * 7) % 16
        seq += 2 if n % 2 else 1
        stamp += 20 + length
        dws = tlp.memory_request(0x0100, n, 0x1000_0000 + 0x400 * n, length, write=True,
                                 payload=[(n << 16) | k for k in range(length)])
        items.append(record(dws, stamp, seq))
        writer.add(items[-1])
        if n % 2:
            items.append(EventRecord(code, 1 if code == stream.GAP else n & 0xFF, stamp))
            before = writer.last_start_block
            writer.add(items[-1])
            opened += writer.last_start_block != before
    assert opened >= 3, "only %d blocks open with an event" % opened
    case.x("run 1")
    case.items(items)
    case.x("time %012x" % (stamp + 100))
    case.x("run 0")
    case.x("waitstop")
    return case


def case_start_stop():
    case = Case("start_stop", base=3, blocks=3, time_now=0x5000)
    traffic = Traffic(31)
    case.items([traffic.tlp() for _ in range(5)])      # before any capture: discarded
    case.x("run 1")
    case.items([traffic.tlp() for _ in range(150)])
    case.x("time 000000006000")
    case.x("run 0")
    case.x("waitstop")
    case.items([traffic.tlp() for _ in range(5)] + [traffic.event()])  # discarded
    case.x("time 000000007000")
    case.x("run 1")
    case.items([traffic.tlp() for _ in range(20)])
    case.x("run 0")
    case.x("waitstop")
    case.x("run 1")                                    # a capture with only its end event
    case.x("run 0")
    case.x("waitstop")
    case.checks.append(("discarded", 11))
    return case


def case_full(exact=False):
    case = Case("full_exact" if exact else "full", base=7, blocks=2)
    traffic = Traffic(41)
    writer = ring.RingWriter(DIRECTION, 0x1000)
    case.x("run 1")
    items = []
    while len(writer.data) < ring.DATA_BYTES:
        item = traffic.tlp(max_payload=128)
        writer.add(item)
        items.append(item)
    items += fill_to(writer, traffic, 300)
    if exact:
        remaining = ring.DATA_BYTES - len(writer.data) % ring.DATA_BYTES
        item = exact_record(writer, traffic, remaining)
        assert item is not None
        items.append(item)
        assert len(writer.data) == 2 * ring.DATA_BYTES
    else:
        items += [traffic.tlp() for _ in range(100)]
    case.items(items)
    extra = [traffic.tlp() for _ in range(30)]
    case.items(extra)
    case.x("run 0")
    case.x("waitstop")
    case.checks.append(("full", 1))
    return case


def case_stop_drain(count):
    """Items that reach the compressor right after run falls, as a decoder's
    queue would, go into the ring ahead of the end event, up to 64 of them."""
    case = Case("stop_drain_%d" % count, blocks=2)
    traffic = Traffic(41)
    case.x("run 1")
    case.items([traffic.tlp() for _ in range(40)])
    case.x("time %012x" % ((traffic.stamp + 90) & MASK48))
    case.x("run 0 drain")
    items = [traffic.tlp() for _ in range(count - 1)]
    items.insert(count // 2, traffic.event(4))
    case.items(items)
    case.x("waitstop")
    return case


def case_overwrite():
    case = Case("overwrite", base=5, blocks=3, overwrite=1)
    traffic = Traffic(51)
    case.x("run 1")
    items = []
    for _ in range(2600):
        items.append(traffic.tlp(max_payload=32) if traffic.rng.random() > 0.03 else traffic.event())
    case.items(items)
    case.x("run 0")
    case.x("waitstop")
    return case


def case_gaps(overwrite=0):
    case = Case("gaps_overwrite" if overwrite else "gaps", blocks=3 if overwrite else 8,
                 overwrite=overwrite)
    traffic = Traffic(61)
    writer = ring.RingWriter(DIRECTION, 0x1000)
    case.x("run 1")
    # mid-block
    case.items(fill_to(writer, traffic, 5000))
    case.x("time 000000123456")
    case.x("gap")
    writer.void_block(0x123456)
    # inside the first burst of the next block
    items = [traffic.tlp(max_payload=2)]
    writer.add(items[0])
    case.items(items)
    case.x("gap")
    writer.void_block(0x123456)
    # right after a record that crossed into a new block
    items = fill_to(writer, traffic, 100)
    while True:
        item = traffic.tlp(max_payload=64)
        writer.add(item)
        items.append(item)
        if len(writer.data) % ring.DATA_BYTES < 1000:
            break
    case.items(items)
    case.x("gap")
    writer.void_block(0x123456)
    # two in a row, then at an exact boundary
    case.x("gap")
    writer.void_block(0x123456)
    items = fill_to(writer, traffic, 300)
    remaining = ring.DATA_BYTES - len(writer.data) % ring.DATA_BYTES
    items.append(exact_record(writer, traffic, remaining))
    case.items(items)
    case.x("gap")
    case.items([traffic.tlp() for _ in range(40)])
    case.x("run 0")
    case.x("waitstop")
    return case


def case_gaps_in_burst():
    """SRAM resets that find a burst half taken by the write port."""
    case = Case("gaps_in_burst", blocks=12, stall=50, seed=5)
    traffic = Traffic(67)
    case.x("run 1")
    for _ in range(8):
        case.items([traffic.tlp(max_payload=96) for _ in range(12)])
        case.x("gap inburst")
    case.items([traffic.tlp() for _ in range(20)])
    case.x("run 0")
    case.x("waitstop")
    case.checks.append(("in_burst", 6))
    return case


def case_gap_full():
    case = Case("gap_full", blocks=2)
    traffic = Traffic(71)
    writer = ring.RingWriter(DIRECTION, 0x1000)
    case.x("run 1")
    items = []
    while len(writer.data) < ring.DATA_BYTES:
        item = traffic.tlp(max_payload=128)
        writer.add(item)
        items.append(item)
    items += fill_to(writer, traffic, 4000)
    case.items(items)
    case.x("gap")
    case.items([traffic.tlp() for _ in range(10)])
    case.x("run 0")
    case.x("waitstop")
    case.checks.append(("full", 1))
    return case


def case_back_to_back(wide=False):
    """Minimum records back to back: one header every 5 cycles."""
    case = Case("back_to_back_4dw" if wide else "back_to_back")
    items = []
    stamp = 0x9000
    for n in range(400):
        stamp += 7
        # A different requester for every record keeps the 4 DW headers literal.
        requester = 0x0B00 + (n % 512) if wide else 0x0B00
        dws = tlp.memory_request(requester, n & 0xFF, 0x1_0000_0000 * wide + 0x40 * n, 1, force_4dw=wide)
        items.append(record(dws, stamp, n))
    case.x("run 1")
    case.items(items[:4])
    case.x("measure")
    case.items(items[4:])
    case.x("time %012x" % stamp)
    case.x("run 0")
    case.x("waitstop")
    case.checks.append(("spacing", 5))
    return case


def case_model_mix(work, mix, seed, count, link, blocks=8, overwrite=0):
    """A record stream made by the model's own tools: gen, tap and expect."""
    case = Case("%s_%d_%s" % (mix, seed, link), blocks=blocks, overwrite=overwrite, time_now=0)
    stem = os.path.join(work, "%s_%d" % (mix, seed))
    model = os.path.join(ROOT, "model")

    def tool(*arguments):
        subprocess.run([sys.executable, "-m", "tracemodel"] + list(arguments), check=True,
                       capture_output=True, cwd=model)

    tool("gen", "--mix", mix, "--seed", str(seed), "--count", str(count),
         "--out-a", stem + ".a.traffic", "--out-b", stem + ".b.traffic")
    tool("tap", "--traffic", "%s.%s.traffic" % (stem, link), "--sent", "%s.%s.sent" % (stem, link))
    tool("expect", "--sent-log", "%s.%s.sent" % (stem, link), "--out", "%s.%s.rec" % (stem, link))
    items = stream.read_stream("%s.%s.rec" % (stem, link))
    case.x("run 1")
    case.items(items)
    if items:
        case.x("time %012x" % ((items[-1].stamp + 10) & MASK48))
    case.x("run 0")
    case.x("waitstop")
    return case


def all_cases(work):
    cases = [
        case_mixed(),
        case_carry(),
        case_stamps(),
        case_sequence(),
        case_event_opens_block(stream.GAP, "gap_opens_block"),
        case_event_opens_block(stream.FILTER, "filter_opens_block"),
        case_header_only(),
        case_boundary(81),
        case_boundary(82, stop_inside=True),
        case_boundary(83, gap_at_boundary=True),
        case_start_stop(),
        case_stop_drain(30),
        case_stop_drain(100),
        case_full(),
        case_full(exact=True),
        case_overwrite(),
        case_gaps(),
        case_gaps(overwrite=1),
        case_gap_full(),
        case_gaps_in_burst(),
        case_back_to_back(),
        case_back_to_back(wide=True),
    ]
    stalled = case_mixed(seed=12, count=900, stall=50, gaps=20)
    stalled.name = "mixed_stalled"
    cases.append(stalled)
    heavy = case_overwrite()
    heavy.name = "overwrite_stalled"
    heavy.stall = 70
    cases.append(heavy)
    cases += [
        case_model_mix(work, "min_b2b", 1, 2000, "a"),
        case_model_mix(work, "dma", 2, 1500, "b"),
        case_model_mix(work, "mixed", 3, 1500, "a"),
        case_model_mix(work, "config", 4, 600, "b"),
        case_model_mix(work, "max_payload", 5, 60, "a", blocks=4, overwrite=1),
    ]
    return cases


# ----------------------------------------------------------------------
# running
# ----------------------------------------------------------------------

def build(work):
    binary = os.path.join(work, "tb_header_compressor.vvp")
    subprocess.run(["iverilog", "-g2005", "-Wall", "-o", binary, "-s", "tb_header_compressor"]
                   + [os.path.join(ROOT, source) for source in SOURCES], check=True)
    return binary


def run_case(case, binary, work, corrupt=None):
    words, full, capture = model_image(case.lines)
    stem = os.path.join(work, case.name)
    reference = "model API"
    cli = None if full else cli_image(capture, work, case.name)
    if cli is not None:
        # The command's image must equal the one built here, and it is the
        # one the testbench compares against.
        cli_words = ring.read_image(cli)
        if cli_words != words[:len(cli_words)] or any(word is not None for word in words[len(cli_words):]):
            return ["ring-encode image differs from the model API image"], "", ""
        words = cli_words
        reference = "ring-encode"
    if corrupt == "image":
        # flip one bit of a record byte in the expected image
        for address in range(2, len(words)):
            if words[address]:
                words[address] ^= 1 << 9
                break
    with open(stem + ".stream", "w") as handle:
        handle.write("\n".join(case.lines) + "\n")
    script = script_lines(case.lines)
    if corrupt == "stream":
        # flip stamp bit 0 of the first and the last header of the last capture
        begin = max(number for number, line in enumerate(script) if line == "4 1")
        stop = next((number for number in range(begin, len(script)) if script[number] == "4 0"), len(script))
        headers = [number for number in range(begin, stop) if script[number].split()[0] == "0"]
        if not headers:
            # a capture with only its end event: flip the time base instead
            headers = [max(number for number in range(stop) if script[number].split()[0] == "6")]
        for number in {headers[0], headers[-1]}:
            fields = script[number].split()
            fields[1] = "%012x" % (int(fields[1], 16) ^ 1)
            script[number] = " ".join(fields)
    with open(stem + ".script", "w") as handle:
        handle.write("\n".join(script) + "\n")
    ring.write_image(stem + ".expected", words)
    result = subprocess.run(["vvp", "-n", binary, "+script=" + stem + ".script",
                             "+expected=" + stem + ".expected", "+image=" + stem + ".image",
                             "+stall=%d" % case.stall, "+gaps=%d" % case.gaps, "+seed=%d" % case.seed],
                            capture_output=True, text=True, timeout=1800)
    output = result.stdout
    with open(stem + ".log", "w") as handle:
        handle.write(output + result.stderr)
    problems = []
    if "PASS" not in output.splitlines():
        problems.append("image compare failed")
    status = re.search(r"STATUS (.*)", output)
    spacing = re.search(r"SPACING min=(\d+) max=(\d+)", output)
    fields = dict(item.split("=") for item in status.group(1).split()) if status else {}
    if not status or not spacing:
        problems.append("no status lines")
    for check, value in case.checks:
        if check == "spacing" and spacing and int(spacing.group(2)) > value:
            problems.append("header spacing %s > %d" % (spacing.group(2), value))
        if check == "full" and fields.get("ring_full") != str(value):
            problems.append("ring_full %s" % fields.get("ring_full"))
        if check == "in_burst" and int(fields.get("gaps_in_burst", "0")) < value:
            problems.append("gaps inside a burst %s, expected at least %d" % (fields.get("gaps_in_burst"), value))
        if check == "discarded" and fields.get("records_discarded") != str(value):
            problems.append("records_discarded %s, expected %d" % (fields.get("records_discarded"), value))
    if not case.checks or all(c[0] != "full" for c in case.checks):
        if full and fields.get("ring_full") != "1":
            problems.append("model filled the ring but ring_full is low")
    summary = "[%s] %s %s" % (reference, status.group(1) if status else "",
                              "spacing %s-%s" % spacing.groups() if spacing else "")
    return problems, summary, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "compressor", "unit"))
    parser.add_argument("--only", help="run the cases whose name contains this")
    parser.add_argument("--corrupt", choices=("image", "stream"),
                        help="flip one bit of every expected image, or two header stamp bits of every "
                             "stream the RTL sees: "
                             "every case must then fail")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    binary = build(arguments.work)
    failures = 0
    for case in all_cases(arguments.work):
        if arguments.only and arguments.only not in case.name:
            continue
        problems, summary, output = run_case(case, binary, arguments.work, arguments.corrupt)
        if arguments.corrupt:
            ok = bool(problems)
            print("%-20s %s (corrupted %s)" % (case.name, "FAILS AS IT MUST" if ok else "PASSED WRONGLY",
                                               arguments.corrupt))
        else:
            ok = not problems
            print("%-20s %s  %s" % (case.name, "PASS" if ok else "FAIL: " + "; ".join(problems), summary))
            if not ok:
                print("\n".join(line for line in output.splitlines() if line.startswith("ERROR"))[:3000])
        failures += not ok
    print("%d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
