#!/usr/bin/env python3
"""Each checker of the top-level testbench must fail on a bad input.

Takes the files of a finished run, copies them once per fault, plants the
fault and runs the checks again. A fault passes when the check named for it
fails; every other outcome is reported as a miss.
"""
import argparse
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from check import check_top  # noqa: E402
from check import window  # noqa: E402
from run_top import check_replay, load_case  # noqa: E402


def edit_lines(path, change):
    with open(path) as handle:
        lines = handle.readlines()
    lines = change(lines)
    with open(path, "w") as handle:
        handle.writelines(lines)


def first_index(lines, prefix):
    return next(index for index, line in enumerate(lines) if line.startswith(prefix))


def flip_image_bit(lines, word, bit):
    data = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    index = data[word]
    value = int(lines[index], 16) ^ (1 << bit)
    lines[index] = "%016x\n" % value
    return lines


def wrong_stamp(lines):
    index = first_index(lines, "S ")
    fields = lines[index].split()
    fields[2] = "%012x" % (int(fields[2], 16) + 40)
    lines[index] = " ".join(fields) + "\n"
    return lines


def wrong_register(lines, tag):
    index = next(index for index, line in enumerate(lines) if line.startswith("R %s " % tag))
    fields = lines[index].split()
    fields[3] = "%08x" % (int(fields[3], 16) ^ 1)
    lines[index] = " ".join(fields) + "\n"
    return lines


def wrong_beat(lines):
    index = first_index(lines, "P ")
    lines[index] = "P %08x\n" % (int(lines[index].split()[1], 16) ^ 0x100)
    return lines


def summary_value(lines, key, value):
    return [("%s %s\n" % (key, value)) if line.split()[:1] == [key] else line for line in lines]


def faults(link):
    """(name, file, change, check that must fail)."""
    return [
        ("bit flipped in the read-back ring", "ring_%s.img" % link,
         lambda lines: flip_image_bit(lines, 40, 3), None),
        ("bit flipped inside a 4 KB payload in the read-back ring", "ring_%s.img" % link,
         lambda lines: flip_image_bit(lines, 700, 13), "ring %s matches sent traffic" % link),
        ("padding bit flipped at the end of the ring", "ring_%s.img" % link,
         lambda lines: flip_image_bit(lines, -1, 60), None),
        ("wrong expected stamp in the sent log", "sent_%s.log" % link, wrong_stamp,
         "ring %s matches sent traffic" % link),
        ("stream CRC register off by one bit", "results.txt",
         lambda lines: wrong_register(lines, "CHECK_%s.STREAM_CRC" % link.upper()),
         "ring %s checker stream CRC" % link),
        ("checker record count off by one", "results.txt",
         lambda lines: wrong_register(lines, "CHECK_%s.RECORDS" % link.upper()),
         "ring %s checker counts" % link),
        ("payload beat changed in the observed decompressor stream", "stream_%s.rec" % link, wrong_beat,
         "ring %s decompressor stream = model decode" % link),
        ("host script error", "summary.txt", lambda lines: summary_value(lines, "host_errors", "1"),
         "host sequence errors"),
        ("time base jump", "summary.txt", lambda lines: summary_value(lines, "time_jumps", "1"),
         "time base follows the oscillator"),
        ("unknown control output in a four-state run", "summary.txt",
         lambda lines: summary_value(lines, "unknown_outputs", "3"), "no unknown control output after reset"),
    ]


def first_register(lines, tag, change):
    index = next(index for index, line in enumerate(lines) if line.startswith("R %s " % tag))
    fields = lines[index].split()
    fields[3] = "%08x" % change(int(fields[3], 16))
    lines[index] = " ".join(fields) + "\n"
    return lines


def summary_step(lines, key, step):
    return [("%s %d\n" % (key, int(line.split()[1]) + step)) if line.split()[:1] == [key] else line
            for line in lines]


# a POSTED_UNEXPECTED entry with no TLP named
STRAY_ENTRY = "08000000 ff000000 00000000 00000000 00000000 00000000 00000000\n"


def reset_faults(kind):
    """(name, file, change, check that must fail) for a replay case with a reset in mid-run."""
    rows = [
        ("run 1 link log lost", "link_first.log", None, "link_first.log written"),
        ("stray entry in the run 1 log", "log_first.txt", lambda lines: lines + [STRAY_ENTRY],
         "run 1 log after the %s reset" % kind),
        ("run 1 entry not read out", "results.txt",
         lambda lines: first_register(lines, "REPLAY.LOG_WRITTEN", lambda value: value + 1), "run 1 log read whole"),
        ("run 1 still running after the reset", "results.txt",
         lambda lines: first_register(lines, "REPLAY.REPLAY_STATUS", lambda value: value | 1), "run 1 status"),
        ("first-cycle credit missing after a link reset", "summary.txt",
         lambda lines: summary_step(lines, "endpoint_first_cycle_credits", -1),
         "credit in the first cycle of every link-up period"),
        ("second run never started", "summary.txt", lambda lines: summary_value(lines, "endpoint_second_runs", "0"),
         "endpoint second run started"),
        ("one link reset fewer on emu_link_rst_n_o", "summary.txt",
         lambda lines: summary_step(lines, "emu_link_resets", -1), "emulator link resets"),
    ]
    if kind != "core":
        rows.append(("credit after the reset not counted by the link check", "results.txt",
                     lambda lines: first_register(lines, "EMU.TX_CREDITS", lambda value: value - 1),
                     "credits after the %s reset counted by the link check" % kind))
    return rows


