"""Cell delays of a routed ECP5 netlist from the Trellis timing database of one speed grade."""
import json
import os
import re
from pathlib import Path

SEARCH_ROOTS = ["/usr/share/trellis/database", "/usr/local/share/trellis/database"]
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "SCLK"}

# Cells that the database has no entry for. They count as no delay, as in
# nextpnr, and every figure that passes one says so.
NO_ENTRY = {"DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF"}


class TimingError(Exception):
    pass


def find_database(explicit, speed):
    """cells.json of the speed grade, from --database, $TRELLIS_DB or the usual install roots."""
    candidates = [Path(explicit)] if explicit else []
    if os.environ.get("TRELLIS_DB"):
        candidates.append(Path(os.environ["TRELLIS_DB"]))
    if not explicit:
        candidates += [Path(root) for root in SEARCH_ROOTS]
    tail = Path("ECP5") / "timing" / f"speed_{speed}" / "cells.json"
    for base in candidates:
        for path in (base, base / "cells.json", base / tail, base / "database" / tail):
            if path.is_file():
                return path
    tried = ", ".join(str(base) for base in candidates)
    raise TimingError(f"no Trellis timing database for speed grade {speed} under {tried}")


def family(port):
    """Port name without its index: DOB12 -> DOB, WAD3 -> WAD, F -> F."""
    return re.sub(r"\d+$", "", port)


class CellTiming:
    """Largest arcs, in ns, of each configured cell type and mode."""

    def __init__(self, path):
        self.path = str(path)
        try:
            with open(path) as handle:
                entries = json.load(handle)
        except (OSError, ValueError) as error:
            raise TimingError(f"{path}: {error}") from None
        self.arcs = {}
        self.setups = {}
        for key, items in entries.items():
            arcs = self.arcs.setdefault(key, [])
            setups = self.setups.setdefault(key, [])
            for item in items:
                if item.get("type") == "IOPath" and isinstance(item.get("from_pin"), str):
                    worst = max(item["rising"] + item["falling"]) / 1000.0
                    arcs.append((item["from_pin"], item["to_pin"], worst))
                elif item.get("type") == "SetupHold" and isinstance(item.get("pin"), str):
                    setups.append((item["pin"], max(item["setup"]) / 1000.0))
        if not any(self.arcs.values()):
            raise TimingError(f"{path}: no delay arcs")

    def entry(self, key):
        if key not in self.arcs:
            raise TimingError(f"{self.path}: no entry {key}")
        return key

    def modes(self, cell, port):
        """Database entries that time one port of a netlist cell, None for a cell without an entry."""
        kind = cell["type"]
        if kind in NO_ENTRY:
            return None
        if "parameters" not in cell:
            raise TimingError(f"a {kind} cell has no parameters, so its mode is unknown")
        parameters = cell["parameters"]
        if kind == "TRELLIS_FF":
            return [self.entry("SLOGICB")]
        if kind == "TRELLIS_COMB":
            mode = parameters.get("MODE", "LOGIC")
            table = {"LOGIC": "SLOGICB", "CCU2": "SCCU2C", "DPRAM": "SDPRAME"}
            if mode not in table:
                raise TimingError(f"TRELLIS_COMB mode {mode} has no database entry")
            return [self.entry(table[mode])]
        if kind == "TRELLIS_RAMW":
            return [self.entry("SRAMWB")]
        if kind == "DP16KD":
            modes = [f"REGMODE_{side}={parameters.get(f'REGMODE_{side}', 'NOREG')}" for side in "AB"]
            return [self.entry("DP16KD:" + ",".join(modes))]
        if kind == "TRELLIS_IO":
            standard = cell.get("attributes", {}).get("IO_TYPE")
            if not standard:
                raise TimingError("a TRELLIS_IO cell has no IO_TYPE attribute")
            return [self.entry(f"PIO:IOTYPE={standard}")]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return [self.entry("IOLOGIC:MODE=" + mode) for mode in io_modes(parameters, port)]
        raise TimingError(f"cell type {kind} has no database entry")

    def clock_to_out(self, cell, port):
        """Largest arc from a clock pin, or from the pad of a pin, to the output family of port."""
        modes = self.modes(cell, port)
        if modes is None:
            return 0.0
        if cell["type"] == "TRELLIS_IO":
            return self.largest(modes, lambda source, sink: source == "PAD" and sink == "PADDI", cell, port)
        target = family(port)
        return self.largest(modes, lambda source, sink: source in CLOCK_PINS and family(sink) == target,
                            cell, port)

    def logic(self, cell, port):
        """Largest arc from a data input to the output family of port."""
        modes = self.modes(cell, port)
        if modes is None:
            return 0.0
        target = family(port)
        return self.largest(modes, lambda source, sink: source not in CLOCK_PINS and family(sink) == target,
                            cell, port)

    def capture(self, cell, port):
        """Setup of a register input, or the pad buffer of an output pin, taken after the routed arc."""
        modes = self.modes(cell, port)
        if modes is None:
            return 0.0
        if cell["type"] == "TRELLIS_IO":
            pad = "PADDT" if port in ("T", "IOLTO") else "PADDO"
            return self.largest(modes, lambda source, sink: source == pad and sink == "PAD", cell, port)
        values = []
        for key in modes:
            setups = self.setups[key]
            own = [value for pin, value in setups if family(pin) == family(port)]
            values += own or [value for _pin, value in setups]
        if not values:
            raise TimingError(f"{cell['type']} port {port}: no setup time in {', '.join(modes)}")
        return max(values)

    def largest(self, modes, wanted, cell, port):
        values = [delay for key in modes for source, sink, delay in self.arcs[key] if wanted(source, sink)]
        if not values:
            raise TimingError(f"{cell['type']} port {port}: no arc in {', '.join(modes)}")
        return max(values)


def io_modes(parameters, port):
    """The IOLOGIC modes of the database that one port of an IOLOGIC or SIOLOGIC cell passes."""
    mode = parameters.get("MODE", "")
    if mode == "IREG_OREG":
        used = {
            "IREG": parameters.get("FF.INREGMODE") == "FF",
            "OREG": parameters.get("OUTREG.OUTREGMODE") == "FF",
            "TSREG": parameters.get("TSREG.OUTREGMODE") == "FF",
        }
        owner = {"INFF": "IREG", "DI": "IREG", "PADDI": "IREG", "IOLDO": "OREG", "TXDATA0": "OREG",
                 "IOLTO": "TSREG", "TSDATA0": "TSREG"}.get(port)
        if owner:
            return [owner]
        shared = [name for name, on in used.items() if on]
        if not shared:
            raise TimingError("an IREG_OREG cell with no register in use")
        return shared
    if mode == "IDDRXN":
        return [{"IDDRX2": "IDDRX2F"}.get(parameters.get("IDDRXN.MODE"), "?")]
    if mode == "ODDRXN":
        return [{"ODDRX2": "ODDRX2F"}.get(parameters.get("ODDRXN.MODE"), "?")]
    if mode == "IDDRX1_ODDRX1":
        if port.startswith(("TXDATA", "IOLDO")):
            return ["ODDRX1F"]
        if port.startswith(("RXDATA", "DI", "PADDI")):
            return ["IDDRX1F"]
        return ["IDDRX1F", "ODDRX1F"]
    raise TimingError(f"IOLOGIC mode {mode} has no database entry")
