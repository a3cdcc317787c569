"""End-to-end flows: round trip, expected stream from a sent log, ratios."""
from dataclasses import dataclass, field
import time

from . import filter as capture
from . import link, ring, stream, tap, tlp, traffic
from .decoder import CaptureDecoder, RxEvent, RxRecord
from .stream import EventRecord, TlpRecord

DIRECTIONS = {"a": 0, "b": 1}


def new_decoder(program, room=None):
    capture_filter = capture.CaptureFilter()
    decoder = CaptureDecoder(capture_filter, room)
    schedule = capture.FilterSchedule(program, capture_filter) if program else None
    return decoder, schedule


def direct_stream(sent, end_stamp, program=None, room=None):
    """The record stream straight from the tap's records, stamps from the wire."""
    decoder, schedule = new_decoder(program, room)
    for index, record in enumerate(sent):
        if schedule:
            schedule.before_record(index, record.expected_stamp, decoder)
        data, status = link.receive_complete(record.data)
        decoder.record(RxRecord(record.expected_stamp, data, status))
    decoder.stop(end_stamp)
    return decoder.out


def link_stream(words, end_stamp, program=None):
    """The record stream through link words, the receiver and the decoder."""
    received = link.Receiver().receive([words])
    decoder, schedule = new_decoder(program)
    index = 0
    for item in received:
        if isinstance(item, RxRecord):
            if schedule:
                schedule.before_record(index, item.stamp, decoder)
            index += 1
        decoder.feed(item)
    decoder.stop(end_stamp)
    return decoder.out


def first_difference(expected, actual):
    """None when both item lists are equal, else a description of the first difference."""
    for index, (left, right) in enumerate(zip(expected, actual)):
        if left != right:
            return "item %d differs:\n  expected %s\n  actual   %s" % (
                index, " / ".join(stream.format_items([left])[:3]), " / ".join(stream.format_items([right])[:3]))
    if len(expected) != len(actual):
        return "expected %d items, got %d" % (len(expected), len(actual))
    return None


@dataclass
class DirectionResult:
    direction: str
    tlps: list
    sent: list
    words: object
    direct: list
    through_link: list
    image: list
    decoded: list
    record_bytes: list = field(default_factory=list)

    def differences(self):
        problems = []
        link_difference = first_difference(self.direct, self.through_link)
        if link_difference:
            problems.append("%s: link path differs from the direct stream: %s" % (self.direction, link_difference))
        ring_difference = first_difference(self.direct, self.decoded)
        if ring_difference:
            problems.append("%s: decoded ring differs from the direct stream: %s" % (self.direction, ring_difference))
        return problems