def drop_first(lines, keep):
    """Without the first line for which keep() is false."""
    index = next(index for index, line in enumerate(lines) if not keep(line))
    return lines[:index] + lines[index + 1:]


def is_host_request(line):
    fields = line.split()
    # a D line whose first DW is not a completion (Type 01010)
    return fields[:1] == ["D"] and (int(fields[4], 16) >> 24) & 0x1F != 0x0A


def early_request(lines):
    """The first host request that follows three upstream TLPs moved ahead of them, or None."""
    for index in range(3, len(lines)):
        if is_host_request(lines[index]) and all(lines[other].split()[:1] == ["U"] for other in range(index - 3, index)):
            return lines[:index - 3] + [lines[index]] + lines[index - 3:index] + lines[index + 1:]
    return None


def other_class(lines):
    """The first entry's class code changed to POSTED_UNEXPECTED, or POSTED_MISMATCH if it is one."""
    word = int(lines[0].split()[0], 16)
    code = 0x01 if word >> 26 == 0x02 else 0x02
    lines[0] = "%08x%s" % ((word & 0x03FFFFFF) | code << 26, lines[0][8:])
    return lines


def status_bits(lines, clear, setting):
    index = max(index for index, line in enumerate(lines) if line.startswith("Y "))
    fields = lines[index].split()
    fields[1] = "%08x" % ((int(fields[1], 16) & ~clear) | setting)
    lines[index] = " ".join(fields) + "\n"
    return lines


def change_reading(lines, tag, change, last=True):
    """The last (or first) logged reading of TAG in results.txt changed, or dropped when change is None."""
    indices = [index for index, line in enumerate(lines) if line.split()[:2] == ["R", tag]]
    index = indices[-1] if last else indices[0]
    if change is None:
        return lines[:index] + lines[index + 1:]
    fields = lines[index].split()
    fields[3] = "%08x" % change(int(fields[3], 16))
    lines[index] = " ".join(fields) + "\n"
    return lines


def one_off(value):
    return value - 1 if value else 1


def first_upstream_late(lines, delay_ps):
    """The first endpoint TLP of a link log moved later by delay_ps."""
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["U"])
    fields = lines[index].split()
    fields[1] = str(int(fields[1]) + delay_ps)
    lines[index] = " ".join(fields) + "\n"
    return lines


def replay_faults(case, run_dir):
    """(name, file, change, check that must fail) for a replay case, those that its files allow."""
    log_entries = [line for line in open(os.path.join(run_dir, "log.txt")) if line.strip()]
    link = [line for line in open(os.path.join(run_dir, "link.log")) if line.strip()]
    rows = [("host script error", "summary.txt", lambda lines: summary_value(lines, "host_errors", "1"),
             "host sequence errors"),
            ("stray entry in the log", "log.txt", lambda lines: lines + [STRAY_ENTRY], "check_replay.py"),
            ("link log lost", "link.log", None, "link.log written")]
    if log_entries:
        rows += [("one log entry removed", "log.txt", lambda lines: lines[1:], "check_replay.py"),
                 ("class of the first log entry changed", "log.txt", other_class, "check_replay.py")]
    if any(is_host_request(line) for line in link):
        rows.append(("first host request missing from the link log", "link.log",
                     lambda lines: drop_first(lines, lambda line: not is_host_request(line)), "check_order.py"))
    if early_request(link):
        rows.append(("host request moved ahead of three upstream TLPs", "link.log", early_request, "check_order.py"))
    for entry in case.get("checks", "summary", fallback="").split():
        key = entry.partition("=")[0]
        rows.append(("summary figure %s changed" % key, "summary.txt",
                     lambda lines, key=key: [("%s 99\n" % key) if line.split()[:1] == [key] else line
                                             for line in lines], "summary " + key))
    end = case.get("checks", "replay_end", fallback=None)
    if end == "link_reset":
        rows.append(("replay done instead of stopped by the link reset", "results.txt",
                     lambda lines: status_bits(lines, 0x4, 0x2), "replay ended by link_reset"))
        rows.append(("endpoint stuck before its reset line", "summary.txt",
                     lambda lines: summary_value(lines, "endpoint_script_lines", "1"), "endpoint script finished"))
    elif end == "done":
        rows.append(("replay stopped by a link reset instead of done", "results.txt",
                     lambda lines: status_bits(lines, 0x2, 0x4), "replay ended by done"))
    # MATCHED is compared only after a run that ended done
    ends = [int(line.split()[1], 16) for line in open(os.path.join(run_dir, "results.txt")) if line.startswith("Y ")]
    if ends and ends[-1] & 0x7 == 0x2:
        rows += [("MATCHED one off at the end of the run", "results.txt",
                  lambda lines: change_reading(lines, "REPLAY.MATCHED", one_off), "check_order.py"),
                 ("MATCHED 50 us after the end not read", "results.txt",
                  lambda lines: change_reading(lines, "REPLAY.MATCHED_LATE", None),
                  "MATCHED read after replay ended done")]
    if case.has_option("replay", "restart_wait_us"):
        rows += [("run 2 endpoint TLP sent 200 us later", "link.log",
                  lambda lines: first_upstream_late(lines, 200000000), "run 2 endpoint TLP before the run bit"),
                 ("ring images loaded once", "summary.txt",
                  lambda lines: summary_value(lines, "sram_image_loads", "1"), "ring images loaded twice"),
                 ("run 1 link log lost", "link_first.log", None, "link_first.log written"),
                 ("MATCHED of run 1 one off", "results.txt",
                  lambda lines: change_reading(lines, "REPLAY.MATCHED", one_off, last=False),
                  "run 1 order and MATCHED")]
    return rows


