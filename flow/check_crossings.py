#!/usr/bin/env python3
"""Bound every clock crossing of a routed design by its own routed delay.

We find the crossings in the routed netlist (nextpnr --write): from every
input of every register, RAM and output pin we walk back through
combinational cells to the registers and pins that launch its data, and each
one on another clock is a crossing. It must match a row of flow/crossings.tsv
for its clock pair. Its figure is the longest path from a register of the
launch clock to the endpoint, summed from the routed delay of every net arc
(written by flow/routed_delays.py after routing) and, for every cell on the
way, the largest arc of its configured type and mode in the Trellis timing
database, with the setup of the endpoint or the buffer of an output pin. It
must meet the row's limit.
"""
import argparse
import json
import re
import sys

from cell_timing import NO_ENTRY, CellTiming, TimingError, find_database

sys.setrecursionlimit(100000)

ASYNC = "<async>"
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB", "CLKI", "SCLK", "ECLK", "ECLKI", "PCLK")
RAM_READ_PORTS = ("A", "B", "C", "D")


class CheckError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
            name, source, destination, pattern, limit = fields
            if any(row["name"] == name for row in rows):
                raise CheckError(f"{path}:{number}: row {name} is listed twice")
            try:
                rows.append({"name": name, "from": source, "to": destination,
                             "pattern": re.compile(pattern), "limit": float(limit)})
            except (re.error, ValueError) as error:
                raise CheckError(f"{path}:{number}: {error}") from None
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def clock_of(event):
    """'posedge $glbnet$core_clk' -> '$glbnet$core_clk'; anything without an edge is a pin."""
    parts = event.split(None, 1)
    if len(parts) == 2 and parts[0] in ("posedge", "negedge"):
        return parts[1]
    return ASYNC


