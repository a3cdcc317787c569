"""Unit tests of the replay scenario compiler, the two checkers and the random scenario generator.

Run with: python3 -m unittest discover -s tb/replay -p 'test_*.py'
"""
import io
import os
import random
import shutil
import subprocess
import sys
import unittest
from contextlib import redirect_stdout

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import check_order  # noqa: E402
import check_replay  # noqa: E402
import gen_random  # noqa: E402
import scenario  # noqa: E402
import tlp_fields as fields  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "replay")
if os.environ.get("TB_BUILD"):
    BUILD = os.path.join(os.path.abspath(os.environ["TB_BUILD"]), "replay_tools")
else:
    BUILD = os.path.join(ROOT, "build", "replay_tools", "unit")


def compiled(name, text=None):
    """Compile a directed scenario (or inline text) into its own folder; return the folder and scenario."""
    path = os.path.join(CASES, name + ".txt")
    parsed = scenario.parse(path, text)
    out = os.path.join(BUILD, parsed.name)
    if os.path.isdir(out):
        shutil.rmtree(out)
    scenario.compile_scenario(parsed, out)
    return out, parsed


# A link log of a replay that follows the capture exactly

def built_completions(read, completions, mps, tag):
    """Completions the builder makes for a faithful read of one captured read."""
    start, end = fields.read_range(read.dws)
    pieces = []
    for completion in completions:
        first = max(start, end - fields.completion_fields(completion.dws)[2])
        data = fields.payload(completion.dws)
        last = min(end, (first & ~3) + 4 * len(data))
        raw = b"".join(dw.to_bytes(4, "big") for dw in data)
        position = first
        while position < last:
            stop = min(last, (position // 512 + 1) * 512)
            if ((stop + 3) & ~3) - (position & ~3) > mps:
                stop = ((position & ~3) + mps) // 64 * 64
            low, high = position & ~3, (stop + 3) & ~3
            chunk = raw[low - (first & ~3):high - (first & ~3)]
            payload = [int.from_bytes(chunk[index:index + 4], "big") for index in range(0, len(chunk), 4)]
            dw0 = 0x4A000000 | (len(payload) & 0x3FF)
            dw1 = (completion.dws[1] & 0xFFFFE000) | ((end - position) & 0xFFF)
            dw2 = fields.requester(read.dws) << 16 | tag << 8 | (position & 0x7F)
            pieces.append([dw0, dw1, dw2] + payload)
            position = stop
    return pieces


def ideal_link(parsed, mps=512):
    """Link log lines of a replay with a faithful endpoint, every TLP in captured order."""
    lines = []
    issued = set()
    tags = {}
    next_tag = [0]
    time = [100000]

    def emit(direction, dws):
        time[0] += 1000
        lines.append("%s %d %x %x %s" % (direction, time[0], time[0] // 20000, len(dws),
                                          " ".join("%x" % dw for dw in dws)))

    for item in parsed.tlps:
        if item.state != "replay":
            continue
        if item.direction == "down":
            if item.cls != fields.COMPLETION:
                dws = list(item.dws)
                if item.cls == fields.NON_POSTED:
                    tags[item.label] = next_tag[0]
                    dws[1] = (dws[1] & ~0xFF00) | next_tag[0] << 8
                    next_tag[0] = (next_tag[0] + 1) % 256
                issued.add(item.label)
                emit("D", dws)
            elif item.of is not None and item.of.state == "replay":
                for dws in built_completions(item.of, [item], mps, fields.tag(item.of.dws)):
                    emit("D", dws)
        else:
            if item.cls == fields.COMPLETION:
                if item.of is None or item.of.label not in issued:
                    continue
                dws = list(item.dws)
                dws[2] = (dws[2] & 0xFFFF00FF) | tags[item.of.label] << 8
                emit("U", dws)
            else:
                emit("U", item.dws)
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    return path


def run_order(out, link_lines, log_lines=(), orders=True, extra=()):
    link = write(os.path.join(out, "link.log"), link_lines)
    log = write(os.path.join(out, "log.txt"), list(log_lines))
    arguments = [os.path.join(out, "trace.txt"), link, log]
    if orders:
        arguments += ["--expect", os.path.join(out, "expect.txt")]
    arguments += list(extra)
    sys.argv = ["check_order"] + arguments
    output = io.StringIO()
    with redirect_stdout(output):
        code = check_order.main()
    return code, output.getvalue()


def run_replay(out, log_lines, sent=None):
    log = write(os.path.join(out, "log.txt"), list(log_lines))
    sys.argv = ["check_replay", log, os.path.join(out, "expect.txt")] + (sent or [])
    output = io.StringIO()
    with redirect_stdout(output):
        code = check_replay.main()
    return code, output.getvalue()


def entry_line(expectation, cls, label, offset=0, **values):
    if label == "-":
        words = check_replay.encode_entry(cls, **values)
    else:
        item = expectation.labels[label]
        words = check_replay.encode_entry(cls, direction=check_replay.DIRECTION_BITS[item.direction],
                                          fmt_type=item.fmt_type, seq=item.seq, stamp=item.stamp + offset, **values)
    return " ".join("%08x" % word for word in words)


def find_line(lines, predicate):
    return next(index for index, line in enumerate(lines) if predicate(line.split()))


def link_dws(line):
    return [int(word, 16) for word in line.split()[4:]]


class ScenarioTests(unittest.TestCase):
    def test_every_directed_scenario_compiles(self):
        names = sorted(name[:-4] for name in os.listdir(CASES) if name.endswith(".txt"))
        self.assertGreaterEqual(len(names), 21)
        for name in names:
            with self.subTest(name=name):
                out, parsed = compiled(name)
                for file in ("endpoint.script", "expect.txt", "trace.txt", "settings.txt"):
                    self.assertTrue(os.path.isfile(os.path.join(out, file)), file)
                image = parsed.span_ns is not None or bool(parsed.gaps) or \
                    any(item.state in scenario.UNCAPTURED for item in parsed.tlps)
                for file in ("ring_a.img", "ring_b.img"):
                    self.assertEqual(os.path.isfile(os.path.join(out, file)), image, file)
                for file in ("down.tap", "up.tap"):
                    self.assertEqual(os.path.isfile(os.path.join(out, file)), not image, file)
                expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
                self.assertEqual(expectation.source, "image" if image else "capture")
                check_order.read_trace(os.path.join(out, "trace.txt"))

    def test_ring_images_decode_to_their_streams(self):
        for name in ("case2_gap", "case2_span_start"):
            out, _ = compiled(name)
            for ring in "ab":
                decoded = os.path.join(out, "decoded_%s.rec" % ring)
                environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
                subprocess.run([sys.executable, "-m", "tracemodel", "ring-decode", "--ring",
                                os.path.join(out, "ring_%s.img" % ring), "--direction", ring, "--out", decoded],
                               check=True, capture_output=True, env=environment)
                result = subprocess.run([sys.executable, "-m", "tracemodel", "compare-records",
                                         os.path.join(out, "ring_%s.rec" % ring), decoded],
                                        capture_output=True, text=True, env=environment)
                self.assertEqual(result.returncode, 0, result.stdout)

    def test_span_and_gap_placement(self):
        out, parsed = compiled("case2_span_start")
        states = {item.label: item.state for item in parsed.tlps}
        self.assertEqual(states["R0"], "before")
        self.assertEqual(states["H0"], "before")
        self.assertEqual(states["C0"], "replay")
        with open(os.path.join(out, "ring_a.rec")) as handle:
            self.assertNotIn("00010008", handle.read())
        with open(os.path.join(out, "endpoint.script")) as handle:
            script = handle.read()
        self.assertNotIn("# E0", script)
        self.assertIn("# E1", script)
        out, parsed = compiled("case2_gap")
        states = {item.label: item.state for item in parsed.tlps}
        self.assertEqual((states["E2"], states["R2"], states["C2"]), ("lost", "lost", "replay"))
        with open(os.path.join(out, "ring_b.rec")) as handle:
            stream = handle.read()
        self.assertIn("V 0 0000 0000000002bc", stream)
        self.assertIn("V 1 0000 0000000002e4", stream)

    def test_endpoint_script_of_posted_before_read(self):
        out, _ = compiled("case1_posted_before_read")
        with open(os.path.join(out, "endpoint.script")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        self.assertEqual(lines[0], ["C", "1", "8", "3", "0"])
        read = next(line for line in lines if line[0] == "S" and line[5] == "2")
        completion = next(line for line in lines if line[0] == "S" and line[5] == "1")
        # the completion of H follows W0, W1 and H (and the opener) and the DMA read R
        self.assertEqual(completion[2], "4")
        self.assertEqual(completion[3], read[1])
        self.assertEqual(lines[-1], ["E"])

    def test_actions_translate(self):
        out, parsed = compiled("r20_log_full")
        with open(os.path.join(out, "endpoint.script")) as handle:
            sends = [line.split() for line in handle if line.startswith("S ")]
        completions = [line for line in sends if line[5] == "1"]
        self.assertEqual(len(completions), 600)
        self.assertTrue(all(line[-1] == "dead" for line in completions))
        out, _ = compiled("case3_partial_read")
        with open(os.path.join(out, "endpoint.script")) as handle:
            reads = [line.split() for line in handle if line.startswith("S ") and line.split()[5] == "2"]
        self.assertEqual(len(reads), 1)
        self.assertEqual(int(reads[0][8], 16), 64)
        out, _ = compiled("r9_reverse_split")
        with open(os.path.join(out, "endpoint.script")) as handle:
            reads = [line.split() for line in handle if line.startswith("S ") and line.split()[5] == "2"]
        self.assertEqual([int(line[8], 16) & 0x3FF for line in reads], [128])
        out, _ = compiled("r5_emu_clock_stop")
        with open(os.path.join(out, "endpoint.script")) as handle:
            commands = [line.split()[0] for line in handle if not line.startswith("#")]
        self.assertEqual(commands, ["C", "F", "S", "K", "S", "S", "R", "E"])
        out, _ = compiled("r11_read_early")
        with open(os.path.join(out, "endpoint.script")) as handle:
            labels = [line.split()[1] for line in handle if line.startswith("# ")][1:]
        self.assertEqual(labels.index("R"), labels.index("W100") + 1)
        out, parsed = compiled("case4_extra_msi")
        with open(os.path.join(out, "endpoint.script")) as handle:
            labels = [line.split()[1] for line in handle if line.startswith("# ")][1:]
        self.assertEqual(labels[labels.index("M1") + 1], "M1")

    def test_early_upstream_and_late_credits(self):
        out, _ = compiled("window_full_queue")
        with open(os.path.join(out, "endpoint.script")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        self.assertEqual(lines[1:3], [["F", "0", "0"], ["L", "0", "320"]])
        sends = [line for line in lines if line[0] == "S"]
        # opener, then S and M once the opener and two writes have arrived, in captured order
        self.assertEqual([line[2] for line in sends[1:3]], ["3", "3"])
        self.assertEqual([line[-1] for line in sends[1:3]], ["12c", "4021"])
        out, _ = compiled("window_full_scoreboard")
        with open(os.path.join(out, "endpoint.script")) as handle:
            labels = [line.split()[1] for line in handle if line.startswith("# ")][1:]
        self.assertEqual(labels[:3], ["opener_up", "W", "E1"])
        out, _ = compiled("window_full_extra")
        with open(os.path.join(out, "endpoint.script")) as handle:
            sends = [line.split() for line in handle if line.startswith("S ")]
        copies = [line for line in sends if line[-2:] == ["300200", "1"]]
        self.assertEqual([line[2] for line in copies], ["1", "65"])
        out, _ = compiled("window_full_long")
        with open(os.path.join(out, "endpoint.script")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        self.assertEqual(lines[1], ["F", "-12c", "0"])

    def test_bad_early_actions_are_refused(self):
        base = ("case x\ndown 10 H1: MWr addr=0 len=1 data=1\nup 20 U1: MWr addr=4 len=1 data=2\n"
                "down 30 H2: MWr addr=0 len=1 data=3\nup 40 U2: MWr addr=8 len=1 data=4\n")
        bad = {
            "upstream anchor": "endpoint early U2 after U1\n",
            "later than captured": "endpoint early U1 after H2\n",
            "downstream moved": "endpoint early H2 after H1\n",
            "negative credit delay": "set emu_credit_delay_p -5\n",
        }
        for name, text in bad.items():
            with self.subTest(name=name):
                with self.assertRaises(scenario.ScenarioError):
                    parsed = scenario.parse("inline.txt", base + text)
                    scenario.endpoint_script(parsed)
        parsed = scenario.parse("inline.txt", base + "endpoint early U2 after H1\n")
        script, _ = scenario.endpoint_script(parsed)
        sends = [line.split() for line in script if line.startswith("S ")]
        # U2 leaves once H1 has arrived, ahead of U1, which the capture shows after H1
        self.assertEqual([(line[2], line[-1]) for line in sends], [("1", "4"), ("1", "2")])

    def test_link_and_capture_actions(self):
        out, parsed = compiled("link_entry_stamps")
        with open(os.path.join(out, "endpoint.script")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        short = next(line for line in lines if line[0] == "S" and line[5] == "3")
        w1 = next(index for index, line in enumerate(lines) if line[0] == "S" and line[1] == "1")
        # the copy of W2 follows W1, one DW short, 500 cycles later
        self.assertEqual(lines.index(short), w1 + 1)
        self.assertEqual(short[7:], ["3", "40000001", "100000f", "300004"])
        self.assertEqual(int(short[4], 16), 500)
        credit = next(line for line in lines if line[0] == "G")
        self.assertEqual(credit[2:], ["0", "12c"])
        with open(os.path.join(out, "expect.txt")) as handle:
            self.assertIn("entry LINK_FRAMING head:W2\n", handle.read())
        out, parsed = compiled("cpl_unknown_tag")
        self.assertEqual((parsed.labels["X"].state, parsed.labels["Y"].state), ("added", "added"))
        with open(os.path.join(out, "trace.txt")) as handle:
            traced = [line.split()[3] for line in handle if line.startswith("T ")]
        self.assertNotIn("X", traced)
        with open(os.path.join(out, "ring_b.rec")) as handle:
            numbers = [line.split()[2] for line in handle if line.startswith("H ")]
        # the opener, E1, E2 and W, numbered on as if X and Y were never there
        self.assertEqual(numbers, ["000", "001", "002", "003"])
        with open(os.path.join(out, "endpoint.script")) as handle:
            sends = [line.split() for line in handle if line.startswith("S ")]
        # a completion without of= goes out with its own requester ID and tag
        self.assertIn(["S", "1", "2", "ffff", "0", "0", "0", "4", "4a000001", "1000004", "900", "9"], sends)
        out, parsed = compiled("gate_two_completions_deadlock")
        with open(os.path.join(out, "endpoint.script")) as handle:
            sends = [line.split() for line in handle if line.startswith("S ")]
        # U goes right behind the first 16-byte piece and waits for it alone
        self.assertEqual(sends[2][1], "2")
        self.assertEqual(sends[2][3], sends[1][1])
        self.assertEqual([line[5] for line in sends[3:]], ["2", "2", "2"])
        with open(os.path.join(out, "settings.txt")) as handle:
            self.assertNotIn("replay_compare", handle.read())
        out, parsed = compiled("read_mismatch_requester")
        with open(os.path.join(out, "settings.txt")) as handle:
            self.assertIn("replay_compare 2\n", handle.read())

    def test_repeat_blocks(self):
        _, parsed = compiled("case6_tag_recycle")
        polls = [item for item in parsed.tlps if item.label.startswith("P") and item.direction == "down"]
        self.assertEqual(len(polls), 300)
        self.assertEqual(parsed.labels["P300"].stamp_ns, 10000 + 299 * 1000)
        self.assertIs(parsed.labels["E7"].of, parsed.labels["P7"])

    def test_filtered_and_added_tlps(self):
        text = ("case inline_uncaptured\n"
                "down 1000 H: MRd addr=0x10000 len=1 tag=3 req=0x0000\n"
                "up 1400 E: CplD of=H lo=0x00 bc=4 data=0x33\n"
                "up 1500 X: MRd addr=0x900000 len=1 tag=9 req=0x0100\n"
                "up 2000 W: MWr addr=0x300000 len=1 data=0x1\n"
                "filtered E\n"
                "endpoint add X\n")
        out, parsed = compiled("inline_uncaptured", text + "expect none\n")
        states = {item.label: item.state for item in parsed.tlps}
        self.assertEqual((states["E"], states["X"], states["W"]), ("filtered", "added", "replay"))
        self.assertTrue(os.path.isfile(os.path.join(out, "ring_b.img")))
        with open(os.path.join(out, "ring_b.rec")) as handle:
            numbers = [line.split()[2] for line in handle if line.startswith("H ")]
        # the opener and W, which comes after the number of E and takes none for X
        self.assertEqual(numbers, ["000", "002"])
        with open(os.path.join(out, "trace.txt")) as handle:
            trace = [line.split() for line in handle if line.startswith("T ")]
        self.assertEqual([(words[3], words[6]) for words in trace if words[2] == "U"],
                         [("opener_up", "replay"), ("E", "filtered"), ("W", "replay")])
        with open(os.path.join(out, "endpoint.script")) as handle:
            sent = [line.split()[1] for line in handle if line.startswith("# ")][1:]
        self.assertEqual(sent, ["opener_up", "E", "X", "W"])
        bad = {
            "entry names a filtered TLP": "expect CPL_UNEXPECTED E\n",
            "order line names an added TLP": "order X before W\n",
            "downstream TLP filtered": "filtered H\n",
            "filtered label unknown": "filtered Q\n",
            "completion of an added read": "down 2500 C: CplD of=X lo=0x00 bc=4 data=0x1\n",
        }
        for name, line in bad.items():
            with self.subTest(name=name):
                with self.assertRaises(scenario.ScenarioError):
                    scenario.parse("inline.txt", text + line)

    def test_bad_scenarios_are_refused(self):
        bad = {
            "no case": "down 10 A: MWr addr=0 len=1 data=1\n",
            "unknown statement": "case x\nfrob 1\n",
            "stamps going back": "case x\ndown 20 A: MWr addr=0 len=1 data=1\ndown 10 B: MWr addr=0 len=1 data=1\n",
            "length and data differ": "case x\ndown 10 A: MWr addr=0 len=2 data=1\n",
            "unknown label": "case x\ndown 10 A: MWr addr=0 len=1 data=1\norder A before B\n",
            "label twice": "case x\ndown 10 A: MWr addr=0 len=1 data=1\nup 20 A: MWr addr=0 len=1 data=1\n",
            "open repeat": "case x\nrepeat 2 10\ndown 10 A#: MWr addr=0 len=1 data=1\n",
            "bad action": "case x\nendpoint wobble A\n",
            "bad setting": "case x\nset replay_speed 3\n",
            "head of an added TLP": "case x\ndown 10 A: MWr addr=0 len=1 data=1\nup 20 B: MWr addr=0 len=1 data=1\n"
                                    "endpoint add B\nexpect LINK_CREDIT head:B\n",
            "bad credit class": "case x\nup 10 A: MWr addr=0 len=1 data=1\nendpoint extra_credit tag after A 5\n",
            "unknown head": "case x\nup 10 A: MWr addr=0 len=1 data=1\nexpect LINK_CREDIT head:B\n",
            "unknown counter": "case x\nup 10 A: MWr addr=0 len=1 data=1\nexpect_counter ISSUED 1\n",
            "counter twice": "case x\nup 10 A: MWr addr=0 len=1 data=1\nexpect_counter UNPAIRED 1\n"
                             "expect_counter UNPAIRED 2\n",
        }
        for name, text in bad.items():
            with self.subTest(name=name):
                with self.assertRaises(scenario.ScenarioError):
                    scenario.parse("inline.txt", text)


class CheckReplayTests(unittest.TestCase):
    def setUp(self):
        self.out, _ = compiled("timer_waits_for_tag")
        self.expectation = check_replay.read_expect(os.path.join(self.out, "expect.txt"))
        self.good = [entry_line(self.expectation, "CPL_TIMEOUT", "E1", 5, argument=3),
                     entry_line(self.expectation, "TAG_REUSE", "H1", 5, argument=3),
                     entry_line(self.expectation, "CPL_TIMEOUT", "E2", 6, argument=4)]

    def test_full_match_passes(self):
        code, output = run_replay(self.out, self.good)
        self.assertEqual(code, 0, output)

    def test_each_difference_fails(self):
        swapped = [self.good[0], self.good[2], self.good[1]]
        wrong_seq = self.good[:2] + [entry_line(self.expectation, "CPL_TIMEOUT", "E3", 5)]
        wrong_stamp = self.good[:2] + [entry_line(self.expectation, "CPL_TIMEOUT", "E2", 20)]
        wrong_class = self.good[:2] + [entry_line(self.expectation, "POSTED_TIMEOUT", "E2", 5)]
        for name, lines in (("order", swapped), ("missing", self.good[:2]), ("extra", self.good + self.good[:1]),
                            ("seq", wrong_seq), ("stamp", wrong_stamp), ("class", wrong_class),
                            ("unparsed", self.good + ["12 34"]), ("empty", [])):
            with self.subTest(name=name):
                code, output = run_replay(self.out, lines)
                self.assertEqual(code, 1, output)

    def test_every_difference_is_reported(self):
        code, output = run_replay(self.out, [self.good[2]])
        self.assertEqual(code, 1)
        self.assertEqual(output.count("missing"), 2, output)

    def test_argument_and_exact_image_stamps(self):
        out, _ = compiled("case3_partial_read")
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        self.assertEqual(run_replay(out, [entry_line(expectation, "READ_PARTIAL", "R", 2, argument=64)])[0], 0)
        self.assertEqual(run_replay(out, [entry_line(expectation, "READ_PARTIAL", "R", 2, argument=63)])[0], 1)
        out, _ = compiled("case2_gap")
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        good = [entry_line(expectation, "GAP", "-", argument=0x80),
                entry_line(expectation, "READ_UNSUPPORTED", "-", argument=2)]
        self.assertEqual(run_replay(out, good)[0], 0)
        self.assertEqual(run_replay(out, good[::-1])[0], 1)
        out, _ = compiled("r10_retagged_reads")
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        exact = [entry_line(expectation, "POSTED_UNEXPECTED", "X"), entry_line(expectation, "POSTED_TIMEOUT", "X")]
        self.assertEqual(run_replay(out, exact)[0], 0)
        shutil.copy(os.path.join(out, "expect.txt"), os.path.join(out, "expect_capture.txt"))
        with open(os.path.join(out, "expect.txt")) as handle:
            text = handle.read().replace("source capture", "source image")
        write(os.path.join(out, "expect.txt"), text.splitlines())
        late = [entry_line(expectation, "POSTED_UNEXPECTED", "X", 1), entry_line(expectation, "POSTED_TIMEOUT", "X", 1)]
        self.assertEqual(run_replay(out, late)[0], 1)

    def test_head_entries_compare_sequence_and_stamp(self):
        out, _ = compiled("link_entry_stamps")
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))

        def head(cls, label, offset=0, **values):
            item = expectation.labels[label]
            words = check_replay.encode_entry(cls, seq=item.seq, stamp=item.stamp + offset, **values)
            return " ".join("%08x" % word for word in words)

        # the entry of a link fault names no TLP, so direction and Fmt and Type are free
        # with direction 0 their sequence numbers are also those of C and DB, which must not set the offset
        good = [head("LINK_FRAMING", "W2"), head("LINK_CREDIT", "W3"),
                head("READ_UNSUPPORTED", "E", direction=1, fmt_type=0x40, argument=1)]
        self.assertEqual(run_replay(out, good)[0], 0)
        wrong_stamp = [good[0], head("LINK_CREDIT", "W3", 7), good[2]]
        zero = [check_replay.encode_entry("LINK_FRAMING")]
        for name, lines in (("stamp", wrong_stamp), ("seq", [good[0], head("LINK_CREDIT", "W2"), good[2]]),
                            ("zero", [" ".join("%08x" % word for word in zero[0])] + good[1:])):
            with self.subTest(name=name):
                code, output = run_replay(out, lines)
                self.assertEqual(code, 1, output)
        self.assertIn("stamp", run_replay(out, wrong_stamp)[1])

    def test_sent_logs_give_the_stamps(self):
        out, parsed = compiled("r10_retagged_reads")
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        sent = {}
        for link, direction in (("a", "down"), ("b", "up")):
            lines = ["S %d %012x %08x" % (1000 * item.index, 5000 + item.tick, item.seq << 20)
                     for item in parsed.tlps if item.direction == direction]
            sent[link] = write(os.path.join(out, "sent_%s.log" % link), lines)
        options = ["--sent-a", sent["a"], "--sent-b", sent["b"]]
        good = [entry_line(expectation, "POSTED_UNEXPECTED", "X", 5001),
                entry_line(expectation, "POSTED_TIMEOUT", "X", 4998)]
        self.assertEqual(run_replay(out, good, options)[0], 0)
        bad = [entry_line(expectation, "POSTED_UNEXPECTED", "X", 5004), good[1]]
        self.assertEqual(run_replay(out, bad, options)[0], 1)

    def test_counts(self):
        out, _ = compiled("case6_tag_recycle")
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        timeouts = [entry_line(expectation, "CPL_TIMEOUT", "E%d" % index, 3, argument=index % 32)
                    for index in range(1, 301)]
        reuses = [entry_line(expectation, "TAG_REUSE", "E%d" % index, 3, argument=index % 32)
                  for index in range(1, 269)]
        mixed = timeouts + reuses
        random.Random(4).shuffle(mixed)
        self.assertEqual(run_replay(out, mixed)[0], 0)
        self.assertEqual(run_replay(out, mixed[1:])[0], 1)
        self.assertEqual(run_replay(out, mixed + [entry_line(expectation, "GAP", "-")])[0], 1)
        without_first = [line for line in mixed if line != timeouts[0]] + [timeouts[1]]
        self.assertEqual(run_replay(out, without_first)[0], 1)

    def test_counters(self):
        out, _ = compiled("review_set_aside_span_start")
        counters = os.path.join(out, "counters.txt")
        for name, lines, code in (("equal", ["counter_unpaired 20", "counter_gap_discards 3"], 0),
                                  ("one more", ["counter_unpaired 21"], 1),
                                  ("none read", ["counter_gap_discards 0"], 1)):
            with self.subTest(name=name):
                write(counters, lines)
                result, output = run_replay(out, [], ["--counters", counters])
                self.assertEqual(result, code, output)
        # a counter line that no counters file can answer fails
        result, output = run_replay(out, [])
        self.assertEqual(result, 1, output)
        self.assertIn("no counters were given", output)


class CheckOrderTests(unittest.TestCase):
    FAITHFUL = ("case1_posted_before_read", "completion_gate", "pipeline_back_to_back", "pipeline_store_refill",
                "posted_passes_blocked_read", "reread_ownership", "case2_span_start")

    def test_capture_order_passes(self):
        for name in self.FAITHFUL:
            with self.subTest(name=name):
                out, parsed = compiled(name)
                code, output = run_order(out, ideal_link(parsed))
                self.assertEqual(code, 0, output)

    def test_reordered_link_logs_fail(self):
        out, parsed = compiled("case1_posted_before_read")
        lines = ideal_link(parsed)
        w1 = find_line(lines, lambda words: words[0] == "D" and words[-1] == "2" and words[6] == "10000")
        completion = find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a"))
        read = find_line(lines, lambda words: words[0] == "D" and words[4] == "1")
        w0 = find_line(lines, lambda words: words[0] == "D" and words[-1] == "1" and words[6] == "10000")
        cases = {
            "completion before W1": (completion, w1, ["rule 3", "order lines"]),
            "read-back before W1": (read, w1, ["reads after earlier posted writes", "order lines"]),
            "W1 before W0": (w1, w0, ["host requests in captured order"]),
        }
        for name, (moving, before, rules) in cases.items():
            with self.subTest(name=name):
                reordered = list(lines)
                line = reordered.pop(moving)
                reordered.insert(before, line)
                code, output = run_order(out, reordered)
                self.assertEqual(code, 1, output)
                for rule in rules:
                    self.assertRegex(output, r"FAIL +%s" % rule)

    def test_rule_2(self):
        out, parsed = compiled("completion_gate")
        lines = ideal_link(parsed)
        doorbell = find_line(lines, lambda words: words[0] == "D" and words[6] == "10020")
        write_back = find_line(lines, lambda words: words[0] == "U" and words[6] == "300000")
        reordered = list(lines)
        reordered.insert(write_back, reordered.pop(doorbell))
        code, output = run_order(out, reordered)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +rule 2")
        dropped = [line for index, line in enumerate(lines) if index != write_back]
        code, output = run_order(out, dropped)
        self.assertRegex(output, r"FAIL +rule 2")
        self.assertIn("never crossed", output)
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        code, output = run_order(out, dropped, [entry_line(expectation, "POSTED_TIMEOUT", "EW")])
        self.assertEqual(code, 0, output)

    def test_time_anchor_counts_a_retirement_from_its_log_time(self):
        out, parsed = compiled("completion_gate")
        lines = ideal_link(parsed)
        write_back = find_line(lines, lambda words: words[0] == "U" and words[6] == "300000")
        doorbell = find_line(lines, lambda words: words[0] == "D" and words[6] == "10020")
        dropped = [line for index, line in enumerate(lines) if index != write_back]
        doorbell_ps = int(lines[doorbell].split()[1])
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        timeout = [entry_line(expectation, "POSTED_TIMEOUT", "EW", replay_time=1)]
        # the write-back times out 500 ps before the doorbell crosses, so the doorbell waited for it
        anchor = ["--time-anchor", str(doorbell_ps - 500 - check_order.TICK_PS), "0"]
        code, output = run_order(out, dropped, timeout, extra=anchor)
        self.assertEqual(code, 0, output)
        anchor = ["--time-anchor", str(doorbell_ps + 500 - check_order.TICK_PS), "0"]
        code, output = run_order(out, dropped, timeout, extra=anchor)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +rule 2")

    def test_timed_out_read_serves_no_later_read(self):
        text = ("case inline_reread\n"
                "up 1000 X: MRd addr=0x200000 len=4 tag=1 req=0x0100\n"
                "down 1500 CX: CplD of=X lo=0x00 bc=16 data=0x1,x3\n"
                "up 2000 W1: MWr addr=0x300000 len=1 data=0x5\n"
                "down 3000 D1: MWr addr=0x10020 len=1 data=0x6\n"
                "up 4000 Y: MRd addr=0x200000 len=4 tag=2 req=0x0100\n"
                "down 4500 CY: CplD of=Y lo=0x00 bc=16 data=0x2,x3\n"
                "down 6000 D2: MWr addr=0x10024 len=1 data=0x7\n"
                "expect none\n")
        out, parsed = compiled("inline_reread", text)
        lines = ideal_link(parsed)
        self.assertEqual(run_order(out, lines)[0], 0)
        # The endpoint drops X, which times out, and later reads the same address again as Y
        read_x = find_line(lines, lambda words: words[0] == "U" and words[4] == "4")
        data_x = find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a"))
        dropped = [line for index, line in enumerate(lines) if index not in (read_x, data_x)]
        expectation = check_replay.read_expect(os.path.join(out, "expect.txt"))
        timeout = [entry_line(expectation, "READ_TIMEOUT", "X", replay_time=1)]
        code, output = run_order(out, dropped, timeout)
        self.assertEqual(code, 0, output)
        # timed, X retires as the first TLP crosses, long before Y
        first_ps = int(dropped[0].split()[1])
        anchor = ["--time-anchor", str(first_ps - check_order.TICK_PS), "0"]
        code, output = run_order(out, dropped, timeout, extra=anchor)
        self.assertEqual(code, 0, output)
        # the data of X handed to Y still fails
        edited = list(dropped)
        position = find_line(edited, lambda words: words[0] == "D" and words[4].startswith("4a"))
        words = edited[position].split()
        edited[position] = " ".join(words[:7] + ["1"] * (len(words) - 7))
        code, output = run_order(out, edited, timeout)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +completion fields and data")

    def test_read_the_host_never_answered(self):
        text = ("case inline_unanswered\n"
                "up 1000 R1: MRd addr=0x200000 len=4 tag=5 req=0x0100\n"
                "up 2000 R2: MRd addr=0x200000 len=4 tag=6 req=0x0100\n"
                "down 2500 C2: CplD of=R2 lo=0x00 bc=16 data=0x2,x3\n"
                "up 3000 W: MWr addr=0x300000 len=1 data=0x1\n"
                "expect none\n")
        out, parsed = compiled("inline_unanswered", text)
        lines = ideal_link(parsed)
        code, output = run_order(out, lines)
        self.assertEqual(code, 0, output)
        # C2's data handed to R1, which the host never answered, and none to R2
        data = find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a"))
        words = lines[data].split()
        words[6] = "%x" % ((int(words[6], 16) & ~0xFF00) | 5 << 8)
        code, output = run_order(out, lines[:data] + [" ".join(words)] + lines[data + 1:])
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +completion fields and data")
        self.assertRegex(output, r"FAIL +every emulated read answered")

    def test_answers_lost_in_a_gap(self):
        out, parsed = compiled("review_room_gap")
        lines = ideal_link(parsed)
        code, output = run_order(out, lines)
        self.assertEqual(code, 0, output)
        # R1 to R9 lost their answers in the gap, but C10 was captured before it and must reach R10
        c10 = find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a"))
        code, output = run_order(out, lines[:c10] + lines[c10 + 1:])
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +every emulated read answered")

    def test_answer_cut_short_by_a_gap(self):
        out, parsed = compiled("loading_gap_after_pass")
        lines = ideal_link(parsed)
        code, output = run_order(out, lines)
        self.assertEqual(code, 0, output)
        # R1 keeps only the 1 KB of C1a and C1b, which must still reach it
        c1b = find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a") and words[-1] == "11")
        code, output = run_order(out, lines[:c1b] + lines[c1b + 1:])
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +every emulated read answered")
        self.assertIn("got 512 bytes, the captured completions before the gap hold 1024", output)

    def test_review_scenarios_catch_a_wrong_pairing(self):
        def with_data(lines, index, value):
            words = lines[index].split()
            return lines[:index] + [" ".join(words[:7] + ["%x" % value] * (len(words) - 7))] + lines[index + 1:]

        def completion_of(lines, tag):
            return find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a") and
                             int(words[6], 16) >> 8 & 0xFF == tag)

        # RB takes the bytes of CO, the completion of a read from before the span
        out, parsed = compiled("review_set_aside_orphan_tag")
        lines = ideal_link(parsed)
        rb = completion_of(lines, 7)
        code, output = run_order(out, with_data(lines, rb, 0xDEAD))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +completion fields and data")
        # R11 takes the bytes of C10, the earlier completion on its tag
        out, parsed = compiled("review_set_aside_tag_reuse")
        lines = ideal_link(parsed)
        c11 = [index for index, line in enumerate(lines) if line.split()[-1] == "511"][0]
        code, output = run_order(out, with_data(lines, c11, 0x510))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +completion fields and data")
        # the second half of R10 crosses ahead of the first
        out, parsed = compiled("review_set_aside_overtake")
        lines = ideal_link(parsed)
        first = [index for index, line in enumerate(lines) if line.split()[-1] == "5a0"][0]
        second = [index for index, line in enumerate(lines) if line.split()[-1] == "5b0"][0]
        swapped = list(lines)
        swapped[first], swapped[second] = lines[second], lines[first]
        code, output = run_order(out, swapped)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +completion fields and data")

    def test_short_frames_are_left_out(self):
        out, parsed = compiled("case4_extra_msi")
        link = ideal_link(parsed)
        bad = "B 1 1 3 40000001 0100000f 00300000"
        code, output = run_order(out, link[:2] + [bad] + link[2:])
        self.assertEqual(code, 0, output)
        self.assertIn("B lines 3", output)
        code, output = run_order(out, link[:2] + ["B 1 1 3 40000001 0100000f"] + link[2:])
        self.assertEqual(code, 1, output)

    def test_core_reset_stop(self):
        out, parsed = compiled("case1_posted_before_read")
        lines = ideal_link(parsed)
        last = [index for index, line in enumerate(lines) if line.startswith("D")][-1]
        cut = lines[:last]
        code, output = run_order(out, cut, orders=False)
        self.assertEqual(code, 1, output)
        self.assertIn("never crossed", output)
        code, output = run_order(out, cut, orders=False, extra=["--stopped"])
        self.assertEqual(code, 0, output)

    def test_completion_fields(self):
        out, parsed = compiled("reread_ownership")
        lines = ideal_link(parsed)
        first = find_line(lines, lambda words: words[0] == "D" and words[4].startswith("4a"))

        def changed(dw_index, function):
            edited = list(lines)
            words = edited[first].split()
            words[4 + dw_index] = "%x" % function(int(words[4 + dw_index], 16))
            edited[first] = " ".join(words)
            return edited

        cases = {
            "data byte": changed(5, lambda dw: dw ^ 0x100),
            "tag": changed(2, lambda dw: dw ^ 0x100),
            "byte count": changed(1, lambda dw: dw - 4),
            "lower address": changed(2, lambda dw: dw | 0x4),
            "completer": changed(1, lambda dw: dw | 0x10000),
        }
        for name, edited in cases.items():
            with self.subTest(name=name):
                code, output = run_order(out, edited)
                self.assertEqual(code, 1, output)
        # the second read takes the second captured data, so handing it the first fails
        second = [index for index, line in enumerate(lines) if line.split()[4].startswith("4a")][-1]
        edited = list(lines)
        words = edited[second].split()
        edited[second] = " ".join(words[:7] + ["a1"] * (len(words) - 7))
        code, output = run_order(out, edited)
        self.assertEqual(code, 1, output)
        self.assertIn("CB holds b1", output)

    def test_splits(self):
        text = ("case split\nup 1000 R: MRd addr=0x200000 len=128 tag=1 req=0x0100\n"
                "down 1500 C: CplD of=R lo=0x00 bc=512 data=0x11111111,x127\n"
                "up 2000 W: MWr addr=0x300000 len=1 data=0x9\nexpect none\n")
        out, parsed = compiled("inline_split", text)
        lines = ideal_link(parsed)
        self.assertEqual(run_order(out, lines)[0], 0)
        smaller = ideal_link(parsed, mps=128)
        self.assertEqual(len([line for line in smaller if line.startswith("D")]), 1 + 4)
        code, output = run_order(out, smaller)
        self.assertRegex(output, r"FAIL +completion splits")
        with open(os.path.join(out, "trace.txt")) as handle:
            text = handle.read().replace("mps 512", "mps 128")
        write(os.path.join(out, "trace.txt"), text.splitlines())
        self.assertEqual(run_order(out, smaller)[0], 0)
        code, output = run_order(out, lines)
        self.assertRegex(output, r"FAIL +completion splits")
        with open(os.path.join(out, "trace.txt")) as handle:
            text = handle.read().replace("mps 128", "mps 256")
        write(os.path.join(out, "trace.txt"), text.splitlines())
        code, output = run_order(out, smaller)
        self.assertRegex(output, r"FAIL +completion splits")

    def test_unanswered_read_and_bad_files(self):
        out, parsed = compiled("pipeline_store_refill")
        lines = ideal_link(parsed)
        last_completion = [index for index, line in enumerate(lines) if line.split()[4].startswith("4a")][-1]
        code, output = run_order(out, lines[:last_completion] + lines[last_completion + 1:])
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +every emulated read answered")
        code, output = run_order(out, lines + ["D 5 zz"])
        self.assertEqual(code, 1, output)
        short = lines[0].split()
        code, output = run_order(out, [" ".join(short[:-1])] + lines[1:])
        self.assertEqual(code, 1, output)


class GeneratorTests(unittest.TestCase):
    def test_random_scenario(self):
        out = os.path.join(BUILD, "random")
        os.makedirs(out, exist_ok=True)
        path = os.path.join(out, "random.txt")
        summary = gen_random.generate(path, seed=7, tlps=20000)
        self.assertGreaterEqual(summary["tlps"], 20000)
        for kind in gen_random.DEVIATIONS:
            self.assertGreater(summary["deviations"].get(kind, 0), 0, kind)
        parsed = scenario.parse(path)
        self.assertGreaterEqual(len(parsed.tlps), 20000)
        sizes = {fields.read_range(item.dws)[1] - fields.read_range(item.dws)[0]
                 for item in parsed.tlps if item.is_read}
        self.assertGreaterEqual(len(sizes), 4)
        scenario.compile_scenario(parsed, os.path.join(out, "compiled"))
        expectation = check_replay.read_expect(os.path.join(out, "compiled", "expect.txt"))
        self.assertEqual(expectation.mode, "counted")
        entries = [entry_line(expectation, cls, label, 2) for cls, label, argument in expectation.entries
                   if argument is None]
        entries += [entry_line(expectation, cls, label, 2, argument=argument)
                    for cls, label, argument in expectation.entries if argument is not None]
        random.Random(1).shuffle(entries)
        folder = os.path.join(out, "compiled")
        self.assertEqual(run_replay(folder, entries)[0], 0)
        self.assertEqual(run_replay(folder, entries[1:])[0], 1)
        again = os.path.join(out, "again.txt")
        gen_random.generate(again, seed=7, tlps=20000)
        with open(path) as first, open(again) as second:
            self.assertEqual(first.read(), second.read())

    def test_core_reset_is_not_logged(self):
        out = os.path.join(BUILD, "random_reset")
        os.makedirs(out, exist_ok=True)
        for reset, action, logged in (("emulator", "rst_pulse", True), ("core", "reset_core", False)):
            with self.subTest(reset=reset):
                path = os.path.join(out, "random_%s.txt" % reset)
                gen_random.generate(path, seed=5, tlps=3000, reset=reset)
                with open(path) as handle:
                    text = handle.read()
                self.assertIn("endpoint %s " % action, text)
                self.assertEqual("expect LINK_RESET -" in text, logged)

    def test_random_scenario_without_reset_for_a_capture(self):
        out = os.path.join(BUILD, "random_no_reset")
        os.makedirs(out, exist_ok=True)
        path = os.path.join(out, "random.txt")
        summary = gen_random.generate(path, seed=5, tlps=3000, reset="none")
        with open(path) as handle:
            text = handle.read()
        self.assertNotIn("endpoint rst_pulse", text)
        self.assertNotIn("endpoint reset_core", text)
        self.assertNotIn("LINK_RESET", text)
        self.assertNotIn("link_reset", summary["deviations"])
        parsed = scenario.parse(path)
        source, _ = scenario.compile_scenario(parsed, os.path.join(out, "compiled"))
        self.assertEqual(source, "capture")
        script = os.path.join(out, "compiled", "endpoint.script")
        with open(script) as handle:
            commands = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        self.assertNotIn("R", commands)
        self.assertNotIn("X", commands)
        for name in ("down.tap", "up.tap"):
            self.assertTrue(os.path.isfile(os.path.join(out, "compiled", name)), name)

    def test_faithful_random_scenario_passes_the_order_check(self):
        out = os.path.join(BUILD, "random_faithful")
        os.makedirs(out, exist_ok=True)
        path = os.path.join(out, "random.txt")
        gen_random.generate(path, seed=3, tlps=6000, deviations=False)
        parsed = scenario.parse(path)
        scenario.compile_scenario(parsed, out)
        lines = ideal_link(parsed)
        code, output = run_order(out, lines)
        self.assertEqual(code, 0, output)
        doorbells = [index for index, line in enumerate(lines) if line.startswith("D") and
                     line.split()[6] == "%x" % gen_random.DOORBELL]
        moved = list(lines)
        index = doorbells[len(doorbells) // 2]
        moved.insert(index + 40, moved.pop(index))
        code, output = run_order(out, moved)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL +reads after earlier posted writes")


if __name__ == "__main__":
    unittest.main()
