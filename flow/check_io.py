#!/usr/bin/env python3
"""Where the register of every SRAM, emulator link and trace link pin sits in a routed image."""
import argparse
import re
import sys

from cell_timing import CellTiming, TimingError, find_database
from check_crossings import ASYNC, CheckError, Delays, Netlist

# Port (without its bit index), the kind of I/O cell the plan puts it in, and the clock
# of that cell. {link} stands for the link letter of the port.
PLAN = [
    (r"rx([ab])_clk_i", "edge clock", None),
    (r"rx([ab])_(data|frame)_i", "IDDRX2F", r"\$glbnet\$link_{link}\.sclk"),
    (r"sram_dq_io", "IREG OREG TSREG", r"\$glbnet\$sram_clk"),
    (r"sram_(addr_o|ce_n_o|we_n_o|adv_o)", "OREG", r"\$glbnet\$sram_clk"),
    (r"sram_clk_o", "ODDRX1F", r"\$glbnet\$sram_fwd_clk"),
    (r"emu_(rx_data|rx_valid|rx_last|tx_credit|tx_credit_class)_i", "IREG", r"\$glbnet\$emu_clk_i"),
    (r"emu_(tx_data|tx_valid|tx_last|rx_credit|rx_credit_class)_o", "OREG", r"\$glbnet\$emu_clk_i"),
    (r"emu_clk_i", "primary clock", None),
    (r"emu_rst_n_i", "fabric input", None),
    (r"emu_link_rst_n_o", "fabric output", None),
]
INTERFACES = re.compile(r"(sram_|emu_|rx[ab]_)")
GROUND = "$PACKER_GND_NET"
SUPPLY = "$PACKER_VCC_NET"


def read_pins(path):
    """Port bit -> ball, from the LOCATE lines of an LPF."""
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
            if match:
                pins[match.group(1)] = match.group(2)
    if not pins:
        raise CheckError(f"{path}: no LOCATE lines")
    return pins


def plan_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for pattern, kind, clock in PLAN:
        match = re.fullmatch(pattern, base)
        if match:
            if clock and "{link}" in clock:
                clock = clock.replace("{link}", match.group(1))
            return kind, clock
    return None, None


class Pins:
    def __init__(self, netlist, delays, timing):
        self.netlist = netlist
        self.delays = delays
        self.timing = timing
        self.by_ball = {}
        self.by_site = {}
        self.users = {}
        for name, cell in netlist.cells.items():
            attributes = cell.get("attributes", {})
            if cell["type"] == "TRELLIS_IO" and "LOC" in attributes:
                self.by_ball[attributes["LOC"]] = name
            if "NEXTPNR_BEL" in attributes:
                self.by_site[attributes["NEXTPNR_BEL"]] = name
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.users.setdefault(bit, []).append((name, port))

    def bit(self, cell_name, port):
        bits = self.netlist.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net(self, cell_name, port):
        bit = self.bit(cell_name, port)
        return None if bit is None else self.netlist.net_name.get(bit, f"net{bit}")

    def route(self, sink, port):
        if (sink, port) not in self.delays.route:
            raise CheckError(f"no routed arc into {sink}.{port}")
        return self.delays.route[(sink, port)]

    def io_cell(self, pad):
        """The IOLOGIC or SIOLOGIC at the pad's own site, if one is used."""
        site = self.netlist.cells[pad].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"(X\d+/Y\d+/)PIO([A-D])", site)
        if not match:
            raise CheckError(f"{pad}: no PIO site in NEXTPNR_BEL ({site or 'none'})")
        for kind in ("IOLOGIC", "SIOLOGIC"):
            name = self.by_site.get(f"{match.group(1)}{kind}{match.group(2)}")
            if name:
                return name
        return None

    def fabric_sinks(self, pad):
        """Loads of the pad's input other than its own I/O cell."""
        bit = self.bit(pad, "O")
        own = self.io_cell(pad)
        return [(cell, port) for cell, port in self.users.get(bit, []) if cell != own] if bit is not None else []

    def forward(self, bit, arrival, seen):
        """Latest arrival at the first registers reached from net bit, through logic only."""
        latest = []
        for cell_name, port in self.users.get(bit, []):
            if (cell_name, port) in seen:
                continue
            seen.add((cell_name, port))
            cell = self.netlist.cells[cell_name]
            here = arrival + self.route(cell_name, port)
            if cell["type"] == "TRELLIS_IO":
                continue
            if self.netlist.clock(cell_name) is not None:
                latest.append((here + self.timing.capture(cell, port), cell_name, port))
                continue
            directions = cell.get("port_directions", {})
            for out_port, bits in cell["connections"].items():
                if directions.get(out_port) == "output":
                    for out_bit in bits:
                        if isinstance(out_bit, int):
                            latest += self.forward(out_bit, here + self.timing.logic(cell, out_port), seen)
        return latest

    def backward(self, pad, port):
        """Latest arrival at a pad input from registers and, apart, from other pins, through logic only."""
        bit = self.bit(pad, port)
        registers = None
        from_pins = None
        for launch in sorted(self.netlist.launch_clocks(bit)) if bit is not None else []:
            found = self.delays.endpoint(pad, port, bit, launch)
            if not found:
                continue
            if launch == ASYNC:
                from_pins = (found[0], launch)
            elif registers is None or found[0] > registers[0]:
                registers = (found[0], f"posedge {launch}")
        return registers, from_pins

    def fabric_input(self, io, port, fabric):
        """Routed arc from the fabric into an I/O cell's data input. A constant is routed but never
        changes, so it does not count."""
        if self.net(io, port) in (GROUND, SUPPLY):
            return fabric
        return max(fabric or 0.0, self.route(io, port))

    def pll_output(self, clock_net_bit):
        """(PLL cell, output port) behind a global clock net, through its DCCA."""
        if clock_net_bit not in self.netlist.driver:
            return None
        cell_name, port = self.netlist.driver[clock_net_bit]
        if self.netlist.cells[cell_name]["type"] == "DCCA":
            return self.pll_output(self.bit(cell_name, "CLKI"))
        return cell_name, port


