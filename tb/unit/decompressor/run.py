#!/usr/bin/env python3
"""Unit tests of the decompressor and ring checker against the bit-exact model."""
import argparse
import copy
import os
import random
import shutil
import struct
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.join(ROOT, "tb", "unit", "decompressor")
sys.path.insert(0, os.path.join(ROOT, "model"))

from tracemodel import ring, stream  # noqa: E402  (model library, used only to pick record sizes)

SOURCES = ["tb/unit/decompressor/tb_decompressor.v", "tb/unit/decompressor/ring_memory.v",
           "rtl/decompressor.v", "rtl/stream_check.v"]
BLOCK_WORDS = 1024
SYNC = 0x54524345


class CaseError(Exception):
    pass


# model command line

def model(*args):
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    result = subprocess.run([sys.executable, "-m", "tracemodel"] + [str(arg) for arg in args], cwd=ROOT,
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError("model %s failed: %s%s" % (args[0], result.stdout, result.stderr))
    return result.stdout


def traffic_stream(folder, mix, seed, count, direction, crc_errors=0.0, drops=0.0, filter_file=None):
    """The model's record stream of one direction of a generated mix."""
    arguments = ["roundtrip", "--mix", mix, "--seed", seed, "--count", count, "--crc-errors", crc_errors,
                 "--drops", drops, "--keep", folder]
    if filter_file:
        arguments += ["--filter", filter_file]
    model(*arguments)
    return os.path.join(folder, "%s_%d_%s.direct.rec" % (mix, seed, direction))


def encode(folder, records, direction, start_stamp, region_blocks=None, void_after=None, name="ring.img"):
    path = os.path.join(folder, name)
    arguments = ["ring-encode", "--records", records, "--direction", direction,
                 "--start-stamp", "%x" % start_stamp, "--out", path]
    if region_blocks:
        arguments += ["--region-blocks", region_blocks]
    if void_after is not None:
        arguments += ["--void-after", void_after]
    model(*arguments)
    return path


def decode(folder, image, direction, start_block=0, bad_words=(), name="expected.rec"):
    path = os.path.join(folder, name)
    arguments = ["ring-decode", "--ring", image, "--direction", direction, "--out", path,
                 "--start-block", start_block]
    for address in bad_words:
        arguments += ["--bad-word", "%x" % address]
    model(*arguments)
    return path


# files

def read_image(path):
    return ring.read_image(path)


def write_image(path, words):
    ring.write_image(path, words, "ring image changed by the decompressor unit test")


def read_beats(path):
    """Beat lines of a record stream file, split into runs at restart markers."""
    runs = [[]]
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == "# restart":
                runs.append([])
            elif text and not text.startswith("#"):
                runs[-1].append(text)
    return runs


def crc32_bzip2(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
    return crc ^ 0xFFFFFFFF


def stream_crc(beats):
    """Stream CRC of the interface specification, section ring checkers."""
    dws = []
    for beat in beats:
        fields = beat.split()
        if fields[0] == "H":
            stamp, seq, header_only = int(fields[1], 16), int(fields[2], 16), int(fields[3])
            dws += [0x48000000 | header_only << 12 | seq, stamp >> 32, stamp & 0xFFFFFFFF]
            dws += [int(field, 16) for field in fields[4:8]]
        elif fields[0] == "P":
            dws.append(int(fields[1], 16))
        elif fields[0] == "E":
            dws.append(0x45000000 | int(fields[1]))
        elif fields[0] == "V":
            event, arg, stamp = int(fields[1]), int(fields[2], 16), int(fields[3], 16)
            dws += [0x56000000 | event << 16 | arg, stamp >> 32, stamp & 0xFFFFFFFF]
        else:
            raise CaseError("unparsed beat %r" % beat)
    return crc32_bzip2(struct.pack(">%dI" % len(dws), *dws))


def memory_file(path, words, base_block, region_blocks, seed):
    """$readmemh file of the region, unwritten words filled with noise as in a real SRAM."""
    noise = random.Random(seed)
    base = base_block * BLOCK_WORDS
    with open(path, "w") as handle:
        handle.write("@%x\n" % base)
        for address in range(region_blocks * BLOCK_WORDS):
            word = words[address] if address < len(words) and words[address] is not None \
                else noise.getrandbits(64)
            handle.write("%016x\n" % word)


UNCORRECTABLE = 1
CORRECTED = 2


def error_file(path, flags):
    """$readmemh file of the ECC flags, {word address: UNCORRECTABLE or CORRECTED}."""
    with open(path, "w") as handle:
        for address in sorted(flags):
            handle.write("@%x\n%d\n" % (address, flags[address]))


# crafted streams

def block_end_stream(folder, source, direction, start_stamp, blocks=3):
    """A record stream in which records end exactly at the end of the first blocks.

    The lengths come from the model's own encoder: ahead of each block end we
    try candidate memory writes until one fills the block to its last byte.
    """
    items = stream.read_stream(source)
    end = items.pop()
    writer = ring.RingWriter(0 if direction == "a" else 1, start_stamp)
    out = []
    filled = 0
    for item in items:
        if filled < blocks:
            left = ring.DATA_BYTES - len(writer.data) % ring.DATA_BYTES
            if 150 < left < 700 and isinstance(item, stream.TlpRecord):
                filler = fitting_record(writer, item, left)
                if filler is not None:
                    writer.add(filler)
                    out.append(filler)
                    filled += 1
                    if len(writer.data) % ring.DATA_BYTES:
                        raise CaseError("filler record did not end at the block end")
        writer.add(item)
        out.append(item)
    out.append(stream.EventRecord(end.event, end.arg, max(end.stamp, out[-1].stamp)))
    path = os.path.join(folder, "block_end.rec")
    stream.write_stream(path, out, "record stream with records ending at block ends")
    return path, filled


def end_at_block_end_stream(folder, source, direction, start_stamp):
    """A record stream whose end event lies in the last burst of a block after the first.

    The stream is cut where a block has 60 to 270 bytes left, a memory write
    fills it to 12 bytes short of its end, and the end event follows.
    """
    items = stream.read_stream(source)
    end = items.pop()
    writer = ring.RingWriter(0 if direction == "a" else 1, start_stamp)
    out = []
    for item in items:
        left = ring.DATA_BYTES - len(writer.data) % ring.DATA_BYTES
        if len(writer.data) > ring.DATA_BYTES and 60 < left < 270 and isinstance(item, stream.TlpRecord):
            # the filler is the last record, so only its sequence number follows the stream
            after = stream.TlpRecord(writer.last_started_stamp + (1 << 31), (item.seq + 1) & 0xFFF,
                                     item.header, b"", 0)
            filler = fitting_record(writer, after, left - 12)
            if filler is not None:
                writer.add(filler)
                out.append(filler)
                final = stream.EventRecord(end.event, end.arg, filler.stamp)
                trial = copy.deepcopy(writer)
                trial.add(final)
                if (len(trial.data) - 1) % ring.DATA_BYTES < ring.DATA_BYTES - 48:
                    raise CaseError("end event does not lie in the last burst of its block")
                out.append(final)
                path = os.path.join(folder, "end_at_block_end.rec")
                stream.write_stream(path, out, "record stream whose end event lies in the last burst of a block")
                return path
        writer.add(item)
        out.append(item)
    raise CaseError("no place found for an end event at a block end")


def fitting_record(writer, before, left):
    for payload_dws in range(1, 64):
        for step in (1, 200, 40000, 1 << 30):
            for four_dw in (False, True):
                dw0 = (0x60000000 if four_dw else 0x40000000) | payload_dws
                header = (dw0, 0xABCD000F, 0x12345678, 0x9ABCDEF0 if four_dw else 0)
                stamp = (writer.last_started_stamp + step) & stream.STAMP_MASK
                if stamp > before.stamp:
                    continue
                seq = (before.seq - 1) & 0xFFF
                record = stream.TlpRecord(stamp, seq, header, bytes(range(4 * payload_dws)), 0)
                trial = copy.deepcopy(writer)
                if trial.add(record) == left:
                    return record
    return None


# simulation

def build(folder, sources, force=False):
    binary = os.path.join(folder, "obj", "tb_decompressor")
    newest = max(os.path.getmtime(os.path.join(ROOT, source)) for source in sources)
    if not force and os.path.exists(binary) and os.path.getmtime(binary) > newest:
        return binary
    os.makedirs(os.path.join(folder, "obj"), exist_ok=True)
    if shutil.which("verilator") is None:
        raise SystemExit("error: verilator not found")
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-INITIALDLY",
               "--top-module", "tb_decompressor", "-Mdir", os.path.join(folder, "obj"),
               "-o", "tb_decompressor"] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(binary):
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit("error: verilator build failed")
    return binary


def simulate(binary, folder, settings):
    arguments = [binary] + ["+%s=%s" % (key, value) for key, value in settings.items()]
    result = subprocess.run(arguments, cwd=folder, capture_output=True, text=True, timeout=900)
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = {}
    for line in result.stdout.splitlines():
        if line.startswith("RESULT "):
            for field in line.split()[1:]:
                key, value = field.split("=")
                summary[key] = value
        elif line.startswith("ERROR"):
            summary.setdefault("errors", []).append(line)
        elif line.startswith("ECC "):
            fields = dict(field.split("=") for field in line.split()[1:])
            summary.setdefault("ecc", []).append((int(fields["run"]), int(fields["address"], 16),
                                                 int(fields["uncorrectable"])))
    if result.returncode != 0 or "crc" not in summary or "beats" not in summary:
        raise CaseError("simulation did not finish (rc %d): %s" % (result.returncode, result.stdout[-500:]))
    return summary


def first_difference(expected, actual):
    for index, (left, right) in enumerate(zip(expected, actual)):
        if left != right:
            return "beat %d: expected %r, got %r" % (index, left, right)
    if len(expected) != len(actual):
        return "expected %d beats, got %d (first extra or missing: %r)" % (
            len(expected), len(actual), (expected + actual)[min(len(expected), len(actual))])
    return None


def check_run(summary, expected, actual_runs, case):
    problems = []
    actual = actual_runs[-1]
    difference = first_difference(expected, actual)
    if difference:
        problems.append("stream differs from the model, " + difference)
    if len(actual_runs) > 1:
        for run in actual_runs[:-1]:
            if run != expected[:len(run)]:
                problems.append("stopped run is not a prefix of the model's stream, "
                                + first_difference(expected[:len(run)], run))
    crc = stream_crc(expected)
    if int(summary["crc"], 16) != crc:
        problems.append("STREAM_CRC %s, expected %08x" % (summary["crc"], crc))
    counts = {"records": sum(1 for beat in expected if beat[0] == "H"),
              "events": sum(1 for beat in expected if beat[0] == "V"),
              "ring_errors": sum(1 for beat in expected if beat.startswith("V 6 "))}
    for key, value in counts.items():
        if int(summary[key]) != value:
            problems.append("%s %s, expected %d" % (key, summary[key], value))
    end_expected = any(beat.startswith("V 5 ") for beat in expected)
    flags = {"done": 1, "busy": 0, "timeout": 0, "end_seen": int(end_expected), "beats_after_done": 0,
             "hold_errors": 0, "memory_errors": 0, "requests_after_done": 0,
             "runs": 2 if case.get("stop_after") or case.get("reset_after") else 1}
    for key, value in flags.items():
        if int(summary[key]) != value:
            problems.append("%s=%s, expected %d" % (key, summary[key], value))
    if int(summary.get("assertion_checks", "0")) == 0:
        problems.append("no assertion was checked")
    problems += check_ecc(summary, case)
    for line in summary.get("errors", []):
        problems.append(line)
    return problems


def check_ecc(summary, case):
    """ECC reports: only flagged words, each once a run and with its own kind, every
    word that the decode must use, and none outside the ring."""
    problems = []
    flags, required, outside = case["ecc_flags"], case["ecc_required"], case["ecc_outside"]
    reports = summary.get("ecc", [])
    last_run = max([run for run, _, _ in reports] + [0])
    seen = set()
    for run, address, uncorrectable in reports:
        kind = UNCORRECTABLE if uncorrectable else CORRECTED
        if address in outside:
            problems.append("ECC result reported for word %06x outside the ring" % address)
        elif flags.get(address) != kind:
            problems.append("ECC report for word %06x as %s, flagged %s" % (address, kind, flags.get(address)))
        if (run, address) in seen:
            problems.append("ECC result of word %06x reported twice in run %d" % (address, run))
        seen.add((run, address))
    missing = sorted(address for address in required if (last_run, address) not in seen)
    if missing:
        problems.append("no ECC report for %d used words, first %06x" % (len(missing), missing[0]))
    return problems


# cases

def base_settings(case, seed):
    return {"request_stall": case.get("request_stall", 30), "return_gap": case.get("return_gap", 10),
            "latency_min": case.get("latency_min", 3), "latency_max": case.get("latency_max", 12),
            "rec_stall": case.get("rec_stall", 20), "seed": seed}


def has(beats, text):
    return any(beat.startswith(text) for beat in beats)


def truncated_then_ring_error(beats):
    """A record ended as truncated, then at once a ring error with that record's stamp."""
    stamp = None
    for index, beat in enumerate(beats[:-1]):
        if beat[0] == "H":
            stamp = beat.split()[1]
        if beat == "E 2" and beats[index + 1].startswith("V 6 ") and beats[index + 1].split()[3] == stamp:
            return True
    return False


def header_offsets(words):
    offsets = []
    for block in range(len(words) // BLOCK_WORDS + (1 if len(words) % BLOCK_WORDS else 0)):
        word1 = words[block * BLOCK_WORDS + 1]
        offsets.append(None if word1 is None else (word1 >> 48) & 0x1FFF)
    return offsets


def prepare(case, folder, seed):
    """Model files of one case: the image the RTL reads, its errors and the expected stream."""
    direction = case.get("direction", "a")
    start_stamp = case.get("start_stamp", 0x1000)
    filter_file = None
    if case.get("filter"):
        filter_file = os.path.join(folder, "filter.txt")
        with open(filter_file, "w") as handle:
            handle.write("# memory writes header only, completions with status UR dropped\n")
            handle.write("F 0 1 1 40000000 00000000 00000000 00000000 5f000000 00000000 00000000 00000000\n")
            handle.write("C 10\n")
            handle.write("F 1 1 2 4a000000 00001000 00000000 00000000 5f000000 0000e000 00000000 00000000\n")
            handle.write("C 60\n")
    records = traffic_stream(folder, case["mix"], case.get("traffic_seed", seed), case["count"], direction,
                             case.get("crc_errors", 0.0), case.get("drops", 0.0), filter_file)
    features = []
    if case.get("block_ends"):
        records, filled = block_end_stream(folder, records, direction, start_stamp, case["block_ends"])
        if filled < case["block_ends"]:
            raise CaseError("only %d records could be fitted to block ends" % filled)
    if case.get("end_at_block_end"):
        records = end_at_block_end_stream(folder, records, direction, start_stamp)
    image = encode(folder, records, direction, start_stamp, case.get("ring_blocks"), case.get("void_after"))
    words = read_image(image)
    region_blocks = -(-len(words) // BLOCK_WORDS)
    if case.get("min_blocks") and region_blocks < case["min_blocks"]:
        raise CaseError("ring has %d blocks, case needs %d" % (region_blocks, case["min_blocks"]))
    rtl_words = list(words)
    bad_words = []
    # The RTL takes the start block's position in the region, the model its
    # number from the capture start.
    start = start_number = case.get("start", 0)
    if start == "oldest":
        start_number = max(words[block * BLOCK_WORDS] & 0xFFFFFFFF for block in range(region_blocks)) \
            - region_blocks + 1
        start = start_number % region_blocks

    # image changes seen by both the model and the RTL
    for block in case.get("corrupt_sync", ()):
        if block == "last":
            block = region_blocks - 1
        words[block * BLOCK_WORDS] ^= 1 << 40
    for block in case.get("corrupt_number", ()):
        words[block * BLOCK_WORDS] ^= 1 << 3
    if case.get("decoys"):
        # Valid-looking blocks behind the end: a decoder that misses the end
        # event would go on decoding them.
        last = region_blocks - 1
        words += [None] * (region_blocks * BLOCK_WORDS - len(words))
        for extra in range(case["decoys"]):
            source = words[(extra % last) * BLOCK_WORDS:(extra % last + 1) * BLOCK_WORDS]
            number = (words[last * BLOCK_WORDS] & 0xFFFFFFFF) + 1 + extra
            words += [(SYNC << 32) | number] + source[1:]
        region_blocks += case["decoys"]
    if case.get("bad_word"):
        bad_words = [pick_bad_word(case, folder, words, direction, start_number)]
    rtl_words = list(words)
    write_image(os.path.join(folder, "model.img"), words)

    # model's expectation
    limit = case.get("limit", 0)
    if limit:
        limited = words[:(start + limit) * BLOCK_WORDS]
        if start:
            raise CaseError("block limit cases start at block 0")
        write_image(os.path.join(folder, "limited.img"), limited)
        expected = decode(folder, os.path.join(folder, "limited.img"), direction, start, bad_words)
    else:
        expected = decode(folder, os.path.join(folder, "model.img"), direction, start_number, bad_words)

    # deliberately corrupted image for the RTL only
    if case.get("negative"):
        address = 5 * BLOCK_WORDS // 2 + 3
        rtl_words[address] ^= 1 << 17

    base = case.get("region_base", 0)
    region_blocks += case.get("spare_blocks", 0)
    memory_file(os.path.join(folder, "ring.memh"), rtl_words, base, region_blocks, seed)

    # ECC flags: the planted uncorrectable words, corrected words that the
    # decode must use, and power-up noise with both kinds outside the ring
    flags = {base * BLOCK_WORDS + address: UNCORRECTABLE for address in bad_words}
    required = set(flags)
    outside = set()
    if case.get("ecc"):
        used = [address for address, word in enumerate(words) if word]
        last_used = used[-1]
        picks = [0, 1, last_used] + list(range(2, last_used, case.get("corrected_step", 1 << 30)))
        for address in picks:
            flags[base * BLOCK_WORDS + address] = CORRECTED
            required.add(base * BLOCK_WORDS + address)
        for address in range(len(words), region_blocks * BLOCK_WORDS):
            flags[base * BLOCK_WORDS + address] = UNCORRECTABLE if address % 3 else CORRECTED
            outside.add(base * BLOCK_WORDS + address)
    error_file(os.path.join(folder, "errors.memh"), flags)
    case.update(ecc_flags=flags, ecc_required=required, ecc_outside=outside)
    expected_beats = read_beats(expected)[0]

    # is the case what it claims to be
    offsets = header_offsets(words)
    for feature in case.get("features", ()):
        if feature == "truncated" and not truncated_then_ring_error(expected_beats):
            features.append("no truncated record followed by a ring error")
        if feature == "ring_error" and not has(expected_beats, "V 6 "):
            features.append("no ring error")
        if feature == "no_truncated" and "E 2" in expected_beats:
            features.append("a truncated record where none was meant")
        if feature == "end" and not has(expected_beats, "V 5 "):
            features.append("no end event")
        if feature == "header_only" and not any(beat[0] == "H" and beat.split()[3] == "1"
                                                and int(beat.split()[4], 16) >> 30 & 1
                                                for beat in expected_beats):
            features.append("no header-only record with payload")
        if feature == "status1" and "E 1" not in expected_beats:
            features.append("no record with status 1")
        if feature == "gap" and not has(expected_beats, "V 2 "):
            features.append("no sequence gap event")
        if feature == "filter" and not has(expected_beats, "V 3 "):
            features.append("no filter event")
        if feature == "block_end" and 16 not in offsets[1:]:
            features.append("no record ends exactly at a block end")
        if feature == "spanning" and not any(offset and offset > 16 for offset in offsets[1:]):
            features.append("no record spans a block boundary")
        if feature == "void" and not any(words[block * BLOCK_WORDS + 1] is not None
                                         and words[block * BLOCK_WORDS + 1] >> 62 & 1
                                         for block in range(len(offsets))):
            features.append("no void block")
        if feature == "wrapped" and len(words) != region_blocks * BLOCK_WORDS:
            features.append("ring did not wrap")
    if features:
        raise CaseError("case does not exercise what it should: " + ", ".join(features))

    settings = base_settings(case, seed)
    settings.update({"ring": "ring.memh", "errors": "errors.memh", "out": "actual.rec", "region_base": base,
                     "region_blocks": case.get("region_blocks", region_blocks), "start": start, "limit": limit,
                     "stop_after": case.get("stop_after", 0), "stop_gap": case.get("stop_gap", 50),
                     "reset_after": case.get("reset_after", 0)})
    return settings, expected_beats


def pick_bad_word(case, folder, words, direction, start):
    """The first candidate word whose loss gives the wanted effect in the model."""
    kind = case["bad_word"]
    block = case.get("bad_block", 1)
    if kind == "block_header0":
        return block * BLOCK_WORDS
    if kind == "block_header1":
        return block * BLOCK_WORDS + 1
    scratch = os.path.join(folder, "search")
    os.makedirs(scratch, exist_ok=True)
    write_image(os.path.join(scratch, "search.img"), words)
    first = block * BLOCK_WORDS + case.get("bad_from", 300)
    for word in range(first, min(len(words), first + 700), 37):
        beats = read_beats(decode(scratch, os.path.join(scratch, "search.img"), direction, start, [word],
                                  name="search.rec"))[0]
        payload_cut = truncated_then_ring_error(beats)
        if kind == "payload" and payload_cut:
            return word
        if kind == "record_header" and not payload_cut and has(beats, "V 6 "):
            return word
    raise CaseError("no word gives a %s error" % kind)


CASES = [
    # every traffic mix
    dict(name="mix_min_b2b", mix="min_b2b", count=300, direction="a", crc_errors=0.05, drops=0.03,
         features=("end", "status1", "gap")),
    dict(name="mix_max_payload", mix="max_payload", count=120, direction="b", crc_errors=0.05,
         features=("end", "spanning")),
    dict(name="mix_dma", mix="dma", count=300, direction="a", crc_errors=0.03, drops=0.03,
         features=("end", "spanning")),
    dict(name="mix_config", mix="config", count=300, direction="b", drops=0.05, features=("end", "gap")),
    dict(name="mix_mixed", mix="mixed", count=400, direction="b", crc_errors=0.03, drops=0.02,
         features=("end", "spanning")),
    dict(name="mix_mixed_filter", mix="mixed", count=300, direction="a", filter=True,
         features=("end", "header_only", "filter")),
    # block layout
    dict(name="block_end", mix="dma", count=1200, traffic_seed=1, direction="a", block_ends=3,
         features=("end", "block_end", "spanning")),
    dict(name="start_block", mix="max_payload", count=200, direction="a", start=3, region_base=37, min_blocks=6,
         features=("end",)),
    dict(name="wrap_oldest", mix="max_payload", count=200, direction="b", ring_blocks=4, start="oldest",
         region_base=2044, features=("end", "wrapped")),
    dict(name="void_block", mix="dma", count=600, direction="a", void_after=300,
         features=("end", "void", "ring_error")),
    # broken rings
    dict(name="bad_sync", mix="max_payload", count=200, direction="a", corrupt_sync=(2,),
         features=("end", "truncated")),
    dict(name="bad_sync_two", mix="max_payload", count=200, direction="b", corrupt_sync=(2, 3),
         features=("end", "truncated")),
    dict(name="bad_sync_start", mix="max_payload", count=200, direction="a", corrupt_sync=(1,), start=1,
         features=("end", "ring_error")),
    dict(name="bad_block_number", mix="max_payload", count=200, direction="b", corrupt_number=(3,),
         features=("end", "ring_error")),
    dict(name="bad_sync_then_number", mix="max_payload", count=200, direction="a", corrupt_sync=(2,),
         corrupt_number=(3,), features=("end", "truncated")),
    dict(name="error_payload", mix="max_payload", count=200, direction="a", bad_word="payload", bad_block=1,
         features=("end", "truncated")),
    dict(name="error_record_header", mix="config", count=4000, direction="b", bad_word="record_header",
         bad_block=0, bad_from=20, features=("end", "ring_error", "no_truncated")),
    dict(name="error_block_header0", mix="max_payload", count=200, direction="a", bad_word="block_header0",
         bad_block=2, features=("end", "ring_error")),
    dict(name="error_block_header1", mix="dma", count=800, direction="b", bad_word="block_header1",
         bad_block=1, features=("end", "ring_error")),
    # run control
    dict(name="block_limit", mix="max_payload", count=200, direction="a", limit=3, min_blocks=6),
    dict(name="block_limit_after_break", mix="max_payload", count=200, direction="b", limit=3, corrupt_sync=(2,),
         features=("truncated",)),
    dict(name="end_stops", mix="dma", count=300, direction="a", decoys=2, features=("end",)),
    # The block with the end event is unreadable, so with no block limit the
    # decode must give up after one pass over the region.
    dict(name="no_end_one_pass", mix="max_payload", count=200, direction="b", corrupt_sync=("last",),
         min_blocks=4, features=("ring_error",)),
    dict(name="restart", mix="max_payload", count=120, direction="b", stop_after=900, stop_gap=300,
         features=("end",)),
    dict(name="restart_quick", mix="dma", count=300, direction="a", stop_after=200, stop_gap=1,
         latency_min=10, latency_max=30, features=("end",)),
    dict(name="core_reset", mix="dma", count=300, direction="b", reset_after=700, features=("end",)),
    # back-pressure
    dict(name="backpressure", mix="mixed", count=300, direction="a", rec_stall=85, request_stall=60,
         return_gap=40, latency_min=2, latency_max=40, features=("end",)),
    dict(name="no_stalls", mix="mixed", count=300, direction="b", rec_stall=0, request_stall=0, return_gap=0,
         latency_min=1, latency_max=1, features=("end",)),
    # ECC results of words that the decode does not use, behind the end event
    dict(name="ecc_beyond_end", mix="config", count=5, direction="a", ecc=True, features=("end",)),
    dict(name="ecc_end_at_block_end", mix="dma", count=1200, traffic_seed=1, direction="b", ecc=True,
         end_at_block_end=True, spare_blocks=1, region_base=40, features=("end",)),
    dict(name="ecc_inside_ring", mix="mixed", count=400, direction="a", ecc=True, corrected_step=97,
         spare_blocks=1, features=("end",)),
    # the comparison must catch a ring that the RTL reads differently
    dict(name="negative_corrupted_image", mix="max_payload", count=120, direction="a", negative=True,
         features=("end",)),
]


def run_case(binary, case, out, seed):
    folder = os.path.join(out, "cases", case["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    settings, expected = prepare(case, folder, seed)
    with open(os.path.join(folder, "expected.beats"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    summary = simulate(binary, folder, settings)
    actual_runs = read_beats(os.path.join(folder, "actual.rec"))
    problems = check_run(summary, expected, actual_runs, case)
    detail = "%d beats, %s cycles, %s assertion checks" % (len(expected), summary.get("cycles"),
                                                           summary.get("assertion_checks"))
    if case.get("negative"):
        if not problems:
            return ["the corrupted image was not detected"], detail
        return [], detail + ", detected: " + "; ".join(problems[:3])
    return problems, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "decompressor"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--decompressor", help="another copy of the decompressor RTL to test")
    args = parser.parse_args()
    if args.list:
        for case in CASES:
            print(case["name"])
        return 0
    if stream_crc([]) != 0 or crc32_bzip2(b"123456789") != 0xFC891918:
        raise SystemExit("error: CRC-32/BZIP2 check value wrong")
    selected = [case for case in CASES if not args.cases or case["name"] in args.cases]
    unknown = set(args.cases) - {case["name"] for case in CASES}
    if unknown:
        raise SystemExit("error: unknown case %s" % ", ".join(sorted(unknown)))
    args.out = os.path.abspath(args.out)
    sources = list(SOURCES)
    if args.decompressor:
        sources[sources.index("rtl/decompressor.v")] = os.path.abspath(args.decompressor)
    binary = build(args.out, sources)
    passed = failed = 0
    for case in selected:
        began = time.time()
        try:
            problems, detail = run_case(binary, case, args.out, args.seed)
        except (CaseError, subprocess.TimeoutExpired) as error:
            problems, detail = [str(error)], ""
        if problems:
            failed += 1
            print("FAIL %-26s %s" % (case["name"], detail))
            for problem in problems[:6]:
                print("     " + problem)
        else:
            passed += 1
            print("pass %-26s %s (%.1f s)" % (case["name"], detail, time.time() - began))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not selected else 0


if __name__ == "__main__":
    sys.exit(main())
