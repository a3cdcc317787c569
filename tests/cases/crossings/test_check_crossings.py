"""Unit test of flow/check_crossings.py on the routed two-clock design of make_fixture.sh."""
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "flow", "check_crossings.py")
FILES = {name: os.path.join(HERE, name) for name in ("routed.json", "delays.json", "report.json", "crossings.tsv")}


def read(name):
    with open(FILES[name]) as handle:
        return handle.read()


class CheckCrossings(unittest.TestCase):

    def run_check(self, **replaced):
        with tempfile.TemporaryDirectory() as folder:
            paths = dict(FILES)
            for name, text in replaced.items():
                name = name.replace("_", ".")
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            result = subprocess.run(
                [sys.executable, SCRIPT, paths["routed.json"], paths["delays.json"], paths["report.json"],
                 "--table", paths["crossings.tsv"]],
                capture_output=True, text=True, timeout=120)
        return result.returncode, result.stdout + result.stderr

    def test_full_table_passes(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("6 rows, 0 failures", output)
        self.assertRegex(output, r"toggle\s+0\.76\s+3\.00\s+ok\s+toggle_TRELLIS_FF_Q -> sync_first")

    def test_removed_row_is_an_unlisted_crossing(self):
        table = "".join(line for line in read("crossings.tsv").splitlines(True) if not line.startswith("bus\t"))
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("unlisted crossing posedge $glbnet$clk_a$TRELLIS_IO_IN -> posedge "
                      "$glbnet$clk_b$TRELLIS_IO_IN: bus_a_TRELLIS_FF_Q", output)

    def test_crossing_that_is_not_the_worst_of_its_pair_is_found(self):
        # The toggle is the fastest clk_a -> clk_b crossing; without its row it must still fail.
        table = "".join(line for line in read("crossings.tsv").splitlines(True) if not line.startswith("toggle\t"))
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("toggle_TRELLIS_FF_Q -> sync_first_TRELLIS_FF_Q.M (0.76 ns) matches no row", output)

    def test_lut_ram_content_is_a_crossing(self):
        table = "".join(line for line in read("crossings.tsv").splitlines(True) if not line.startswith("memory\t"))
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("memory.0.0$DPRAM_COMB", output)
        self.assertIn("matches no row", output)

    def test_tight_bound_fails(self):
        table = read("crossings.tsv").replace("^bus_a\t3.0", "^bus_a\t1.0")
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL bus: 1.13 ns > 1.00 ns", output)

    def test_row_without_crossing_fails(self):
        table = read("crossings.tsv") + "stale\tposedge $glbnet$clk_b$TRELLIS_IO_IN\tposedge " \
            "$glbnet$clk_a$TRELLIS_IO_IN\t^nothing_here\t5.0\n"
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("stale: no routed crossing", output)

    def test_unrouted_netlist_fails(self):
        design = json.loads(read("routed.json"))
        for module in design["modules"].values():
            for net in module["netnames"].values():
                net.pop("attributes", None)
        status, output = self.run_check(routed_json=json.dumps(design))
        self.assertEqual(status, 2, output)
        self.assertIn("not routed", output)

    def test_missing_arc_delays_fail(self):
        status, output = self.run_check(delays_json=json.dumps({"arcs": []}))
        self.assertEqual(status, 2, output)
        self.assertIn("no routed net arcs", output)

    def test_report_without_critical_paths_fails(self):
        status, output = self.run_check(report_json=json.dumps({"fmax": {}}))
        self.assertEqual(status, 2, output)
        self.assertIn("no critical paths", output)

    def test_bad_table_line_fails(self):
        status, output = self.run_check(crossings_tsv=read("crossings.tsv") + "short\trow\n")
        self.assertEqual(status, 2, output)
        self.assertIn("expected 5 tab-separated fields", output)


if __name__ == "__main__":
    unittest.main()
