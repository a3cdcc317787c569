"""Host scripts of the top-level cases: register names and macros turned into testbench commands."""

GLOBAL = {
    "ID": 0x000, "VERSION": 0x001, "CONTROL": 0x002, "STATUS": 0x003, "TEST_RESET": 0x004,
    "TIME_LOW": 0x005, "TIME_HIGH": 0x006, "TIME_LOAD_LOW": 0x007, "TIME_LOAD_HIGH": 0x008,
    "IRQ_STATUS": 0x009, "IRQ_ENABLE": 0x00A, "BUILD_ID": 0x00B, "BUILD_FLAGS": 0x00C,
}
RECEIVER = {
    "DELAY_FRAME": 0x000, "DELAY_DATA0": 0x001, "DELAY_DATA1": 0x002, "DELAY_DATA2": 0x003,
    "DELAY_DATA3": 0x004, "CONTROL": 0x008, "STATUS": 0x009, "CRC_ERRORS": 0x010,
    "FRAMING_ERRORS": 0x011, "RELOCKS": 0x012, "DOWN_CLOCK": 0x013, "DOWN_FRAME": 0x014,
    "DOWN_CRC": 0x015, "RECORDS": 0x016,
}
DECODER = {
    "INFO": 0x000, "COMMIT": 0x001, "DEFAULT": 0x002, "RECORDS": 0x004, "FILTER_DROPS": 0x005,
    "RUNTS": 0x006, "GAPS": 0x007, "OVERFLOWS": 0x008, "GENERATION": 0x009,
}
WRITER = {
    "REGION_BASE": 0x000, "REGION_BLOCKS": 0x001, "BLOCKS_WRITTEN": 0x002, "WRITE_POINTER": 0x003,
    "RECORDS_WRITTEN": 0x004, "BYTES_WRITTEN": 0x005, "RECORDS_DISCARDED": 0x006,
}
HOST = {
    "ADDRESS": 0x000, "WDATA_LOW": 0x001, "WDATA_HIGH": 0x002, "CONTROL": 0x003, "STATUS": 0x004,
    "RDATA_LOW": 0x005, "RDATA_HIGH": 0x006, "ECC_CORRECTED": 0x008, "ECC_UNCORRECTABLE": 0x009,
    "ECC_LAST_ADDRESS": 0x00A,
}
CHECKER = {
    "REGION_BASE": 0x000, "REGION_BLOCKS": 0x001, "START_BLOCK": 0x002, "BLOCK_LIMIT": 0x003,
    "STATUS": 0x004, "RECORDS": 0x005, "STREAM_CRC": 0x006, "RING_ERRORS": 0x007, "EVENTS": 0x008,
}
REPLAY = {
    "REPLAY_CONTROL": 0x000, "REPLAY_STATUS": 0x001, "REPLAY_TIMEOUT": 0x002, "REPLAY_TAGS": 0x003,
    "REPLAY_MPS": 0x004, "REPLAY_COMPARE": 0x005, "UNPAIRED": 0x008, "GAP_DISCARDS": 0x009,
    "ISSUED": 0x00A, "MATCHED": 0x00B, "COMPLETIONS_BUILT": 0x00C, "LOG_WRITTEN": 0x00D,
    "LOG_LEVEL": 0x00E, "LOG_WORD0": 0x010,
}
EMU = {"RX_BEATS": 0x000, "RX_TLPS": 0x001, "RX_CHECKSUM": 0x002, "TX_CREDITS": 0x003}
BLOCKS = {
    "RX_A": (1, RECEIVER), "RX_B": (2, RECEIVER), "DEC_A": (3, DECODER), "DEC_B": (4, DECODER),
    "RING_A": (5, WRITER), "RING_B": (6, WRITER), "HOST": (7, HOST), "CHECK_A": (8, CHECKER),
    "CHECK_B": (9, CHECKER), "REPLAY": (10, REPLAY), "EMU": (11, EMU),
}

# CONTROL and STATUS bits
CAPTURE_RUN = {"a": 0x01, "b": 0x02}
OVERWRITE = {"a": 0x04, "b": 0x08}
CHECK_RUN = {"a": 0x10, "b": 0x20}
STATUS_LOCKED = 0x001
STATUS_LINK_UP = {"a": 0x002, "b": 0x004}
STATUS_CAPTURE_RUNNING = {"a": 0x008, "b": 0x010}

