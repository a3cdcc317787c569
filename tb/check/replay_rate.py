#!/usr/bin/env python3
"""Replay rate case: ring images of back-to-back host writes, and the link rate they reach."""
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPILER = os.path.join(ROOT, "tb", "replay", "scenario.py")

EMU_PERIOD_NS = 20
FIRST_STAMP_NS = 10000
ADDRESS_32 = 0x20000000
ADDRESS_64 = 0x0000001000000000


class RateError(ValueError):
    pass


def parse_segments(texts):
    """Segments as (header DWs, payload bytes, count) from HEADER:BYTES:COUNT."""
    segments = []
    for text in texts:
        try:
            header, size, count = (int(field) for field in text.split(":"))
        except ValueError:
            raise RateError("bad segment %r, expected HEADER:BYTES:COUNT" % text) from None
        if header not in (3, 4) or size % 4 or not 4 <= size <= 512 or count < 1:
            raise RateError("segment %r: 3 or 4 header DWs, 4 to 512 bytes in whole DWs" % text)
        segments.append((header, size, count))
    return segments


def wire_ns(dw_count):
    # Gen1 x1, 4 ns a byte, with 8 bytes of framing
    return (4 * dw_count + 8) * 4


def scenario_text(segments, seed):
    """The scenario: one down line a write, captured back to back on the PCIe wire."""
    rng = random.Random(seed)
    lines = ["case replay_rate",
             "# Back-to-back host writes in segments of one size each, with no upstream TLP.",
             "span %d" % FIRST_STAMP_NS]
    stamp = FIRST_STAMP_NS
    offsets = {3: 0, 4: 0}
    index = 0
    for header, size, count in segments:
        base = ADDRESS_32 if header == 3 else ADDRESS_64
        for _ in range(count):
            data = ",".join("0x%x" % rng.getrandbits(32) for _ in range(size // 4))
            address = base + offsets[header] % 0x1000000
            offsets[header] += size
            lines.append("down %d W%d: MWr addr=0x%x len=%d data=%s" % (stamp, index, address, size // 4, data))
            stamp += wire_ns(header + size // 4)
            index += 1
    lines += ["endpoint faithful", "expect none"]
    return "\n".join(lines) + "\n"


def clock_line(ppm, drift_ppm):
    def field(value):
        return ("-%x" % -value) if value < 0 else "%x" % value
    return "F %s %s" % (field(ppm), field(drift_ppm))


def generate(arguments):
    segments = parse_segments(arguments.segments)
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "replay_rate.txt")
    with open(path, "w") as handle:
        handle.write(scenario_text(segments, arguments.seed))
    result = subprocess.run([sys.executable, COMPILER, path, "--out", arguments.out], capture_output=True, text=True)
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

    with open(os.path.join(arguments.out, "rate.txt"), "w") as handle:
        handle.write("# segments of the replay rate case: first write, writes, header DWs, payload DWs\n")
        first = 0
        for header, size, count in segments:
            handle.write("segment %d %d %d %d\n" % (first, count, header, size // 4))
            first += count
        handle.write("ppm %d %d\n" % (arguments.ppm, arguments.drift_ppm))
    print("replay_rate: %d writes in %d segments, emulator clock %+d ppm" % (
        sum(count for _, _, count in segments), len(segments), arguments.ppm))
    return 0


# Figures

def derived(header, payload):
    """(beats a TLP, payload Mb/s at 50 MHz) from the link framing: two beats a DW, back to back."""
    beats = 2 * (header + payload)
    return beats, 32.0 * payload / (beats * EMU_PERIOD_NS) * 1000.0


def read_rate_file(path):
    segments, ppm = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "segment" and len(fields) == 5:
                segments.append(tuple(int(field) for field in fields[1:]))
            elif fields[0] == "ppm" and len(fields) == 3:
                ppm = int(fields[1])
            else:
                raise RateError("%s:%d: unparsed line" % (path, number))
    if not segments or ppm is None:
        raise RateError("%s: no segments or no ppm line" % path)
    return segments, ppm


def read_link_log(path):
    """Downstream TLPs of the link log as (time ps, emu cycle, DWs)."""
    down = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("D", "U") or len(fields) < 4:
                raise RateError("%s:%d: unparsed line" % (path, number))
            if fields[0] == "D":
                down.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return down


MONITOR_FIELDS = ("cycle", "beats", "start", "empty", "dry", "credit", "core", "posted_dws", "room_low",
                  "engine_takes", "engine_waits", "stream_empty", "sram_waits")


def read_monitor(path):
    """Counters of the rate monitor, one line a downstream TLP, at its last beat on the pins."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "T" or len(fields) != len(MONITOR_FIELDS) + 1:
                raise RateError("%s:%d: unparsed line" % (path, number))
            rows.append(dict(zip(MONITOR_FIELDS, (int(field) for field in fields[1:]))))
    return rows


def tap_span(path):
    """First and last record start of a tap's sent log, in ps."""
    times = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("S", "K", "B"):
                times.append(int(fields[1]))
    return (min(times), max(times)) if times else None


def steady(first, count):
    """Window of a segment without its first and last tenth, at least eight writes each."""
    skip = max(8, count // 10)
    if count <= 2 * skip + 1:
        raise RateError("segment of %d writes is too short for a steady window" % count)
    return first + skip, first + count - 1 - skip


def waits(monitor, low, high):
    difference = {name: monitor[high][name] - monitor[low][name] for name in MONITOR_FIELDS}
    idle = difference["cycle"] - difference["beats"]
    return difference, idle


def check(run_dir, report):
    """Every segment at the derived rate over its steady window, measured on the pins."""
    try:
        segments, ppm = read_rate_file(os.path.join(run_dir, "rate.txt"))
        down = read_link_log(os.path.join(run_dir, "link.log"))
        monitor = read_monitor(os.path.join(run_dir, "rate.log"))
    except (OSError, RateError, ValueError) as error:
        report.check("replay rate inputs", False, "%s: %s" % (type(error).__name__, error))
        return
    total = sum(count for _, count, _, _ in segments)
    report.check("replay rate writes on the link", len(down) == total and len(monitor) == total,
                 "%d in the link log, %d in the rate log, %d generated" % (len(down), len(monitor), total))
    if len(down) != total or len(monitor) != total:
        return

    # Under capture load
    spans = [tap_span(os.path.join(run_dir, "sent_%s.log" % link)) for link in "ab"]
    if None in spans:
        report.check("replay under capture", False, "a tap sent nothing")
    else:
        start = max(span[0] for span in spans)
        stop = min(span[1] for span in spans)
        windows = [steady(first, count) for first, count, _, _ in segments]
        inside = all(start <= down[low][0] and down[high][0] <= stop for low, high in windows)
        report.check("replay under capture", inside,
                     "steady windows %.3f to %.3f ms, both taps sending %.3f to %.3f ms"
                     % (down[windows[0][0]][0] / 1e9, down[windows[-1][1]][0] / 1e9, start / 1e9, stop / 1e9))

    report.add_figure("replay writes", "%d, %.3f to %.3f ms, emulator clock %+d ppm"
                      % (total, down[0][0] / 1e9, down[-1][0] / 1e9, ppm))
    for first, count, header, payload in segments:
        name = "%d B, %d DW header" % (4 * payload, header)
        sizes = set(dws for _, _, dws in down[first:first + count])
        if sizes != {header + payload}:
            report.check("replay rate %s" % name, False, "TLP sizes on the link %s, expected %d DWs"
                         % (sorted(sizes), header + payload))
            continue
        low, high = steady(first, count)
        writes = high - low
        cycles = down[high][1] - down[low][1]
        seconds = (down[high][0] - down[low][0]) * 1e-12
        beats, target = derived(header, payload)
        measured = 32.0 * payload * writes / (cycles * EMU_PERIOD_NS) * 1000.0
        actual = 32.0 * payload * writes / seconds / 1e6
        report.check("replay rate %s" % name, cycles <= beats * writes,
                     "%.1f Mb/s of payload at 50 MHz (%.1f at the offset clock), derived %.1f; "
                     "%.2f cycles a write against %d, over writes %d to %d"
                     % (measured, actual, target, cycles / writes, beats, low, high))
        difference, idle = waits(monitor, low, high)
        report.add_figure("link idle cycles, %s" % name,
                          "%d of %d: %d transmitter between TLPs, %d posted queue empty, %d queue dry inside "
                          "a TLP, %d no posted credit"
                          % (idle, difference["cycle"], difference["start"], difference["empty"],
                             difference["dry"], difference["credit"]))
        core = difference["core"] or 1
        report.add_figure("core side, %s" % name,
                          "%d core cycles: posted DWs written %.3f a cycle, posted queue without room %.1f %%, "
                          "stream A beats taken %.3f a cycle, engine not ready %.1f %%, stream A empty %.1f %%, "
                          "ring A read request waiting %.1f %%"
                          % (difference["core"], difference["posted_dws"] / core,
                             100.0 * difference["room_low"] / core, difference["engine_takes"] / core,
                             100.0 * difference["engine_waits"] / core, 100.0 * difference["stream_empty"] / core,
                             100.0 * difference["sram_waits"] / core))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="scenario, ring images and endpoint script into a folder")
    command.add_argument("--out", required=True)
    command.add_argument("--segments", nargs="+", required=True, help="HEADER_DWS:PAYLOAD_BYTES:COUNT each")
    command.add_argument("--ppm", type=int, default=0, help="emulator clock offset from 50 MHz")
    command.add_argument("--drift-ppm", type=int, default=0, help="amplitude of its triangle drift")
    command.add_argument("--seed", type=int, default=1)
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
        print("replay_rate: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
