#!/usr/bin/env python3
"""Compile a replay scenario into the files of a replay testbench case."""
import argparse
import bisect
import os
import subprocess
import sys

import tlp_fields as fields

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb"))

from check import traffic as tap_traffic  # noqa: E402

STAMP_ERROR_TICKS = 3
HOST_ID = 0x0000
ENDPOINT_ID = 0x0100
NO_READ = 0xFFFF
RING = {"down": "a", "up": "b"}
MAX_PAYLOAD_BYTES = 512
END_MARGIN_TICKS = 100
OPENER_AHEAD_NS = 500
OPENER_ADDRESS = 0xFFFC

CLASSES = {
    "POSTED_MISMATCH": 0x01, "POSTED_UNEXPECTED": 0x02, "POSTED_MISSING": 0x03, "POSTED_TIMEOUT": 0x04,
    "CPL_MISMATCH": 0x05, "CPL_UNEXPECTED": 0x06, "CPL_TIMEOUT": 0x07, "CPL_LATE": 0x08,
    "READ_MISMATCH": 0x09, "READ_UNSUPPORTED": 0x0A, "READ_TIMEOUT": 0x0B, "READ_PARTIAL": 0x0C,
    "READ_LATE": 0x0D, "TAG_REUSE": 0x0E, "GAP": 0x10, "RECORD_BAD": 0x11, "LINK_RESET": 0x12,
    "LINK_FRAMING": 0x13, "LINK_CREDIT": 0x14,
}
CLASS_NAMES = {code: name for name, code in CLASSES.items()}

SETTINGS = {"emu_credits_p": 3, "emu_credits_np": 8, "emu_credits_cpl": 3, "emu_np_hold": "no",
            "replay_tags": 32, "replay_timeout": 20000, "replay_mps": 512,
            "emu_ppm": 0, "emu_drift_ppm": 0, "emu_credit_delay_p": 0, "replay_compare": 0}
CREDIT_CLASSES = {"posted": 0, "non_posted": 1, "completion": 2}
COUNTERS = ("UNPAIRED", "GAP_DISCARDS")
HEAD_PREFIX = "head:"


class ScenarioError(ValueError):
    pass


def number(text, where):
    try:
        if text.lower().startswith("0x"):
            return int(text[2:], 16)
        return int(text, 10)
    except ValueError:
        raise ScenarioError("%s: bad number %r" % (where, text)) from None


def ticks(stamp_ns):
    return (stamp_ns + 9) // 10


class Tlp:
    def __init__(self, label, direction, stamp_ns, kind, values, line):
        self.label = label
        self.direction = direction
        self.stamp_ns = stamp_ns
        self.kind = kind
        self.values = values
        self.line = line
        self.dws = []
        self.of = None
        self.order = None
        self.index = None
        self.seq = None
        self.tick = None
        self.state = "replay"

    @property
    def cls(self):
        return fields.tlp_class(self.dws[0])

    @property
    def is_request(self):
        return self.direction == "down" and self.cls != fields.COMPLETION

    @property
    def is_read(self):
        return self.direction == "up" and fields.is_memory_read(self.dws[0])


class Scenario:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.covers = []
        self.settings = dict(SETTINGS)
        self.span_ns = None
        self.gaps = []
        self.tlps = []
        self.labels = {}
        self.actions = []
        self.expects = []
        self.counts = []
        self.counters = []
        self.expect_none = False
        self.orders = []
        self.filtered = []
        self.warnings = []
        self.opened = None
        self.images = False


# Parsing

def strip_comment(text):
    """A '#' that starts a token begins a comment; inside a label it is the repeat counter."""
    for position, character in enumerate(text):
        if character == "#" and (position == 0 or text[position - 1].isspace()):
            return text[:position]
    return text


def expand_lines(raw_lines, path):
    """Lines as (where, text, shift_ns), with repeat blocks expanded."""
    output = []
    stack = [[]]
    heads = []
    for number_, raw in enumerate(raw_lines, 1):
        where = "%s:%d" % (path, number_)
        text = strip_comment(raw).strip()
        if not text:
            continue
        words = text.split()
        if words[0] == "repeat":
            if len(words) != 3:
                raise ScenarioError("%s: repeat needs COUNT and STEP" % where)
            heads.append((where, number(words[1], where), number(words[2], where)))
            stack.append([])
            continue
        if words[0] == "end" and len(words) == 1:
            if not heads:
                raise ScenarioError("%s: end without repeat" % where)
            _, count, step = heads.pop()
            body = stack.pop()
            for iteration in range(count):
                for line_where, line_text, shift in body:
                    stack[-1].append((line_where, line_text.replace("#", str(iteration + 1)),
                                      shift + iteration * step))
            continue
        stack[-1].append((where, text, 0))
    if heads:
        raise ScenarioError("%s: repeat without end" % heads[-1][0])
    output.extend(stack[0])
    return output


def parse_data(text, where):
    values = []
    for item in text.split(","):
        item = item.strip()
        if not item:
            raise ScenarioError("%s: empty DW in data" % where)
        if item[0] in "xX" and not item.lower().startswith("0x"):
            if not values:
                raise ScenarioError("%s: %s repeats no DW" % (where, item))
            values.extend([values[-1]] * number(item[1:], where))
        else:
            value = number(item, where)
            if value >> 32:
                raise ScenarioError("%s: DW %s wider than 32 bits" % (where, item))
            values.append(value)
    return values


