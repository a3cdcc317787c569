#!/usr/bin/env python3
"""Check the mismatch log of a replay run against the expected entries of its scenario."""
import argparse
import sys

from scenario import CLASSES, CLASS_NAMES, COUNTERS, HEAD_PREFIX, STAMP_ERROR_TICKS

DIRECTION_BITS = {"D": 0, "U": 1}


class FormatError(ValueError):
    pass


class Entry:
    """One mismatch log entry, decoded from its seven words."""

    def __init__(self, words, line=None):
        if len(words) != 7 or any(word >> 32 for word in words):
            raise FormatError("an entry is seven 32-bit words")
        self.words = list(words)
        self.line = line
        self.code = words[0] >> 26
        self.direction = (words[0] >> 25) & 1
        self.status = (words[0] >> 23) & 3
        self.several = (words[0] >> 22) & 1
        self.fmt_type = (words[0] >> 14) & 0xFF
        self.argument = (words[0] >> 6) & 0xFF
        self.first_dw = words[1] >> 24
        self.seq = (words[1] >> 12) & 0xFFF
        self.stamp = words[2] << 16 | words[3] >> 16
        self.replay_time = (words[3] & 0xFFFF) << 32 | words[4]
        self.expected = words[5]
        self.actual = words[6]

    @property
    def cls(self):
        return CLASS_NAMES.get(self.code, "class_%02x" % self.code)

    def describe(self):
        return "%s %s seq %03x stamp %012x arg %02x fmt/type %02x dw %d expected %08x actual %08x" % (
            self.cls, "DU"[self.direction], self.seq, self.stamp, self.argument, self.fmt_type, self.first_dw,
            self.expected, self.actual)


def encode_entry(cls, direction=0, status=0, several=0, fmt_type=0, argument=0, first_dw=255, seq=0, stamp=0,
                 replay_time=0, expected=0, actual=0):
    """The seven words of an entry, for tests and examples."""
    word0 = CLASSES[cls] << 26 | direction << 25 | status << 23 | several << 22 | fmt_type << 14 | argument << 6
    word1 = first_dw << 24 | seq << 12
    return [word0, word1, stamp >> 16 & 0xFFFFFFFF, (stamp & 0xFFFF) << 16 | replay_time >> 32 & 0xFFFF,
            replay_time & 0xFFFFFFFF, expected, actual]


def read_log(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                words = [int(field[2:] if field.lower().startswith("0x") else field, 16) for field in text.split()]
                entries.append(Entry(words, number))
            except (ValueError, FormatError):
                raise FormatError("%s:%d: unparsed log line %r" % (path, number, text)) from None
    return entries


class Label:
    def __init__(self, name, direction, order, index, seq, stamp, fmt_type):
        self.name = name
        self.direction = direction
        self.order = order
        self.index = index
        self.seq = seq
        self.stamp = stamp
        self.fmt_type = fmt_type


class Expectation:
    def __init__(self):
        self.case = None
        self.source = None
        self.labels = {}
        self.mode = None
        self.entries = []
        self.counts = {}
        self.counters = {}
        self.orders = []


def read_expect(path):
    expectation = Expectation()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            where = "%s:%d" % (path, number)
            try:
                if words[0] == "case" and len(words) == 2:
                    expectation.case = words[1]
                elif words[0] == "source" and words[1:] in (["capture"], ["image"]):
                    expectation.source = words[1]
                elif words[0] == "label" and len(words) == 8 and words[2] in DIRECTION_BITS:
                    expectation.labels[words[1]] = Label(words[1], words[2], int(words[3]), int(words[4]),
                                                         int(words[5], 16), int(words[6], 16), int(words[7], 16))
                elif words[0] == "log" and len(words) == 2 and words[1] in ("empty", "ordered", "counted"):
                    expectation.mode = words[1]
                elif words[0] == "entry" and len(words) in (3, 4) and words[1] in CLASSES:
                    argument = int(words[3], 16) if len(words) == 4 else None
                    expectation.entries.append((words[1], words[2], argument))
                elif words[0] == "count" and len(words) == 3 and words[1] in CLASSES:
                    expectation.counts[words[1]] = int(words[2])
                elif words[0] == "order" and len(words) == 3:
                    expectation.orders.append((words[1], words[2]))
                elif words[0] == "counter" and len(words) == 3 and words[1] in COUNTERS:
                    expectation.counters[words[1]] = int(words[2])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise FormatError("%s: unparsed line %r" % (where, text)) from None
    if expectation.mode is None or expectation.source is None:
        raise FormatError("%s: no log or source line" % path)
    for _, label, _ in expectation.entries:
        name = label[len(HEAD_PREFIX):] if label.startswith(HEAD_PREFIX) else label
        if name != "-" and name not in expectation.labels:
            raise FormatError("%s: entry names unknown label %s" % (path, label))
    return expectation


def read_counters(path):
    """The replay counters of a run, from the lines counter_unpaired N and counter_gap_discards N."""
    counters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) >= 1 and words[0].startswith("counter_") and words[0][8:].upper() in COUNTERS:
                try:
                    counters[words[0][8:].upper()] = int(words[1])
                except (ValueError, IndexError):
                    raise FormatError("%s:%d: unparsed counter line" % (path, number)) from None
    return counters


