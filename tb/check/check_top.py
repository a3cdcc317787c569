"""Checks of one top-level run against the bit-exact model."""
import itertools
import os

from . import host_script
from . import model
from . import records
from . import window

SPEC_STAMP_TOLERANCE = 3


class CheckError(RuntimeError):
    pass


class Report:
    def __init__(self, title):
        self.title = title
        self.checks = []
        self.figures = []

    def check(self, name, passed, detail=""):
        self.checks.append((name, bool(passed), detail))
        return passed

    def fail(self, detail):
        self.check("run", False, detail)

    def add_figure(self, name, value):
        self.figures.append((name, value))

    @property
    def passed(self):
        return bool(self.checks) and all(passed for _, passed, _ in self.checks)

    def text(self):
        lines = ["case %s: %s" % (self.title, "PASS" if self.passed else "FAIL")]
        for name, passed, detail in self.checks:
            lines.append("  %-4s %-36s %s" % ("ok" if passed else "FAIL", name, detail))
        for name, value in self.figures:
            lines.append("  %-41s %s" % (name, value))
        return "\n".join(lines)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text() + "\n")


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                summary[fields[0]] = fields[1:]
    return summary


def read_results(path):
    """Logged registers by tag (last value wins), and every line."""
    registers = {}
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            lines.append(fields)
            if fields and fields[0] == "R":
                registers[fields[1]] = int(fields[3], 16)
    return registers, lines


def direction_of(link):
    return 0 if link == "a" else 1


def check_registers(report, case, registers):
    """Expected register values: NAME=value, NAME>=value or NAME<=value, on the last logged value,
    or on some of its bits with NAME&MASK. A value that is not a number names another logged
    register, such as RING_A.RECORDS_DISCARDED=STARTED.RECORDS_DISCARDED."""
    text = case.get("checks", "registers", fallback="")
    for entry in text.split():
        for operator in (">=", "<=", "="):
            if operator in entry:
                name, value = entry.split(operator)
                break
        else:
            raise CheckError("bad register expectation %r" % entry)
        tag, _, mask = name.partition("&")
        missing = [text for text in [tag] + value.split("|") if not text[:1].isdigit() and text not in registers]
        if missing:
            report.check("register " + name, False, "%s never logged" % " ".join(missing))
            continue
        choices = [int(text, 0) if text[:1].isdigit() else registers[text] for text in value.split("|")]
        if mask:
            choices = [expected & int(mask, 0) if not text[:1].isdigit() else expected
                       for text, expected in zip(value.split("|"), choices)]
        actual = registers[tag] & int(mask, 0) if mask else registers[tag]
        passed = any({"=": actual == expected, ">=": actual >= expected, "<=": actual <= expected}[operator]
                     for expected in choices)
        shown = value if all(text[:1].isdigit() for text in value.split("|")) else \
            "%s (%s)" % (value, "|".join(str(expected) for expected in choices))
        report.check("register " + name, passed, "%d %s %s" % (actual, operator, shown))


def check_summary(report, case, summary):
    """Expected figures of summary.txt: NAME=value, or NAME=v1,v2,... for a line of several values."""
    for entry in case.get("checks", "summary", fallback="").split():
        name, separator, value = entry.partition("=")
        if not separator or not value:
            raise CheckError("bad summary expectation %r" % entry)
        expected = [text.strip() for text in value.split(",")]
        actual = summary.get(name)
        report.check("summary " + name, actual == expected,
                     "%s, %s expected" % ("never written" if actual is None else " ".join(actual), " ".join(expected)))


def landed_first(domain, fields):
    """Whether a release.log line shows a transfer in the first cycle of its domain."""
    if domain == "core":
        return fields[2:4] == ["cs_low_cycle", "1"]
    if domain == "sram":
        return fields[2] in ("write_a", "write_b") and fields[5:7] == ["valid", "1"]
    if domain in ("rx_a", "rx_b"):
        return fields[2:4] == ["word", "START"]
    return domain == "emu" and fields[2:4] == ["credit_cycle", "1"]