def capture_direction(direction, tlps, program=None, period_ps=link.WORD_PERIOD_PS, start_stamp=0):
    sent = tap.forward(tlps, period_ps)
    end_stamp = (sent[-1].link_end_ps // link.TICK_PS + 1) if sent else start_stamp
    direct = direct_stream(sent, end_stamp, program)
    words = tap.link_words(sent, period_ps)
    through_link = link_stream(words, end_stamp, program)
    writer = ring.RingWriter(DIRECTIONS[direction], start_stamp)
    record_bytes = [writer.add(item) for item in through_link]
    image = writer.words()
    decoded = ring.decode_ring(image, DIRECTIONS[direction])
    return DirectionResult(direction, tlps, sent, words, direct, through_link, image, decoded, record_bytes)


def roundtrip(mix, seed, count, crc_error_rate=0.0, drop_rate=0.0, program=None,
              period_ps=link.WORD_PERIOD_PS):
    generated = traffic.generate(mix, seed, count, crc_error_rate, drop_rate)
    return {direction: capture_direction(direction, generated[direction], program, period_ps)
            for direction in ("a", "b")}


# Single-bit flips of a ring image

def _flip_worker(job):
    image, direction, expected, addresses = job
    missed = []
    for address in addresses:
        for bit in range(64):
            flipped = list(image)
            flipped[address] ^= 1 << bit
            if ring.decode_ring(flipped, direction) == expected:
                missed.append((address, bit))
    return missed


def flip_check(image, direction, expected, jobs=1):
    """Flip every bit of the written words once; return the flips the decoder did not notice."""
    addresses = [address for address, word in enumerate(image) if word is not None]
    parts = [(image, direction, expected, addresses[start::jobs]) for start in range(jobs)]
    if jobs == 1:
        return _flip_worker(parts[0])
    import multiprocessing
    with multiprocessing.Pool(jobs) as pool:
        return sorted(flip for part in pool.map(_flip_worker, parts) for flip in part)


# Expected stream from the testbench's sent log

class SentLogError(ValueError):
    pass


def _parse_sent_log(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            kind = fields[0]
            try:
                if kind == "S" and len(fields) >= 8:
                    dws = [int(value, 16) for value in fields[3:]]
                    entries.append((number, "S", int(fields[1]), int(fields[2], 16), None, dws))
                elif kind in ("K", "B") and len(fields) >= 5:
                    dws = [int(value, 16) for value in fields[4:]]
                    entries.append((number, kind, int(fields[1]), int(fields[2], 16), int(fields[3]), dws))
                elif kind in ("C", "R") and len(fields) >= 4 and fields[3] in ("stop", "start", "reset", "resume"):
                    entries.append((number, kind, int(fields[1]), int(fields[2], 16), fields[3], None))
                elif kind in ("D", "L") and len(fields) == 4:
                    int(fields[1]), int(fields[2], 16), int(fields[3], 16)
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise SentLogError("%s line %d: cannot parse %r" % (path, number, text[:80])) from None
            if entries[-1][5] is not None and not all(0 <= dw <= 0xFFFFFFFF for dw in entries[-1][5]):
                raise SentLogError("%s line %d: DW out of range" % (path, number))
    return entries


def _words_before_stops(entries, lost_words, period_ps):
    """Words received of each record that a clock stop catches, by entry position.

    A record's last word starts at its link end time and the stop comes at the
    end of the last word sent, so the words sent after a record follow from
    the two times. A record that keeps every word but loses the IDLE behind
    it is cut all the same, because only that IDLE ends it.
    """
    received = {}
    for position, (_, kind, stop_ps, _, extra, _) in enumerate(entries):
        if (kind, extra) != ("C", "stop"):
            continue
        for earlier in range(position - 1, -1, -1):
            _, record_kind, end_ps, _, words_sent, dws = entries[earlier]
            if record_kind == "C":
                break
            if record_kind == "R":
                continue
            if record_kind == "S":
                words_sent = 2 * len(dws)
            words_after = 0 if earlier == position - 1 and record_kind == "K" else \
                max(0, round((stop_ps - end_ps) / period_ps) - 1)
            if words_after > lost_words:
                break
            if record_kind == "B":
                raise SentLogError("record with an invalid frame code %d words before a clock stop"
                                   % words_after)
            received[earlier] = max(0, words_sent - (lost_words - words_after))
    return received


def expect_from_sent_log(path, program=None, end_stamp=None, lock_ticks=300, initial_relock=False,
                         period_ps=link.WORD_PERIOD_PS, stop_lost_words=link.STOP_LOST_WORDS, room=None):
    """The record stream that a ring must give for the records of a sent log.

    Times are ticks of the testbench's time base: a record starts on the link
    at its stamp plus its forwarding delay. A link that went down after 4 bad
    records relocks lock_ticks after the end of the fourth, and records that
    start before then are lost. A clock stop gives a loss at the
    stop plus the heartbeat timeout, and the clock's return a relock
    lock_ticks later. The last stop_lost_words words before a clock stop are
    never received, so a record that ends among them is truncated and one
    that starts among them is lost. Records cut by a tap reset end early with
    a CRC or framing error, and so does a record with an invalid frame code
    (a B line), at that word. ``room`` goes to the decoder as its record FIFO.
    """
    entries = _parse_sent_log(path)
    received_words = _words_before_stops(entries, stop_lost_words, period_ps)
    decoder, schedule = new_decoder(program, room)
    link_state = {"state": "initial", "relock_at": None}
    bad_records = 0
    record_index = 0

    def settle(now_ticks):
        if link_state["state"] == "relocking" and not (now_ticks - link_state["relock_at"]) & (1 << 47):
            decoder.event(RxEvent(True, 0, link_state["relock_at"]))
            link_state["state"] = "up"

    for position, (number, kind, time_ps, stamp, extra, dws) in enumerate(entries):
        if kind in ("S", "K", "B"):
            data = tlp.dws_to_bytes(dws)
            start_ticks = (stamp + (dws[0] & 0xFFFFF)) & stream.STAMP_MASK
            settle(start_ticks)
            if link_state["state"] == "initial":
                link_state["state"] = "up"
            if link_state["state"] == "relocking":
                continue
            if link_state["state"] != "up":
                raise SentLogError("%s line %d: record sent while the clock is stopped" % (path, number))
            following = entries[position + 1][1:5:3] if position + 1 < len(entries) else None
            if kind == "K" and following not in (("C", "stop"), ("R", "reset")):
                raise SentLogError("%s line %d: cut record not followed by a clock stop or tap reset"
                                   % (path, number))
            if position in received_words:
                forwarded, status = link.forwarded_dws(data[:2 * received_words[position]]), stream.TRUNCATED
            elif kind == "S":
                forwarded, status = link.receive_complete(data)
            elif kind == "B":
                forwarded, status = link.receive_complete(data[:2 * extra], framing_error=True)
            else:
                forwarded, status = link.receive_complete(data[:2 * extra])
            if schedule:
                schedule.before_record(record_index, stamp, decoder)
            record_index += 1
            if forwarded:
                decoder.record(RxRecord(stamp, forwarded, status))
            if status == stream.CRC_ERROR:
                bad_records += 1
                if bad_records == link.BAD_RECORDS_DOWN:
                    words = len(data) // 2 if kind == "S" else extra
                    down_ticks = (start_ticks + words * period_ps // link.TICK_PS) & stream.STAMP_MASK
                    decoder.event(RxEvent(False, stream.REASON_CRC, down_ticks))
                    link_state["state"] = "relocking"
                    link_state["relock_at"] = (down_ticks + lock_ticks) & stream.STAMP_MASK
                    bad_records = 0
            elif status == stream.GOOD:
                bad_records = 0
            continue

        settle(stamp)
        if kind == "C" and extra == "stop":
            if link_state["state"] == "up":
                decoder.event(RxEvent(False, stream.REASON_CLOCK, (stamp + link.HEARTBEAT_TICKS) & stream.STAMP_MASK))
            if link_state["state"] != "initial":
                link_state["state"] = "stopped"
            bad_records = 0
        elif kind == "C" and extra == "start":
            if link_state["state"] == "stopped" or (link_state["state"] == "initial" and initial_relock):
                link_state["state"] = "relocking"
                link_state["relock_at"] = (stamp + lock_ticks) & stream.STAMP_MASK
    if end_stamp is not None:
        settle(end_stamp)
        decoder.stop(end_stamp)
    return decoder.out


# Beat comparison with stamp tolerance

def compare_beats(expected, actual, stamp_tolerance=0, event_stamp_tolerance=None):
    """None when the beat lists agree, else a description of the first difference."""
    if event_stamp_tolerance is None:
        event_stamp_tolerance = stamp_tolerance

    def stamps_close(left, right, tolerance):
        difference = (left - right) & stream.STAMP_MASK
        return min(difference, (1 << 48) - difference) <= tolerance

    for index, (left, right) in enumerate(zip(expected, actual)):
        same = left[1] == right[1]
        if same and left[1] == "H":
            same = left[2][1:] == right[2][1:] and stamps_close(left[2][0], right[2][0], stamp_tolerance)
        elif same and left[1] == "V":
            tolerance = event_stamp_tolerance if left[2][0] in (stream.LOSS, stream.RELOCK) else stamp_tolerance
            same = left[2][:2] == right[2][:2] and stamps_close(left[2][2], right[2][2], tolerance)
        elif same:
            same = left[2] == right[2]
        if not same:
            return "beat %d differs (line %d against line %d):\n  %s %s\n  %s %s" % (
                index, left[0], right[0], left[1], " ".join("%x" % value for value in left[2]),
                right[1], " ".join("%x" % value for value in right[2]))
    if len(expected) != len(actual):
        return "first file has %d beats, second has %d" % (len(expected), len(actual))
    return None


# Ratios

@dataclass
class RatioRow:
    mix: str
    direction: str
    tlps: int
    tlp_bytes: int
    link_bytes: int
    ring_bytes: int
    average_gbps: float
    peak_gbps: float
    wire_gbps: float
    burst_gbps: float
    worst_record: float


def ratio_rows(mix, seed, count, window_ns=10000):
    rows = []
    for direction, result in roundtrip(mix, seed, count).items():
        tlps = [item for item in result.tlps if not item.flags & tap.FLAG_DROP]
        if not tlps:
            continue
        ring_bytes = 8 * len(result.image)
        tlp_bytes = sum(4 * len(item.dws) for item in tlps)
        link_bytes = sum(len(record.data) + 2 for record in result.sent)
        wire_ns = sum(traffic.wire_ns(len(item.dws)) for item in tlps)
        burst_ns = sum((record.words + 1) * link.WORD_PERIOD_PS for record in result.sent) / 1000
        span_ns = max(10 * (tlps[-1].wire_end_tick - tlps[0].wire_end_tick), 1)

        # peak over a sliding window, each record's ring bytes spread over its wire time
        bin_ns = 100
        rate = {}
        for item, size in zip(result.through_link, result.record_bytes):
            end_bin = 10 * item.stamp // bin_ns + 1
            start_bin = end_bin
            if isinstance(item, TlpRecord):
                start_bin = end_bin - max(1, traffic.wire_ns(tlp.declared_dws(item.header[0])) // bin_ns)
            share = size / (end_bin - start_bin or 1)
            rate[start_bin] = rate.get(start_bin, 0) + share
            rate[max(end_bin, start_bin + 1)] = rate.get(max(end_bin, start_bin + 1), 0) - share
        first_bin = min(rate)
        per_bin = [0.0] * (max(rate) - first_bin + 1)
        for index, change in rate.items():
            per_bin[index - first_bin] += change
        window = window_ns // bin_ns
        level = 0.0
        totals = [0.0]
        for change in per_bin:
            level += change
            totals.append(totals[-1] + level)
        peak = max(totals[index + window] - totals[index] for index in range(max(1, len(totals) - window)))
        tlp_sizes = [size for item, size in zip(result.through_link, result.record_bytes)
                     if isinstance(item, TlpRecord)]
        if len(tlp_sizes) != len(result.sent):
            raise ValueError("ratios need one TLP record per sent record")
        worst = max(size / (len(record.data) + 2) for size, record in zip(tlp_sizes, result.sent))
        rows.append(RatioRow(mix, direction, len(tlps), tlp_bytes, link_bytes, ring_bytes,
                             8 * ring_bytes / span_ns, 8 * peak / window_ns, 8 * ring_bytes / wire_ns,
                             8 * ring_bytes / burst_ns, worst))
    return rows


def ratio_table(mixes, seed, count):
    started = time.time()
    rows = [row for mix in mixes for row in ratio_rows(mix, seed, count)]
    lines = [
        "| Mix | Dir | TLPs | TLP bytes | Link bytes | Ring bytes | Ring/TLP | Ring/link | Worst record ring/link "
        "| Average Gb/s | Peak 10 us Gb/s | At wire rate Gb/s | At tap bursts Gb/s |",
        "|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|",
    ]
    for row in rows:
        lines.append("| %s | %s | %d | %d | %d | %d | %.3f | %.3f | %.3f | %.3f | %.3f | %.3f | %.3f |" % (
            row.mix, row.direction, row.tlps, row.tlp_bytes, row.link_bytes, row.ring_bytes,
            row.ring_bytes / row.tlp_bytes, row.ring_bytes / row.link_bytes, row.worst_record,
            row.average_gbps, row.peak_gbps, row.wire_gbps, row.burst_gbps))
    lines.append("")
    lines.append("| Mix | Both directions at wire rate Gb/s | Both directions at tap bursts Gb/s |")
    lines.append("|---|---:|---:|")
    for mix in mixes:
        mix_rows = [row for row in rows if row.mix == mix]
        lines.append("| %s | %.3f | %.3f |" % (mix, sum(row.wire_gbps for row in mix_rows),
                                                sum(row.burst_gbps for row in mix_rows)))
    return lines, rows, time.time() - started
