#!/usr/bin/env python3
"""Replay subsystem testbench: directed and random replay scenarios on engine, link and log alone."""
import argparse
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
TOOLS = os.path.join(ROOT, "tb", "replay")
SCENARIOS = os.path.join(ROOT, "tests", "cases", "replay")
BUILD = os.path.abspath(os.environ.get("TB_BUILD") or os.path.join(ROOT, "build", "replay_sub"))
sys.path.insert(0, TOOLS)

import scenario as compiler  # noqa: E402

TOP = "replay_subsystem_tb"
LIBRARIES = ["rtl/replay", "rtl/cdc", "rtl", "sim/ecp5"]
# a folder of module files searched ahead of rtl/, to hold one module at a known version
if os.environ.get("REPLAY_RTL_OVERRIDE"):
    LIBRARIES.insert(0, os.path.abspath(os.environ["REPLAY_RTL_OVERRIDE"]))
TESTBENCH = ["tb/unit/replay/replay_subsystem_tb.v", "tb/top/endpoint_model.v"]
SETTINGS = {"replay_timeout": "timeout", "replay_tags": "tags", "replay_mps": "mps"}


class CaseError(Exception):
    pass


def log(text):
    print(text, flush=True)


# Build

def design_sources():
    """Every file the simulator may pick a module from, for the build key."""
    files = [os.path.join(ROOT, name) for name in TESTBENCH]
    taken = set()
    for folder in LIBRARIES:
        for path in sorted(glob.glob(os.path.join(ROOT, folder, "*.v"))):
            # a module file in an earlier folder hides one of the same name
            if os.path.basename(path) not in taken:
                taken.add(os.path.basename(path))
                files.append(path)
    return files