def check_pin(pins, port, ball, kind, clock):
    """One result row: (port, ball, site, kind, clock, pad ns in, pad ns out, fabric ns, problems)."""
    netlist, timing = pins.netlist, pins.timing
    pad = pins.by_ball.get(ball)
    if pad is None:
        return (port, ball, "-", kind, "-", None, None, None, [f"no routed pin cell at ball {ball}"])
    problems = []
    pad_cell = netlist.cells[pad]

    # clock pins
    if kind in ("edge clock", "primary clock"):
        wanted = "ECLKSYNCB" if kind == "edge clock" else "DCCA"
        loads = [netlist.cells[cell]["type"] for cell, _port in pins.users.get(pins.bit(pad, "O"), [])]
        if wanted not in loads:
            problems.append(f"the pad drives {', '.join(sorted(set(loads))) or 'nothing'}, not a {wanted}")
        return (port, ball, "-", kind, pins.net(pad, "O") or "-", None, None, None, problems)

    # fabric by plan
    if kind == "fabric input":
        bit = pins.bit(pad, "O")
        reached = pins.forward(bit, timing.clock_to_out(pad_cell, "O"), set()) if bit is not None else []
        if not reached:
            return (port, ball, "fabric", kind, "-", None, None, None, ["no register behind the pad"])
        delay, cell_name, cell_port = max(reached)
        return (port, ball, "fabric", kind, f"{cell_name}.{cell_port}", delay, None, None, problems)
    if kind == "fabric output":
        registers, from_pins = pins.backward(pad, "I")
        if registers is None:
            return (port, ball, "fabric", kind, "-", None, None, None, ["no register drives the pad"])
        source = f"from {registers[1]}"
        if from_pins is not None:
            source += f", from pins {from_pins[0]:.2f} ns"
        return (port, ball, "fabric", kind, source, None, registers[0], None, problems)

    # registers in the I/O cell
    io = pins.io_cell(pad)
    if io is None:
        problems = ["no I/O cell in use at the pin's own site"]
        registers = pins.backward(pad, "I")[0] if pins.bit(pad, "I") is not None else None
        if registers:
            problems.append(f"its data comes from a register in the fabric, {registers[0]:.2f} ns to the pad")
        return (port, ball, "fabric", kind, "-", None, None, None, problems)
    cell = netlist.cells[io]
    parameters = cell.get("parameters", {})
    site = cell.get("attributes", {}).get("NEXTPNR_BEL", "-")
    clock_net = pins.net(io, "CLK") or "-"
    if not re.match(clock, clock_net):
        problems.append(f"clocked by {clock_net}")
    inputs = "IREG" in kind or kind == "IDDRX2F"
    outputs = "OREG" in kind or kind == "ODDRX1F"
    if inputs and parameters.get("CLKIMUX", "CLK") != "CLK":
        problems.append("input register on the falling edge")
    if outputs and parameters.get("CLKOMUX", "CLK") != "CLK":
        problems.append("output register on the falling edge")

    pad_in = None
    pad_out = None
    fabric = None
    if inputs:
        if pins.bit(io, "PADDI") != pins.bit(pad, "O"):
            problems.append("the I/O cell does not take the pad's input")
        if pins.fabric_sinks(pad):
            cell_name, cell_port = pins.fabric_sinks(pad)[0]
            problems.append(f"the pad also drives {cell_name}.{cell_port} in the fabric")
        if kind == "IDDRX2F":
            mode_ok = parameters.get("MODE") == "IDDRXN" and parameters.get("IDDRXN.MODE") == "IDDRX2"
            outs = [f"RXDATA{index}" for index in range(4)]
        else:
            mode_ok = parameters.get("MODE") == "IREG_OREG" and parameters.get("FF.INREGMODE") == "FF"
            outs = ["INFF"]
        if not mode_ok:
            problems.append(f"no {kind.split()[0]} in the I/O cell (mode {parameters.get('MODE')})")
        outs = [out for out in outs if pins.bit(io, out) is not None]
        if not outs:
            problems.append("no register output of the I/O cell reaches the fabric")
        pad_in = timing.clock_to_out(pad_cell, "O") + pins.route(io, "PADDI") + timing.capture(cell, "DI")
        for out in outs:
            for user, user_port in pins.users.get(pins.bit(io, out), []):
                fabric = max(fabric or 0.0, pins.route(user, user_port))
    if outputs:
        if pins.bit(pad, "I") is not None:
            problems.append("the pad's data comes from the fabric")
        if pins.bit(pad, "IOLDO") is None or pins.bit(pad, "IOLDO") != pins.bit(io, "IOLDO"):
            problems.append("the pad's data does not come from its I/O cell")
        if kind == "ODDRX1F":
            mode_ok = parameters.get("MODE") == "IDDRX1_ODDRX1"
            if pins.net(io, "TXDATA0") != SUPPLY or pins.net(io, "TXDATA1") != GROUND:
                problems.append("D0 is not 1 or D1 is not 0, so the pad does not rise with the clock")
        else:
            mode_ok = parameters.get("MODE") == "IREG_OREG" and parameters.get("OUTREG.OUTREGMODE") == "FF"
            fabric = pins.fabric_input(io, "TXDATA0", fabric)
        if not mode_ok:
            problems.append(f"no {'ODDRX1F' if kind == 'ODDRX1F' else 'OREG'} in the I/O cell "
                            f"(mode {parameters.get('MODE')})")
        pad_out = timing.clock_to_out(cell, "IOLDO") + pins.route(pad, "IOLDO") + timing.capture(pad_cell, "IOLDO")
    if "TSREG" in kind:
        if pins.bit(pad, "T") is not None:
            problems.append("the pad's release comes from the fabric")
        if pins.bit(pad, "IOLTO") is None or pins.bit(pad, "IOLTO") != pins.bit(io, "IOLTO"):
            problems.append("the pad's release does not come from its I/O cell")
        if parameters.get("TSREG.OUTREGMODE") != "FF":
            problems.append("no TSREG in the I/O cell")
        fabric = pins.fabric_input(io, "TSDATA0", fabric)
        release = timing.clock_to_out(cell, "IOLTO") + pins.route(pad, "IOLTO") + timing.capture(pad_cell, "IOLTO")
        pad_out = max(pad_out or 0.0, release)
    return (port, ball, site, kind, clock_net, pad_in, pad_out, fabric, problems)


