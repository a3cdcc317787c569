"""Unit test of flow/check_io.py on the routed designs of make_fixture.sh."""
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW = os.path.join(HERE, "..", "..", "..", "flow")
SCRIPT = os.path.join(FLOW, "check_io.py")
sys.path.insert(0, FLOW)
from cell_timing import find_database  # noqa: E402

DATABASE = str(find_database(None, 8))
LPF = os.path.join(HERE, "io_pins.lpf")


def load(variant):
    with open(os.path.join(HERE, variant, "routed.json")) as handle:
        return json.load(handle)


def cells(design):
    return next(iter(design["modules"].values()))["cells"]


def io_cell_of(design, port):
    found = [cell for name, cell in cells(design).items() if name.startswith(port) and name.endswith("$IOL")]
    assert len(found) == 1, port
    return found[0]


def run_check(variant="good", design=None, lpf=None, database=DATABASE):
    with tempfile.TemporaryDirectory() as folder:
        routed = os.path.join(HERE, variant, "routed.json")
        if design is not None:
            routed = os.path.join(folder, "routed.json")
            with open(routed, "w") as handle:
                json.dump(design, handle)
        lpf_path = LPF
        if lpf is not None:
            lpf_path = os.path.join(folder, "pins.lpf")
            with open(lpf_path, "w") as handle:
                handle.write(lpf)
        result = subprocess.run(
            [sys.executable, SCRIPT, routed, os.path.join(HERE, variant, "delays.json"),
             "--lpf", lpf_path, "--database", database],
            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


class CheckIo(unittest.TestCase):

    def test_routed_design_passes(self):
        status, output = run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("16 pins: 12 with their registers in their I/O cells, 2 in the fabric by plan, "
                      "2 clock inputs, 0 failures", output)
        self.assertRegex(output, r"sram_dq_io\[0\]\s+C18\s+X126/Y11/IOLOGICA\s+IREG OREG TSREG\s+1\.24\s+2\.88")
        self.assertRegex(output, r"sram_clk_o\[0\]\s+K16\s+X126/Y29/IOLOGICA\s+ODDRX1F\s+-\s+2\.61")
        self.assertRegex(output, r"rxa_frame_i\s+H4\s+X0/Y41/IOLOGICA\s+IDDRX2F\s+0\.77")
        self.assertRegex(output, r"emu_rst_n_i\s+B17\s+fabric\s+fabric input\s+\d+\.\d\d")
        self.assertIn("ODDRX1F          from pll.CLKOS2", output)

    def test_planted_fabric_register_fails(self):
        # The same design with the register of sram_addr_o[1] routed in the fabric.
        status, output = run_check("fabric_address")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_addr_o[1]: no I/O cell in use at the pin's own site", output)
        self.assertIn("FAIL sram_addr_o[1]: its data comes from a register in the fabric", output)
        self.assertIn(", 1 failures", output)

    def test_register_at_another_site_fails(self):
        design = load("good")
        io_cell_of(design, "sram_addr_o[0]")["attributes"]["NEXTPNR_BEL"] = "X0/Y89/IOLOGICA"
        status, output = run_check(design=design)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_addr_o[0]: no I/O cell in use at the pin's own site", output)

    def test_input_register_not_used_fails(self):
        design = load("good")
        io_cell_of(design, "data_pin[0]")["parameters"]["FF.INREGMODE"] = "NONE"
        status, output = run_check(design=design)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_dq_io[0]: no IREG in the I/O cell", output)

    def test_forwarded_clock_on_falling_edge_fails(self):
        design = load("good")
        io_cell_of(design, "sram_clk_o[1]")["parameters"]["CLKOMUX"] = "INV"
        status, output = run_check(design=design)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_clk_o[1]: output register on the falling edge", output)

    def test_forwarded_clock_that_does_not_rise_with_its_clock_fails(self):
        design = load("good")
        cell = io_cell_of(design, "sram_clk_o[0]")
        cell["connections"]["TXDATA0"], cell["connections"]["TXDATA1"] = \
            cell["connections"]["TXDATA1"], cell["connections"]["TXDATA0"]
        status, output = run_check(design=design)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_clk_o[0]: D0 is not 1 or D1 is not 0", output)

    def test_register_on_another_clock_fails(self):
        design = load("good")
        emu = io_cell_of(design, "emu_rx_data_i[0]")
        emu["connections"]["CLK"] = io_cell_of(design, "data_pin[0]")["connections"]["CLK"]
        status, output = run_check(design=design)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL emu_rx_data_i[0]: clocked by $glbnet$sram_clk", output)

    def test_pin_without_plan_entry_fails(self):
        with open(LPF) as handle:
            lpf = handle.read() + 'LOCATE COMP "sram_spare_o" SITE "K5";\n'
        status, output = run_check(lpf=lpf)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_spare_o: no entry in the I/O plan", output)

    def test_pin_without_routed_cell_fails(self):
        with open(LPF) as handle:
            lpf = handle.read().replace('"sram_we_n_o" SITE "H1"', '"sram_we_n_o" SITE "K5"')
        status, output = run_check(lpf=lpf)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL sram_we_n_o: no routed pin cell at ball K5", output)

    def test_unrouted_netlist_fails(self):
        design = load("good")
        for net in next(iter(design["modules"].values()))["netnames"].values():
            net.pop("attributes", None)
        status, output = run_check(design=design)
        self.assertEqual(status, 2, output)
        self.assertIn("not routed", output)

    def test_missing_database_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = run_check(database=folder)
        self.assertEqual(status, 2, output)
        self.assertIn("no Trellis timing database", output)


if __name__ == "__main__":
    unittest.main()