COUNTERS = (["RX_%s.%s" % (link, name) for link in "AB"
             for name in ("STATUS", "CRC_ERRORS", "FRAMING_ERRORS", "RELOCKS", "DOWN_CLOCK",
                          "DOWN_FRAME", "DOWN_CRC", "RECORDS")] +
            ["DEC_%s.%s" % (link, name) for link in "AB"
             for name in ("RECORDS", "FILTER_DROPS", "RUNTS", "GAPS", "OVERFLOWS", "GENERATION")] +
            ["RING_%s.%s" % (link, name) for link in "AB"
             for name in ("BLOCKS_WRITTEN", "WRITE_POINTER", "RECORDS_WRITTEN", "BYTES_WRITTEN",
                          "RECORDS_DISCARDED")] +
            ["HOST.ECC_CORRECTED", "HOST.ECC_UNCORRECTABLE", "HOST.ECC_LAST_ADDRESS", "STATUS",
             "IRQ_STATUS"])


class ScriptError(ValueError):
    pass


def register(name):
    """Register index of a name such as STATUS, RX_A.CRC_ERRORS, DEC_A.TERM3.MASK1 or 0x1c04."""
    if name.lower().startswith("0x"):
        return int(name, 16)
    if name in GLOBAL:
        return GLOBAL[name]
    block_name, _, field = name.partition(".")
    if block_name not in BLOCKS:
        raise ScriptError("unknown register %s" % name)
    block, table = BLOCKS[block_name]
    if field.startswith("TERM") and table is DECODER:
        # Filter terms: 16 registers a term from index 0x100
        term, _, part = field[4:].partition(".")
        offsets = {"VALUE%d" % dw: dw for dw in range(4)}
        offsets.update({"MASK%d" % dw: 4 + dw for dw in range(4)})
        offsets["CONTROL"] = 8
        if part not in offsets:
            raise ScriptError("unknown filter term register %s" % name)
        return block << 10 | (0x100 + 16 * int(term) + offsets[part])
    if field not in table:
        raise ScriptError("unknown register %s" % name)
    return block << 10 | table[field]


def number(text):
    return int(text, 0)


def filter_groups(text):
    """Groups of F and D lines of a filter program, each ended by a 'C auto' line."""
    groups = [[]]
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "C":
            groups.append([])
        else:
            groups[-1].append(fields)
    return groups[:-1]