def failed_checks(case, run_dir, name, file_name=None, change=None):
    scratch = tempfile.mkdtemp(prefix="tbselftest_")
    try:
        for entry in os.listdir(run_dir):
            source = os.path.join(run_dir, entry)
            if os.path.isfile(source):
                shutil.copy(source, scratch)
        if change:
            edit_lines(os.path.join(scratch, file_name), change)
        elif file_name:
            os.remove(os.path.join(scratch, file_name))
        simulator = "icarus" if "unknown" in name else "verilator"
        report = check_top.check_run(case, scratch, simulator, False)
        if case.has_section("replay"):
            check_replay(case, scratch, report)
        return [check for check, passed, _ in report.checks if not passed]
    finally:
        shutil.rmtree(scratch)


def run_fault(case, run_dir, name, file_name, change, must_fail):
    """(outcome, newly failed checks): caught, MISSED, or not shown when the check fails anyway."""
    baseline = set(failed_checks(case, run_dir, name))
    failed = [check for check in failed_checks(case, run_dir, name, file_name, change) if check not in baseline]
    if must_fail is not None and must_fail in baseline:
        return "baseline", failed
    caught = bool(failed) if must_fail is None else must_fail in failed
    return "caught" if caught else "MISSED", failed


def window_faults():
    """The loss-window comparison on hand-made streams."""
    sent = [("H", 100, 1, 0, (0x40000001, 0x0F, 0x1000, 0)), ("P", 7), ("E", 0),
            ("H", 200, 2, 0, (0x40000001, 0x0F, 0x1004, 0)), ("P", 8), ("E", 0)]
    good = [sent[0], sent[1], sent[2], ("V", 0, 3, 150), sent[3], ("P", 0), ("E", 2)]
    forged = [sent[0], sent[1], sent[2], ("H", 210, 2, 0, (0x40000001, 0x0F, 0x1008, 0)), ("P", 8), ("E", 0)]
    _, _, problems_good, _ = window.apply(sent, good, [(140, 260)], 3)
    _, _, problems_forged, _ = window.apply(sent, forged, [(140, 260)], 3)
    return [("truncated record inside a loss window accepted", not problems_good, problems_good),
            ("record never sent inside a loss window", bool(problems_forged), problems_forged)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", nargs="?", default="smoke")
    parser.add_argument("--run-dir", help="run folder (default: build/tb/runs/<case>)")
    parser.add_argument("--set", action="append", metavar="SECTION.KEY=VALUE",
                        help="change a case setting for the baseline, for example checks.stamp_tolerance=5")
    arguments = parser.parse_args()
    _, case = load_case(arguments.case)
    run_dir = arguments.run_dir or os.path.join(check_top.model.ROOT, "build", "tb", "runs", arguments.case)
    if not os.path.isfile(os.path.join(run_dir, "summary.txt")):
        print("selftest: no finished run in %s" % run_dir)
        return 1
    for override in arguments.set or ():
        key, _, value = override.partition("=")
        section, _, option = key.partition(".")
        case[section][option] = value
    misses = 0
    ring_case = False
    if case.has_option("replay", "reset"):
        rows = reset_faults(case["replay"]["reset"])
    elif case.has_section("replay") and not case.has_option("checks", "rings"):
        rows = replay_faults(case, run_dir)
    else:
        rows = faults("a")
        ring_case = True
    for name, file_name, change, must_fail in rows:
        outcome, failed = run_fault(case, run_dir, name, file_name, change, must_fail)
        misses += outcome != "caught"
        print("%-8s %-58s %s" % (outcome, name, "newly failing: " + ", ".join(failed) if failed
                                 else "no further check failed"))
    for name, outcome, problems in window_faults() if ring_case else ():
        misses += not outcome
        print("%-8s %-58s %s" % ("caught" if outcome else "MISSED", name, "; ".join(problems)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
