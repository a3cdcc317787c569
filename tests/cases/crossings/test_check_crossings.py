"""Unit test of flow/check_crossings.py on the routed designs of make_fixture.sh."""
import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW = os.path.join(HERE, "..", "..", "..", "flow")
SCRIPT = os.path.join(FLOW, "check_crossings.py")
sys.path.insert(0, FLOW)
from cell_timing import find_database  # noqa: E402

# The installed database of speed grade 8; a missing one fails every test here.
DATABASE = str(find_database(None, 8))


def fixture(folder):
    return {name: os.path.join(folder, name) for name in ("routed.json", "delays.json", "crossings.tsv")}


def without(table, row):
    return "".join(line for line in table.splitlines(True) if not line.startswith(row + "\t"))


class RoutedFixture:
    files = fixture(HERE)

    def read(self, name):
        with open(self.files[name]) as handle:
            return handle.read()

    def run_check(self, database=DATABASE, **replaced):
        with tempfile.TemporaryDirectory() as folder:
            paths = dict(self.files)
            for name, text in replaced.items():
                name = name.replace("_", ".")
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            result = subprocess.run(
                [sys.executable, SCRIPT, paths["routed.json"], paths["delays.json"],
                 "--table", paths["crossings.tsv"], "--database", database],
                capture_output=True, text=True, timeout=120)
        return result.returncode, result.stdout + result.stderr


class CheckCrossings(RoutedFixture, unittest.TestCase):

    def test_full_table_passes(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("6 rows, 0 failures", output)
        self.assertRegex(output, r"toggle\s+0\.76\s+3\.00\s+ok\s+toggle_TRELLIS_FF_Q -> sync_first")

    def test_removed_row_is_an_unlisted_crossing(self):
        table = without(self.read("crossings.tsv"), "bus")
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("unlisted crossing posedge $glbnet$clk_a$TRELLIS_IO_IN -> posedge "
                      "$glbnet$clk_b$TRELLIS_IO_IN: bus_a_TRELLIS_FF_Q", output)

    def test_crossing_that_is_not_the_worst_of_its_pair_is_found(self):
        # The toggle is the fastest clk_a -> clk_b crossing; without its row it must still fail.
        table = without(self.read("crossings.tsv"), "toggle")
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("toggle_TRELLIS_FF_Q -> sync_first_TRELLIS_FF_Q.M (0.76 ns) matches no row", output)

    def test_lut_ram_content_is_a_crossing(self):
        table = without(self.read("crossings.tsv"), "memory")
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("memory.0.0$DPRAM_COMB", output)
        self.assertIn("matches no row", output)

    def test_tight_bound_fails(self):
        table = self.read("crossings.tsv").replace("^bus_a\t3.0", "^bus_a\t1.0")
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL bus: 1.13 ns > 1.00 ns", output)

    def test_row_without_crossing_fails(self):
        table = self.read("crossings.tsv") + "stale\tposedge $glbnet$clk_b$TRELLIS_IO_IN\tposedge " \
            "$glbnet$clk_a$TRELLIS_IO_IN\t^nothing_here\t5.0\n"
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assertIn("stale: no routed crossing", output)

    def test_unrouted_netlist_fails(self):
        design = json.loads(self.read("routed.json"))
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

    def test_missing_database_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = self.run_check(database=folder)
        self.assertEqual(status, 2, output)
        self.assertIn("no Trellis timing database", output)

    def test_database_without_the_slice_fails(self):
        with open(DATABASE) as handle:
            cells = json.load(handle)
        del cells["SLOGICB"]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "cells.json")
            with open(path, "w") as handle:
                json.dump(cells, handle)
            status, output = self.run_check(database=path)
        self.assertEqual(status, 2, output)
        self.assertIn("no entry SLOGICB", output)

    def test_netlist_without_modes_fails(self):
        design = json.loads(self.read("routed.json"))
        for module in design["modules"].values():
            for cell in module["cells"].values():
                cell.pop("parameters", None)
        status, output = self.run_check(routed_json=json.dumps(design))
        self.assertEqual(status, 2, output)
        self.assertIn("has no parameters, so its mode is unknown", output)

    def test_lut_ram_is_timed_from_its_write_clock(self):
        # WCK to F of SDPRAME (0.717 ns), not a slice flip-flop's clock to Q, starts the memory row.
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"memory\s+0\.84\s+3\.00\s+ok\s+memory\.0\.0\$DPRAM_COMB1 -> read_data")

    def test_pin_paths_include_the_pad_buffers(self):
        # LVCMOS33 PAD to PADDI (0.970 ns) at a pin input, PADDO to PAD (2.193 ns) at a pin output.
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"pin-input\s+3\.16\s+5\.00\s+ok\s+async_in\$tr_io -> pin_first")
        self.assertRegex(output, r"outputs\s+6\.07\s+8\.00\s+ok\s+bus_b_TRELLIS_FF_Q_1 -> data_out\[3\]")

    def test_bad_table_line_fails(self):
        status, output = self.run_check(crossings_tsv=self.read("crossings.tsv") + "short\trow\n")
        self.assertEqual(status, 2, output)
        self.assertIn("expected 5 tab-separated fields", output)