class Expander:
    def __init__(self, case=None):
        self.case = case
        self.control = 0
        self.lines = []
        self.regions = {"a": (0, 1024), "b": (1024, 1024)}

    def emit(self, text):
        self.lines.append(text)

    def write(self, name, value):
        self.emit("write %04x %08x" % (register(name), value & 0xFFFFFFFF))
        if name == "CONTROL":
            self.control = value

    def poll(self, name, mask, value, timeout_us):
        self.emit("poll %04x %08x %08x %d" % (register(name), mask, value, int(timeout_us * 1000)))

    def expand(self, line):
        fields = line.split()
        command = fields[0]
        if command == "boot":
            # Board reset, PLL lock, both links up
            self.emit("reset %d" % (number(fields[1]) if len(fields) > 1 else 1000))
            self.emit("mark boot")
            self.poll("STATUS", 0x7, 0x7, 100)
            self.emit("read %04x 50435452 ffffffff" % register("ID"))
            self.emit("read %04x 00000001 000000ff" % register("VERSION"))
            commit, modified = self.build
            self.emit("read %04x %08x ffffffff" % (register("BUILD_ID"), commit))
            self.emit("read %04x %08x ffffffff" % (register("BUILD_FLAGS"), modified))
            self.emit("mark booted")
        elif command == "region":
            link, base, blocks = fields[1], number(fields[2]), number(fields[3])
            self.regions[link] = (base, blocks)
            self.write("RING_%s.REGION_BASE" % link.upper(), base)
            self.write("RING_%s.REGION_BLOCKS" % link.upper(), blocks)
        elif command == "capture":
            links = fields[2] if len(fields) > 2 else "ab"
            bits = sum(CAPTURE_RUN[link] for link in links)
            running = sum(STATUS_CAPTURE_RUNNING[link] for link in links)
            if fields[1] == "start":
                self.emit("mark capture_start_request")
                self.write("CONTROL", self.control | bits)
                self.poll("STATUS", running, running, 20)
                self.emit("mark capture_start")
            elif fields[1] == "overwrite":
                self.write("CONTROL", self.control | sum(OVERWRITE[link] for link in links))
            else:
                self.emit("mark capture_stop_request")
                self.write("CONTROL", self.control & ~bits)
                self.poll("STATUS", running, 0, 200)
                self.emit("mark capture_stop")
        elif command == "check":
            # The image's own ring checker over the captured region. With start=N it
            # decodes from block N, and its registers are logged as CHECK_<link>.START<N>.*
            link = fields[1]
            options = dict(field.split("=", 1) for field in fields[2:] if "=" in field)
            timeouts = [field for field in fields[2:] if "=" not in field]
            start = number(options.get("start", "0"))
            base, blocks = self.regions[link]
            prefix = "CHECK_%s." % link.upper()
            tag = prefix + ("START%d." % start if "start" in options else "")
            self.write(prefix + "REGION_BASE", base)
            self.write(prefix + "REGION_BLOCKS", blocks)
            self.write(prefix + "START_BLOCK", start)
            self.write(prefix + "BLOCK_LIMIT", 0)
            self.write("CONTROL", self.control | CHECK_RUN[link])
            self.poll(prefix + "STATUS", 0x2, 0x2, number(timeouts[0]) if timeouts else 20000)
            for name in ("STATUS", "RECORDS", "STREAM_CRC", "RING_ERRORS", "EVENTS"):
                self.emit("log %04x %s" % (register(prefix + name), tag + name))
            self.write("CONTROL", self.control & ~CHECK_RUN[link])
        elif command == "readback":
            for link in (fields[1] if len(fields) > 1 else "ab"):
                self.emit("dump %s ring_%s.img" % (link, link))
        elif command == "counters":
            for name in COUNTERS:
                self.emit("log %04x %s" % (register(name), name))
        elif command == "time":
            self.emit("log %04x TIME_LOW" % register("TIME_LOW"))
            self.emit("log %04x TIME_HIGH" % register("TIME_HIGH"))
        elif command == "testreset":
            # One domain alone (core, sram, rx_a, rx_b, emu), held for a time and then
            # released, or left in reset with 'hold'. The core bit clears itself.
            bit = {"core": 0, "sram": 1, "rx_a": 2, "rx_b": 3, "emu": 4}[fields[1]]
            self.emit("mark testreset_%s" % fields[1])
            self.write("TEST_RESET", 1 << bit)
            if fields[1] == "core":
                self.control = 0
            elif len(fields) < 3 or fields[2] != "hold":
                if len(fields) > 2:
                    self.emit("wait %d" % int(float(fields[2]) * 1000))
                self.write("TEST_RESET", 0)
                self.emit("mark release_%s" % fields[1])
        elif command == "filterprogram":
            # One group of the case's filter program, written to the shadow terms and committed
            link, group = fields[1], number(fields[2])
            program = filter_groups(self.case.get("filter", link, fallback=""))
            for entry in program[group]:
                if entry[0] == "F":
                    index, enable, action = int(entry[1]), int(entry[2]), int(entry[3])
                    words = [int(value, 16) for value in entry[4:12]]
                    for dw in range(4):
                        self.write("DEC_%s.TERM%d.VALUE%d" % (link.upper(), index, dw), words[dw])
                        self.write("DEC_%s.TERM%d.MASK%d" % (link.upper(), index, dw), words[4 + dw])
                    self.write("DEC_%s.TERM%d.CONTROL" % (link.upper(), index), action << 4 | enable)
                else:
                    self.write("DEC_%s.DEFAULT" % link.upper(), int(entry[1]))
            self.emit("mark filter_%s_%d" % (link, group))
            self.write("DEC_%s.COMMIT" % link.upper(), 1)
        elif command == "filter":
            # filter <link> term <n> <action> <value0..3> <mask0..3> | default <action> | commit
            link = fields[1].upper()
            if fields[2] == "term":
                term, action = number(fields[3]), number(fields[4])
                values = [number(text) for text in fields[5:13]]
                if len(values) != 8:
                    raise ScriptError("filter term needs four values and four masks")
                for dw in range(4):
                    self.write("DEC_%s.TERM%d.VALUE%d" % (link, term, dw), values[dw])
                    self.write("DEC_%s.TERM%d.MASK%d" % (link, term, dw), values[4 + dw])
                self.write("DEC_%s.TERM%d.CONTROL" % (link, term), action << 4 | 1)
            elif fields[2] == "off":
                self.write("DEC_%s.TERM%d.CONTROL" % (link, number(fields[3])), 0)
            elif fields[2] == "default":
                self.write("DEC_%s.DEFAULT" % link, number(fields[3]))
            elif fields[2] == "commit":
                self.write("DEC_%s.COMMIT" % link, 1)
            else:
                raise ScriptError("bad filter line %r" % line)
        elif command in ("write", "read", "poll", "log"):
            index = register(fields[1])
            if command == "write":
                self.write(fields[1], number(fields[2]))
            elif command == "read":
                mask = number(fields[3]) if len(fields) > 3 else 0xFFFFFFFF
                self.emit("read %04x %08x %08x" % (index, number(fields[2]), mask))
            elif command == "poll":
                self.poll(fields[1], number(fields[2]), number(fields[3]), float(fields[4]))
            else:
                self.emit("log %04x %s" % (index, fields[2] if len(fields) > 2 else fields[1]))
        elif command == "replay":
            # replay [key=value ...]: checkers on both regions, block 10 settings,
            # the run and the log drained into log.txt, then the counters
            options = dict(field.split("=", 1) for field in fields[1:])
            # setup=0 keeps the regions and settings of the run before
            for link in "ab" if options.get("setup", "1") != "0" else "":
                base, blocks = self.regions[link]
                # region_<link>=BASE:BLOCKS replays a region other than the capture ring's
                if "region_" + link in options:
                    base, blocks = (number(text) for text in options["region_" + link].split(":"))
                prefix = "CHECK_%s." % link.upper()
                self.write(prefix + "REGION_BASE", base)
                self.write(prefix + "REGION_BLOCKS", blocks)
                self.write(prefix + "START_BLOCK", number(options.get("start_" + link, "0")))
                self.write(prefix + "BLOCK_LIMIT", number(options.get("limit_" + link, "0")))
            for key, name in (("timeout", "REPLAY_TIMEOUT"), ("tags", "REPLAY_TAGS"), ("mps", "REPLAY_MPS"),
                              ("compare", "REPLAY_COMPARE")):
                if key in options and options.get("setup", "1") != "0":
                    self.write("REPLAY." + name, number(options[key]))
            self.emit("mark replay")
            command = "replayspan" if options.get("start") == "span" else "replay"
            if options.get("reset") == "core":
                # the scenario resets the core domain, which clears the run bit and the status
                command = "replaycore"
            self.emit("%s %d %s" % (command, int(float(options.get("wait_us", "20000")) * 1000),
                                    options.get("log", "log.txt")))
            self.emit("mark replay_end")
            for name in ("REPLAY_STATUS", "UNPAIRED", "GAP_DISCARDS", "ISSUED", "MATCHED", "COMPLETIONS_BUILT",
                         "LOG_WRITTEN", "LOG_LEVEL"):
                self.emit("log %04x REPLAY.%s" % (register("REPLAY." + name), name))
            # MATCHED once more, when nothing can still be on its way to the count
            self.emit("wait %d" % 50000)
            self.emit("log %04x REPLAY.MATCHED_LATE" % register("REPLAY.MATCHED"))
            for link in "ab":
                for name in ("STATUS", "RECORDS", "STREAM_CRC", "RING_ERRORS", "EVENTS"):
                    self.emit("log %04x CHECK_%s.%s" % (register("CHECK_%s.%s" % (link.upper(), name)),
                                                         link.upper(), name))
            for name in ("RX_BEATS", "RX_TLPS", "TX_CREDITS"):
                self.emit("log %04x EMU.%s" % (register("EMU." + name), name))
        elif command == "atrelease":
            # atrelease core write <register> <value> | read <register> <value> [<mask>]
            if fields[2] == "write":
                self.emit("atrelease %s write %04x %08x" % (fields[1], register(fields[3]), number(fields[4])))
            else:
                mask = number(fields[5]) if len(fields) > 5 else 0xFFFFFFFF
                self.emit("atrelease %s read %04x %08x %08x" % (fields[1], register(fields[3]),
                                                                number(fields[4]), mask))
        elif command == "armemu":
            self.emit("armemu %04x" % number(fields[1]))
        elif command == "wait_us":
            self.emit("wait %d" % int(float(fields[1]) * 1000))
        elif command in ("wait", "reset", "traffic", "tapclock", "pll", "emureset", "sramreset", "sramload", "flip",
                         "mark", "dump", "hold", "irq"):
            self.emit(line)
        else:
            raise ScriptError("unknown host command %r" % line)


def expand(case, path, build=(0, 1)):
    expander = Expander(case)
    expander.build = build
    for line in case["host"]["script"].splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            expander.expand(line)
    with open(path, "w") as handle:
        handle.write("\n".join(expander.lines) + "\nend\n")
    return expander