def parse_tlp(words, where):
    kind = words[0]
    values = {}
    for word in words[1:]:
        if "=" not in word:
            raise ScenarioError("%s: expected key=value, got %r" % (where, word))
        key, value = word.split("=", 1)
        if key in values:
            raise ScenarioError("%s: %s given twice" % (where, key))
        if key == "data":
            values[key] = parse_data(value, where)
        elif key in ("of", "status") and not value[:1].isdigit():
            values[key] = value
        else:
            values[key] = number(value, where)
    known = {"MWr": {"addr", "len", "data", "tag", "req", "first_be", "last_be", "tc", "attr"},
             "MRd": {"addr", "len", "tag", "req", "first_be", "last_be", "tc", "attr"},
             "CfgRd": {"reg", "tag", "req", "dest"},
             "CplD": {"req", "tag", "lo", "bc", "data", "of", "cpl", "status"},
             "Cpl": {"req", "tag", "status", "of", "cpl", "bc", "lo"},
             "Msg": {"code", "req", "tag", "routing"}}
    if kind not in known:
        raise ScenarioError("%s: unknown TLP type %r" % (where, kind))
    unknown = set(values) - known[kind]
    if unknown:
        raise ScenarioError("%s: %s takes no %s" % (where, kind, ", ".join(sorted(unknown))))
    return kind, values


def parse(path, text=None):
    if text is None:
        with open(path) as handle:
            text = handle.read()
    scenario = Scenario(path)
    for where, line, shift in expand_lines(text.splitlines(), path):
        words = line.split()
        keyword = words[0]
        if scenario.name is None and keyword != "case":
            raise ScenarioError("%s: the first statement must be case" % where)
        if keyword == "case":
            if scenario.name is not None or len(words) != 2:
                raise ScenarioError("%s: one case NAME, first" % where)
            scenario.name = words[1]
        elif keyword == "covers":
            scenario.covers += words[1:]
        elif keyword == "set":
            if len(words) != 3 or words[1] not in SETTINGS:
                raise ScenarioError("%s: bad setting %r" % (where, line))
            if words[1] == "emu_np_hold":
                if words[2] not in ("no", "until_dma_done"):
                    raise ScenarioError("%s: emu_np_hold is no or until_dma_done" % where)
                scenario.settings[words[1]] = words[2]
            else:
                scenario.settings[words[1]] = number(words[2], where)
        elif keyword == "span":
            if len(words) != 2 or scenario.span_ns is not None:
                raise ScenarioError("%s: one span STAMP" % where)
            scenario.span_ns = number(words[1], where) + shift
        elif keyword == "gap":
            if len(words) != 4 or words[1] not in ("down", "up"):
                raise ScenarioError("%s: gap RING FROM TO" % where)
            start, stop = number(words[2], where) + shift, number(words[3], where) + shift
            if stop < start:
                raise ScenarioError("%s: gap ends before it starts" % where)
            scenario.gaps.append((words[1], start, stop))
        elif keyword in ("down", "up"):
            if len(words) < 4 or not words[2].endswith(":"):
                raise ScenarioError("%s: %s STAMP LABEL: TLP" % (where, keyword))
            label = words[2][:-1]
            if not label or label in scenario.labels:
                raise ScenarioError("%s: label %r empty or used twice" % (where, label))
            kind, values = parse_tlp(words[3:], where)
            item = Tlp(label, keyword, number(words[1], where) + shift, kind, values, where)
            scenario.tlps.append(item)
            scenario.labels[label] = item
        elif keyword == "filtered":
            if len(words) < 2:
                raise ScenarioError("%s: filtered LABEL ..." % where)
            scenario.filtered += [(label, where) for label in words[1:]]
        elif keyword == "endpoint":
            scenario.actions.append(parse_action(words[1:], where, shift))
        elif keyword == "expect":
            if words[1:] == ["none"]:
                scenario.expect_none = True
            elif len(words) in (3, 4) and words[1] in CLASSES:
                argument = number(words[3], where) if len(words) == 4 else None
                scenario.expects.append((words[1], words[2], argument, where))
            else:
                raise ScenarioError("%s: bad expect line %r" % (where, line))
        elif keyword == "expect_count":
            if len(words) != 3 or words[1] not in CLASSES:
                raise ScenarioError("%s: bad expect_count line %r" % (where, line))
            scenario.counts.append((words[1], number(words[2], where), where))
        elif keyword == "expect_counter":
            if len(words) != 3 or words[1] not in COUNTERS:
                raise ScenarioError("%s: expect_counter takes %s and a number" % (where, " or ".join(COUNTERS)))
            if any(name == words[1] for name, _, _ in scenario.counters):
                raise ScenarioError("%s: expect_counter %s given twice" % (where, words[1]))
            scenario.counters.append((words[1], number(words[2], where), where))
        elif keyword == "order":
            if len(words) != 4 or words[2] != "before":
                raise ScenarioError("%s: order A before B" % where)
            scenario.orders.append((words[1], words[3], where))
        else:
            raise ScenarioError("%s: unknown statement %r" % (where, keyword))
    if scenario.name is None:
        raise ScenarioError("%s: no case statement" % path)
    if scenario.expect_none and (scenario.expects or scenario.counts):
        raise ScenarioError("%s: expect none together with expect lines" % path)
    resolve(scenario)
    return scenario


ACTIONS = {
    "faithful": [],
    "drop": ["label"],
    "delay": ["label", "number"],
    "extra": ["label", "after", "label"],
    "swap": ["label", "label"],
    "corrupt": ["label", "number", "number"],
    "split_reads": ["number"],
    "stop_read": ["label", "after", "number"],
    "silent": ["number"],
    "read_early": ["label", "after", "label"],
    "early": ["label", "after", "label"],
    "clock_stop": ["stamp", "number"],
    "rst_pulse": ["stamp"],
    "reset_core": ["stamp"],
    "add": ["label"],
    "framing_error": ["label", "after", "label", "number"],
    "extra_credit": ["class", "after", "label", "number"],
    "after_data": ["label", "label"],
}


