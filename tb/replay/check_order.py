#!/usr/bin/env python3
"""Check the emulator link log of a replay run against the captured trace and the replay ordering rules."""
import argparse
import bisect
import sys

import check_replay
import tlp_fields as fields

RETIRING = {"POSTED_MISMATCH", "POSTED_MISSING", "POSTED_TIMEOUT", "CPL_TIMEOUT", "CPL_MISMATCH",
            "READ_TIMEOUT", "READ_PARTIAL"}
# Entries that retire an upstream TLP which was never matched
UNMATCHED = {"POSTED_MISSING", "POSTED_TIMEOUT", "CPL_TIMEOUT", "READ_TIMEOUT"}
# Entries after which the matched count is not defined by the captured trace alone
MATCH_UNDEFINED = {"POSTED_MISMATCH", "CPL_MISMATCH", "GAP", "RECORD_BAD", "LINK_RESET"}
LIST_LIMIT = 10
TICK_PS = 10000
ENTRY_BYTES = 512
RCB_BYTES = 64
SEARCH_WINDOW = 256


class FormatError(ValueError):
    pass


class Captured:
    def __init__(self, order, direction, label, seq, stamp, state, of, dws):
        self.order = order
        self.direction = direction
        self.label = label
        self.seq = seq
        self.stamp = stamp
        self.state = state
        self.of = of
        self.dws = dws
        self.cls = fields.tlp_class(dws[0])
        self.completions = []
        self.first_byte = None
        self.posted_before = 0

    @property
    def is_read(self):
        return fields.is_memory_read(self.dws[0])


class Trace:
    def __init__(self):
        self.case = None
        self.mps = 512
        self.stamp_error = 3
        self.span = None
        self.gaps = []
        self.tlps = []


def read_trace(path):
    trace = Trace()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            try:
                if words[0] == "case":
                    trace.case = words[1]
                elif words[0] == "mps":
                    trace.mps = int(words[1])
                elif words[0] == "stamp_error":
                    trace.stamp_error = int(words[1])
                elif words[0] == "span":
                    trace.span = int(words[1], 16)
                elif words[0] == "gap":
                    trace.gaps.append((words[1], int(words[2], 16), int(words[3], 16)))
                elif words[0] == "T":
                    count = int(words[8])
                    dws = [int(word, 16) for word in words[9:]]
                    if len(dws) != count or words[2] not in ("D", "U"):
                        raise ValueError
                    of = None if words[7] == "-" else int(words[7])
                    trace.tlps.append(Captured(int(words[1]), words[2], words[3], int(words[4], 16),
                                               int(words[5], 16), words[6], of, dws))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise FormatError("%s:%d: unparsed trace line %r" % (path, number, text[:80])) from None
    by_order = {item.order: item for item in trace.tlps}
    for item in trace.tlps:
        if item.of is not None:
            if item.of not in by_order:
                raise FormatError("%s: %s answers capture order %d, which is not in the trace" % (path, item.label,
                                                                                                   item.of))
            item.of = by_order[item.of]
    return trace


class LinkTlp:
    def __init__(self, index, direction, time_ps, cycle, dws, line):
        self.index = index
        self.direction = direction
        self.time_ps = time_ps
        self.cycle = cycle
        self.dws = dws
        self.line = line


def read_link_log(path, bad_frames=None):
    """The TLPs that crossed the link. A B line, a TLP that the endpoint sent short on purpose and the
    image dropped, goes into bad_frames by its line number and not into the list."""
    tlps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            try:
                if words[0] == "B":
                    count = int(words[3], 16)
                    dws = [int(word, 16) for word in words[4:]]
                    if len(dws) != count or count < 1 or any(dw >> 32 for dw in dws):
                        raise ValueError
                    int(words[1])
                    int(words[2], 16)
                    if bad_frames is not None:
                        bad_frames.append(number)
                    continue
                if words[0] not in ("D", "U"):
                    raise ValueError
                count = int(words[3], 16)
                dws = [int(word, 16) for word in words[4:]]
                if len(dws) != count or count < 3 or any(dw >> 32 for dw in dws):
                    raise ValueError
                tlps.append(LinkTlp(len(tlps), words[0], int(words[1]), int(words[2], 16), dws, number))
            except (ValueError, IndexError):
                raise FormatError("%s:%d: unparsed link log line %r" % (path, number, text[:80])) from None
    return tlps