class GlobalResetCrossings(RoutedFixture, unittest.TestCase):
    # reset_sync leaves clk_a through the DCCA reset_buffer, with loads in clk_a, in clk_b and at a pin
    files = fixture(os.path.join(HERE, "global_reset"))
    source = "reset_sync_TRELLIS_FF_Q_1"

    def assert_only_failure(self, output, failure):
        self.assertIn(f"FAIL {failure}", output)
        self.assertIn(" rows, 1 failures\n", output)
        self.assertNotIn("reset_buffer", output)
        self.assertNotIn("posedge reset_sync", output)

    def test_full_table_passes(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("13 crossing source-to-endpoint pairs, 6 rows, 0 failures", output)
        self.assertRegex(output, r"reset-other\s+1\.45\s+5\.00\s+ok\s+reset_sync_TRELLIS_FF_Q_1 -> "
                                 r"reset_seen_TRELLIS_FF_Q\.M  \(no database arc: DCCA\)")
        self.assertRegex(output, r"reset-pin\s+4\.28\s+5\.00\s+ok\s+reset_sync_TRELLIS_FF_Q_1 -> "
                                 r"reset_out_n\$tr_io\.I  \(no database arc: DCCA\)")

    def test_same_clock_loads_are_not_crossings(self):
        # The DCCA's loads in clk_a, reset and data inputs, are timed by nextpnr on clk_a.
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertNotIn("reset_buffer", output)
        self.assertNotIn("reset_sync_TRELLIS_FF_Q_1 -> count", output)

    def test_other_domain_row_removed(self):
        status, output = self.run_check(crossings_tsv=without(self.read("crossings.tsv"), "reset-other"))
        self.assertEqual(status, 1, output)
        self.assert_only_failure(
            output, "unlisted crossing posedge $glbnet$clk_a$TRELLIS_IO_IN -> posedge clk_b$TRELLIS_IO_IN: "
            f"{self.source} -> reset_seen_TRELLIS_FF_Q.M (1.45 ns) matches no row")

    def test_pin_row_removed(self):
        status, output = self.run_check(crossings_tsv=without(self.read("crossings.tsv"), "reset-pin"))
        self.assertEqual(status, 1, output)
        self.assert_only_failure(
            output, "unlisted crossing posedge $glbnet$clk_a$TRELLIS_IO_IN -> <async>: "
            f"{self.source} -> reset_out_n$tr_io.I (4.28 ns) matches no row")

    def test_tight_bound_fails(self):
        table = re.sub(r"^(reset-other\t.*\t)5\.0$", r"\g<1>1.0", self.read("crossings.tsv"), flags=re.M)
        self.assertNotEqual(table, self.read("crossings.tsv"))
        status, output = self.run_check(crossings_tsv=table)
        self.assertEqual(status, 1, output)
        self.assert_only_failure(
            output, f"reset-other: 1.45 ns > 1.00 ns ({self.source} -> reset_seen_TRELLIS_FF_Q.M)")


if __name__ == "__main__":
    unittest.main()
