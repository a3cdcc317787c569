#!/usr/bin/env python3
"""Mixed replay rate case: DMA reads, writes, MSIs, doorbells and polls from ring images, and the rates per direction."""
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPILER = os.path.join(ROOT, "tb", "replay", "scenario.py")

EMU_PERIOD_NS = 20
LINK_MBPS = 800.0
FIRST_STAMP_NS = 10000
READ_BUFFERS = 0x40000000
WRITE_BUFFERS = 0x0000001200000000
DOORBELL = 0xF7D00010
STATUS_REGISTER = 0xF7D00040
MSI_ADDRESS = 0xFEE00000
READ_SIZES = (64, 128, 256, 512, 1024, 2048, 4096)
WRITE_SIZES = (64, 128, 256, 512, 1024, 2048, 4096)
COMPLETION_SPLITS = (64, 128)
OUTSTANDING_READS = 8
MPS = 512


class RateError(ValueError):
    pass


def wire_ns(dw_count):
    # Gen1 x1, 4 ns a byte, with 8 bytes of framing
    return (4 * dw_count + 8) * 4


class Wire:
    def __init__(self, start_ns):
        self.free_ns = start_ns

    def send(self, ready_ns, dw_count):
        self.free_ns = max(ready_ns, self.free_ns) + wire_ns(dw_count)
        return self.free_ns


def data_text(rng, count):
    return ",".join("0x%x" % rng.getrandbits(32) for _ in range(count))