def read_sent_stamps(path):
    """Stamps of the records of a sent log, in sent order."""
    stamps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] in ("S", "K"):
                try:
                    stamps.append(int(fields[2], 16))
                except (ValueError, IndexError):
                    raise FormatError("%s:%d: unparsed sent log line" % (path, number)) from None
    return stamps


class Checker:
    def __init__(self, expectation, entries, sent=None, counters=None):
        self.expectation = expectation
        self.entries = entries
        self.sent = sent
        self.counters = counters
        self.differences = []
        self.notes = []
        self.offset = None
        if expectation.source == "capture" and sent is None:
            self.offset = self.common_offset()

    def common_offset(self):
        """Stamp offset of a capture run, from the entries that an expect line of their class can name.

        Only those labels are candidates, so that an entry with a wrong sequence number or direction cannot
        pull the offset towards some other TLP of that number.
        """
        offsets = []
        for entry in self.entries:
            candidates = set()
            for cls, name, _ in self.expectation.entries:
                if cls != entry.cls or name == "-":
                    continue
                head = name.startswith(HEAD_PREFIX)
                label = self.expectation.labels[name[len(HEAD_PREFIX):] if head else name]
                if label.seq == entry.seq and (head or DIRECTION_BITS[label.direction] == entry.direction):
                    candidates.add(label)
            if len(candidates) == 1:
                offsets.append((entry.stamp - candidates.pop().stamp) % (1 << 48))
        if not offsets:
            return None
        offsets = sorted(offset - (1 << 48) if offset >= 1 << 47 else offset for offset in offsets)
        return offsets[len(offsets) // 2]

    def expected_stamp(self, label):
        if self.expectation.source == "image":
            return label.stamp, 0
        if self.sent is not None:
            stamps = self.sent["a" if label.direction == "D" else "b"]
            if label.index >= len(stamps):
                return None, 0
            return stamps[label.index], STAMP_ERROR_TICKS
        if self.offset is None:
            return None, 0
        return (label.stamp + self.offset) % (1 << 48), STAMP_ERROR_TICKS

    def label_problems(self, entry, label_name):
        """Why an entry does not name the captured TLP, or an empty list."""
        if label_name == "-":
            return []
        # An entry that names the scoreboard head carries only its sequence number and stamp.
        head = label_name.startswith(HEAD_PREFIX)
        if head:
            label_name = label_name[len(HEAD_PREFIX):]
        label = self.expectation.labels[label_name]
        problems = []
        if not head and entry.direction != DIRECTION_BITS[label.direction]:
            problems.append("direction %s, not %s" % ("DU"[entry.direction], label.direction))
        if entry.seq != label.seq:
            problems.append("seq %03x, not %03x" % (entry.seq, label.seq))
        stamp, tolerance = self.expected_stamp(label)
        if stamp is None:
            problems.append("no expected stamp for %s" % label_name)
        else:
            difference = (entry.stamp - stamp) % (1 << 48)
            if difference >= 1 << 47:
                difference -= 1 << 48
            if abs(difference) > tolerance:
                problems.append("stamp %012x, %d ticks from %012x" % (entry.stamp, difference, stamp))
        if head:
            return problems
        if entry.fmt_type != label.fmt_type:
            problems.append("fmt/type %02x, not %02x" % (entry.fmt_type, label.fmt_type))
        if entry.status != 0:
            problems.append("record status %d, not good" % entry.status)
        return problems

    def matches(self, expected, entry):
        cls, label, argument = expected
        if entry.cls != cls:
            return False
        if argument is not None and entry.argument != argument:
            return False
        return not self.label_problems(entry, label)

    def why_not(self, expected, entry):
        cls, label, argument = expected
        problems = []
        if entry.cls != cls:
            problems.append("class %s" % entry.cls)
        if argument is not None and entry.argument != argument:
            problems.append("argument %02x, not %02x" % (entry.argument, argument))
        problems += self.label_problems(entry, label)
        return ", ".join(problems)

    def name(self, expected):
        cls, label, argument = expected
        text = "%s %s" % (cls, label)
        if label != "-":
            item = self.expectation.labels[label[len(HEAD_PREFIX):] if label.startswith(HEAD_PREFIX) else label]
            text += " (%s seq %03x, capture order %d)" % (item.direction, item.seq, item.order)
        if argument is not None:
            text += " argument %02x" % argument
        return text

    def entry_name(self, entry):
        labels = [label.name for label in self.expectation.labels.values()
                  if label.seq == entry.seq and DIRECTION_BITS[label.direction] == entry.direction]
        named = " (seq of %s)" % " or ".join(labels[:3]) if labels else ""
        return "log line %s: %s%s" % (entry.line, entry.describe(), named)

    def check(self):
        mode = self.expectation.mode
        if self.expectation.source == "capture" and self.sent is None:
            if self.offset is None:
                self.notes.append("stamps: no sent logs and no entry to take the offset from")
            else:
                self.notes.append("stamps checked against a common offset of %d ticks (no sent logs)" % self.offset)
        if mode == "empty":
            for entry in self.entries:
                self.differences.append("unexpected %s" % self.entry_name(entry))
        elif mode == "ordered":
            self.check_ordered()
        else:
            self.check_counted()
        self.check_counters()
        return not self.differences

    def check_counters(self):
        for name, value in sorted(self.expectation.counters.items()):
            if self.counters is None:
                self.differences.append("%s: expected %d, but no counters were given (--counters)" % (name, value))
            elif name not in self.counters:
                self.differences.append("%s: expected %d, the counters file has no value" % (name, value))
            elif self.counters[name] != value:
                self.differences.append("%s: %d, expected %d" % (name, self.counters[name], value))

    def check_ordered(self):
        expected = self.expectation.entries
        actual = self.entries
        rows, columns = len(expected), len(actual)
        table = [[0] * (columns + 1) for _ in range(rows + 1)]
        for row in range(rows - 1, -1, -1):
            for column in range(columns - 1, -1, -1):
                if self.matches(expected[row], actual[column]):
                    table[row][column] = table[row + 1][column + 1] + 1
                else:
                    table[row][column] = max(table[row + 1][column], table[row][column + 1])
        row = column = 0
        while row < rows or column < columns:
            if row < rows and column < columns and self.matches(expected[row], actual[column]):
                row += 1
                column += 1
            elif row < rows and column < columns and table[row + 1][column + 1] == table[row][column] \
                    and table[row + 1][column] != table[row][column] and table[row][column + 1] != table[row][column]:
                self.differences.append("entry %d: expected %s, got %s: %s" % (
                    row + 1, self.name(expected[row]), self.entry_name(actual[column]),
                    self.why_not(expected[row], actual[column])))
                row += 1
                column += 1
            elif row < rows and (column == columns or table[row + 1][column] >= table[row][column + 1]):
                self.differences.append("entry %d missing: %s" % (row + 1, self.name(expected[row])))
                row += 1
            else:
                self.differences.append("unexpected %s" % self.entry_name(actual[column]))
                column += 1

    def check_counted(self):
        used = set()
        ordered = sorted(self.expectation.entries, key=lambda item: item[1] == "-")
        for expected in ordered:
            found = next((index for index, entry in enumerate(self.entries)
                          if index not in used and self.matches(expected, entry)), None)
            if found is None:
                near = [self.why_not(expected, entry) for entry in self.entries if entry.cls == expected[0]][:1]
                self.differences.append("missing: %s%s" % (self.name(expected),
                                                           " (nearest: %s)" % near[0] if near else ""))
            else:
                used.add(found)
        by_class = {}
        for entry in self.entries:
            by_class[entry.cls] = by_class.get(entry.cls, 0) + 1
        for cls, count in sorted(self.expectation.counts.items()):
            if by_class.get(cls, 0) != count:
                self.differences.append("%s: %d entries, expected %d" % (cls, by_class.get(cls, 0), count))
        for index, entry in enumerate(self.entries):
            if index not in used and entry.cls not in self.expectation.counts:
                self.differences.append("unexpected %s" % self.entry_name(entry))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log.txt, the mismatch log read over SPI")
    parser.add_argument("expect", help="expect.txt of the compiled scenario")
    parser.add_argument("--sent-a", help="sent log of tap A, for the stamps of a capture case")
    parser.add_argument("--sent-b", help="sent log of tap B")
    parser.add_argument("--counters", help="file with the lines counter_unpaired N and counter_gap_discards N, "
                                           "such as summary.txt of the replay subsystem testbench")
    parser.add_argument("--limit", type=int, default=50, help="differences listed at most")
    arguments = parser.parse_args()
    try:
        expectation = read_expect(arguments.expect)
        entries = read_log(arguments.log)
        sent = None
        if arguments.sent_a or arguments.sent_b:
            if not (arguments.sent_a and arguments.sent_b):
                raise FormatError("give both sent logs or neither")
            sent = {"a": read_sent_stamps(arguments.sent_a), "b": read_sent_stamps(arguments.sent_b)}
        counters = read_counters(arguments.counters) if arguments.counters else None
    except (OSError, FormatError) as error:
        print("check_replay: FAIL: %s" % error)
        return 1
    checker = Checker(expectation, entries, sent, counters)
    passed = checker.check()
    counts = ", ".join("%s %d" % item for item in sorted(expectation.counts.items()) +
                       sorted(expectation.counters.items()))
    print("check_replay: %s case %s: %d entries in the log against %d expect lines (log %s%s)" % (
        "PASS" if passed else "FAIL", expectation.case, len(entries), len(expectation.entries), expectation.mode,
        ", counts " + counts if counts else ""))
    for note in checker.notes:
        print("  note: " + note)
    for difference in checker.differences[:arguments.limit]:
        print("  " + difference)
    if len(checker.differences) > arguments.limit:
        print("  and %d more differences" % (len(checker.differences) - arguments.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
