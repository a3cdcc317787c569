import contextlib
import io
import os
import tempfile
import unittest

from tracemodel import stream
from tracemodel.cli import main
from tracemodel.stream import EventRecord, TlpRecord


class CliTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def run_cli(self, *args):
        output = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
            code = main([str(arg) for arg in args])
        return code, output.getvalue()

    def test_pipeline(self):
        path = self.path
        self.assertEqual(self.run_cli("gen", "--mix", "mixed", "--seed", 3, "--count", 800, "--out-a", path("a.t"),
                                      "--out-b", path("b.t"), "--crc-errors", 0.02, "--drops", 0.01)[0], 0)
        self.assertEqual(self.run_cli("tap", "--traffic", path("b.t"), "--sent", path("b.sent"),
                                      "--words", path("b.words"))[0], 0)
        self.assertEqual(self.run_cli("expect", "--sent-log", path("b.sent"), "--out", path("b.exp"),
                                      "--end-stamp", "ffff0")[0], 0)
        self.assertEqual(self.run_cli("ring-encode", "--records", path("b.exp"), "--direction", "b",
                                      "--start-stamp", "0", "--out", path("b.ring"))[0], 0)
        self.assertEqual(self.run_cli("ring-decode", "--ring", path("b.ring"), "--direction", "b",
                                      "--out", path("b.dec"))[0], 0)
        code, text = self.run_cli("compare-records", path("b.exp"), path("b.dec"))
        self.assertEqual(code, 0, text)

        # a flipped bit in the ring makes the compare fail
        with open(path("b.ring")) as handle:
            lines = handle.read().splitlines()
        middle = len(lines) // 2
        lines[middle] = "%016x" % (int(lines[middle], 16) ^ 1 << 40)
        with open(path("bad.ring"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.run_cli("ring-decode", "--ring", path("bad.ring"), "--direction", "b", "--out", path("bad.dec"))
        code, text = self.run_cli("compare-records", path("b.exp"), path("bad.dec"))
        self.assertEqual(code, 1)
        self.assertIn("MISMATCH", text)

        # the wrong direction gives ring errors only
        self.run_cli("ring-decode", "--ring", path("b.ring"), "--direction", "a", "--out", path("a.dec"))
        self.assertEqual(self.run_cli("compare-records", path("b.exp"), path("a.dec"))[0], 1)

    def test_expect_with_an_overflow_tail(self):
        path = self.path
        self.run_cli("gen", "--mix", "min_b2b", "--seed", 2, "--count", 40, "--out-a", path("a.t"), "--out-b", path("b.t"))
        self.run_cli("tap", "--traffic", path("a.t"), "--sent", path("a.sent"))
        self.assertEqual(self.run_cli("expect", "--sent-log", path("a.sent"), "--out", path("whole.exp"),
                                      "--end-stamp", "ffff0")[0], 0)
        self.assertEqual(self.run_cli("expect", "--sent-log", path("a.sent"), "--out", path("tail.exp"),
                                      "--end-stamp", "ffff0", "--overflow-tail", 3)[0], 0)
        whole = stream.read_stream(path("whole.exp"))
        tail = stream.read_stream(path("tail.exp"))
        records = [item for item in whole if isinstance(item, TlpRecord)]
        self.assertEqual(tail[:-2], whole[:len(records) - 3])
        self.assertEqual(tail[-2:], [EventRecord(stream.OVERFLOW, 3, records[-1].stamp), whole[-1]])
        code, text = self.run_cli("expect", "--sent-log", path("a.sent"), "--out", path("bad.exp"),
                                  "--overflow-tail", len(records) + 1)
        self.assertEqual(code, 2)
        self.assertIn("reach the record FIFO", text)

    def test_roundtrip_and_ratios(self):
        code, text = self.run_cli("roundtrip", "--mix", "dma", "--seed", 1, "--count", 500, "--keep", self.path("rt"))
        self.assertEqual(code, 0, text)
        self.assertTrue(os.path.exists(self.path("rt/dma_1_a.ring")))
        code, text = self.run_cli("ratios", "--mixes", "config", "--count", 300, "--out", self.path("ratios.md"))
        self.assertEqual(code, 0, text)
        with open(self.path("ratios.md")) as handle:
            self.assertIn("| config | a |", handle.read())

    def test_flip_check(self):
        code, text = self.run_cli("flip-check", "--mix", "config", "--seed", 1, "--count", 8, "--direction", "b")
        self.assertEqual(code, 0, text)
        self.assertIn("1024 bits flipped one at a time, 0 not detected", text)

    def test_stamp_tolerance(self):
        with open(self.path("x.rec"), "w") as handle:
            handle.write("V 1 0000 000000000010\n")
        with open(self.path("y.rec"), "w") as handle:
            handle.write("V 1 0000 000000000013\n")
        self.assertEqual(self.run_cli("compare-records", self.path("x.rec"), self.path("y.rec"))[0], 1)
        self.assertEqual(self.run_cli("compare-records", self.path("x.rec"), self.path("y.rec"),
                                      "--stamp-tolerance", 3)[0], 0)

    def test_bad_input(self):
        with open(self.path("bad.rec"), "w") as handle:
            handle.write("H 12\n")
        self.assertEqual(self.run_cli("ring-encode", "--records", self.path("bad.rec"), "--direction", "a",
                                      "--start-stamp", "0", "--out", self.path("x"))[0], 2)
        self.assertEqual(self.run_cli("compare-records", self.path("bad.rec"), self.path("bad.rec"))[0], 2)
        self.assertEqual(self.run_cli("ring-decode", "--ring", self.path("missing"), "--direction", "a",
                                      "--out", self.path("x"))[0], 2)
        with open(self.path("open.rec"), "w") as handle:
            handle.write("V 1 0000 000000000010\n")
        code, text = self.run_cli("ring-encode", "--records", self.path("open.rec"), "--direction", "a",
                                  "--start-stamp", "0", "--out", self.path("x"))
        self.assertEqual(code, 2)
        self.assertIn("no end event", text)