class Rule:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.checked = 0
        self.notes = []

    def fail(self, text):
        self.failures.append(text)


class OrderChecker:
    def __init__(self, trace, link, entries, orders=(), anchor=None, stopped=False, matched=None):
        self.trace = trace
        self.matched = matched
        self.link = link
        self.entries = entries
        self.orders = orders
        self.anchor = anchor
        self.rules = {}
        for name in ("framing", "host requests in captured order", "rule 2", "reads after earlier posted writes",
                     "rule 3", "completion fields and data", "completion splits", "every emulated read answered",
                     "order lines"):
            self.rules[name] = Rule(name)
        if matched is not None:
            self.rules["MATCHED"] = Rule("MATCHED")
        self.crossings = {}
        # A link reset, a record longer than 512 bytes and a core reset all stop replay
        self.link_reset = stopped or any(entry.cls == "LINK_RESET" or entry.cls == "RECORD_BAD" and
                                         entry.argument == 3 for entry in entries)

    def rule(self, name):
        return self.rules[name]

    def crossed(self, item, index):
        first, last = self.crossings.get(item.label, (index, index))
        self.crossings[item.label] = (min(first, index), max(last, index))

    # Captured side

    def prepare(self):
        tlps = self.trace.tlps
        self.replayed = [item for item in tlps if item.state == "replay"]
        self.requests = [item for item in self.replayed if item.direction == "D" and item.cls != fields.COMPLETION]
        posted = 0
        for item in sorted(self.replayed, key=lambda tlp: tlp.order):
            item.posted_before = posted
            if item.direction == "D" and item.cls == fields.POSTED:
                posted += 1
        self.posted_requests = [item for item in self.requests if item.cls == fields.POSTED]
        self.non_posted = [item for item in self.requests if item.cls == fields.NON_POSTED]
        self.upstream = [item for item in self.replayed if item.direction == "U"]
        self.captured_reads = [item for item in self.upstream if item.is_read]
        self.answers = {}
        for item in self.upstream:
            if item.cls == fields.COMPLETION and item.of is not None:
                self.answers.setdefault(item.of.label, []).append(item)
        for read in self.captured_reads:
            read.range = fields.read_range(read.dws)
            read.served = set()
            read.late = set()
        for item in self.replayed:
            if item.direction == "D" and item.cls == fields.COMPLETION and item.of is not None \
                    and item.of.state == "replay" and item.of.is_read:
                read = item.of
                start, end = read.range
                _, status, byte_count, _, _, _ = fields.completion_fields(item.dws)
                item.first_byte = max(start, end - byte_count)
                data = fields.payload(item.dws)
                item.data = b"".join(dw.to_bytes(4, "big") for dw in data)
                if fields.has_data(item.dws[0]):
                    item.last_byte = min(end, (item.first_byte & ~3) + len(item.data))
                else:
                    item.last_byte = end
                read.completions.append(item)
        # A completion that a gap took from the replay is never sent, so its read may stay unanswered too
        self.host_answered = {item.of.label for item in tlps if item.direction == "D"
                              and item.cls == fields.COMPLETION and item.of is not None and item.state == "replay"}
        self.gap_answered = {item.of.label for item in tlps if item.direction == "D"
                             and item.cls == fields.COMPLETION and item.of is not None
                             and item.state in ("lost", "skipped")}
        self.reads_by_dw = {}
        for read in self.captured_reads:
            start, end = read.range
            for dw in range(start >> 2, (end + 3) >> 2):
                self.reads_by_dw.setdefault(dw, []).append(read)
        self.resolve_log()

    def resolve_log(self):
        """The captured TLP each log entry names, by direction, sequence number and nearest stamp."""
        by_seq = {}
        for item in self.trace.tlps:
            by_seq.setdefault((item.direction, item.seq), []).append(item)
        offsets = []
        for entry in self.entries:
            candidates = by_seq.get(("DU"[entry.direction], entry.seq), [])
            if len(candidates) == 1:
                offsets.append((entry.stamp - candidates[0].stamp) % (1 << 48))
        offsets = sorted(offset - (1 << 48) if offset >= 1 << 47 else offset for offset in offsets)
        offset = offsets[len(offsets) // 2] if offsets else 0
        self.retired = {}
        self.unmatched = set()
        self.unsupported_tags = set()
        for entry in self.entries:
            if entry.cls == "READ_UNSUPPORTED":
                self.unsupported_tags.add(entry.argument)
            if entry.cls not in RETIRING:
                continue
            candidates = by_seq.get(("DU"[entry.direction], entry.seq), [])
            if not candidates:
                continue
            target = (entry.stamp - offset) % (1 << 48)
            item = min(candidates, key=lambda tlp: abs(tlp.stamp - target))
            if entry.cls in UNMATCHED:
                self.unmatched.add(item.label)
            when = self.log_index(entry)
            if item.label not in self.retired or when < self.retired[item.label]:
                self.retired[item.label] = when
            if item.is_read and item.direction == "U":
                item.retired = True
                item.retired_at = min(when, getattr(item, "retired_at", when))
                # A timed-out read was never claimed, so any claim of its DWs is a late one
                item.never_claimed = entry.cls == "READ_TIMEOUT"

    def log_index(self, entry):
        """Last link position before a logged retirement, -1 when the log is not timed.

        The retirement counts for the first TLP that crossed at or after its log time, so it is placed
        just before that TLP. Placed on it, a request that crossed right after the retirement would fail.
        """
        if self.anchor is None:
            return -1
        anchor_ps, anchor_ticks = self.anchor
        time_ps = anchor_ps + ((entry.replay_time - anchor_ticks) % (1 << 48)) * TICK_PS
        return bisect.bisect_left(self.link_times, time_ps) - 1

    # Link side

    def run(self):
        self.link_times = [tlp.time_ps for tlp in self.link]
        self.prepare()
        self.first_posted = 0
        self.first_non_posted = 0
        self.posted_crossed = [False] * len(self.posted_requests)
        self.non_posted_crossed = [False] * len(self.non_posted)
        self.tag_owner = {}
        self.delivered = {}
        self.posted_candidates = {}
        for item in self.upstream:
            if item.cls == fields.POSTED and item.label not in self.retired:
                self.posted_candidates.setdefault(fields.posted_key(item.dws), []).append(item)
        for queue in self.posted_candidates.values():
            queue.reverse()
        self.emulated = {}
        self.emulated_reads = []
        self.request_positions = []
        self.done = {}
        for tlp in self.link:
            if fields.declared_dws(tlp.dws[0]) != len(tlp.dws):
                self.rule("framing").fail("link log line %d: %d DWs, the header declares %d"
                                          % (tlp.line, len(tlp.dws), fields.declared_dws(tlp.dws[0])))
                continue
            self.rule("framing").checked += 1
            cls = fields.tlp_class(tlp.dws[0])
            if tlp.direction == "D":
                if cls == fields.COMPLETION:
                    self.link_completion(tlp)
                else:
                    self.link_request(tlp, cls)
            else:
                if cls == fields.POSTED:
                    self.arrival_posted(tlp)
                elif cls == fields.COMPLETION:
                    self.arrival_completion(tlp)
                elif fields.is_memory_read(tlp.dws[0]):
                    self.arrival_read(tlp)
        self.check_complete()
        self.check_rule_2()
        self.check_orders()
        self.check_matched()
        return all(not rule.failures for rule in self.rules.values())

    def link_request(self, tlp, cls):
        rule = self.rule("host requests in captured order")
        rule.checked += 1
        posted = cls == fields.POSTED
        expected_list = self.posted_requests if posted else self.non_posted
        crossed = self.posted_crossed if posted else self.non_posted_crossed
        first = self.first_posted if posted else self.first_non_posted
        key = fields.request_key(tlp.dws)
        # The oldest captured request of its class that has not crossed and equals it
        position = next((index for index in range(first, min(len(expected_list), first + SEARCH_WINDOW))
                         if not crossed[index] and fields.request_key(expected_list[index].dws) == key), None)
        if position is None:
            rule.fail("link log line %d: %s %s equals no captured %s request that is still to cross" % (
                tlp.line, fields.name(tlp.dws), describe(tlp.dws), cls))
            return
        expected = expected_list[position]
        if position != first:
            rule.fail("link log line %d: %s crossed while %s, captured before it, had not" % (
                tlp.line, expected.label, expected_list[first].label))
        crossed[position] = True
        while first < len(expected_list) and crossed[first]:
            first += 1
        if posted:
            self.first_posted = first
        else:
            self.first_non_posted = first
            passing = self.rule("reads after earlier posted writes")
            passing.checked += 1
            if self.first_posted < expected.posted_before:
                passing.fail("link log line %d: %s crossed before %s, a posted write captured before it" % (
                    tlp.line, expected.label, self.posted_requests[self.first_posted].label))
            self.tag_owner[(fields.requester(tlp.dws), fields.tag(tlp.dws))] = expected
            self.delivered[expected.label] = set()
        self.crossed(expected, tlp.index)
        self.request_positions.append((tlp, expected))

    def arrival_posted(self, tlp):
        queue = self.posted_candidates.get(fields.posted_key(tlp.dws))
        if queue:
            item = queue.pop()
            self.done.setdefault(item.label, tlp.index)
            self.crossed(item, tlp.index)

    def arrival_completion(self, tlp):
        _, _, byte_count, requester, tag, _ = fields.completion_fields(tlp.dws)
        request = self.tag_owner.get((requester, tag))
        if request is None:
            return
        start, end = fields.read_range(request.dws) if fields.is_memory_read(request.dws[0]) else (0, 4)
        total = end - start
        offset = max(0, total - byte_count)
        if fields.has_data(tlp.dws[0]):
            size = min(byte_count, 4 * fields.length_dws(tlp.dws[0]) - ((start + offset) & 3))
        else:
            size = total - offset
        delivered = self.delivered.setdefault(request.label, set())
        delivered.update(range(offset, offset + size))
        for item in self.answers.get(request.label, []):
            if item.label not in self.done:
                _, _, captured_count, _, _, _ = fields.completion_fields(item.dws)
                captured_offset = max(0, total - captured_count)
                if fields.has_data(item.dws[0]):
                    captured_size = min(captured_count,
                                        4 * fields.length_dws(item.dws[0]) - ((start + captured_offset) & 3))
                else:
                    captured_size = total - captured_offset
                if all(byte in delivered for byte in range(captured_offset, captured_offset + captured_size)):
                    self.done[item.label] = tlp.index
                    self.crossed(item, tlp.index)

    def arrival_read(self, tlp):
        start, end = fields.read_range(tlp.dws)
        sources = {}
        missing = False
        for dw in range(start >> 2, (end + 3) >> 2):
            covering = self.reads_by_dw.get(dw, [])
            source = next((read for read in covering if dw not in read.served and
                           not self.retired_before(read, tlp.index)), None)
            if source is None:
                retired = [read for read in covering if getattr(read, "retired", False)]
                source = next((read for read in retired if dw not in read.late), retired[0] if retired else None)
                if source is not None:
                    source.late.add(dw)
            if source is None:
                missing = True
                break
            sources[dw] = source
        key = (fields.requester(tlp.dws), fields.tag(tlp.dws))
        read = Emulated(tlp, start, end, None if missing else sources)
        if not missing:
            for dw, source in sources.items():
                source.served.add(dw)
                self.done.setdefault(source.label, tlp.index)
                self.crossed(source, tlp.index)
        if key in self.emulated and not self.emulated[key].finished:
            self.rule("every emulated read answered").fail(
                "link log line %d: the endpoint reused tag %02x while read line %d was still open" % (
                    tlp.line, key[1], self.emulated[key].tlp.line))
        self.emulated[key] = read
        self.emulated_reads.append(read)

    def retired_before(self, read, index):
        """Whether the log retired a captured read before link position index, so that it serves only late reads."""
        if not getattr(read, "retired", False):
            return False
        if self.anchor is None:
            return read.never_claimed
        return read.retired_at < index

    def link_completion(self, tlp):
        fields_rule = self.rule("completion fields and data")
        split_rule = self.rule("completion splits")
        fields_rule.checked += 1
        completer, status, byte_count, requester, tag, lower = fields.completion_fields(tlp.dws)
        read = self.emulated.get((requester, tag))
        if read is None or read.finished:
            fields_rule.fail("link log line %d: completion for requester %04x tag %02x, which has no open "
                             "emulated read" % (tlp.line, requester, tag))
            return
        where = "link log line %d (read of line %d)" % (tlp.line, read.tlp.line)
        if status != 0 or not fields.has_data(tlp.dws[0]):
            allowed = read.sources is None or tag in self.unsupported_tags or \
                any(completion.dws[1] >> 13 & 7 for source in read.source_reads() for completion in source.completions)
            if not allowed:
                fields_rule.fail("%s: status %d without data, though the captured reads hold every byte" % (
                    where, status))
            read.finished = True
            return
        if read.sources is None:
            fields_rule.fail("%s: data for a read whose bytes no captured read holds" % where)
            read.finished = True
            return
        position = read.next
        remaining = read.end - position
        size = min(remaining, 4 * fields.length_dws(tlp.dws[0]) - (position & 3))
        if byte_count != remaining:
            fields_rule.fail("%s: byte count %d, %d bytes remain" % (where, byte_count, remaining))
        if lower != position & 0x7F:
            fields_rule.fail("%s: lower address %02x, first byte at %x" % (where, lower, position))
        source, completion = read.source(position)
        if completion is None:
            fields_rule.fail("%s: no captured completion holds byte %x of %s" % (where, position, source.label))
            read.finished = True
            return
        if completer != fields.completion_fields(completion.dws)[0]:
            fields_rule.fail("%s: completer %04x, captured %04x" % (where, completer,
                                                                     fields.completion_fields(completion.dws)[0]))
        data = b"".join(dw.to_bytes(4, "big") for dw in fields.payload(tlp.dws))
        end = position + size
        entry_end = min(source.range[1], (position // ENTRY_BYTES + 1) * ENTRY_BYTES)
        limit = min(read.end, completion.last_byte, entry_end, (position & ~3) + self.trace.mps + 4)
        wrong = []
        run_end = None
        address = position
        while address < max(end, limit):
            _, holder = read.source(address)
            step_end = min(read.end, (address & ~3) + 4)
            if run_end is None and holder is not completion:
                run_end = address
            if address < end:
                stop = min(step_end, end)
                if holder is None:
                    wrong.append("byte %x has no captured source" % address)
                    break
                base = holder.first_byte & ~3
                expected = holder.data[address - base:stop - base]
                actual = data[address - (position & ~3):stop - (position & ~3)]
                if expected != actual:
                    for offset, (want, got) in enumerate(zip(expected, actual)):
                        if want != got:
                            wrong.append("byte %x is %02x, %s holds %02x" % (address + offset, got, holder.label,
                                                                             want))
            elif run_end is not None:
                break
            address = step_end
        if wrong:
            fields_rule.fail("%s: %s%s" % (where, wrong[0], " and %d more" % (len(wrong) - 1) if len(wrong) > 1
                                           else ""))

        # The builder stops at the first boundary it meets
        split_rule.checked += 1
        first = min(limit, run_end if run_end is not None else limit)
        expected_end = first
        if ((first + 3) & ~3) - (position & ~3) > self.trace.mps:
            expected_end = ((position & ~3) + self.trace.mps) // RCB_BYTES * RCB_BYTES
        if 4 * fields.length_dws(tlp.dws[0]) > self.trace.mps:
            split_rule.fail("%s: %d payload bytes, above the maximum payload of %d" % (
                where, 4 * fields.length_dws(tlp.dws[0]), self.trace.mps))
        elif end != expected_end:
            split_rule.fail("%s: ends at %x, the builder's first boundary is %x" % (where, end, expected_end))

        # Rule 3
        gate = self.rule("rule 3")
        gate.checked += 1
        if self.first_posted < completion.posted_before:
            gate.fail("%s: built from %s, crossed before %s, a posted request captured before it" % (
                where, completion.label, self.posted_requests[self.first_posted].label))
        self.crossed(completion, tlp.index)
        read.next = end
        if read.next >= read.end:
            read.finished = True

    # After the run

    def check_complete(self):
        rule = self.rule("host requests in captured order")
        if self.link_reset:
            rule.notes.append("the log holds LINK_RESET or RECORD_BAD 3, or a core reset stopped replay, so "
                              "requests after the stop may be missing")
            return
        for name, items, crossed in (("posted", self.posted_requests, self.posted_crossed),
                                     ("non-posted", self.non_posted, self.non_posted_crossed)):
            missing = [item for item, done in zip(items, crossed) if not done]
            if missing:
                rule.fail("%d of %d captured %s requests never crossed, the first %s" % (
                    len(missing), len(items), name, missing[0].label))
        answered = self.rule("every emulated read answered")
        for read in self.emulated_reads:
            answered.checked += 1
            # The host never answered the captured reads that serve it, or the capture lost the answers in a
            # gap, so the faithful answer is none
            if read.sources and not any(source.label in self.host_answered for source in read.source_reads()):
                continue
            # Part of the answer was lost in a gap, so the read ends where the replayed completions stop
            if not read.finished and any(source.label in self.gap_answered for source in read.source_reads()):
                reach = read.replayed_reach()
                if read.next < reach:
                    answered.fail("link log line %d: read of %x to %x got %d bytes, the captured completions "
                                  "before the gap hold %d" % (read.tlp.line, read.start, read.end,
                                                              read.next - read.start, reach - read.start))
                continue
            if not read.finished:
                answered.fail("link log line %d: read of %x to %x got %d of %d bytes" % (
                    read.tlp.line, read.start, read.end, read.next - read.start, read.end - read.start))

    def check_rule_2(self):
        rule = self.rule("rule 2")
        if self.anchor is None:
            rule.notes.append("retirements in the log count whenever they were logged (no time anchor)")
        entries = sorted(self.upstream, key=lambda item: item.stamp)
        stamps = [item.stamp for item in entries]
        never = len(self.link) + 1
        done = []
        for item in entries:
            when = self.done.get(item.label, never)
            if item.cls == fields.COMPLETION and (item.of is None or item.of.state != "replay"):
                when = -1
            if item.label in self.retired:
                when = min(when, self.retired[item.label])
            done.append(when)
        worst = []
        for when, item in zip(done, entries):
            if worst and worst[-1][0] >= when:
                worst.append(worst[-1])
            else:
                worst.append((when, item))
        for tlp, request in self.request_positions:
            rule.checked += 1
            count = bisect.bisect_left(stamps, request.stamp - self.trace.stamp_error)
            floor = 0
            for ring, start, stop in self.trace.gaps:
                # Entries before a gap are flushed at the restart after it
                if request.stamp > stop:
                    floor = max(floor, bisect.bisect_left(stamps, start))
            if count == 0 or count <= floor:
                continue
            if floor:
                when, blocker = max(((done[index], entries[index]) for index in range(floor, count)),
                                    key=lambda pair: pair[0])
            else:
                when, blocker = worst[count - 1]
            if when >= tlp.index:
                state = "never crossed and is not logged as retired" if when >= never else \
                    "crossed at link log line %d" % self.link[when].line
                rule.fail("link log line %d: %s crossed, but %s (stamp %x, more than %d ticks earlier) %s" % (
                    tlp.line, request.label, blocker.label, blocker.stamp, self.trace.stamp_error, state))

    def check_orders(self):
        rule = self.rule("order lines")
        for first, second in self.orders:
            rule.checked += 1
            if first not in self.crossings or second not in self.crossings:
                missing = [label for label in (first, second) if label not in self.crossings]
                rule.fail("order %s before %s: %s never crossed the link" % (first, second, " and ".join(missing)))
                continue
            if self.crossings[first][1] >= self.crossings[second][0]:
                rule.fail("order %s before %s: %s crossed at link log line %d, %s at line %d" % (
                    first, second, first, self.link[self.crossings[first][1]].line, second,
                    self.link[self.crossings[second][0]].line))

    def check_matched(self):
        """MATCHED against the upstream TLPs of the span that pair at loading and that no entry retires unmatched."""
        if self.matched is None:
            return
        rule = self.rule("MATCHED")
        undefined = sorted({entry.cls for entry in self.entries if entry.cls in MATCH_UNDEFINED})
        if self.link_reset or undefined:
            rule.notes.append("not compared, the log holds %s" % (" and ".join(undefined) or "a stop of replay"))
            return
        expected = 0
        for item in self.upstream:
            if item.cls == fields.COMPLETION and (item.of is None or item.of.state != "replay"):
                continue
            if item.label not in self.unmatched:
                expected += 1
        for position, value in enumerate(self.matched):
            rule.checked += 1
            if value != expected:
                rule.fail("reading %d of MATCHED is %d, %d upstream TLPs were matched" % (position + 1, value,
                                                                                          expected))

    def report(self):
        lines = []
        for rule in self.rules.values():
            lines.append("  %-4s %-36s %d checked, %d failed" % ("ok" if not rule.failures else "FAIL", rule.name,
                                                                 rule.checked, len(rule.failures)))
            for note in rule.notes:
                lines.append("         note: " + note)
            for failure in rule.failures[:LIST_LIMIT]:
                lines.append("         " + failure)
            if len(rule.failures) > LIST_LIMIT:
                lines.append("         and %d more" % (len(rule.failures) - LIST_LIMIT))
        return lines


class Emulated:
    """An endpoint read on the link and the captured reads whose DWs it claimed."""

    def __init__(self, tlp, start, end, sources):
        self.tlp = tlp
        self.start = start
        self.end = end
        self.next = start
        self.sources = sources
        self.finished = start >= end

    def source_reads(self):
        return set(self.sources.values()) if self.sources else set()

    def replayed_reach(self):
        """First byte from the read's start on that no replayed captured completion holds."""
        position = self.start
        while position < self.end:
            _, holder = self.source(position)
            if holder is None:
                break
            position = min(self.end, holder.last_byte)
        return position

    def source(self, address):
        read = self.sources.get(address >> 2)
        if read is None:
            return None, None
        holder = next((completion for completion in read.completions
                       if completion.first_byte <= address < completion.last_byte), None)
        return read, holder


def describe(dws):
    if fields.tlp_class(dws[0]) == fields.COMPLETION:
        completer, status, byte_count, requester, tag, lower = fields.completion_fields(dws)
        return "req %04x tag %02x bc %d lo %02x" % (requester, tag, byte_count, lower)
    return "addr %x len %d" % (fields.address(dws), fields.length_dws(dws[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="trace.txt of the compiled scenario")
    parser.add_argument("link_log", help="link.log written by the endpoint model")
    parser.add_argument("log", help="log.txt, the mismatch log, for the retirements")
    parser.add_argument("--expect", help="expect.txt, for the order lines")
    parser.add_argument("--time-anchor", nargs=2, type=int, metavar=("PS", "TICKS"),
                        help="simulation time in ps at which the image's time base read TICKS")
    parser.add_argument("--matched", nargs="+", type=int, metavar="COUNT",
                        help="MATCHED as read after replay ended done, once or more")
    parser.add_argument("--stopped", action="store_true",
                        help="a core reset stopped replay, which clears the log, so no entry shows the stop")
    arguments = parser.parse_args()
    try:
        trace = read_trace(arguments.trace)
        bad_frames = []
        link = read_link_log(arguments.link_log, bad_frames)
        entries = check_replay.read_log(arguments.log)
        orders = check_replay.read_expect(arguments.expect).orders if arguments.expect else []
    except (OSError, FormatError, check_replay.FormatError) as error:
        print("check_order: FAIL: %s" % error)
        return 1
    checker = OrderChecker(trace, link, entries, orders, arguments.time_anchor, arguments.stopped, arguments.matched)
    if bad_frames:
        checker.rule("framing").notes.append("%d TLPs sent short of their header on purpose and dropped "
                                             "(B lines %s) are left out" % (len(bad_frames),
                                                                           ", ".join(map(str, bad_frames[:5]))))
    passed = checker.run()
    print("check_order: %s case %s: %d TLPs on the link (%d down, %d up), %d captured" % (
        "PASS" if passed else "FAIL", trace.case, len(link), sum(1 for tlp in link if tlp.direction == "D"),
        sum(1 for tlp in link if tlp.direction == "U"), len(trace.tlps)))
    print("\n".join(checker.report()))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