def build(simulator, waves):
    digest = hashlib.sha1()
    for path in design_sources():
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    digest.update(("%s %s" % (simulator, waves)).encode())
    out = os.path.join(BUILD, "sim", "%s%s-%s" % (simulator, "-waves" if waves else "", digest.hexdigest()[:12]))
    testbench = [os.path.join(ROOT, name) for name in TESTBENCH]
    libraries = [os.path.join(ROOT, folder) for folder in LIBRARIES]

    if simulator == "verilator":
        binary = os.path.join(out, "V" + TOP)
        if os.path.isfile(binary):
            return [binary]
        command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "-MAKEFLAGS", "OPT_FAST=-O2",
                   "--top-module", TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
                   "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-Mdir", out, "-j", "4"]
        if waves:
            command += ["--trace-fst", "-DWAVES"]
        for folder in libraries:
            command += ["-y", folder]
        command += testbench
    else:
        binary = os.path.join(out, TOP + ".vvp")
        if os.path.isfile(binary):
            return ["vvp", "-n", binary] + (["-fst"] if waves else [])
        command = ["iverilog", "-g2012", "-s", TOP, "-o", binary] + (["-DWAVES"] if waves else [])
        command += ["-y" + folder for folder in libraries] + testbench
    os.makedirs(out, exist_ok=True)
    log("building with %s in %s" % (simulator, out))
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(os.path.join(out, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(binary):
        failed = out + ".failed"
        shutil.rmtree(failed, ignore_errors=True)
        shutil.move(out, failed)
        raise CaseError("%s build failed, see %s/build.log" % (simulator, failed))
    log("built in %.0f s" % (time.time() - started))
    return [binary] if simulator == "verilator" else ["vvp", "-n", binary] + (["-fst"] if waves else [])


# Cases

def scenario_files():
    """Case name to scenario file, for every directed scenario."""
    cases = {}
    for path in sorted(glob.glob(os.path.join(SCENARIOS, "*.txt"))):
        cases[compiler.parse(path).name] = path
    return cases


def resolve(names):
    cases = scenario_files()
    stems = {os.path.splitext(os.path.basename(path))[0]: name for name, path in cases.items()}
    chosen = []
    for name in names:
        if name == "all":
            chosen += list(cases.items())
        elif name in cases:
            chosen.append((name, cases[name]))
        elif name in stems:
            chosen.append((stems[name], cases[stems[name]]))
        elif name.endswith(".txt") and os.path.isfile(name):
            chosen.append((compiler.parse(name).name, os.path.abspath(name)))
        else:
            raise CaseError("no scenario %s (see --list)" % name)
    return chosen


def random_scenario(seed, tlps, extra):
    folder = os.path.join(BUILD, "scenarios")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "random%d.txt" % seed)
    command = [sys.executable, os.path.join(TOOLS, "gen_random.py"), "--seed", str(seed), "--tlps", str(tlps),
               "--out", path] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CaseError("gen_random.py failed: %s" % (result.stdout + result.stderr).strip()[-300:])
    return compiler.parse(path).name, path


def compile_case(path, out):
    """Compile the scenario, and write the record streams a capture would have put in the rings."""
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    scenario = compiler.parse(path)
    source, notes = compiler.compile_scenario(scenario, out)
    if source == "capture":
        end_tick = max(item.tick for item in scenario.tlps) + compiler.END_MARGIN_TICKS
        for direction in ("down", "up"):
            records = compiler.record_stream(scenario, direction, True, end_tick)
            with open(os.path.join(out, "ring_%s.rec" % compiler.RING[direction]), "w") as handle:
                handle.write("# record stream of ring %s, case %s, as captured\n"
                             % (compiler.RING[direction], scenario.name))
                handle.write("\n".join(records) + "\n")
    for name in ("ring_a.rec", "ring_b.rec", "endpoint.script", "expect.txt", "trace.txt", "settings.txt"):
        if not os.path.isfile(os.path.join(out, name)):
            raise CaseError("the compiled case has no %s" % name)
    for name in ("ring_a.rec", "ring_b.rec"):
        check_records(os.path.join(out, name))
    return scenario, source


def read_settings(out):
    settings = {}
    with open(os.path.join(out, "settings.txt")) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and not words[0].startswith("#"):
                settings[words[0]] = " ".join(words[1:])
    return settings


def read_summary(out):
    summary = {}
    path = os.path.join(out, "summary.txt")
    if not os.path.isfile(path):
        return summary
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                summary[words[0]] = words[1:]
    return summary


def stream_beats(path):
    if not os.path.isfile(path):
        return "?"
    with open(path) as handle:
        return str(sum(1 for line in handle if line.strip() and not line.startswith("#")))


RECORD_FIELDS = {"H": [12, 3, 1, 8, 8, 8, 8], "P": [8], "E": [1], "V": [1, 4, 12]}


def check_records(path):
    """The testbench reads numbers with %h, which also takes x and z, so every line is checked here first."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            widths = RECORD_FIELDS.get(words[0])
            good = widths is not None and len(words) == len(widths) + 1 and all(
                len(word) <= width and all(char in "0123456789abcdefABCDEF" for char in word)
                for word, width in zip(words[1:], widths))
            if not good:
                raise CaseError("%s:%d: unparsed record line %r" % (os.path.basename(path), number, line.strip()))


def first_lines(text, count=2):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return "; ".join(lines[:count])


def run_checks(out, anchored=True):
    """Problems found in a finished run, the first cause first."""
    problems = []
    summary = read_summary(out)
    if not summary:
        return ["no summary.txt (simulation crashed or was stopped)"], summary

    settings = read_settings(out)
    for key, name in (("replay_tags", "tags"), ("replay_mps", "mps")):
        if key in settings and summary["readback_" + name] != [settings[key]]:
            problems.append("REPLAY_%s reads back %s, the case asks for %s" % (
                name.upper(), summary["readback_" + name][0], settings[key]))
    for ring in ("a", "b"):
        lines, beats, done, error = (int(value) for value in summary["stream_" + ring])
        if error:
            problems.append("stream %s: record file unreadable" % ring)
    never_emptied = summary.get("log_never_emptied")
    if not never_emptied or never_emptied[0] not in ("0", "1"):
        problems.append("summary.txt has no readable log_never_emptied line")
    elif never_emptied[0] == "1":
        problems.append("mismatch log never emptied: %s entries read (the limit) and more still waiting" %
                        summary["log_entries"][0])
    if summary["replay_seen"] != ["1"] and summary["running_seen"] != ["1"]:
        problems.append("replay never ran (status %s)" % summary["replay_status"][0])
    elif summary["replay_seen"] != ["1"] and summary["core_resets"] == ["0"]:
        problems.append("replay ran but REPLAY_STATUS never showed it (status %s, %s core resets)" % (
            summary["replay_status"][0], summary["core_resets"][0]))
    elif summary["replay_over"] != ["1"]:
        streams = ", ".join("%s %s of %s taken%s" % (
            ring, summary["stream_" + ring][1], stream_beats(os.path.join(out, "ring_%s.rec" % ring)),
            ", done" if summary["stream_" + ring][2] == "1" else "") for ring in ("a", "b"))
        stuck = summary["stuck"][0] == "1"
        problems.append("hang: %s, status %s, beats %s, issued %s, matched "
                        "%s, built %s, log full for %s cycles, endpoint %s up TLPs %s down TLPs" % (
                            "nothing moved for %s us" % summary["stuck"][1] if stuck else
                            "replay still running at the time limit", summary["replay_status"][0], streams, summary["pulses_issued"][0],
                            summary["pulses_matched"][0], summary["pulses_built"][0],
                            summary["log_full_cycles"][0], summary["endpoint_up_tlps"][0],
                            summary["endpoint_down_tlps"][0]))
    if summary.get("table_mismatches") != ["0"]:
        problems.append("engine tables: %s cycle-entries differ from what their write ports wrote" %
                        summary.get("table_mismatches", ["no count"])[0])
    if summary.get("engine_hazards") != ["0"]:
        problems.append("engine: %s cycles broke a timing assumption of the engine" %
                        summary.get("engine_hazards", ["no count"])[0])
    if summary.get("take_hazards") != ["0"]:
        problems.append("read side: %s cycles used a take at or above take_count or without segment_start" %
                        summary.get("take_hazards", ["no count"])[0])
    if summary.get("partial_hazards") != ["0"]:
        problems.append("read side: %s cycles decided a READ_PARTIAL timer on a stale lookup" %
                        summary.get("partial_hazards", ["no count"])[0])
    if summary.get("report_overflows") != ["0"]:
        problems.append("read side reports: %s written into a full FIFO (fullest levels %s)" % (
            summary.get("report_overflows", ["no count"])[0], " ".join(summary.get("report_level_max", ["?"]))))
    if summary.get("endpoint_errors") != ["0"]:
        problems.append("endpoint model: %s errors (framing %s, credits %s, completions %s), see sim.log" % tuple(
            summary.get(key, ["?"])[0] for key in ("endpoint_errors", "endpoint_framing_errors",
                                                   "endpoint_credit_errors", "endpoint_completion_errors")))
    # After a link reset or a core reset replay stops, so the script lines that
    # wait for later host requests cannot finish.
    core_reset = summary.get("core_resets", ["0"]) != ["0"]
    stopped_by_reset = int(summary.get("replay_status", ["0"])[0], 16) & 0x4 or core_reset
    if summary.get("endpoint_finished") != ["1"] and not stopped_by_reset:
        problems.append("endpoint script not finished (%s script lines, %s up TLPs sent)" % (
            summary.get("endpoint_script_lines", ["?"])[0], summary.get("endpoint_up_tlps", ["?"])[0]))

    anchor = summary.get("time_anchor", [])
    if anchored and len(anchor) != 2:
        problems.append("summary.txt has no time anchor")
        anchored = False

    # MATCHED is compared once replay has ended done, at the end and 50 us later
    matched = []
    if int(summary.get("replay_status", ["0"])[0], 16) & 0x6 == 0x2 and not core_reset:
        matched = summary.get("counter_matched", []) + summary.get("counter_matched_late", [])
        if len(matched) != 2:
            problems.append("summary.txt has %d of the two MATCHED readings" % len(matched))
            matched = []
    checks = [("check_replay", [os.path.join(TOOLS, "check_replay.py"), "log.txt", "expect.txt",
                                "--counters", "summary.txt"]),
              ("check_order", [os.path.join(TOOLS, "check_order.py"), "trace.txt", "link.log", "log.txt",
                               "--expect", "expect.txt"] + (["--time-anchor"] + anchor if anchored else []) +
                              (["--stopped"] if core_reset else []) + (["--matched"] + matched if matched else []))]
    for name, command in checks:
        result = subprocess.run([sys.executable] + command, cwd=out, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(out, name + ".log"), "w") as handle:
            handle.write(output)
        if result.returncode != 0:
            detail = [line.strip() for line in output.splitlines()[1:] if line.strip()
                      and not line.strip().startswith("note:") and not line.strip().startswith("ok")]
            problems.append("%s: %s" % (name, "; ".join(detail[:3]) or first_lines(output)))
    return problems, summary


def run_case(command, name, path, arguments, waves=False):
    out = os.path.join(BUILD, name)
    started = time.time()
    try:
        scenario, source = compile_case(path, out)
    except (compiler.ScenarioError, CaseError, OSError) as error:
        return False, "compile: %s" % error, 0.0
    settings = read_settings(out)
    tlps = int(settings.get("tlps_down", "0")) + int(settings.get("tlps_up", "0"))
    timeout_us = int(settings.get("replay_timeout", "20000")) * 20 // 1000
    idle_us = 3 * timeout_us + 2000
    wait_us = arguments.wait_us or idle_us + 2000 + 20 * tlps
    plusargs = ["+ring_a=ring_a.rec", "+ring_b=ring_b.rec", "+endpoint_script=endpoint.script",
                "+link_log=link.log", "+log=log.txt", "+summary=summary.txt", "+wait_us=%d" % wait_us,
                "+idle_us=%d" % idle_us,
                "+stall_percent=%d" % arguments.stall, "+stall_hold=%d" % arguments.stall_hold,
                "+drop_beats=%d" % arguments.drop_beats, "+seed=%d" % arguments.seed]
    for key, plusarg in SETTINGS.items():
        if key in settings:
            plusargs.append("+%s=%s" % (plusarg, settings[key]))
    # REPLAY_COMPARE is written only when set, which keeps the other cases' timing
    if settings.get("replay_compare", "0") != "0":
        plusargs.append("+compare=%s" % settings["replay_compare"])
    if arguments.access_gap is not None:
        plusargs.append("+access_gap=%d" % arguments.access_gap)
    try:
        with open(os.path.join(out, "sim.log"), "w") as handle:
            result = subprocess.run(command + plusargs, cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.wall)
        crashed = result.returncode != 0
    except subprocess.TimeoutExpired:
        return False, "hang: simulation passed the wall-clock limit of %d s" % arguments.wall, time.time() - started
    problems, summary = run_checks(out, not arguments.untimed)
    if crashed:
        problems.insert(0, "simulator exit %d, see sim.log" % result.returncode)
    with open(os.path.join(out, "sim.log")) as handle:
        errors = [line.strip() for line in handle if "ERROR" in line]
    if errors:
        problems.append("%d error lines in sim.log, first: %s" % (len(errors), errors[0]))
    seconds = time.time() - started
    write_result(out, problems)
    if waves:
        log("waveform in %s" % os.path.join(out, "waves.fst"))
    return not problems, summarize(problems, out), seconds


def write_result(out, problems):
    with open(os.path.join(out, "result.txt"), "w") as handle:
        handle.write("%s\n" % ("PASS" if not problems else "FAIL"))
        handle.write("".join(problem + "\n" for problem in problems))


def summarize(problems, out):
    """The first cause, short enough for one line, and where the rest is."""
    if not problems:
        return ""
    first = problems[0] if len(problems[0]) <= 240 else problems[0][:237] + "..."
    if len(problems) > 1:
        first += " (+%d more in %s)" % (len(problems) - 1, os.path.relpath(os.path.join(out, "result.txt"), ROOT))
    return first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*",
                        help="scenario names, file names without .txt, scenario files, "
                             "or all (the default without --random)")
    parser.add_argument("--list", action="store_true", help="list the directed scenarios")
    parser.add_argument("--random", type=int, action="append", default=[], metavar="SEED",
                        help="also run gen_random.py with this seed")
    parser.add_argument("--tlps", type=int, default=20000, help="TLPs of a random scenario")
    parser.add_argument("--reset", choices=("emulator", "core"), default="emulator",
                        help="reset of a random scenario near its end")
    parser.add_argument("--wave", action="store_true", help="write waves.fst (one case)")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--stall", type=int, default=30, help="percent of cycles a record stream stalls")
    parser.add_argument("--stall-hold", action="store_true",
                        help="a record stream keeps valid up until its beat is taken")
    parser.add_argument("--drop-beats", type=int, default=15,
                        help="mask of beat types (1 header, 2 payload, 4 end, 8 event) whose valid may drop")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stream stalls")
    parser.add_argument("--access-gap", type=int, help="core cycles after each register access (default 320)")
    parser.add_argument("--wait-us", type=int, help="simulated time limit of the replay run")
    parser.add_argument("--wall", type=int, default=1800, help="wall-clock limit of one case in seconds")
    parser.add_argument("--untimed", action="store_true",
                        help="run check_order.py without the time base anchor, so retirements count whenever logged")
    parser.add_argument("--recheck", action="store_true", help="run the checks again on the last run's files")
    arguments = parser.parse_args()

    try:
        if arguments.list:
            for name, path in scenario_files().items():
                print("%-28s %s" % (name, os.path.relpath(path, ROOT)))
            return 0
        cases = resolve(arguments.cases) if arguments.cases or arguments.random else list(scenario_files().items())
        for seed in arguments.random:
            extra = ["--reset", arguments.reset] if arguments.reset != "emulator" else []
            cases.append(random_scenario(seed, arguments.tlps, extra))
        if arguments.wave and len(cases) != 1:
            raise CaseError("--wave takes exactly one case")
        command = None if arguments.recheck else build(arguments.sim, arguments.wave)
    except (CaseError, compiler.ScenarioError, OSError) as error:
        print("FAIL %s" % error)
        return 1

    results = []
    for name, path in cases:
        if arguments.recheck:
            started = time.time()
            problems, _ = run_checks(os.path.join(BUILD, name), not arguments.untimed)
            write_result(os.path.join(BUILD, name), problems)
            passed, reason, seconds = not problems, summarize(problems, os.path.join(BUILD, name)), \
                time.time() - started
        else:
            passed, reason, seconds = run_case(command, name, path, arguments, arguments.wave)
        line = "%s %-28s %6.1f s%s" % ("PASS" if passed else "FAIL", name, seconds, "" if passed else "  " + reason)
        log(line)
        results.append(passed)
    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