def scenario_text(units, seed, splits=COMPLETION_SPLITS):
    """Both directions on the PCIe wire: the endpoint's DMA engine and the host's driver."""
    rng = random.Random(seed)
    down = Wire(FIRST_STAMP_NS)
    up = Wire(FIRST_STAMP_NS)
    lines = []
    read_ends = []
    read_page = 0
    write_page = 0
    host_tag = 0

    def add(direction, stamp, label, text):
        lines.append((stamp, direction, "%s %d %s: %s" % (direction, stamp, label, text)))

    for unit in range(units):
        # DMA read, at most eight outstanding on the wire
        read_ends = [end for end in read_ends if end > up.free_ns]
        if len(read_ends) >= OUTSTANDING_READS:
            up.free_ns = sorted(read_ends)[len(read_ends) - OUTSTANDING_READS]
        size = rng.choice(READ_SIZES)
        address = READ_BUFFERS + (read_page % 4096) * 0x1000
        read_page += 1
        label = "R%d" % unit
        stamp = up.send(up.free_ns, 3)
        add("up", stamp, label, "MRd addr=0x%x len=%d tag=%d req=0x0100" % (address, size // 4, unit % 64))

        # Host completions, split at the read completion boundary
        split = rng.choice(splits)
        position = address
        ready = stamp + rng.randint(500, 900)
        piece = 0
        while position < address + size:
            stop = min(address + size, (position // split + 1) * split)
            count = (stop - position) // 4
            completion = down.send(ready, 3 + count)
            add("down", completion, "%sC%d" % (label, piece), "CplD of=%s lo=0x%x bc=%d data=%s" % (
                label, position & 0x7F, address + size - position, data_text(rng, count)))
            position = stop
            piece += 1
        read_ends.append(down.free_ns)

        # DMA write in TLPs of the maximum payload, with an MSI after every fourth
        size = rng.choice(WRITE_SIZES)
        address = WRITE_BUFFERS + (write_page % 4096) * 0x1000
        write_page += 1
        for part in range(0, size, MPS):
            count = min(MPS, size - part) // 4
            stamp = up.send(up.free_ns + rng.randint(0, 40), 4 + count)
            add("up", stamp, "W%d_%d" % (unit, part // MPS), "MWr addr=0x%x len=%d data=%s" % (
                address + part, count, data_text(rng, count)))
        if unit % 4 == 3:
            stamp = up.send(up.free_ns, 4)
            add("up", stamp, "M%d" % unit, "MWr addr=0x%x len=1 data=0x%x" % (MSI_ADDRESS, 0x4020 + unit % 2))

        # Driver: a doorbell every other unit, a status poll every third
        if unit % 2 == 1:
            stamp = down.send(up.free_ns, 4)
            add("down", stamp, "DB%d" % unit, "MWr addr=0x%x len=1 data=0x%x" % (DOORBELL, unit % 256))
        if unit % 3 == 2:
            host_tag = (host_tag + 1) % 32
            stamp = down.send(up.free_ns, 3)
            add("down", stamp, "P%d" % unit, "MRd addr=0x%x len=1 tag=%d req=0x0000" % (
                STATUS_REGISTER, host_tag))
            answer = up.send(stamp + rng.randint(300, 600), 4)
            add("up", answer, "E%d" % unit, "CplD of=P%d lo=0x%x bc=4 data=0x%x" % (
                unit, STATUS_REGISTER & 0x7F, rng.getrandbits(32)))

    lines.sort(key=lambda line: (line[0], line[1] == "up"))
    text = ["case replay_mixed_rate",
            "# %d units of a DMA read, a DMA write, MSIs, doorbells and status polls, on a Gen1 x1 wire" % units,
            "set replay_mps %d" % MPS]
    text += [line for _, _, line in lines]
    text += ["endpoint faithful", "expect none"]
    return "\n".join(text) + "\n"


def clock_line(ppm, drift_ppm):
    def field(value):
        return ("-%x" % -value) if value < 0 else "%x" % value
    return "F %s %s" % (field(ppm), field(drift_ppm))


def generate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "replay_mixed_rate.txt")
    with open(path, "w") as handle:
        handle.write(scenario_text(arguments.units, arguments.seed, arguments.splits))
    result = subprocess.run([sys.executable, COMPILER, path, "--images", "--out", arguments.out],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout + result.stderr)
    if result.returncode != 0:
        return result.returncode

    # The compiler leaves the emulator clock at 50 MHz, so the offset goes in here.
    script = os.path.join(arguments.out, "endpoint.script")
    with open(script) as handle:
        lines = handle.read().splitlines()
    clocks = [number for number, line in enumerate(lines) if line.split()[:1] == ["F"]]
    if len(clocks) != 1:
        raise RateError("%s: expected one F line, found %d" % (script, len(clocks)))
    lines[clocks[0]] = clock_line(arguments.ppm, arguments.drift_ppm)
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("replay_mixed_rate: %d units, emulator clock %+d ppm" % (arguments.units, arguments.ppm))
    return 0


# Link log

def payload_dws(dw0):
    if not dw0 >> 30 & 1:
        return 0
    length = dw0 & 0x3FF
    return length or 1024


def kind(dw0):
    """posted, read, completion or other, from Fmt and Type."""
    fmt_type = dw0 >> 24 & 0xFF
    if fmt_type in (0x40, 0x60) or fmt_type >> 3 in (0x06, 0x0E):
        return "posted"
    if fmt_type in (0x00, 0x20):
        return "read"
    if fmt_type in (0x0A, 0x4A):
        return "completion"
    return "other"


def read_link_log(path):
    """TLPs of the link log as (direction, time ps, emu cycle, DW count, kind, payload DWs, DWs)."""
    tlps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("D", "U") or len(fields) < 5:
                raise RateError("%s:%d: unparsed line" % (path, number))
            dws = [int(field, 16) for field in fields[4:]]
            tlps.append((fields[0], int(fields[1]), int(fields[2], 16), int(fields[3], 16), kind(dws[0]),
                         payload_dws(dws[0]), dws))
    return tlps


# Monitor log

MONITOR_FIELDS = ("cycle", "down_beats", "up_beats", "down_start", "down_dry", "down_credit", "down_gate",
                  "down_empty", "up_credit", "up_requests", "up_read", "up_delay", "up_other", "up_done",
                  "core", "completion_dws", "completion_room_low", "posted_wait", "nonposted_wait",
                  "completion_wait", "take_a", "take_b", "wait_a", "wait_b", "empty_a", "empty_b")


LOADER_WAITS = ((1, "completion on the read side port"), (2, "completion beat held"), (3, "completion report FIFO"),
                (4, "host request queue"), (5, "scoreboard allocation"), (6, "scoreboard full"),
                (7, "compare buffer"), (8, "read list"), (9, "no record"), (10, "settling"), (11, "other"),
                (13, "completion body on the read side"))


def read_monitor(path):
    """Counter rows at the last beat of every TLP either way, and the state histograms."""
    rows = []
    histograms = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "T" and len(fields) == len(MONITOR_FIELDS) + 1:
                rows.append(dict(zip(MONITOR_FIELDS, (int(field) for field in fields[1:]))))
            elif fields[0] == "H" and len(fields) > 3:
                histograms.append((int(fields[1]), fields[2], [int(field) for field in fields[3:]]))
            else:
                raise RateError("%s:%d: unparsed line" % (path, number))
    return rows, histograms


def read_trace(path):
    """Captured TLPs of trace.txt in captured order as (direction, stamp ticks, DWs)."""
    tlps = []
    stamp_error = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] in ("case", "mps", "span", "gap"):
                continue
            if fields[0] == "stamp_error" and len(fields) == 2:
                stamp_error = int(fields[1])
            elif fields[0] == "T" and len(fields) > 9 and len(fields) == 9 + int(fields[8]):
                tlps.append((fields[2], int(fields[5], 16), [int(field, 16) for field in fields[9:]]))
            else:
                raise RateError("%s:%d: unparsed line" % (path, number))
    if stamp_error is None:
        raise RateError("%s: no stamp_error line" % path)
    return tlps, stamp_error


def upstream_key(dws):
    """What identifies an endpoint TLP on the link: a read without its tag, a completion without its
    requester ID and tag, a posted TLP whole."""
    category = kind(dws[0])
    if category == "read":
        return ("read", dws[0], dws[1] & 0xFFFF00FF) + tuple(dws[2:])
    if category == "completion":
        return ("completion", dws[0], dws[1]) + tuple(dws[3:])
    return ("posted",) + tuple(dws)


def latencies(trace, stamp_error, link):
    """emu cycles from the last endpoint TLP that rule 2 makes each host request wait for to the request
    on the link, and from each endpoint read to its first completion."""
    crossed = {}
    for direction, _, cycle, _, _, _, dws in link:
        if direction == "U":
            crossed.setdefault(upstream_key(dws), []).append(cycle)
    requests = [(cycle, dws) for direction, _, cycle, _, category, _, dws in link
                if direction == "D" and category != "completion"]
    waits = []
    latest = None
    index = 0
    pending = []
    for direction, stamp, dws in trace:
        if direction == "U":
            times = crossed.get(upstream_key(dws))
            if times:
                pending.append((stamp, times.pop(0)))
            continue
        if kind(dws[0]) == "completion":
            continue
        for stamp_up, cycle in [item for item in pending if item[0] + stamp_error < stamp]:
            latest = cycle if latest is None else max(latest, cycle)
            pending.remove((stamp_up, cycle))
        if index < len(requests) and latest is not None:
            waits.append(requests[index][0] - latest)
        index += 1
    reads = []
    for position, (direction, _, cycle, _, category, _, dws) in enumerate(link):
        if direction == "U" and category == "read":
            tag = dws[1] >> 8 & 0xFF
            for later in link[position + 1:]:
                if later[0] == "D" and later[4] == "completion" and later[6][2] >> 8 & 0xFF == tag:
                    reads.append(later[2] - cycle)
                    break
    return waits, reads


def spread(values):
    if not values:
        return "none"
    ordered = sorted(values)
    return "median %d, mean %.0f, 90th percentile %d, over %d" % (
        ordered[len(ordered) // 2], sum(ordered) / len(ordered), ordered[len(ordered) * 9 // 10], len(ordered))


def tap_span(path):
    times = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("S", "K", "B"):
                times.append(int(fields[1]))
    return (min(times), max(times)) if times else None


def nearest(rows, cycle):
    """The last monitor row at or before an emulator cycle."""
    best = rows[0]
    for row in rows:
        if row["cycle"] > cycle:
            break
        best = row
    return best


def histogram_difference(histograms, name, low, high):
    """State counts of one histogram between the snapshots nearest two emulator cycles."""
    snapshots = [(cycle, counts) for cycle, label, counts in histograms if label == name]
    if len(snapshots) < 2:
        return None
    first = max((item for item in snapshots if item[0] <= low), default=snapshots[0], key=lambda item: item[0])
    last = max((item for item in snapshots if item[0] <= high), default=snapshots[-1], key=lambda item: item[0])
    return [b - a for a, b in zip(first[1], last[1])]


def top_states(counts, names, total, limit=6):
    ranked = sorted(((count, index) for index, count in enumerate(counts) if count), reverse=True)[:limit]
    return ", ".join("%s %.1f %%" % (names.get(index, str(index)), 100.0 * count / total) for count, index in ranked)


def rtl_state_names(path, prefix_pattern):
    """State codes of an RTL file's localparams, as {value: name}."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, value in re.findall(prefix_pattern, text):
        names[int(value)] = name
    return names


def mbps(bits, cycles):
    return bits / (cycles * EMU_PERIOD_NS) * 1000.0 if cycles else 0.0


def check(run_dir, report):
    """Rates of both directions over the middle of the replay, at the pins, and where each one waits."""
    try:
        tlps = read_link_log(os.path.join(run_dir, "link.log"))
        rows, histograms = read_monitor(os.path.join(run_dir, "mixed.log"))
    except (OSError, RateError, ValueError) as error:
        report.check("mixed rate inputs", False, "%s: %s" % (type(error).__name__, error))
        return
    if len(tlps) < 100 or not rows:
        report.check("mixed rate inputs", False, "%d TLPs on the link, %d monitor rows" % (len(tlps), len(rows)))
        return

    # Steady window: the middle of the replay, without its first and last tenth
    first, last = tlps[0][2], tlps[-1][2]
    low = first + (last - first) // 10
    high = last - (last - first) // 10
    cycles = high - low
    inside = [tlp for tlp in tlps if low < tlp[2] <= high]
    report.add_figure("mixed replay", "%d TLPs on the link, %.3f to %.3f ms, window of %d emu cycles (%.3f to %.3f ms)"
                      % (len(tlps), tlps[0][1] / 1e9, tlps[-1][1] / 1e9, cycles,
                         next(tlp[1] for tlp in tlps if tlp[2] > low) / 1e9,
                         [tlp[1] for tlp in tlps if tlp[2] <= high][-1] / 1e9))

    # Under capture load
    spans = [tap_span(os.path.join(run_dir, "sent_%s.log" % link)) for link in "ab"]
    window_ps = (next(tlp[1] for tlp in tlps if tlp[2] > low), [tlp[1] for tlp in tlps if tlp[2] <= high][-1])
    if None in spans:
        report.check("mixed replay under capture", False, "a tap sent nothing")
    else:
        start = max(span[0] for span in spans)
        stop = min(span[1] for span in spans)
        report.check("mixed replay under capture", start <= window_ps[0] and window_ps[1] <= stop,
                     "window %.3f to %.3f ms, both taps sending %.3f to %.3f ms"
                     % (window_ps[0] / 1e9, window_ps[1] / 1e9, start / 1e9, stop / 1e9))

    # Rates by direction
    figures = {}
    for direction, name in (("D", "to the emulator"), ("U", "from the emulator")):
        mine = [tlp for tlp in inside if tlp[0] == direction]
        tlp_bits = 32 * sum(tlp[3] for tlp in mine)
        completion_payload = 32 * sum(tlp[5] for tlp in mine if tlp[4] == "completion")
        completion_bits = 32 * sum(tlp[3] for tlp in mine if tlp[4] == "completion")
        posted_payload = 32 * sum(tlp[5] for tlp in mine if tlp[4] == "posted")
        figures[direction] = (mbps(tlp_bits, cycles), mbps(completion_payload, cycles),
                              mbps(completion_bits, cycles), mbps(posted_payload, cycles))
    down, up = figures["D"], figures["U"]
    report.add_figure("read side to the emulator", "%.1f Mb/s of completion payload, %.1f Mb/s of completion TLP "
                      "data, %.1f Mb/s of all TLP data, against %.0f" % (down[1], down[2], down[0], LINK_MBPS))
    report.add_figure("endpoint data compared", "%.1f Mb/s of posted payload, %.1f Mb/s of all TLP data, "
                      "against %.0f" % (up[3], up[0], LINK_MBPS))
    report.check("mixed rate to the emulator", down[0] >= 0.99 * LINK_MBPS,
                 "%.1f Mb/s of TLP data at 50 MHz, %.1f %% of %.0f" % (down[0], 100.0 * down[0] / LINK_MBPS, LINK_MBPS))
    report.check("mixed rate from the emulator", up[0] >= 0.99 * LINK_MBPS,
                 "%.1f Mb/s of TLP data at 50 MHz, %.1f %% of %.0f" % (up[0], 100.0 * up[0] / LINK_MBPS, LINK_MBPS))

    # Round trips through the image
    try:
        trace, stamp_error = read_trace(os.path.join(run_dir, "trace.txt"))
        waits, reads = latencies(trace, stamp_error, tlps)
        report.add_figure("host request after its last endpoint TLP", "emu cycles, " + spread(waits))
        report.add_figure("endpoint read to its first completion", "emu cycles, " + spread(reads))
    except (OSError, RateError, ValueError, IndexError) as error:
        report.check("round trip figures", False, "%s: %s" % (type(error).__name__, error))

    # Where each direction waits
    a, b = nearest(rows, low), nearest(rows, high)
    difference = {name: b[name] - a[name] for name in MONITOR_FIELDS}
    total = difference["cycle"] or 1
    report.add_figure("link to the emulator, idle cycles", "%d of %d (%.1f %%): %d choosing, %d dry inside a TLP, "
                      "%d no credit, %d completion held for posted count, %d nothing queued"
                      % (total - difference["down_beats"], total, 100.0 * (total - difference["down_beats"]) / total,
                         difference["down_start"], difference["down_dry"], difference["down_credit"],
                         difference["down_gate"], difference["down_empty"]))
    report.add_figure("link from the emulator, idle cycles", "%d of %d (%.1f %%): %d endpoint without credit, "
                      "%d waiting for host requests, %d waiting for its read data, %d delay, %d other, %d done"
                      % (total - difference["up_beats"], total, 100.0 * (total - difference["up_beats"]) / total,
                         difference["up_credit"], difference["up_requests"], difference["up_read"],
                         difference["up_delay"], difference["up_other"], difference["up_done"]))
    core = difference["core"] or 1
    report.add_figure("core side", "%d core cycles: completion DWs written %.3f a cycle, completion queue without room "
                      "%.1f %%, posted receive waiting %.1f %%, non-posted receive waiting %.1f %%, completion "
                      "receive waiting %.1f %%, stream A taken %.3f and B %.3f a cycle, engine not ready for A "
                      "%.1f %% and B %.1f %%, stream A empty %.1f %% and B %.1f %%"
                      % (core, difference["completion_dws"] / core, 100.0 * difference["completion_room_low"] / core,
                         100.0 * difference["posted_wait"] / core, 100.0 * difference["nonposted_wait"] / core,
                         100.0 * difference["completion_wait"] / core, difference["take_a"] / core,
                         difference["take_b"] / core, 100.0 * difference["wait_a"] / core,
                         100.0 * difference["wait_b"] / core, 100.0 * difference["empty_a"] / core,
                         100.0 * difference["empty_b"] / core))
    sources = {"reads": (os.path.join(ROOT, "rtl", "replay", "replay_reads.v"), r"\b([A-Z][A-Z_]+)\s*=\s*7'd(\d+)"),
               "loader": (os.path.join(ROOT, "rtl", "replay", "replay_engine.v"), r"\b(L_[A-Z_]+)\s*=\s*5'd(\d+)"),
               "tables": (os.path.join(ROOT, "rtl", "replay", "replay_engine.v"), r"\b(T_[A-Z_]+)\s*=\s*6'd(\d+)")}
    counts = histogram_difference(histograms, "waits", low, high)
    if counts is None:
        report.check("loader waits", False, "fewer than two snapshots")
    else:
        report.add_figure("loader waits", "of %d core cycles: %s" % (
            core, ", ".join("%s %.1f %%" % (name, 100.0 * counts[index] / core)
                            for index, name in LOADER_WAITS if counts[index])))
        report.add_figure("engine queues", "issue queue empty %.1f %%, captured completion FIFO full %.1f %%, "
                          "%.1f of its 64 entries in use on average" % (
                              100.0 * counts[12] / core, 100.0 * counts[14] / core, counts[15] / core))
    for label, (path, pattern) in sources.items():
        counts = histogram_difference(histograms, label, low, high)
        if counts is None:
            report.check("state histogram %s" % label, False, "fewer than two snapshots")
            continue
        names = rtl_state_names(path, pattern)
        report.add_figure("%s sequencer states" % label, top_states(counts, names, sum(counts) or 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="scenario, ring images and endpoint script into a folder")
    command.add_argument("--out", required=True)
    command.add_argument("--units", type=int, default=500, help="DMA read and write pairs")
    command.add_argument("--ppm", type=int, default=0, help="emulator clock offset from 50 MHz")
    command.add_argument("--drift-ppm", type=int, default=0, help="amplitude of its triangle drift")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--splits", type=int, nargs="+", default=list(COMPLETION_SPLITS),
                         help="bytes at which host completions are split, one chosen per read")
    command = commands.add_parser("check", help="rate figures of a finished run")
    command.add_argument("run", help="run folder")
    arguments = parser.parse_args()
    try:
        if arguments.command == "generate":
            return generate(arguments)
        sys.path.insert(0, os.path.join(ROOT, "tb"))
        from check import check_top
        report = check_top.Report(os.path.basename(os.path.abspath(arguments.run)))
        check(arguments.run, report)
        print(report.text())
        return 0 if report.passed else 1
    except (RateError, OSError) as error:
        print("replay_mixed_rate: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