def check_first_cycle(report, case, run_dir):
    """Every domain named in first_cycle had a release with a transfer in its first cycle."""
    domains = case.get("checks", "first_cycle", fallback="").split()
    if not domains:
        return
    path = os.path.join(run_dir, "release.log")
    if not report.check("release log", os.path.isfile(path), path):
        return
    lines = [line.split() for line in open(path) if line.strip()]
    for domain in domains:
        seen = [fields for fields in lines if fields[0] == domain]
        landed = [fields for fields in seen if landed_first(domain, fields)]
        report.check("first cycle after %s reset" % domain, bool(landed),
                     "%d of %d releases with a transfer in the first cycle" % (len(landed), len(seen)))


UNIT_INTERVAL_PS = 1667
TAP_PS = 25
SCAN_TAPS_CHECKED = 66


def eye_scan_fit(maps, skews):
    """(wrong taps, clock offset in ps) of the best fit of the scan maps to the eye of the skews.

    A pair passes a tap while the sampling edge stays inside its own bit, and a
    data pair, which toggles on every bit, also two bits late. The edge sits in
    the middle of the eye at delay 0 but for a common offset, which is fitted.
    Taps within 50 ps of an edge of the eye are not counted, and neither are
    taps from one unit interval of delay on: there the DELAYF model under
    Verilator lets every data pair pass again at tap 67, one bit early."""
    clock, pairs = skews[0], skews[1:]
    half = UNIT_INTERVAL_PS // 2
    best = None
    for centre in range(-1500, 1501, 5):
        wrong = 0
        for pair in range(5):
            windows = [(-half, half)] + ([(3 * half, 5 * half)] if pair else [])
            for tap in range(SCAN_TAPS_CHECKED):
                arrival = pairs[pair] - clock + TAP_PS * tap - centre
                if min(abs(arrival - edge) for window in windows for edge in window) <= 50:
                    continue
                inside = any(low < arrival < high for low, high in windows)
                wrong += inside != bool(maps[pair][tap])
        if best is None or wrong < best[0]:
            best = (wrong, [centre])
        elif wrong == best[0]:
            best[1].append(centre)
    # the middle of the offsets that fit best
    return best[0], best[1][len(best[1]) // 2]


def check_eye_scan(report, case, link, registers):
    """The scan maps logged as RX_<link>.SCAN_MAP0 to 19 against the eye of the case's tap skews."""
    prefix = "RX_%s." % link.upper()
    status = registers.get(prefix + "STATUS")
    report.check("eye scan %s done" % link, status is not None and status & 0x4C == 0x08,
                 "status %s" % ("never logged" if status is None else "%02x" % status))
    maps = []
    for pair in range(5):
        words = [registers.get("%sSCAN_MAP%d" % (prefix, 4 * pair + word)) for word in range(4)]
        if None in words:
            report.check("eye scan %s maps" % link, False, "pair %d never logged" % pair)
            return
        value = sum(word << (32 * index) for index, word in enumerate(words))
        maps.append([value >> tap & 1 for tap in range(128)])
    widths = [sum(taps) for taps in maps]
    report.check("eye scan %s windows" % link, min(widths) >= 10,
                 "passing taps per pair %s" % " ".join(map(str, widths)))
    skews = [int(text) for text in case.get("tap." + link, "skew_ps").split()]
    wrong, centre = eye_scan_fit(maps, skews)
    report.check("eye scan %s maps" % link, wrong == 0 and abs(centre) <= 250,
                 "taps 0 to %d: %d off the eye of skews %s, clock offset %d ps"
                 % (SCAN_TAPS_CHECKED - 1, wrong, " ".join(map(str, skews)), centre))


def stamp_offsets(expected_beats, actual_beats):
    """Stamp differences (image minus testbench) of TLP records matched by sequence and header."""
    expected = {}
    for stamp, seq, header, _, _ in records.tlp_records(expected_beats):
        expected.setdefault((seq, header), []).append(stamp)
    offsets = []
    for stamp, seq, header, _, _ in records.tlp_records(actual_beats):
        if expected.get((seq, header)):
            difference = (stamp - expected[(seq, header)].pop(0)) % (1 << 48)
            if difference >= 1 << 47:
                difference -= 1 << 48
            offsets.append(difference)
    return offsets


def ticks_at(summary, time_ps):
    """Testbench time base at a simulation time, from the final anchor."""
    anchor_ps, anchor_value = (int(value) for value in summary["time_anchor"])
    period_fs = int(summary.get("tick_fs", ["10000000"])[0])
    return (anchor_value + (time_ps - anchor_ps) * 1000 // period_fs) % (1 << 48)


def end_event(beats):
    """Stamp of the first end event and whether it is the last beat."""
    for index, beat in enumerate(beats):
        if beat[0] == "V" and beat[1] == 5:
            return beat[3], index == len(beats) - 1
    return None, False


def check_ring(report, case, run_dir, link, registers, marks, summary, netlist):
    image = os.path.join(run_dir, "ring_%s.img" % link)
    sent = os.path.join(run_dir, "sent_%s.log" % link)
    bad_words = case.get("checks", "bad_words_" + link, fallback="").split()
    from_monitor = case.get("checks", "source", fallback="readback") == "monitor"
    words = {}
    if from_monitor:
        # Long cases check the decompressor's observed output instead of a read-back image
        # monitor_file names another observed stream, such as the checker beats after a replay
        decoded = os.path.join(run_dir, case.get("checks", "monitor_file", fallback="stream_%s.rec") % link)
        if not report.check("ring %s decompressor stream observed" % link, os.path.isfile(decoded), decoded):
            return
    else:
        if not report.check("ring %s read back" % link, os.path.isfile(image), image):
            return
        words = records.read_image(image)
        report.add_figure("ring %s words read back" % link, len(words))

        # Decode the ring image with the model
        decoded = os.path.join(run_dir, "decoded_%s.rec" % link)
        code, output = model.run(["ring-decode", "--ring", image, "--direction", link, "--out", decoded]
                                 + [argument for word in bad_words for argument in ("--bad-word", word)],
                                 allow_failure=True)
        if not report.check("ring %s decodes" % link, code == 0, last_line(output)):
            return
    decoded_beats = records.read_stream(decoded)
    tlps, events, ring_errors = records.counts(decoded_beats)
    report.add_figure("ring %s records decoded" % link, "%d TLP, %d events" % (tlps, events))
    if link in case.get("checks", "start_stamp", fallback="").split():
        check_start_stamp(report, case, link, words, marks, summary)
    if link in case.get("checks", "void_blocks", fallback="").split():
        check_void_blocks(report, link, words, registers, ring_errors)
    later_checks = []
    if case.has_option("checks", "check_from_" + link):
        later_checks = check_from_block(report, case, run_dir, link, registers, image if words else None,
                                        decoded_beats)

    # The end event lies between the stop request and its acknowledge
    end_stamp, last = end_event(decoded_beats)
    stop_window = (marks.get("capture_stop_request"), marks.get("capture_stop"))
    if end_stamp is None or None in stop_window:
        report.check("ring %s end event" % link, False,
                     "no end event" if end_stamp is None else "capture stop not marked")
        return
    report.check("ring %s ends at the end event" % link, last,
                 "the end event is the last beat" if last else "%d beats follow the end event: %s"
                 % (len(decoded_beats) - 1 - decoded_beats.index(("V", 5, 0, end_stamp)),
                    " ".join(str(beat) for beat in decoded_beats[-3:])))
    low, high = (ticks_at(summary, time_ps) for time_ps in stop_window)
    report.check("ring %s end event stamp" % link,
                 (end_stamp - low) % (1 << 48) <= (high - low) % (1 << 48),
                 "end stamp %x, stop requested %x, acknowledged %x" % (end_stamp, low, high))
    if not last:
        # The checks below look at the stream up to the end event, where a decoder stops
        decoded_beats = decoded_beats[:decoded_beats.index(("V", 5, 0, end_stamp)) + 1]
        decoded = os.path.join(run_dir, "decoded_%s_to_end.rec" % link)
        window.write(decoded, decoded_beats)
        tlps, events, ring_errors = records.counts(decoded_beats)

    # Expected stream from the sent log, compared with the stamp tolerance
    expected = os.path.join(run_dir, "expected_%s.rec" % link)
    tolerance = case.getint("checks", "stamp_tolerance", fallback=SPEC_STAMP_TOLERANCE)
    event_tolerance = case.getint("checks", "event_stamp_tolerance", fallback=tolerance)
    options = case.get("checks", "expect", fallback="").split()
    sent = captured_part(sent, marks, os.path.join(run_dir, "sent_%s_captured.log" % link))
    arguments = ["expect", "--sent-log", sent, "--out", expected, "--end-stamp", "%x" % end_stamp] + options
    if case.has_option("filter", link):
        code, output = expect_with_filter(case, link, run_dir, arguments, expected, decoded, decoded_beats,
                                          tolerance, event_tolerance)
    else:
        code, output = model.run(arguments, allow_failure=True)
    if not report.check("ring %s expected stream" % link, code == 0, last_line(output)):
        return
    first, second = expected, decoded
    windows = []
    for entry in case.get("checks", "windows_" + link, fallback="").split():
        mark, before_us, after_us = entry.split(":")
        if mark not in marks:
            report.check("ring %s loss window %s" % (link, mark), False, "mark never reached")
            continue
        windows.append((ticks_at(summary, marks[mark] - int(float(before_us) * 1e6)),
                        ticks_at(summary, marks[mark] + int(float(after_us) * 1e6))))
    if bad_words:
        # The records from the one holding the bad word up to the next block are lost
        items = window.split(decoded_beats)
        for position, item in enumerate(items):
            if item[0] == "V" and item[2][0][1] == 6:
                before = [other[1] for other in items[:position] if other[0] == "T"]
                after = [other[1] for other in items[position + 1:] if other[0] == "T"]
                # from just after the record before the one cut short, so that its stamp error does not matter
                windows.append((before[-2] + 1 if len(before) > 1 else item[1], after[0] if after else item[1]))
    if windows:
        first, second, problems, window_events = window.filtered(expected, decoded, windows, tolerance,
                                                                 os.path.join(run_dir, "window_%s" % link))
        report.check("ring %s records inside loss windows" % link, not problems,
                     "; ".join(problems[:3]) or "%d windows, events %s" % (
                         len(windows), " ".join("%d:%x" % (beat[1], beat[2]) for beat in window_events)))
        for required in case.get("checks", "window_events_" + link, fallback="").split():
            code_text, _, argument = required.partition(":")
            found = [beat for beat in window_events if beat[1] == int(code_text)
                     and (not argument or beat[2] == int(argument, 16))]
            report.check("ring %s window event %s" % (link, required), found,
                         "%d found" % len(found))
    code, output = model.run(["compare-records", first, second, "--stamp-tolerance", tolerance,
                              "--event-stamp-tolerance", event_tolerance], allow_failure=True)
    with open(os.path.join(run_dir, "compare_%s.txt" % link), "w") as handle:
        handle.write(output)
    report.check("ring %s matches sent traffic" % link, code == 0,
                 "compare-records, stamp tolerance %d: %s" % (tolerance, " ".join(output.split())[:300]))
    offsets = stamp_offsets(records.read_stream(expected), decoded_beats)
    if offsets:
        report.add_figure("ring %s stamp offset (image - testbench)" % link,
                          "min %d, max %d, mean %.2f ticks over %d records"
                          % (min(offsets), max(offsets), sum(offsets) / len(offsets), len(offsets)))

    # Re-encoding the decoded stream gives the ring image back
    if ring_errors or bad_words:
        report.add_figure("ring %s re-encoded bit for bit" % link,
                          "not run: a ring error in the stream cannot be encoded again")
    elif 1 in words:
        reencoded = os.path.join(run_dir, "reencoded_%s.img" % link)
        start_stamp = words[1] & ((1 << 48) - 1)
        code, output = model.run(["ring-encode", "--records", decoded, "--direction", link, "--start-stamp",
                                  "%x" % start_stamp, "--out", reencoded], allow_failure=True)
        if report.check("ring %s re-encodes" % link, code == 0, last_line(output)):
            differences, lines, extra = records.compare_images(words, records.read_image(reencoded))
            report.check("ring %s re-encoded bit for bit" % link, not differences and not extra,
                         "%d of %d words differ, %d words beyond the read-back%s"
                         % (len(differences), len(words), len(extra), ("; " + lines[0]) if lines else ""))

    # The image's own ring checker
    prefix = "CHECK_%s." % link.upper()
    if prefix + "STREAM_CRC" in registers:
        crc = records.stream_crc(decoded_beats)
        report.check("ring %s checker stream CRC" % link, registers[prefix + "STREAM_CRC"] == crc,
                     "register %08x, model %08x" % (registers[prefix + "STREAM_CRC"], crc))
        report.check("ring %s checker counts" % link,
                     (registers.get(prefix + "RECORDS"), registers.get(prefix + "EVENTS"),
                      registers.get(prefix + "RING_ERRORS")) == (tlps, events, ring_errors),
                     "records %s events %s ring errors %s, model %d %d %d"
                     % (registers.get(prefix + "RECORDS"), registers.get(prefix + "EVENTS"),
                        registers.get(prefix + "RING_ERRORS"), tlps, events, ring_errors))
    else:
        report.check("ring %s checker stream CRC" % link, False, "never logged")

    # The decompressor's output observed in the image
    if not netlist and not from_monitor:
        observed = os.path.join(run_dir, "stream_%s.rec" % link)
        if report.check("ring %s decompressor stream observed" % link, os.path.isfile(observed), observed):
            # the checks from later blocks follow the check from block 0
            observed_beats = records.read_stream(observed)
            expected_beats = decoded_beats + [beat for beats in later_checks for beat in beats]
            same = observed_beats == expected_beats
            detail = "%d beats" % len(observed_beats)
            if not same:
                for index, (left, right) in enumerate(zip(observed_beats, expected_beats)):
                    if left != right:
                        detail = "beat %d: image %r, model %r" % (index, left, right)
                        break
                else:
                    detail = "image %d beats, model %d" % (len(observed_beats), len(expected_beats))
            report.check("ring %s decompressor stream = model decode" % link, same, detail)


def check_start_stamp(report, case, link, words, marks, summary):
    """The reference stamp of block 0 is the time base at the capture start, which lies between
    the last start request and its acknowledge."""
    window = (marks.get("capture_start_request"), marks.get("capture_start"))
    if 1 not in words or None in window:
        report.check("ring %s block 0 reference stamp" % link, False,
                     "block 0 not read back" if 1 not in words else "capture start not marked")
        return
    stamp = words[1] & ((1 << 48) - 1)
    tolerance = case.getint("checks", "stamp_tolerance", fallback=SPEC_STAMP_TOLERANCE)
    low, high = (ticks_at(summary, time_ps) for time_ps in window)
    earliest = (low - tolerance) % (1 << 48)
    report.check("ring %s block 0 reference stamp" % link,
                 (stamp - earliest) % (1 << 48) <= (high - low + 2 * tolerance) % (1 << 48),
                 "stamp %x, start requested %x, acknowledged %x" % (stamp, low, high))


BLOCK_WORDS = 1024
SYNC_PATTERN = 0x54524345
VOID_BIT = 1 << 62


def check_void_blocks(report, link, words, registers, ring_errors):
    """At most one ring error for each void block of the read-back image, in the model's
    decode and in the image's checker."""
    headers = [address for address in sorted(words) if address % BLOCK_WORDS == 0
               and words[address] >> 32 == SYNC_PATTERN and address + 1 in words]
    void = sum(1 for address in headers if words[address + 1] & VOID_BIT)
    checker = registers.get("CHECK_%s.RING_ERRORS" % link.upper())
    report.add_figure("ring %s void blocks" % link, "%d of %d block headers" % (void, len(headers)))
    report.check("ring %s ring errors by void blocks" % link,
                 checker is not None and ring_errors <= void and checker <= void,
                 "%d void blocks, model decode %d ring errors, checker %s" % (void, ring_errors, checker))


def check_from_block(report, case, run_dir, link, registers, image, decoded_beats):
    """The image's checker started at a later block against the model's decode of the read-back
    image from that block, which must be the tail of the whole stream. Returns the model's
    decodes, in the order of the checks.

    check_from_<link> lists BLOCK or BLOCK:EVENT, EVENT being the event code that must open
    the block, and the host logs the checker as CHECK_<link>.START<BLOCK>.*."""
    streams = []
    for entry in case.get("checks", "check_from_" + link).split():
        block_text, _, event_text = entry.partition(":")
        block = int(block_text)
        name = "ring %s from block %d" % (link, block)
        if image is None:
            report.check(name, False, "needs a read-back image")
            continue
        decoded = os.path.join(run_dir, "decoded_%s_from%d.rec" % (link, block))
        code, output = model.run(["ring-decode", "--ring", image, "--direction", link, "--out", decoded,
                                  "--start-block", block], allow_failure=True)
        if not report.check(name + " decodes", code == 0, last_line(output)):
            continue
        beats = records.read_stream(decoded)
        streams.append(beats)
        ends = [index for index, beat in enumerate(decoded_beats) if beat[0] == "V" and beat[1] == 5]
        whole = decoded_beats[:ends[0] + 1] if ends else decoded_beats
        if event_text:
            first = beats[0] if beats else None
            report.check(name + " opens with event " + event_text,
                         first is not None and first[0] == "V" and first[1] == int(event_text),
                         "first beat %r" % (first,))
        tail = whole[max(len(whole) - len(beats), 0):]
        detail = "%d beats" % len(beats)
        if beats != tail:
            for index, (left, right) in enumerate(zip(beats, tail)):
                if left != right:
                    detail = "beat %d from the block: %r, whole stream %r" % (index, left, right)
                    break
            else:
                detail = "%d beats from the block, %d in the whole stream" % (len(beats), len(whole))
        report.check(name + " = tail of the whole stream", beats == tail, detail)
        tlps, events, ring_errors = records.counts(beats)
        report.check(name + " without ring errors", ring_errors == 0, "%d ring errors" % ring_errors)

        prefix = "CHECK_%s.START%d." % (link.upper(), block)
        if prefix + "STREAM_CRC" not in registers:
            report.check(name + " checker stream CRC", False, "never logged")
            continue
        crc = records.stream_crc(beats)
        report.check(name + " checker stream CRC", registers[prefix + "STREAM_CRC"] == crc,
                     "register %08x, model %08x" % (registers[prefix + "STREAM_CRC"], crc))
        actual = tuple(registers.get(prefix + field) for field in ("RECORDS", "EVENTS", "RING_ERRORS"))
        report.check(name + " checker counts", actual == (tlps, events, ring_errors),
                     "records %s events %s ring errors %s, model %d %d %d" % (actual + (tlps, events, ring_errors)))
    return streams


def sent_records(sent):
    """(seq, first header DW) of every S, K and B record of a sent log, in order."""
    entries = []
    with open(sent) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("S", "K", "B"):
                dws = fields[3:] if fields[0] == "S" else fields[4:]
                entries.append((int(dws[0], 16) >> 20, tuple(int(dw, 16) for dw in dws[1:4])))
    return entries


def expect_with_filter(case, link, run_dir, arguments, expected, decoded, decoded_beats, tolerance,
                       event_tolerance):
    """The expected stream with the case's filter program, each commit placed where the ring's
    filter event says it took effect.

    A commit acts between two records. The last TLP record before the ring's filter event and
    the first one after it bound the place; every record boundary in between is tried, and the
    first that gives a matching stream is kept."""
    groups = host_script.filter_groups(case.get("filter", link))
    sent = sent_records(arguments[2])
    items = window.split(decoded_beats)
    candidates = []
    for position, item in enumerate(items):
        if item[0] == "V" and item[2][0][1] == 3:
            before = [other for other in items[:position] if other[0] == "T"]
            after = [other for other in items[position + 1:] if other[0] == "T"]
            low = high = None
            if before:
                key = (before[-1][2][0][2], before[-1][2][0][4][:3])
                low = max(index for index, entry in enumerate(sent) if entry == key) + 1
            if after:
                key = (after[0][2][0][2], after[0][2][0][4][:3])
                high = min(index for index, entry in enumerate(sent) if entry == key and index >= (low or 0))
            low = low if low is not None else 0
            high = high if high is not None else len(sent)
            candidates.append((list(range(low, high + 1)), item[1]))
    path = os.path.join(run_dir, "filter_%s.txt" % link)
    output = ""
    for choice in itertools.islice(itertools.product(*[options for options, _ in candidates]), 256):
        with open(path, "w") as handle:
            for number, entries in enumerate(groups):
                for entry in entries:
                    handle.write(" ".join(entry) + "\n")
                if number < len(candidates):
                    handle.write("C %d %x\n" % (choice[number], candidates[number][1]))
        code, output = model.run(arguments + ["--filter", path], allow_failure=True)
        if code != 0:
            return code, output
        code, _ = model.run(["compare-records", expected, decoded, "--stamp-tolerance", tolerance,
                             "--event-stamp-tolerance", event_tolerance], allow_failure=True)
        if code == 0:
            break
    if len(candidates) != len(groups):
        return 1, "%d filter commits in the program, %d filter events in the ring" % (len(groups), len(candidates))
    return 0, output


def captured_part(sent, marks, path):
    """The lines of a sent log between the last capture start request and the stop request."""
    start = marks.get("capture_start_request", 0)
    stop = marks.get("capture_stop_request")
    with open(sent) as handle, open(path, "w") as out:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                time_ps = int(fields[1])
                if time_ps < start or (stop is not None and time_ps >= stop):
                    continue
            out.write(line)
    return path


def last_line(output):
    lines = output.strip().splitlines()
    return lines[-1] if lines else ""


def check_run(case, run_dir, simulator, netlist):
    title = os.path.basename(run_dir)
    report = Report(title)
    summary_path = os.path.join(run_dir, "summary.txt")
    results_path = os.path.join(run_dir, "results.txt")
    if not report.check("simulation summary", os.path.isfile(summary_path), summary_path):
        return report
    summary = read_summary(summary_path)
    registers, lines = read_results(results_path) if os.path.isfile(results_path) else ({}, [])
    marks = {fields[1]: int(fields[2]) for fields in lines if fields and fields[0] == "K"}

    report.check("host sequence finished", summary.get("host_finished") == ["1"],
                 "at %s ps" % summary.get("time_ps", ["?"])[0])
    report.check("host sequence errors", summary.get("host_errors") == ["0"],
                 "%s (see results.txt lines X, M)" % summary.get("host_errors", ["?"])[0])
    report.check("tap model errors", summary.get("tap_errors") == ["0"], summary.get("tap_errors", ["?"])[0])
    if simulator == "icarus":
        report.check("no unknown control output after reset", summary.get("unknown_outputs") == ["0"],
                     "%s unknown samples" % summary.get("unknown_outputs", ["?"])[0])
    expected_jumps = case.getint("checks", "time_jumps", fallback=0)
    if not netlist:
        report.check("time base follows the oscillator", summary.get("time_jumps") == [str(expected_jumps)],
                     "%s jumps, %d expected, %s edges compared" % (summary.get("time_jumps", ["?"])[0],
                                                                   expected_jumps,
                                                                   summary.get("time_checks", ["?"])[0]))
    report.add_figure("simulated time", "%.1f us" % (int(summary.get("time_ps", ["0"])[0]) / 1e6))
    report.add_figure("records sent", "a %s, b %s" % (summary.get("tap_a_records", ["?"])[0],
                                                       summary.get("tap_b_records", ["?"])[0]))

    if case.has_option("checks", "emu_link_resets"):
        expected = case.get("checks", "emu_link_resets")
        report.check("emulator link resets", summary.get("emu_link_resets") == [expected],
                     "%s pulses of emu_link_rst_n_o after boot, %s expected"
                     % (summary.get("emu_link_resets", ["?"])[0], expected))
    if case.getboolean("checks", "receiver_counts", fallback=False):
        for link in "ab":
            name = "RX_%s.RECORDS" % link.upper()
            sent = summary.get("tap_%s_records" % link, ["?"])[0]
            report.check("register " + name, str(registers.get(name)) == sent,
                         "%s, tap sent %s" % (registers.get(name), sent))
    check_registers(report, case, registers)
    check_summary(report, case, summary)
    check_first_cycle(report, case, run_dir)
    for link in case.get("checks", "eye_scan", fallback="").split():
        check_eye_scan(report, case, link, registers)
    for link in case.get("checks", "rings", fallback="").split():
        try:
            check_ring(report, case, run_dir, link, registers, marks, summary, netlist)
        except (OSError, ValueError, KeyError, IndexError, TypeError, model.ModelError) as error:
            report.check("ring %s checks ran" % link, False, "%s: %s" % (type(error).__name__, error))
    return report
