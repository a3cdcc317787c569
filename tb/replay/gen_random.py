#!/usr/bin/env python3
"""Seeded random producer-consumer replay scenario with deviations and the log they must give."""
import argparse
import random
import shlex
import sys

BAR0 = 0xF7D00000
DOORBELL = BAR0 + 0x10
INTERRUPT_MASK = BAR0 + 0x20
STATUS_REGISTER = BAR0 + 0x40
SILENT_REGISTER = BAR0 + 0x48
DESCRIPTOR_RING = 0x00100000
STATUS_RING = 0x00200000
BUFFERS = 0x1_2340_0000
MSI_ADDRESS = 0xFEE00000
MSI_DATA = 0x4020
REPLAY_TIMEOUT = 4000
SPLIT_BYTES = 256
READ_SIZES = (64, 128, 256, 512, 1024, 2048)
WRITE_SIZES = (16, 64, 128, 256, 512)
SPLIT_SIZES = (64, 128, 256)
QUIET_START = 3
QUIET_END = 15
DEVIATION_SPACING = 4
SILENT_POLLS = 8
TIMEOUT_BUDGET = 24

DEVIATIONS = ("wrong_posted_data", "wrong_completion_data", "missing_posted", "missing_completion", "missing_read",
              "extra", "reordered", "late", "partial_read", "early_read", "silent_register", "clock_stop",
              "link_reset", "split_reads")


def wire_ns(dw_count):
    return (4 * dw_count + 8) * 4


class Wire:
    def __init__(self):
        self.free_ns = 0

    def send(self, ready_ns, dw_count):
        start = max(ready_ns, self.free_ns)
        self.free_ns = start + wire_ns(dw_count)
        return self.free_ns


class Tlp:
    def __init__(self, label, direction, stamp_ns, text, role, size=0, dws=3):
        self.request = None
        self.label = label
        self.direction = direction
        self.stamp_ns = stamp_ns
        self.text = text
        self.role = role
        self.size = size
        self.dws = dws


def data_text(rng, count):
    return ",".join("0x%x" % rng.getrandbits(32) for _ in range(count))