def parse_action(words, where, shift):
    if not words or words[0] not in ACTIONS:
        raise ScenarioError("%s: unknown endpoint action %r" % (where, " ".join(words)))
    pattern = ACTIONS[words[0]]
    if len(words) - 1 != len(pattern):
        raise ScenarioError("%s: endpoint %s takes %s" % (where, words[0], " ".join(pattern) or "nothing"))
    arguments = []
    for kind, word in zip(pattern, words[1:]):
        if kind == "after":
            if word != "after":
                raise ScenarioError("%s: expected 'after', got %r" % (where, word))
        elif kind == "label":
            arguments.append(word)
        elif kind == "stamp":
            arguments.append(number(word, where) + shift)
        elif kind == "class":
            if word not in CREDIT_CLASSES:
                raise ScenarioError("%s: credit class is %s, not %r" % (where, ", ".join(CREDIT_CLASSES), word))
            arguments.append(word)
        else:
            arguments.append(number(word, where))
    return (words[0], arguments, where)


# TLP encoding

def encode(item, scenario):
    values = item.values
    where = item.line
    default_id = HOST_ID if item.direction == "down" else ENDPOINT_ID
    kind = item.kind

    def byte_enables(length):
        first = values.get("first_be", 0xF)
        last = values.get("last_be", 0x0 if length == 1 else 0xF)
        return last << 4 | first

    def memory(with_data):
        if "addr" not in values or "len" not in values:
            raise ScenarioError("%s: %s needs addr and len" % (where, kind))
        length = values["len"]
        if not 1 <= length <= 1024:
            raise ScenarioError("%s: len %d outside 1 to 1024" % (where, length))
        address = values["addr"]
        wide = address >> 32 != 0
        form = (0b011 if wide else 0b010) if with_data else (0b001 if wide else 0b000)
        dw0 = form << 29 | values.get("tc", 0) << 20 | values.get("attr", 0) << 12 | (length & 0x3FF)
        dw1 = values.get("req", default_id) << 16 | values.get("tag", 0) << 8 | byte_enables(length)
        header = [dw0, dw1] + ([address >> 32, address & 0xFFFFFFFC] if wide else [address & 0xFFFFFFFC])
        if with_data:
            data = values.get("data")
            if data is None or len(data) != length:
                raise ScenarioError("%s: MWr len %d with %s data DWs" % (where, length,
                                                                        len(data) if data else "no"))
            header += data
        return header

    def completion(with_data):
        requester, tag = values.get("req"), values.get("tag")
        if "of" in values:
            request = scenario.labels.get(values["of"])
            if request is None:
                raise ScenarioError("%s: of=%s names no TLP" % (where, values["of"]))
            if request.direction == item.direction:
                raise ScenarioError("%s: of=%s answers a TLP of its own direction" % (where, values["of"]))
            item.of = request
            if not request.dws:
                encode(request, scenario)
            requester = fields.requester(request.dws) if requester is None else requester
            tag = fields.tag(request.dws) if tag is None else tag
        if requester is None or tag is None:
            raise ScenarioError("%s: %s needs req and tag or of" % (where, kind))
        status = values.get("status", 0)
        if isinstance(status, str):
            if status not in fields.STATUS_NAMES:
                raise ScenarioError("%s: unknown status %r" % (where, status))
            status = fields.STATUS_NAMES[status]
        data = values.get("data", []) if with_data else []
        if with_data and not data:
            raise ScenarioError("%s: CplD without data" % where)
        if not with_data and "data" in values:
            raise ScenarioError("%s: Cpl carries no data" % where)
        byte_count = values.get("bc", 4 * len(data) if data else 4)
        if not 1 <= byte_count <= 4096:
            raise ScenarioError("%s: bc %d outside 1 to 4096" % (where, byte_count))
        completer = values.get("cpl", default_id)
        form = 0b010 if with_data else 0b000
        dw0 = form << 29 | fields.TYPE_COMPLETION << 24 | (len(data) & 0x3FF)
        dw1 = completer << 16 | status << 13 | (byte_count & 0xFFF)
        dw2 = requester << 16 | tag << 8 | (values.get("lo", 0) & 0x7F)
        return [dw0, dw1, dw2] + data

    if kind == "MWr":
        dws = memory(True)
    elif kind == "MRd":
        if "tag" not in values:
            raise ScenarioError("%s: MRd needs tag" % where)
        dws = memory(False)
    elif kind == "CfgRd":
        if "reg" not in values or "tag" not in values:
            raise ScenarioError("%s: CfgRd needs reg and tag" % where)
        dw0 = fields.TYPE_CONFIG_0 << 24 | 1
        dw1 = values.get("req", default_id) << 16 | values["tag"] << 8 | 0x0F
        dws = [dw0, dw1, values.get("dest", ENDPOINT_ID) << 16 | (values["reg"] & 0xFFC)]
    elif kind == "CplD":
        dws = completion(True)
    elif kind == "Cpl":
        dws = completion(False)
    else:
        if "code" not in values:
            raise ScenarioError("%s: Msg needs code" % where)
        routing = values.get("routing", 0b100)
        dw0 = 0b001 << 29 | (0b10000 | routing) << 24
        dws = [dw0, values.get("req", default_id) << 16 | values.get("tag", 0) << 8 | values["code"], 0, 0]
    item.dws = dws