def forwarded_clocks(pins, results):
    """The SRAM clocks must leave as the data does: an I/O cell register on a rising edge of the same PLL."""
    problems = []
    lines = []
    forwarded = [row for row in results if row[3] == "ODDRX1F"]
    data = [row for row in results if row[0].startswith("sram_") and "OREG" in row[3]]
    if not forwarded or not data:
        return ["no forwarded SRAM clock or no SRAM output in the plan"], lines
    sources = {}
    for row in forwarded + data:
        io = pins.io_cell(pins.by_ball[row[1]]) if row[1] in pins.by_ball else None
        if io is None or row[8]:
            continue
        source = pins.pll_output(pins.bit(io, "CLK"))
        sources.setdefault(row[3], set()).add(source)
    plls = {source[0] for group in sources.values() for source in group if source}
    kinds = {pins.netlist.cells[name]["type"] for name in plls}
    if len(plls) != 1 or kinds != {"EHXPLLL"}:
        problems.append(f"the SRAM clocks and data come from {', '.join(sorted(plls)) or 'no PLL'}, not one PLL")
    for kind, group in sorted(sources.items()):
        outputs = ", ".join(sorted(f"{cell}.{port}" for cell, port in group if cell))
        lines.append(f"{kind:<16} from {outputs}")
    worst = {}
    for row in forwarded + data:
        if row[6] is not None:
            worst[row[3]] = max(worst.get(row[3], 0.0), row[6])
    for kind, delay in sorted(worst.items()):
        lines.append(f"{kind:<16} clock to pad {delay:.2f} ns, largest")
    return problems, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr-ecp5 --write")
    parser.add_argument("delays", help="net arc delays written by flow/routed_delays.py after routing")
    parser.add_argument("--lpf", default="constraints/trace_top.lpf")
    parser.add_argument("--database", help="Trellis database folder, or the cells.json of one speed grade")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()

    try:
        balls = read_pins(args.lpf)
        timing = CellTiming(find_database(args.database, args.speed))
        netlist = Netlist(args.routed)
        pins = Pins(netlist, Delays(netlist, args.delays, timing), timing)
        results = []
        for port, ball in balls.items():
            if not INTERFACES.match(port):
                continue
            kind, clock = plan_of(port)
            if kind is None:
                results.append((port, ball, "-", "-", "-", None, None, None, ["no entry in the I/O plan"]))
                continue
            results.append(check_pin(pins, port, ball, kind, clock))
        if not results:
            raise CheckError(f"{args.lpf}: no SRAM, emulator link or trace link pin")
        clock_problems, clock_lines = forwarded_clocks(pins, results)
    except (OSError, ValueError, CheckError, TimingError) as error:
        print(f"check_io: {error}", file=sys.stderr)
        return 2

    print(f"cell delays from {timing.path}")
    print(f"{'port':<26} {'ball':<5} {'site':<20} {'cell':<16} {'in':>5} {'out':>5} {'fabric':>6}  "
          f"verdict  clock, first or last register")
    failures = 0
    for port, ball, site, kind, clock, pad_in, pad_out, fabric, problems in results:
        figures = " ".join("    -" if value is None else f"{value:5.2f}" for value in (pad_in, pad_out))
        fabric_text = "-" if fabric is None else f"{fabric:.2f}"
        verdict = "FAIL" if problems else "ok"
        failures += bool(problems)
        print(f"{port:<26} {ball:<5} {site:<20} {kind:<16} {figures} {fabric_text:>6}  {verdict:<7}  {clock}")
        for problem in problems:
            print(f"FAIL {port}: {problem}")
    print("forwarded SRAM clocks against the SRAM outputs:")
    for line in clock_lines:
        print(f"  {line}")
    for problem in clock_problems:
        print(f"FAIL forwarded clocks: {problem}")
    failures += len(clock_problems)
    good = [row for row in results if not row[8]]
    clocks = sum(1 for row in good if row[3] in ("edge clock", "primary clock"))
    by_plan = sum(1 for row in good if row[2] == "fabric")
    print(f"{len(results)} pins: {len(good) - clocks - by_plan} with their registers in their I/O cells, "
          f"{by_plan} in the fabric by plan, {clocks} clock inputs, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