def event_name(clock):
    return clock if clock == ASYNC else f"posedge {clock}"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module in the routed netlist, found {len(modules)}")
        top = next(iter(modules.values()))
        if "cells" not in top or "netnames" not in top:
            raise CheckError(f"{path}: no cells or netnames, so this is not a routed netlist")
        routed = any("ROUTING" in net.get("attributes", {}) for net in top["netnames"].values())
        if not routed:
            raise CheckError(f"{path}: no net carries a ROUTING attribute, so the design was not routed")
        self.cells = top["cells"]
        self.driver = {}
        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or not net.get("hide_name")):
                    self.net_name[bit] = name
        self.memo = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

    def clock(self, cell_name):
        """The clock net of a sequential cell, ASYNC for a pin, None for combinational logic."""
        cell = self.cells[cell_name]
        if cell["type"] in ("TRELLIS_IO", "$nextpnr_ibuf", "$nextpnr_iobuf"):
            return ASYNC
        if cell["type"] == "DCCA":
            return None
        for port in CLOCK_PORTS:
            bits = cell["connections"].get(port, [])
            if bits and isinstance(bits[0], int):
                return self.net_name.get(bits[0], f"net{bits[0]}")
        return None

    def port_clock(self, cell_name, port):
        """The clock of one port: a block RAM's A and B sides have their own."""
        cell = self.cells[cell_name]
        if cell["type"] == "DP16KD":
            side = re.match(r"(AD|DI|DO|CS|OCE|CE|WE|RST)([AB])", port)
            if side:
                letter = side.group(2)
                # At 36 bits the A port writes and the B port reads, each over both data buses.
                width = cell.get("parameters", {}).get("DATA_WIDTH_A", "0")
                if int(str(width), 2 if set(str(width)) <= {"0", "1"} else 10) == 36 and \
                        side.group(1) in ("DI", "DO"):
                    letter = "A" if side.group(1) == "DI" else "B"
                bits = cell["connections"].get("CLK" + letter, [])
                if bits and isinstance(bits[0], int):
                    return self.net_name.get(bits[0], f"net{bits[0]}")
        return self.clock(cell_name)

    def ram_read(self, cell_name):
        """A LUT RAM slice: written on its clock, read through A to D without one."""
        cell = self.cells[cell_name]
        bits = cell["connections"].get("WCK", [])
        return cell["type"] == "TRELLIS_COMB" and bool(bits) and isinstance(bits[0], int)

    def launch_clocks(self, bit):
        """Clocks of the registers and pins whose data reaches net bit, memoized per combinational cell."""
        if bit not in self.driver:
            return frozenset()
        cell_name, driver_port = self.driver[bit]
        clock = self.port_clock(cell_name, driver_port)
        if clock is not None and not self.ram_read(cell_name):
            return frozenset([clock])
        if cell_name in self.memo:
            return self.memo[cell_name]
        self.memo[cell_name] = frozenset()
        found = set() if clock is None else {clock}
        for input_bit in self.walked_inputs(cell_name, clock):
            found |= self.launch_clocks(input_bit)
        self.memo[cell_name] = frozenset(found)
        return self.memo[cell_name]

    def walked_inputs(self, cell_name, clock):
        """Input bits that a walk back passes: all of a logic cell, the read address of a LUT RAM."""
        for port, bits in self.inputs(cell_name):
            if clock is None or port in RAM_READ_PORTS:
                yield from bits

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        # A DCCA is a buffer here: a reset on a global net is data from its
        # synchronizer's clock, and a clock net reaches data only through one.
        buffer = cell["type"] == "DCCA"
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input" and (port not in CLOCK_PORTS or buffer):
                yield port, [bit for bit in bits if isinstance(bit, int)]

    def sources(self, bit, launch):
        """Registers and pins of the launch clock whose data reaches net bit."""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            cell_name, driver_port = self.driver[current]
            clock = self.port_clock(cell_name, driver_port)
            if clock is not None:
                if clock == launch:
                    found.add(cell_name)
                if not self.ram_read(cell_name):
                    continue
            if launch not in self.launch_clocks(current):
                continue
            stack.extend(self.walked_inputs(cell_name, clock))
        return found

    def crossings(self):
        """(source, launch clock, sink, port, capture clock) for every crossing in the netlist."""
        found = []
        for cell_name in sorted(self.cells):
            if self.clock(cell_name) is None:
                continue
            for port, bits in self.inputs(cell_name):
                if self.ram_read(cell_name) and port in RAM_READ_PORTS:
                    continue
                capture = self.port_clock(cell_name, port)
                for bit in bits:
                    for launch in sorted(self.launch_clocks(bit) - {capture}):
                        for source in sorted(self.sources(bit, launch)):
                            found.append((source, launch, cell_name, port, capture, bit))
        return found

    def names(self, cell_name):
        """The cell name and the names of the nets it drives, which a row's pattern may match."""
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        names = [cell_name]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                names += [self.net_name[bit] for bit in bits if isinstance(bit, int) and bit in self.net_name]
        return names


class Delays:
    """Routed net arcs and database cell delays, for the longest path into an endpoint."""

    def __init__(self, netlist, arcs_path, timing):
        with open(arcs_path) as handle:
            arcs = json.load(handle).get("arcs")
        if not arcs:
            raise CheckError(f"{arcs_path}: no routed net arcs")
        self.route = {}
        for sink, port, _driver, _driver_port, delay in arcs:
            self.route[(sink, port)] = float(delay)
        self.timing = timing
        self.netlist = netlist
        self.memo = {}

    def unlisted(self, cell_name):
        """The cell type when the database has no entry for it, so the figure counts it as zero."""
        kind = self.netlist.cells[cell_name]["type"]
        return frozenset([kind]) if kind in NO_ENTRY else frozenset()

    def arrival(self, bit, launch):
        """Latest arrival at the driver output of net bit from registers or pins of the launch clock,
        with the cell types on those paths that have no database entry."""
        netlist = self.netlist
        if bit not in netlist.driver:
            return None
        cell_name, driver_port = netlist.driver[bit]
        clock = netlist.port_clock(cell_name, driver_port)
        key = (cell_name, driver_port, launch)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        cell = netlist.cells[cell_name]
        latest = None
        passed = frozenset()
        if clock is not None and clock == launch:
            latest = self.timing.clock_to_out(cell, driver_port)
            passed = self.unlisted(cell_name)
        if clock is None or netlist.ram_read(cell_name):
            logic = None
            for port, bits in netlist.inputs(cell_name):
                if clock is not None and port not in RAM_READ_PORTS:
                    continue
                for input_bit in bits:
                    before = self.arrival(input_bit, launch)
                    if before is None:
                        continue
                    if logic is None:
                        logic = self.timing.logic(cell, driver_port)
                    if (cell_name, port) not in self.route:
                        raise CheckError(f"no routed arc into {cell_name}.{port}")
                    total = before[0] + self.route[(cell_name, port)] + logic
                    passed |= before[1] | self.unlisted(cell_name)
                    latest = total if latest is None else max(latest, total)
        self.memo[key] = None if latest is None else (latest, passed)
        return self.memo[key]

    def endpoint(self, sink, port, bit, launch):
        before = self.arrival(bit, launch)
        if before is None:
            return None
        if (sink, port) not in self.route:
            raise CheckError(f"no routed arc into {sink}.{port}")
        cell = self.netlist.cells[sink]
        total = before[0] + self.route[(sink, port)] + self.timing.capture(cell, port)
        return total, before[1] | self.unlisted(sink)