def resolve(scenario):
    """Encode every TLP, number both directions and place each TLP in the replay."""
    for item in scenario.tlps:
        if not item.dws:
            encode(item, scenario)
    for direction in ("down", "up"):
        last = None
        for item in scenario.tlps:
            if item.direction == direction:
                if last is not None and item.stamp_ns < last.stamp_ns:
                    raise ScenarioError("%s: stamp %d before the %s stamp %d of %s"
                                        % (item.line, item.stamp_ns, direction, last.stamp_ns, last.label))
                last = item
    place(scenario)
    oversize = {}
    for item in scenario.tlps:
        if 4 * len(fields.payload(item.dws)) > MAX_PAYLOAD_BYTES:
            oversize.setdefault(item.line, []).append(item.label)
    for where, labels in oversize.items():
        scenario.warnings.append("%s: %s carr%s more than 512 bytes, so replay stops at the first with RECORD_BAD "
                                 "(status 3)" % (where, " ".join(labels[:3]) + (" and %d more" % (len(labels) - 3)
                                                                             if len(labels) > 3 else ""),
                                                 "ies" if len(labels) == 1 else "y"))
    for cls, label, _, where in scenario.expects:
        if label.startswith(HEAD_PREFIX):
            label = label[len(HEAD_PREFIX):]
        check_label(scenario, label, where, allow_none=True, captured=True)
    for first, second, where in scenario.orders:
        check_label(scenario, first, where, captured=True)
        check_label(scenario, second, where, captured=True)
    for action, arguments, where in scenario.actions:
        for argument, kind in zip(arguments, [kind for kind in ACTIONS[action] if kind != "after"]):
            if kind == "label":
                check_label(scenario, argument, where)
    for label, where in uncaptured_labels(scenario):
        check_label(scenario, label, where)
        item = scenario.labels[label]
        if item.direction != "up":
            raise ScenarioError("%s: %s is not an upstream TLP" % (where, label))
        if item.state not in UNCAPTURED:
            raise ScenarioError("%s: %s lies %s and cannot be left out of the capture" % (where, label, item.state))
    for item in scenario.tlps:
        if item.of is not None and item.of.state == "added":
            raise ScenarioError("%s: of=%s names a TLP that the capture does not hold" % (item.line, item.of.label))


UNCAPTURED = ("filtered", "added")


def uncaptured_labels(scenario):
    """Labels that the filter dropped, then labels that the endpoint adds, with where they were named."""
    added = [(arguments[0], where) for action, arguments, where in scenario.actions if action == "add"]
    return scenario.filtered + added


def place(scenario):
    """Captured order, the index in each direction and the place of each TLP in the replay."""
    ordered = sorted(scenario.tlps, key=lambda item: item.stamp_ns)
    for order, item in enumerate(ordered):
        item.order = order
        item.tick = ticks(item.stamp_ns)
    scenario.tlps = ordered
    for direction in ("down", "up"):
        for index, item in enumerate(tlp for tlp in ordered if tlp.direction == direction):
            item.index = index
    for item in scenario.tlps:
        item.state = "replay"
        if scenario.span_ns is not None and item.stamp_ns < scenario.span_ns:
            item.state = "before"
            continue
        for ring, start, stop in scenario.gaps:
            if start <= item.stamp_ns <= stop:
                item.state = "lost" if ring == item.direction else "skipped"
    # The filter dropped a TLP after the tap numbered it, and an added TLP was never on the captured link
    for index, (label, _) in enumerate(uncaptured_labels(scenario)):
        item = scenario.labels.get(label)
        if item is not None and item.state == "replay":
            item.state = UNCAPTURED[0] if index < len(scenario.filtered) else UNCAPTURED[1]


def add_opener(scenario, direction, stamp_ns, state):
    """A single-DW write that gives a ring its first record at the span start."""
    if stamp_ns < 0:
        raise ScenarioError("%s: no room for a span opener before the first TLP" % scenario.path)
    label = "opener_" + direction
    values = {"addr": OPENER_ADDRESS, "len": 1, "data": [0]}
    item = Tlp(label, direction, stamp_ns, "MWr", values, "%s: span opener" % scenario.path)
    encode(item, scenario)
    scenario.tlps.append(item)
    scenario.labels[label] = item
    place(scenario)
    if item.state != state:
        raise ScenarioError("%s: the span opener of ring %s falls %s" % (scenario.path, direction, item.state))
    return item


def check_label(scenario, label, where, allow_none=False, captured=False):
    if allow_none and label == "-":
        return
    item = scenario.labels.get(label)
    if item is None:
        raise ScenarioError("%s: label %r names no TLP" % (where, label))
    if captured and item.state in UNCAPTURED:
        raise ScenarioError("%s: %s is %s, so no log entry or order line can name it" % (where, label, item.state))
    if item.state == "before":
        scenario.warnings.append("%s: %s lies before the span and is never replayed" % (where, label))


# Replay placement

def issued_requests(scenario):
    return [item for item in scenario.tlps if item.is_request and item.state == "replay"]


def served_reads(scenario):
    """Captured endpoint reads that replay answers from captured data: their last captured completion."""
    finish = {}
    for item in scenario.tlps:
        if item.cls == fields.COMPLETION and item.direction == "down" and item.of is not None:
            if item.state == "replay" and item.of.state == "replay":
                finish[item.of.label] = item
    return finish


def source_of(scenario):
    # A tap capture would number a filtered TLP's successors as a sequence gap, so images stand in for it
    uncaptured = any(item.state in UNCAPTURED for item in scenario.tlps)
    return "image" if scenario.images or scenario.span_ns is not None or scenario.gaps or uncaptured else "capture"


# Endpoint script

class Line:
    def __init__(self, ident, kind, dws, source, ref=0):
        self.ident = ident
        self.kind = kind
        self.dws = list(dws)
        self.source = source
        self.ref = ref
        self.after_req = 0
        self.after_read = None
        self.hard_req = 0
        self.delay = 0
        self.command = "S"
        self.cycles = 0
        self.credit_class = 0

    def text(self):
        if self.command == "S":
            read = NO_READ if self.after_read is None else self.after_read
            return "S %x %x %x %x %x %x %x %s" % (self.ident, self.after_req, read, self.delay, self.kind, self.ref,
                                                  len(self.dws), " ".join("%x" % dw for dw in self.dws))
        if self.command == "K":
            return "K %x %x" % (self.after_req, self.cycles)
        if self.command == "G":
            return "G %x %x %x" % (self.after_req, self.credit_class, self.delay)
        return "%s %x" % (self.command, self.after_req)