class Producer:
    """Both directions of a driver and a DMA engine talking through descriptor rings."""

    def __init__(self, rng):
        self.rng = rng
        self.down = Wire()
        self.up = Wire()
        self.now = 1000
        self.tlps = []
        self.batches = []
        self.read_tag = 0
        self.host_tag = 0
        self.tail = 0
        self.buffer = 0

    def add(self, label, direction, ready_ns, text, role, dw_count, size=0):
        wire = self.down if direction == "down" else self.up
        stamp = wire.send(ready_ns, dw_count)
        item = Tlp(label, direction, stamp, text, role, size, dw_count)
        self.tlps.append(item)
        self.batches[-1].append(item)
        return stamp

    def next_read_tag(self):
        self.read_tag = (self.read_tag + 1) % 32
        return self.read_tag

    def next_host_tag(self):
        self.host_tag = (self.host_tag + 1) % 32
        return self.host_tag

    def completions(self, prefix, read_label, address, size, ready_ns, completer_delay):
        """Host completions of an endpoint read, split at the read completion boundary."""
        split = self.rng.choice(SPLIT_SIZES)
        position = address
        end = address + size
        stamp = ready_ns
        number = 0
        while position < end:
            stop = min(end, (position // split + 1) * split)
            count = (stop - position) // 4
            text = "CplD of=%s lo=0x%x bc=%d data=%s" % (read_label, position & 0x7F, end - position,
                                                       data_text(self.rng, count))
            stamp = self.add("%s%d" % (prefix, number), "down", stamp + completer_delay, text, "completion",
                             3 + count, stop - position)
            completer_delay = 0
            number += 1
            position = stop
        return stamp

    def batch(self, number, silent_poll):
        rng = self.rng
        self.batches.append([])
        name = "B%d" % number
        start = self.now

        # Doorbell, descriptor fetch
        self.tail = (self.tail + rng.randint(1, 4)) % 256
        stamp = self.add(name + "DB", "down", start, "MWr addr=0x%x len=1 data=0x%x" % (DOORBELL, self.tail),
                         "doorbell", 4)
        descriptors = rng.randint(1, 4)
        address = DESCRIPTOR_RING + 16 * (number % 64) * 4
        stamp = self.add(name + "DR", "up", stamp + rng.randint(300, 700),
                         "MRd addr=0x%x len=%d tag=%d req=0x0100" % (address, 4 * descriptors, self.next_read_tag()),
                         "descriptor read", 3, 16 * descriptors)
        stamp = self.completions(name + "DC", name + "DR", address, 16 * descriptors, stamp, rng.randint(300, 600))

        # Buffers: transmit reads and receive writes
        for index in range(descriptors):
            if rng.random() < 0.5:
                size = rng.choice(READ_SIZES)
                self.buffer = (self.buffer + 0x1000) % 0x100000
                address = BUFFERS + self.buffer
                label = "%sR%d" % (name, index)
                stamp = self.add(label, "up", stamp + rng.randint(200, 500),
                                 "MRd addr=0x%x len=%d tag=%d req=0x0100" % (address, size // 4, self.next_read_tag()),
                                 "buffer read", 4, size)
                stamp = self.completions("%sC%d_" % (name, index), label, address, size, stamp,
                                         rng.randint(300, 900))
            else:
                size = rng.choice(WRITE_SIZES)
                self.buffer = (self.buffer + 0x1000) % 0x100000
                address = BUFFERS + self.buffer
                chunk = rng.choice((128, 256, 512))
                position = 0
                part = 0
                while position < size:
                    count = min(chunk, size - position) // 4
                    stamp = self.add("%sW%d_%d" % (name, index, part), "up", stamp + rng.randint(40, 200),
                                     "MWr addr=0x%x len=%d data=%s" % (address + position, count,
                                                                       data_text(rng, count)),
                                     "buffer write", 4 + count, 4 * count)
                    position += 4 * count
                    part += 1

        # Write-back, interrupt, polls
        stamp = self.add(name + "S", "up", stamp + rng.randint(100, 300),
                         "MWr addr=0x%x len=4 data=%s" % (STATUS_RING + 16 * (number % 256), data_text(rng, 4)),
                         "status write", 7, 16)
        stamp = self.add(name + "M", "up", stamp + rng.randint(60, 200),
                         "MWr addr=0x%x len=1 data=0x%x" % (MSI_ADDRESS, MSI_DATA + number % 2), "msi", 4, 4)
        stamp += rng.randint(800, 2000)
        for poll in range(rng.randint(1, 3)):
            register = SILENT_REGISTER if silent_poll and poll == 0 else STATUS_REGISTER
            label = "%sP%d" % (name, poll)
            stamp = self.add(label, "down", stamp, "MRd addr=0x%x len=1 tag=%d req=0x0000" % (
                register, self.next_host_tag()), "silent poll" if register == SILENT_REGISTER else "poll", 3)
            request = self.tlps[-1]
            stamp = self.add("%sE%d" % (name, poll), "up", stamp + rng.randint(300, 600),
                             "CplD of=%s lo=0x%x bc=4 data=0x%x" % (label, register & 0x7F, rng.getrandbits(32)),
                             "poll completion", 4, 4)
            self.tlps[-1].request = request
            stamp += rng.randint(200, 600)
        if rng.random() < 0.3:
            stamp = self.add(name + "K", "down", stamp, "MWr addr=0x%x len=1 data=0x%x" % (
                INTERRUPT_MASK, rng.getrandbits(1)), "mask", 4)
        self.now = stamp + rng.randint(1000, 4000)


def posted_followers(batch, item):
    """Upstream posted TLPs after item in its batch that no host request captured in between holds back."""
    followers = []
    position = batch.index(item)
    for other in sorted(batch[position + 1:], key=lambda tlp: tlp.stamp_ns):
        if other.direction == "down" and other.role != "completion":
            break
        if other.direction == "up" and other.role in ("buffer write", "status write", "msi"):
            followers.append(other)
    return followers


def inject(rng, producer, enabled, reset):
    """Endpoint actions and the entries they must give."""
    actions = []
    expects = []
    counts = {}
    used = {kind: 0 for kind in DEVIATIONS}

    def expect(cls, label, argument=None):
        expects.append("expect %s %s%s" % (cls, label, "" if argument is None else " %d" % argument))
        counts[cls] = counts.get(cls, 0) + 1

    if not enabled:
        return actions, expects, counts, used
    actions.append("endpoint split_reads %d" % SPLIT_BYTES)
    used["split_reads"] = 1
    actions.append("endpoint silent 0x%x" % SILENT_REGISTER)
    batches = producer.batches
    last = len(batches) - QUIET_END
    number = QUIET_START
    kinds = [kind for kind in DEVIATIONS if kind not in ("split_reads", "link_reset", "silent_register")]
    silent = sum(1 for batch in batches[:last] for item in batch if item.role == "silent poll")
    while number < last:
        batch = batches[number]
        order = list(kinds)
        if used["missing_completion"] + silent >= TIMEOUT_BUDGET:
            # every timed-out host tag stays in quarantine, and past 31 of them replay would recycle tags
            order.remove("missing_completion")
        rng.shuffle(order)
        # the least used kind that fits this batch goes first
        order.sort(key=lambda kind: used[kind])
        for kind in order:
            if apply(kind, rng, batch, actions, expect):
                used[kind] += 1
                break
        number += DEVIATION_SPACING + rng.randint(0, 2)

    # Polls of the silent register are never answered
    for batch in batches[:last]:
        for item in batch:
            if item.role == "silent poll":
                expect("CPL_TIMEOUT", next(other.label for other in batch if other.request is item))
                used["silent_register"] += 1

    # A reset stops replay near the end. The emulator's reset is logged, while
    # a core reset clears replay and its log and so leaves no entry. Without one,
    # replay runs to the end of the span and every host request is issued.
    if reset == "none":
        return actions, expects, counts, used
    reset_batch = batches[len(batches) - QUIET_END // 2]
    action = "rst_pulse" if reset == "emulator" else "reset_core"
    actions.append("endpoint %s %d" % (action, reset_batch[0].stamp_ns - 100))
    if reset == "emulator":
        expect("LINK_RESET", "-")
    used["link_reset"] = 1
    return actions, expects, counts, used


def apply(kind, rng, batch, actions, expect):
    ups = [item for item in batch if item.direction == "up"]
    writes = [item for item in ups if item.role == "buffer write"]
    reads = [item for item in ups if item.role == "buffer read"]
    answers = [item for item in ups if item.role == "poll completion" and item.request.role == "poll"]
    prompt = [item for item in writes if len(posted_followers(batch, item)) >= 2]
    if kind == "wrong_posted_data" and writes:
        item = rng.choice(writes)
        actions.append("endpoint corrupt %s %d 0x%x" % (item.label, 4 + rng.randrange(item.size // 4),
                                                        rng.getrandbits(32)))
        expect("POSTED_MISMATCH", item.label)
        return True
    if kind == "wrong_completion_data" and answers:
        item = rng.choice(answers)
        actions.append("endpoint corrupt %s 3 0x%x" % (item.label, rng.getrandbits(32)))
        expect("CPL_MISMATCH", item.label)
        return True
    if kind == "missing_posted" and prompt:
        item = rng.choice(prompt)
        actions.append("endpoint drop %s" % item.label)
        expect("POSTED_MISSING", item.label)
        return True
    if kind == "missing_completion" and answers:
        item = rng.choice(answers)
        actions.append("endpoint drop %s" % item.label)
        expect("CPL_TIMEOUT", item.label)
        return True
    if kind == "missing_read" and reads:
        item = rng.choice(reads)
        actions.append("endpoint drop %s" % item.label)
        expect("READ_TIMEOUT", item.label)
        return True
    if kind == "extra" and writes:
        item = rng.choice(writes)
        actions.append("endpoint extra %s after %s" % (item.label, item.label))
        expect("POSTED_UNEXPECTED", "-")
        return True
    if kind == "reordered":
        pairs = [(first, second) for first, second in zip(writes, writes[1:])
                 if posted_followers(batch, first)[:1] == [second] and len(posted_followers(batch, second)) >= 2]
        if pairs:
            first, second = rng.choice(pairs)
            actions.append("endpoint swap %s %s" % (first.label, second.label))
            expect("POSTED_UNEXPECTED", "-")
            expect("POSTED_MISSING", second.label)
            return True
    if kind == "late" and writes:
        item = rng.choice(writes)
        actions.append("endpoint delay %s %d" % (item.label, rng.randint(REPLAY_TIMEOUT // 20, REPLAY_TIMEOUT // 3)))
        return True
    if kind == "partial_read":
        large = [item for item in reads if item.size >= 2 * SPLIT_BYTES]
        if large:
            item = rng.choice(large)
            kept = SPLIT_BYTES * rng.randint(1, item.size // SPLIT_BYTES - 1)
            actions.append("endpoint stop_read %s after %d" % (item.label, kept))
            expect("READ_PARTIAL", item.label, min(255, (item.size - kept) // 4))
            return True
    if kind == "early_read" and reads:
        item = rng.choice(reads)
        earlier = [other for other in ups if other.stamp_ns < item.stamp_ns and other.role in
                   ("descriptor read", "buffer write")]
        if earlier:
            actions.append("endpoint read_early %s after %s" % (item.label, earlier[0].label))
            return True
    if kind == "clock_stop":
        actions.append("endpoint clock_stop %d %d" % (batch[0].stamp_ns + 50, rng.randint(1000, 20000)))
        return True
    return False


def generate(path, seed, tlps=20000, deviations=True, reset="emulator", name=None, command=None):
    rng = random.Random(seed)
    producer = Producer(rng)
    number = 0
    silent_polls = 0
    while len(producer.tlps) < tlps:
        silent = deviations and QUIET_START <= number and silent_polls < SILENT_POLLS and rng.random() < 0.02
        silent_polls += silent
        producer.batch(number, silent)
        number += 1
    actions, expects, counts, used = inject(rng, producer, deviations, reset)
    lines = ["# Generated by: %s" % command] if command else []
    lines += ["case %s" % (name or "random_seed%d" % seed),
              "covers random",
              "# %d batches of doorbell, descriptor fetch, buffer reads and writes, write-back, MSI and polls"
              % number,
              "set replay_timeout %d" % REPLAY_TIMEOUT]
    for item in producer.tlps:
        lines.append("%-4s %d %s: %s" % (item.direction, item.stamp_ns, item.label, item.text))
    lines += actions
    if deviations:
        lines += expects
        for cls in sorted(counts):
            lines.append("expect_count %s %d" % (cls, counts[cls]))
    else:
        lines.append("expect none")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"tlps": len(producer.tlps), "batches": number, "deviations": {kind: count for kind, count in used.items()
                                                                         if count},
            "entries": sum(counts.values())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="scenario file to write")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--tlps", type=int, default=20000, help="captured TLPs at least")
    parser.add_argument("--faithful", action="store_true", help="no deviations, an empty log")
    parser.add_argument("--reset", choices=("emulator", "core", "none"), default="emulator",
                        help="the link reset near the end: emu_rst_n pulse, a core reset of the image, or none")
    parser.add_argument("--name", help="case name, for a scenario to commit, which then names its command line")
    arguments = parser.parse_args()
    command = None
    if arguments.name:
        command = " ".join(["python3", "tb/replay/gen_random.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    summary = generate(arguments.out, arguments.seed, arguments.tlps, not arguments.faithful, arguments.reset,
                       arguments.name, command)
    print("%s: %d TLPs in %d batches, %d log entries expected" % (arguments.out, summary["tlps"], summary["batches"],
                                                                  summary["entries"]))
    for kind, count in sorted(summary["deviations"].items()):
        print("  %-22s %d" % (kind, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