def check(netlist, delays, rows):
    failures = []
    worst = {row["name"]: None for row in rows}
    unlisted = {}
    crossings = netlist.crossings()
    for source, launch, sink, port, capture, bit in crossings:
        names = netlist.names(source)
        row = next((row for row in rows
                    if (row["from"], row["to"]) == (event_name(launch), event_name(capture))
                    and any(row["pattern"].search(name) for name in names)), None)
        found = delays.endpoint(sink, port, bit, launch)
        if found is None:
            raise CheckError(f"no path found from {source} into {sink}.{port}")
        delay, passed = found
        if row is None:
            key = (launch, capture, source)
            if key not in unlisted or unlisted[key][2] < delay:
                unlisted[key] = (sink, port, delay)
            continue
        current = worst[row["name"]]
        if current is None or delay > current[0]:
            worst[row["name"]] = (delay, source, f"{sink}.{port}", passed)
        elif passed:
            worst[row["name"]] = current[:3] + (current[3] | passed,)

    report = []
    for row in rows:
        found = worst[row["name"]]
        if found is None:
            report.append(f"{row['name']:<28} {'-':>7} {row['limit']:7.2f}  MISSING   no routed crossing matches it")
            failures.append(f"{row['name']}: no routed crossing of {row['from']} -> {row['to']} "
                            f"matches its pattern")
            continue
        delay, source, sink, passed = found
        verdict = "ok" if delay <= row["limit"] else "EXCEEDED"
        # A cell without a database entry counts as zero, so the figure is named as such.
        note = f"  (no database arc: {', '.join(sorted(passed))})" if passed else ""
        report.append(f"{row['name']:<28} {delay:7.2f} {row['limit']:7.2f}  {verdict:<9} {source} -> {sink}{note}")
        if verdict != "ok":
            failures.append(f"{row['name']}: {delay:.2f} ns > {row['limit']:.2f} ns ({source} -> {sink})")
    for (launch, capture, source), (sink, port, delay) in sorted(unlisted.items()):
        failures.append(f"unlisted crossing {event_name(launch)} -> {event_name(capture)}: {source} -> "
                        f"{sink}.{port} ({delay:.2f} ns) matches no row")
    return failures, report, len(crossings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr-ecp5 --write")
    parser.add_argument("delays", help="net arc delays written by flow/routed_delays.py after routing")
    parser.add_argument("--table", default="flow/crossings.tsv")
    parser.add_argument("--database", help="Trellis database folder, or the cells.json of one speed grade")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        timing = CellTiming(find_database(args.database, args.speed))
        netlist = Netlist(args.routed)
        delays = Delays(netlist, args.delays, timing)
        failures, report, count = check(netlist, delays, rows)
        if not count:
            raise CheckError(f"{args.routed}: no crossing between two clocks in the netlist")
    except (OSError, ValueError, CheckError, TimingError) as error:
        print(f"check_crossings: {error}", file=sys.stderr)
        return 2

    print(f"cell delays from {timing.path}")
    print(f"{'crossing':<28} {'ns':>7} {'limit':>7}  verdict   worst source -> sink")
    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{count} crossing source-to-endpoint pairs, {len(rows)} rows, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