def read_pieces(dws, start, end, piece_bytes, stop_bytes):
    """The read of bytes start to end, split into aligned pieces of piece_bytes, first stop_bytes only."""
    if stop_bytes is not None:
        end = min(end, start + stop_bytes)
    if piece_bytes is None:
        bounds = [(start, end)]
    else:
        bounds = []
        position = start
        while position < end:
            limit = min(end, (position // piece_bytes + 1) * piece_bytes)
            bounds.append((position, limit))
            position = limit
    pieces = []
    for low, high in bounds:
        first_dw, last_dw = low & ~3, (high - 1) & ~3
        length = (last_dw - first_dw) // 4 + 1
        first_be = (0xF << (low & 3)) & 0xF
        last_be = 0xF >> (3 - ((high - 1) & 3))
        if length == 1:
            first_be &= last_be
            last_be = 0
        wide = first_dw >> 32 != 0
        dw0 = (dws[0] & ~(0x3FF | 1 << 29)) | (length & 0x3FF) | (1 << 29 if wide else 0)
        dw1 = (dws[1] & ~0xFF) | last_be << 4 | first_be
        header = [dw0, dw1] + ([first_dw >> 32, first_dw & 0xFFFFFFFF] if wide else [first_dw])
        pieces.append(header)
    return pieces


def signed_hex(value):
    return "%s%x" % ("-" if value < 0 else "", abs(value))


def endpoint_script(scenario):
    settings = scenario.settings
    requests = issued_requests(scenario)
    request_stamps = [item.stamp_ns for item in requests]
    request_position = {item.label: index for index, item in enumerate(requests)}
    non_posted = [item for item in requests if item.cls == fields.NON_POSTED]
    ref_of = {item.label: index for index, item in enumerate(non_posted)}
    finish = served_reads(scenario)
    finish_order = sorted((completion.stamp_ns, completion.order, label) for label, completion in finish.items())
    finish_stamps = [stamp for stamp, _, _ in finish_order]

    drops, delays, corrupts, stops, silent, extras, swaps, early = set(), {}, {}, {}, set(), [], [], []
    framings, credits_above, data_waits = [], [], []
    split_bytes = None
    timed = []
    ahead = []
    for action, arguments, where in scenario.actions:
        if action == "drop":
            drops.add(arguments[0])
        elif action == "delay":
            delays[arguments[0]] = delays.get(arguments[0], 0) + arguments[1]
        elif action == "corrupt":
            corrupts.setdefault(arguments[0], []).append((arguments[1], arguments[2]))
        elif action == "stop_read":
            stops[arguments[0]] = arguments[1]
        elif action == "silent":
            silent.add(arguments[0])
        elif action == "split_reads":
            if arguments[0] < 4 or arguments[0] & 3:
                raise ScenarioError("%s: split_reads takes a multiple of 4 bytes" % where)
            split_bytes = arguments[0]
        elif action == "extra":
            extras.append((arguments[0], arguments[1]))
        elif action == "swap":
            swaps.append((arguments[0], arguments[1]))
        elif action == "read_early":
            early.append((arguments[0], arguments[1]))
        elif action == "early":
            ahead.append((arguments[0], arguments[1], where))
        elif action == "after_data":
            data_waits.append((arguments[0], arguments[1]))
        elif action == "framing_error":
            framings.append((arguments[0], arguments[1], arguments[2]))
        elif action == "extra_credit":
            credits_above.append((CREDIT_CLASSES[arguments[0]], arguments[1], arguments[2]))
        elif action in ("clock_stop", "rst_pulse", "reset_core"):
            timed.append((action, arguments))

    def requests_before(stamp_ns):
        return bisect.bisect_left(request_stamps, stamp_ns)

    # TLPs the endpoint sends, in captured order. It answers only the host requests it receives.
    sent = []
    for item in scenario.tlps:
        if item.direction != "up" or item.state == "before" or item.label in drops:
            continue
        # a completion written with its own requester ID and tag goes out as it is
        if item.cls == fields.COMPLETION and item.of is not None:
            request = item.of
            if request is None or request.label not in ref_of:
                continue
            if fields.address(request.dws) in silent:
                continue
        sent.append(item)

    # A re-splitting endpoint reads back-to-back contiguous reads as one range
    groups = {}
    if split_bytes is not None:
        current = None
        previous = None
        for item in sent:
            joined = False
            if item.is_read and current is not None and previous is current[-1]:
                low = fields.read_range(item.dws)[0]
                between = bisect.bisect_right(finish_stamps, item.stamp_ns) - \
                    bisect.bisect_right(finish_stamps, previous.stamp_ns)
                if (fields.read_range(previous.dws)[1] == low
                        and fields.requester(previous.dws) == fields.requester(item.dws)
                        and requests_before(previous.stamp_ns) == requests_before(item.stamp_ns)
                        and between == 0):
                    current.append(item)
                    joined = True
            if not joined and item.is_read:
                current = [item]
                groups[item.label] = current
            elif not joined:
                current = None
            previous = item
    merged_away = {member.label for group in groups.values() for member in group[1:]}

    next_ident = [sum(1 for item in scenario.tlps if item.direction == "up")]

    def new_ident():
        if next_ident[0] >= NO_READ:
            raise ScenarioError("more than 65,534 endpoint TLPs")
        next_ident[0] += 1
        return next_ident[0] - 1

    lines = []
    lines_of = {}
    read_done = {}
    finish_pointer = 0
    latest_read = None
    for item in sent:
        while finish_pointer < len(finish_order) and finish_order[finish_pointer][0] < item.stamp_ns:
            label = finish_order[finish_pointer][2]
            if read_done.get(label) is not None:
                latest_read = read_done[label]
            finish_pointer += 1
        if item.label in merged_away:
            continue
        made = []
        if item.is_read:
            group = groups.get(item.label, [item])
            start = fields.read_range(group[0].dws)[0]
            end = fields.read_range(group[-1].dws)[1]
            pieces = read_pieces(item.dws, start, end, split_bytes, stops.get(item.label))
            for count, piece in enumerate(pieces):
                made.append(Line(item.index if count == 0 else new_ident(), 2, piece, item))
            for member in group:
                read_done[member.label] = made[-1].ident if made else None
        elif item.cls == fields.COMPLETION and item.of is not None:
            made.append(Line(item.index, 1, item.dws, item, ref_of[item.of.label]))
            made[0].hard_req = request_position[item.of.label] + 1
        else:
            made.append(Line(item.index, 0, item.dws, item))
        for line in made:
            line.after_req = requests_before(item.stamp_ns)
            line.after_read = latest_read
        if made and item.label in delays:
            made[0].delay = delays[item.label]
        for dw_index, value in corrupts.get(item.label, []):
            for line in made:
                if dw_index >= len(line.dws):
                    raise ScenarioError("corrupt %s: DW %d beyond its %d DWs" % (item.label, dw_index, len(line.dws)))
                line.dws[dw_index] = value
        lines_of[item.label] = made
        lines.extend(made)

    # One read outstanding: every read piece waits for the read sent before it
    if split_bytes is not None:
        previous = None
        for line in lines:
            if line.kind == 2:
                if previous is not None:
                    line.after_read = previous.ident
                previous = line

    def sent_lines(label, action):
        if not lines_of.get(label):
            raise ScenarioError("endpoint %s: %s is never sent by the endpoint" % (action, label))
        return lines_of[label]

    # A TLP that waits for the bytes of one captured completion goes right behind the read piece that
    # ends with them, so that the later pieces, which may wait for it, do not hold it up.
    for label, completion_label in data_waits:
        completion = scenario.labels[completion_label]
        if completion.direction != "down" or completion.cls != fields.COMPLETION or completion.of is None \
                or not fields.is_memory_read(completion.of.dws[0]):
            raise ScenarioError("endpoint after_data: %s is no captured completion of an endpoint read"
                                % completion_label)
        start, end = fields.read_range(completion.of.dws)
        _, _, byte_count, _, _, _ = fields.completion_fields(completion.dws)
        first = start + max(0, end - start - byte_count)
        last = first + min(byte_count, 4 * fields.length_dws(completion.dws[0]) - (first & 3))
        pieces = [line for line in lines if line.kind == 2 and fields.read_range(line.dws)[1] == last]
        if len(pieces) != 1:
            raise ScenarioError("endpoint after_data: no single read piece ends at %x with the bytes of %s"
                                % (last, completion_label))
        moving = sent_lines(label, "after_data")
        for line in moving:
            lines.remove(line)
        position = lines.index(pieces[0]) + 1
        lines[position:position] = moving
        for line in moving:
            line.after_read = pieces[0].ident

    def insert_after(moving, anchor):
        for line in moving:
            line.after_req = max(anchor.after_req, line.hard_req)
            line.after_read = anchor.after_read
        position = lines.index(anchor) + 1
        lines[position:position] = moving

    def host_anchor(label, action):
        """Requests the endpoint must have seen before a line anchored on host request LABEL."""
        if label not in request_position:
            raise ScenarioError("endpoint %s: %s is no host request that replay issues" % (action, label))
        return request_position[label] + 1

    moved_ahead = []

    def insert_at_request(moving, anchor_label, after_req):
        """Put lines in front of the first upstream TLP captured after host request anchor_label.

        Lines moved there before keep their place ahead of them."""
        anchor_stamp = scenario.labels[anchor_label].stamp_ns
        after_read = None
        for stamp, _, label in finish_order:
            if stamp < anchor_stamp and read_done.get(label) is not None:
                after_read = read_done[label]
        for line in moving:
            line.after_req = max(after_req, line.hard_req)
            line.after_read = after_read
        position = len(lines)
        for index, other in enumerate(lines):
            if other.source is not None and other.source.stamp_ns > anchor_stamp and other not in moved_ahead:
                position = index
                break
        lines[position:position] = moving
        moved_ahead.extend(moving)

    # Upstream TLPs that the endpoint sends as soon as an earlier host request has arrived
    for label, anchor_label, where in ahead:
        moving = sent_lines(label, "early")
        after_req = host_anchor(anchor_label, "early")
        if scenario.labels[label].direction != "up":
            raise ScenarioError("%s: endpoint early moves an upstream TLP, %s is not one" % (where, label))
        if after_req > moving[0].after_req:
            raise ScenarioError("%s: endpoint early: %s would leave later than captured" % (where, label))
        for line in moving:
            lines.remove(line)
        insert_at_request(moving, anchor_label, after_req)

    for label, anchor_label in early:
        moving = sent_lines(label, "read_early")
        anchor = sent_lines(anchor_label, "read_early")[-1]
        for line in moving:
            lines.remove(line)
        insert_after(moving, anchor)
    for label, anchor_label in extras:
        original = sent_lines(label, "extra")[0]
        copy = Line(new_ident(), original.kind, original.dws, original.source, original.ref)
        copy.hard_req = original.hard_req
        if scenario.labels[anchor_label].direction == "down":
            insert_at_request([copy], anchor_label, host_anchor(anchor_label, "extra"))
        else:
            insert_after([copy], sent_lines(anchor_label, "extra")[-1])
    for label, anchor_label, cycles in framings:
        original = sent_lines(label, "framing_error")[0]
        if original.kind != 0 or fields.tlp_class(original.dws[0]) != fields.POSTED or len(original.dws) < 4:
            raise ScenarioError("endpoint framing_error: %s is not a posted TLP with data" % label)
        # one DW short of its header, so the link ends it early
        copy = Line(new_ident(), 3, original.dws[:-1], original.source)
        insert_after([copy], sent_lines(anchor_label, "framing_error")[-1])
        copy.delay = cycles
    for credit_class, anchor_label, cycles in credits_above:
        line = Line(0, 0, [], None)
        line.command = "G"
        line.credit_class = credit_class
        insert_after([line], sent_lines(anchor_label, "extra_credit")[-1])
        line.delay = cycles
    for first, second in swaps:
        earlier, later = sorted((sent_lines(first, "swap"), sent_lines(second, "swap")),
                                key=lambda made: lines.index(made[0]))
        after_req = max([earlier[0].after_req] + [line.hard_req for line in later + earlier])
        for line in later + earlier:
            line.after_req = after_req
            line.after_read = earlier[0].after_read
        for line in later:
            lines.remove(line)
        position = lines.index(earlier[0])
        lines[position:position] = later

    # Clock stops and resets go in at their stamps
    for action, arguments in timed:
        at = arguments[0]
        line = Line(0, 0, [], None)
        line.command = {"clock_stop": "K", "rst_pulse": "R", "reset_core": "X"}[action]
        line.after_req = requests_before(at)
        if action == "clock_stop":
            line.cycles = arguments[1]
        position = len(lines)
        for index, other in enumerate(lines):
            if other.source is not None and other.source.stamp_ns > at:
                position = index
                break
        lines.insert(position, line)

    credits = "C %x %x %x %x" % (settings["emu_credits_p"], settings["emu_credits_np"], settings["emu_credits_cpl"],
                                 1 if settings["emu_np_hold"] == "until_dma_done" else 0)
    text = ["# endpoint script of case %s" % scenario.name, credits,
            "F %s %s" % (signed_hex(settings["emu_ppm"]), signed_hex(settings["emu_drift_ppm"]))]
    if settings["emu_credit_delay_p"]:
        if settings["emu_credit_delay_p"] < 0:
            raise ScenarioError("%s: emu_credit_delay_p must not be negative" % scenario.path)
        text.append("L 0 %x" % settings["emu_credit_delay_p"])
    for line in lines:
        if line.source is not None:
            text.append("# %s %s" % (line.source.label, fields.name(line.dws)))
        text.append(line.text())
    text.append("E")
    return text, lines


# Output files

def tap_items(scenario, direction):
    items = []
    for item in scenario.tlps:
        if item.direction == direction:
            items.append(("T", item.tick, item.seq, 0, item.dws))
    return items


def record_stream(scenario, direction, keep_before, end_tick):
    lines = []
    events = []
    for ring, start, stop in scenario.gaps:
        if ring == direction:
            events.append((ticks(start), "V 0 0000 %012x" % ticks(start)))
            events.append((ticks(stop), "V 1 0000 %012x" % ticks(stop)))
    events.sort()
    for item in scenario.tlps:
        if item.direction != direction or item.state == "lost" or item.state in UNCAPTURED:
            continue
        if item.state == "before" and not keep_before:
            continue
        while events and events[0][0] <= item.tick:
            lines.append(events.pop(0)[1])
        header = (item.dws + [0, 0, 0, 0])[:4]
        if fields.header_dws(item.dws[0]) == 3:
            header[3] = 0
        lines.append("H %012x %03x 0 %08x %08x %08x %08x" % (item.tick, item.seq, *header))
        body = item.dws[fields.header_dws(item.dws[0]):]
        lines.extend("P %08x" % dw for dw in body)
        lines.append("E 0")
    lines.extend(text for _, text in events)
    lines.append("V 5 0000 %012x" % end_tick)
    return lines


def ring_encode(records_path, direction, start_tick, image_path):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.path.join(ROOT, "model") + os.pathsep + environment.get("PYTHONPATH", "")
    result = subprocess.run([sys.executable, "-m", "tracemodel", "ring-encode", "--records", records_path,
                             "--direction", direction, "--start-stamp", "%x" % start_tick, "--out", image_path],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise ScenarioError("ring-encode of %s failed: %s" % (records_path, (result.stdout + result.stderr).strip()))
    return result.stdout.strip()


def open_span(scenario):
    """Openers so that the later of the two rings' first stamps is exactly the scenario's span start."""
    if scenario.opened is not None:
        return scenario.opened
    if any(label.startswith("opener_") for label in scenario.labels):
        raise ScenarioError("%s: labels starting with opener_ are kept for the span openers" % scenario.path)
    scenario.opened = []
    replayed = [item for item in scenario.tlps if item.state != "before" and item.state not in UNCAPTURED]
    if not replayed:
        raise ScenarioError("%s: nothing lies in the span" % scenario.path)
    earliest = replayed[0]
    if scenario.span_ns is None:
        firsts = [next((item.tick for item in scenario.tlps if item.direction == direction), None)
                  for direction in ("down", "up")]
        if firsts[0] is not None and firsts[0] == firsts[1]:
            return scenario.opened
        stamp = earliest.stamp_ns - OPENER_AHEAD_NS
        for direction in ("down", "up"):
            add_opener(scenario, direction, stamp, "replay")
        scenario.opened.append("span opened by a write to 0x%x in each ring at %d ns" % (OPENER_ADDRESS, stamp))
        return scenario.opened
    # The ring of the earliest TLP wrapped onto it, so its first record starts the span.
    # The other ring still holds its records from before the span.
    other = "up" if earliest.direction == "down" else "down"
    notes = scenario.opened
    notes.append("ring %s starts at %s (%d ns), ring %s holds its records from before the span"
                 % (RING[earliest.direction], earliest.label, earliest.stamp_ns, RING[other]))
    if not any(item.direction == other and item.tick < earliest.tick for item in scenario.tlps):
        add_opener(scenario, other, scenario.span_ns - 10, "before")
        notes.append("ring %s holds nothing before the span, so a write at %d ns opens it"
                     % (RING[other], scenario.span_ns - 10))
    return notes


def write_rings(scenario, out):
    """Ring images for a case with a span start or a gap."""
    notes = []
    first_ticks = []
    end_tick = max(item.tick for item in scenario.tlps) + END_MARGIN_TICKS
    for _, start, stop in scenario.gaps:
        end_tick = max(end_tick, ticks(stop) + END_MARGIN_TICKS)
    earliest = next(item for item in scenario.tlps if item.state != "before" and item.state not in UNCAPTURED)
    for direction in ("down", "up"):
        keep_before = scenario.span_ns is None or direction != earliest.direction
        records = record_stream(scenario, direction, keep_before, end_tick)
        records_path = os.path.join(out, "ring_%s.rec" % RING[direction])
        with open(records_path, "w") as handle:
            handle.write("# record stream of ring %s, case %s\n" % (RING[direction], scenario.name))
            handle.write("\n".join(records) + "\n")
        first = records[0].split()
        start_tick = int(first[1] if first[0] == "H" else first[3], 16)
        summary = ring_encode(records_path, RING[direction], start_tick,
                              os.path.join(out, "ring_%s.img" % RING[direction]))
        notes.append("ring_%s.img: %s" % (RING[direction], summary))
        first_ticks.append(start_tick)
    return max(first_ticks), notes


def trace_lines(scenario, span_tick):
    lines = ["# captured trace of case %s" % scenario.name, "case %s" % scenario.name,
             "mps %d" % scenario.settings["replay_mps"], "stamp_error %d" % STAMP_ERROR_TICKS]
    lines.append("span %012x" % span_tick)
    for ring, start, stop in scenario.gaps:
        lines.append("gap %s %012x %012x" % (ring, ticks(start), ticks(stop)))
    for item in scenario.tlps:
        if item.state == "added":
            continue
        lines.append("T %d %s %s %03x %012x %s %s %d %s" % (
            item.order, "D" if item.direction == "down" else "U", item.label, item.seq, item.tick, item.state,
            item.of.order if item.of is not None else "-", len(item.dws), " ".join("%08x" % dw for dw in item.dws)))
    return lines


def expect_lines(scenario):
    lines = ["# expected mismatch log and link order of case %s" % scenario.name, "case %s" % scenario.name,
             "source %s" % source_of(scenario)]
    for item in scenario.tlps:
        if item.state == "added":
            continue
        lines.append("label %s %s %d %d %03x %012x %02x" % (item.label, "D" if item.direction == "down" else "U",
                                                              item.order, item.index, item.seq, item.tick,
                                                              fields.fmt_type(item.dws[0])))
    if scenario.expect_none or not (scenario.expects or scenario.counts):
        lines.append("log empty")
    else:
        lines.append("log %s" % ("counted" if scenario.counts else "ordered"))
    for cls, label, argument, _ in scenario.expects:
        lines.append("entry %s %s%s" % (cls, label, "" if argument is None else " %x" % argument))
    for cls, count, _ in scenario.counts:
        lines.append("count %s %d" % (cls, count))
    for name, value, _ in scenario.counters:
        lines.append("counter %s %d" % (name, value))
    for first, second, _ in scenario.orders:
        lines.append("order %s %s" % (first, second))
    return lines


def compile_scenario(scenario, out, first_seq=0, images=False):
    os.makedirs(out, exist_ok=True)
    scenario.images = images
    for name in ("down.tap", "up.tap", "ring_a.img", "ring_b.img", "ring_a.rec", "ring_b.rec"):
        path = os.path.join(out, name)
        if os.path.exists(path):
            os.remove(path)
    notes = list(scenario.warnings) + open_span(scenario)
    numbered = {"down": 0, "up": 0}
    for item in scenario.tlps:
        item.seq = (first_seq + numbered[item.direction]) % 4096
        if item.state != "added":
            numbered[item.direction] += 1
        if item.state in UNCAPTURED:
            notes.append("%s is %s: ring %s holds no record of it, and the endpoint sends it"
                         % (item.label, item.state, RING[item.direction]))
    source = source_of(scenario)
    if source == "capture":
        for direction in ("down", "up"):
            tap_traffic.write_tap_input(tap_items(scenario, direction), os.path.join(out, "%s.tap" % direction))
        span_tick = max(next(item.tick for item in scenario.tlps if item.direction == direction)
                        for direction in ("down", "up"))
        notes.append("rings from a capture of down.tap (link A) and up.tap (link B)")
    else:
        span_tick, ring_notes = write_rings(scenario, out)
        notes += ring_notes
    script, lines = endpoint_script(scenario)
    outputs = {"endpoint.script": script, "expect.txt": expect_lines(scenario),
               "trace.txt": trace_lines(scenario, span_tick)}
    settings = ["# replay settings of case %s" % scenario.name, "source %s" % source]
    for key in sorted(scenario.settings):
        # listed only when set, like the REPLAY_COMPARE write that it stands for
        if key == "replay_compare" and not scenario.settings[key]:
            continue
        settings.append("%s %s" % (key, scenario.settings[key]))
    settings.append("tlps_down %d" % sum(1 for item in scenario.tlps if item.direction == "down"))
    settings.append("tlps_up %d" % sum(1 for item in scenario.tlps if item.direction == "up"))
    settings.append("endpoint_lines %d" % len(lines))
    settings += ["note %s" % note for note in notes]
    outputs["settings.txt"] = settings
    for name, text in outputs.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(text) + "\n")
    return source, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", nargs="+", help="scenario files")
    parser.add_argument("--out", required=True, help="output folder (one subfolder per case when several)")
    parser.add_argument("--first-seq", type=int, default=0, help="first data link sequence number of each link")
    parser.add_argument("--images", action="store_true", help="ring images even without a span or gap line")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.scenario:
        try:
            scenario = parse(path)
            out = arguments.out if len(arguments.scenario) == 1 else os.path.join(arguments.out, scenario.name)
            source, notes = compile_scenario(scenario, out, arguments.first_seq, arguments.images)
        except (ScenarioError, OSError) as error:
            print("scenario: %s" % error)
            failed += 1
            continue
        print("%s: %d TLPs, rings from %s, into %s" % (scenario.name, len(scenario.tlps),
                                                      "ring images" if source == "image" else "a capture", out))
        for note in notes:
            print("  " + note)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
