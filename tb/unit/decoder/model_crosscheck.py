"""Cross-check of capture_decoder against the bit-exact model on generated traffic.

The model generates traffic, forwards it through its tap and decodes the
records into the expected record stream. The same records, as the receiver
hands them on, are replayed through the RTL in Icarus, and the two record
streams must be equal. Usage: model_crosscheck.py BUILD_FOLDER
"""
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tracemodel import flow, link, stream, tap, traffic  # noqa: E402
from tracemodel.stream import EventRecord  # noqa: E402

SOURCES = ["tb/unit/decoder/capture_decoder_model_tb.v", "rtl/capture_decoder.v",
           "rtl/capture_filter.v", "rtl/record_fifo.v"]
# The runs with long stalls overflow the record FIFO. The RTL logs each record
# it drops for lack of room, the model drops the same ones, and everything else
# (where each overflow event goes, its count and its stamp) must agree.
RUNS = [("min_b2b", 1, 600, False), ("mixed", 2, 600, False), ("max_payload", 3, 40, False),
        ("dma", 4, 400, False), ("min_b2b", 5, 1500, True), ("mixed", 6, 1500, True),
        ("max_payload", 7, 60, True), ("dma", 8, 1000, True)]


def write_rx(path, sent):
    with open(path, "w") as handle:
        for record in sent:
            data, status = link.receive_complete(record.data)
            words = [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]
            handle.write("R %012x %d %d %s\n" % (record.expected_stamp, status, len(words),
                                                 " ".join("%08x" % word for word in words)))


def read_drops(path):
    """Stamps of the records that the RTL dropped for lack of room, with their counts."""
    dropped = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] != "D":
                raise ValueError("%s: cannot parse %r" % (path, line))
            stamp = int(fields[1], 16)
            dropped[stamp] = dropped.get(stamp, 0) + 1
    return dropped


def take(dropped, stamp):
    if dropped.get(stamp):
        dropped[stamp] -= 1
        return True
    return False


def main():
    build = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "build/decoder/model")
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "decoder_model_tb")
    subprocess.run(["iverilog", "-g2005", "-o", binary] + [os.path.join(ROOT, s) for s in SOURCES], check=True)

    failures = 0
    for mix, seed, count, stalls in RUNS:
        generated = traffic.generate(mix, seed, count, 0.03, 0.02)
        for direction in ("a", "b"):
            sent = tap.forward(generated[direction])
            if not sent:
                continue
            base = os.path.join(build, "%s_%d_%s" % (mix, seed, direction))
            write_rx(base + ".rx", sent)
            command = ["vvp", "-n", binary, "+rx=" + base + ".rx", "+out=" + base + ".rtl.rec"]
            if stalls:
                command.append("+drops=" + base + ".drops")
            run = subprocess.run(command, capture_output=True, text=True)
            if run.returncode != 0 or "FAIL" in run.stdout:
                print("FAIL %s %s: simulation: %s" % (mix, direction, run.stdout.strip()))
                failures += 1
                continue
            room = None
            if stalls:
                dropped = read_drops(base + ".drops")
                if not dropped:
                    print("FAIL %s %s: the stalls dropped no record" % (mix, direction))
                    failures += 1
                    continue
                room = lambda record, dropped=dropped: not take(dropped, record.stamp)  # noqa: E731
            expected = [item for item in flow.direct_stream(sent, 0, room=room)
                        if not (isinstance(item, EventRecord) and item.event == stream.END)]
            if stalls and sum(dropped.values()):
                print("FAIL %s %s: %d dropped stamps never offered by the model" % (mix, direction,
                                                                                   sum(dropped.values())))
                failures += 1
                continue
            stream.write_stream(base + ".expected.rec", expected, "expected by the bit-exact model")
            with open(base + ".expected.rec") as first, open(base + ".rtl.rec") as second:
                difference = flow.compare_beats(stream.parse_beats(first), stream.parse_beats(second), 0, 0)
            if difference:
                print("FAIL %s %s: %s" % (mix, direction, difference))
                failures += 1
            else:
                overflows = sum(1 for item in expected if isinstance(item, EventRecord)
                                and item.event == stream.OVERFLOW)
                print("match %s seed %d link %s: %d records, %d items, %d overflow events"
                      % (mix, seed, direction, len(sent), len(expected), overflows))
    if failures:
        print("FAIL model cross-check: %d runs differ" % failures)
        return 1
    print("PASS model cross-check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
