"""Directed traffic of the top-level cases, in the traffic file format of the model's generator.

Each scenario gives both directions as lists of (wire_end_ns, dws, skip), where
skip is the number of sequence numbers left out just before the TLP. Times are
on the PCIe wire of a Gen1 x1 link, 4 ns a byte with 8 bytes of framing.
"""
import random

HOST = 0x0000
ENDPOINT = 0x0100
BAR0 = 0xF7D00000
HOST_MEMORY = 0x23400000


def wire_ns(dw_count):
    return (4 * dw_count + 8) * 4


def memory_write(requester, address, payload, tag=0):
    length = len(payload) & 0x3FF
    return [0x40000000 | length, requester << 16 | tag << 8 | 0xFF if len(payload) > 1 else
            requester << 16 | tag << 8 | 0x0F, address & 0xFFFFFFFC] + list(payload)


def memory_read(requester, tag, address, dw_count):
    return [0x00000000 | (dw_count & 0x3FF), requester << 16 | tag << 8 | 0xFF, address & 0xFFFFFFFC]


def completion(completer, requester, tag, byte_count, lower_address, payload):
    return [0x4A000000 | (len(payload) & 0x3FF), completer << 16 | (byte_count & 0xFFF),
            requester << 16 | tag << 8 | (lower_address & 0x7F)] + list(payload)


class Wire:
    """One direction: TLPs serialize back to back after their ready time."""

    def __init__(self):
        self.free_ns = 0
        self.tlps = []

    def send(self, ready_ns, dws, skip=0):
        start = max(ready_ns, self.free_ns)
        end = start + wire_ns(len(dws))
        self.free_ns = end
        self.tlps.append((end, dws, skip))
        return end


def payload(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def max_payload_burst(rng, count):
    """Maximum-payload writes, each followed at once by a burst of minimum TLPs, in both
    directions, so the tap queues the burst behind the large record."""
    wires = {"a": Wire(), "b": Wire()}
    now = 0
    for index in range(count):
        for link, requester, base in (("a", HOST, BAR0), ("b", ENDPOINT, HOST_MEMORY)):
            wire = wires[link]
            wire.send(now, memory_write(requester, base + 0x10000 * index, payload(rng, 1024)))
            for small in range(24):
                wire.send(now, memory_write(requester, base + 0x100 + 4 * small, payload(rng, 1)))
        now = max(wire.free_ns for wire in wires.values()) + 2000
    return wires


def doorbells(rng, count):
    """A doorbell write that ends on the wire shortly after a large write, and the endpoint's
    DMA read that it causes on the idle upstream link (the design review's stamp inversion)."""
    wires = {"a": Wire(), "b": Wire()}
    now = 0
    sizes = [64, 256, 1024]
    for index in range(count):
        size = sizes[index % len(sizes)]
        wires["a"].send(now, memory_write(HOST, HOST_MEMORY + 0x4000 * index, payload(rng, size)))
        doorbell_end = wires["a"].send(now, memory_write(HOST, BAR0 + 0x40, payload(rng, 4)))
        read_end = wires["b"].send(doorbell_end + 500, memory_read(ENDPOINT, index & 0x1F,
                                                                    HOST_MEMORY + 0x4000 * index, 16))
        host_read_end = wires["a"].send(read_end + 300, completion(HOST, ENDPOINT, index & 0x1F, 64, 0,
                                                                    payload(rng, 16)))
        now = max(host_read_end, wires["b"].free_ns) + rng.randint(3000, 8000)
    return wires


def long_writes(rng, count):
    """Sequential DMA writes of mixed sizes from a few requesters, enough to fill many blocks."""
    wires = {"a": Wire(), "b": Wire()}
    addresses = {}
    now = 0
    for index in range(count):
        link = "a" if rng.random() < 0.5 else "b"
        requester = (ENDPOINT if link == "b" else HOST) | rng.randrange(3)
        size = rng.choice([1, 2, 8, 16, 32, 64, 128])
        address = addresses.get((link, requester), HOST_MEMORY + 0x100000 * requester)
        addresses[(link, requester)] = address + 4 * size
        wires[link].send(now, memory_write(requester, address, payload(rng, size)))
        now += rng.choice([0, 0, 50, 200, 1000])
    return wires


def large_writes(rng, count, skip_every=0):
    """Back-to-back sequential writes of 56 to 71 DWs from 01:00.0 on link A."""
    wires = {"a": Wire(), "b": Wire()}
    address = HOST_MEMORY
    for index in range(count):
        size = rng.randint(56, 71)
        skip = 1 if skip_every and index % skip_every == skip_every - 1 else 0
        wires["a"].send(0, memory_write(ENDPOINT, address, payload(rng, size)), skip=skip)
        address += 4 * size
    return wires


def fill_writes(rng, count):
    """Back-to-back writes of 64 to 191 DWs from the host on link A, about 510 bytes each."""
    wires = {"a": Wire(), "b": Wire()}
    address = HOST_MEMORY
    for index in range(count):
        size = rng.randint(64, 191)
        wires["a"].send(0, memory_write(HOST, address, payload(rng, size)))
        address += 4 * size
    return wires


def gap_writes(rng, count):
    """The large writes with every second one a sequence number too far ahead, so the decoder
    follows it with a sequence-gap event."""
    return large_writes(rng, count, skip_every=2)


def config_reads(rng, count):
    """Configuration reads of 01:00.0 from the host on link A, a few microseconds apart."""
    wires = {"a": Wire(), "b": Wire()}
    now = 0
    for index in range(count):
        read = [0x04000001, HOST << 16 | (index & 0x1F) << 8 | 0x0F, ENDPOINT << 16 | (4 * index & 0xFFC)]
        wires["a"].send(now, read)
        now = wires["a"].free_ns + rng.randint(2000, 5000)
    return wires


SCENARIOS = {"max_payload_burst": max_payload_burst, "doorbells": doorbells, "long_writes": long_writes,
             "large_writes": large_writes, "gap_writes": gap_writes, "fill_writes": fill_writes,
             "config_reads": config_reads}


def generate(name, seed, count):
    if name not in SCENARIOS:
        raise ValueError("unknown scenario %r (known: %s)" % (name, ", ".join(sorted(SCENARIOS))))
    rng = random.Random(seed)
    wires = SCENARIOS[name](rng, count)
    return {link: [((end_ns + 9) // 10, dws, skip) for end_ns, dws, skip in wire.tlps]
            for link, wire in wires.items()}
