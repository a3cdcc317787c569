#!/usr/bin/env python3
"""Run one case of the top-level testbench end to end: traffic, simulation and checks."""
import argparse
import configparser
import contextlib
import fcntl
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))

from check import check_top  # noqa: E402
from check import host_script  # noqa: E402
from check import replay_resets  # noqa: E402
from check import replay_restart  # noqa: E402
from check import replay_rate  # noqa: E402
from check import replay_mixed_rate  # noqa: E402
from check import traffic  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "flow"))
import build_id  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "top")
BUILD = os.path.abspath(os.environ.get("TB_BUILD") or os.path.join(ROOT, "build", "tb"))
TB_FILES = ["tb_top.v", "tap_model.v", "tb_time.v", "spi_master.v", "host_sequencer.v",
            "sram_pair.v", "x_monitor.v", "stream_monitors.v", "release_monitor.v", "endpoint_model.v",
            "replay_rate_monitor.v", "replay_mixed_monitor.v", "overflow_hold.v"]
REPLAY_SCENARIOS = os.path.join(ROOT, "tests", "cases", "replay")
REPLAY_TOOLS = os.path.join(ROOT, "tb", "replay")
# BUILD_COMMIT that tb_top gives the RTL image
TB_BUILD_COMMIT = 0x7B1D0C0D


class CaseError(Exception):
    pass


def log(message):
    print("run_top: " + message, flush=True)


def load_case(name):
    path = name if os.path.isfile(name) else os.path.join(CASES, name + ".case")
    if not os.path.isfile(path):
        raise CaseError("no case file %s" % path)
    parser = configparser.ConfigParser(interpolation=None, inline_comment_prefixes=("#",))
    parser.optionxform = str
    with open(path) as handle:
        parser.read_file(handle)
    return os.path.splitext(os.path.basename(path))[0], parser


def rtl_sources():
    sources = []
    for folder, _, files in os.walk(os.path.join(ROOT, "rtl")):
        sources += [os.path.join(folder, name) for name in files if name.endswith(".v")]
    return sorted(sources)


def primitive_models():
    folder = os.path.join(ROOT, "sim", "ecp5")
    models = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".v") or name.endswith("_tb.v"):
            continue
        models.append(os.path.join(folder, name))
    return models


def testbench_sources():
    return ([os.path.join(ROOT, "tb", "top", name) for name in TB_FILES] +
            [os.path.join(ROOT, "tb", "models", "sram_zbt.v")])


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()[:16]


def synthesize_netlist(out):
    """Synthesize the image with yosys and write the netlist for simulation."""
    netlist = os.path.join(out, "trace_top_netlist.v")
    sources = rtl_sources()
    commit, modified = build_id.source_id()
    key = digest(sources, "netlist with BB, build %08x %d" % (commit, modified))
    stamp = os.path.join(out, "netlist.key")
    if os.path.isfile(netlist) and os.path.isfile(stamp) and open(stamp).read() == key:
        return netlist
    os.makedirs(out, exist_ok=True)
    # The SRAM data pins go back from TRELLIS_IO to BB, because Verilator cannot take the
    # yosys TRELLIS_IO model's tri-state through the top level.
    script = ("read_verilog -DSYNTHESIS %s; "
              "hierarchy -top trace_top -chparam BUILD_COMMIT 32'h%08x -chparam BUILD_MODIFIED %d; "
              "synth_ecp5 -nowidelut -top trace_top; "
              "chtype -set BB t:TRELLIS_IO r:DIR=BIDIR %%i; setparam -unset DIR t:BB; select -assert-none t:TRELLIS_IO; "
              "write_verilog -noattr %s" % (" ".join(sources), commit, modified, netlist))
    log("synthesizing the netlist (yosys synth_ecp5)")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-p", script], check=True)
    with open(stamp, "w") as handle:
        handle.write(key)
    return netlist


def yosys_datdir():
    return subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True, text=True).stdout.strip()


def yosys_cells():
    return os.path.join(yosys_datdir(), "ecp5", "cells_sim.v")


def yosys_cells_without_ram():
    """cells_sim.v without its DP16KD, which has ports but no behaviour; sim/ecp5 models it."""
    with open(yosys_cells()) as handle:
        text = handle.read()
    pattern = re.compile(r"(\(\*[^)]*\*\)\s*)?\bmodule\s+DP16KD\b.*?\bendmodule\b", re.S)
    stripped, count = pattern.subn("", text)
    if count != 1:
        raise CaseError("expected one DP16KD module in %s, found %d" % (yosys_cells(), count))
    os.makedirs(os.path.join(BUILD, "netlist"), exist_ok=True)
    path = os.path.join(BUILD, "netlist", "cells_sim_without_dp16kd.v")
    if not os.path.isfile(path) or open(path).read() != stripped:
        with open(path, "w") as handle:
            handle.write(stripped)
    return path


@contextlib.contextmanager
def build_lock():
    """One build at a time, so that cases started together share one build."""
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "build.lock"), "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def build(simulator, netlist_file, coverage, defines, design_files=None):
    """Build the simulator once per set of sources and options; return the run command."""
    command = build_unlocked(simulator, netlist_file, coverage, defines, design_files, dry_run=True)
    if command:
        return command
    with build_lock():
        return build_unlocked(simulator, netlist_file, coverage, defines, design_files)


def build_unlocked(simulator, netlist_file, coverage, defines, design_files, dry_run=False):
    if design_files:
        design = design_files
    elif netlist_file:
        # simcells.v models any generic cell that yosys leaves in
        design = ([netlist_file, yosys_cells_without_ram(), os.path.join(yosys_datdir(), "simcells.v")] +
                  primitive_models())
        # NO_INCLUDES leaves out the yosys BB and FD1S3 models, sim/ecp5 has its own
        defines = defines + ["TB_NETLIST", "NO_INCLUDES"]
    else:
        design = rtl_sources() + primitive_models()
        defines = defines + ["TB_STREAMS"]
    sources = testbench_sources() + design
    for path in sources:
        if not os.path.isfile(path):
            raise CaseError("missing source %s" % path)
    options = "%s %s %s" % (simulator, coverage, " ".join(sorted(defines)))
    optimize = ["-MAKEFLAGS", "OPT_FAST=-O2"]
    if netlist_file and not design_files:
        # The netlist verilates into functions of 20,000 statements in one C++ file per build
        # job, which took 25 minutes to compile, so we split them finely and compile at -Os
        # (Verilator's default, smaller code for a large model). Threads do not help, because
        # most evaluations are tap pin edges with little work, and four threads spent 58 % of
        # their time waiting on each other.
        optimize = ["--output-split-cfuncs", "2000", "--output-groups", "0",
                    "-MAKEFLAGS", "OPT_FAST=-Os", "-MAKEFLAGS", "OPT_SLOW=-O0"]
        options += " " + " ".join(optimize)
    key = digest(sources, options)
    out = os.path.join(BUILD, "%s-%s" % (simulator, key))
    define_flags = ["-D" + define for define in defines]

    if simulator == "verilator":
        binary = os.path.join(out, "Vtb_top")
        if dry_run:
            return [binary] if os.path.isfile(binary) else None
        if not os.path.isfile(binary):
            log("building with Verilator in %s" % out)
            command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast"] + optimize + ["--top-module", "tb_top",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD",
                       "--timescale", "1ns/1ps", "-Mdir", out, "-j", str(os.cpu_count() or 4),
                       "-I" + os.path.join(ROOT, "rtl"), "-I" + os.path.join(ROOT, "tb", "top")]
            if netlist_file:
                command += ["-I" + os.path.dirname(yosys_cells())]
            if coverage:
                command += ["--coverage-line"]
            started = time.time()
            result = subprocess.run(command + define_flags + sources, capture_output=True, text=True)
            os.makedirs(out, exist_ok=True)
            with open(os.path.join(out, "build.log"), "w") as handle:
                handle.write(result.stdout + result.stderr)
            if result.returncode != 0:
                shutil.move(out, out + ".failed") if not os.path.exists(out + ".failed") else None
                raise CaseError("Verilator build failed, see %s/build.log" % (out + ".failed"))
            log("built in %.0f s" % (time.time() - started))
        return [binary]

    binary = os.path.join(out, "tb_top.vvp")
    if dry_run:
        return ["vvp", "-n", binary] if os.path.isfile(binary) else None
    if not os.path.isfile(binary):
        os.makedirs(out, exist_ok=True)
        log("building with Icarus in %s" % out)
        command = ["iverilog", "-g2012", "-s", "tb_top", "-o", binary, "-I" + os.path.join(ROOT, "rtl"), "-I" + os.path.join(ROOT, "tb", "top")]
        if netlist_file:
            command += ["-I" + os.path.dirname(yosys_cells())]
        result = subprocess.run(command + define_flags + sources, capture_output=True, text=True)
        with open(os.path.join(out, "build.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            os.remove(binary) if os.path.exists(binary) else None
            raise CaseError("Icarus build failed, see %s/build.log" % out)
    return ["vvp", "-n", binary]


def tap_plusargs(case, link):
    section = "tap." + link
    plusargs = []
    if not case.has_section(section):
        return plusargs
    settings = case[section]
    if "ppm" in settings:
        plusargs.append("+tap_%s_ppm=%s" % (link, float(settings["ppm"])))
    if "drift_ppm" in settings:
        plusargs.append("+tap_%s_drift_ppm=%s" % (link, float(settings["drift_ppm"])))
    if "drift_period_us" in settings:
        plusargs.append("+tap_%s_drift_period_ps=%s" % (link, float(settings["drift_period_us"]) * 1e6))
    if "latency_ns" in settings:
        plusargs.append("+tap_%s_latency_ps=%s" % (link, float(settings["latency_ns"]) * 1e3))
    if "relock_idle_us" in settings:
        plusargs.append("+tap_%s_relock_idle_ps=%s" % (link, float(settings["relock_idle_us"]) * 1e6))
    if "skew_ps" in settings:
        values = [int(value) for value in settings["skew_ps"].replace(",", " ").split()]
        if len(values) != 6:
            raise CaseError("%s skew_ps needs six values: clock, frame, data 0 to 3" % section)
        if max(values) - min(values) > 400:
            raise CaseError("%s skew_ps spans more than the specified 400 ps" % section)
        low = min(values)
        for name, value in zip(["clock", "frame", "data0", "data1", "data2", "data3"], values):
            plusargs.append("+tap_%s_skew_%s=%d" % (link, name, value - low))
    return plusargs


# Check bits 0 and 1 are stored inverted, so that an all-zero word is not a code word
CHECK_BITS_INVERTED = 0x03


def hsiao_check_bits(word):
    """Stored check bits of the ring's (72,64) Hsiao code: data bit i has column h(i), check bit j XORs row j."""
    columns = [value for value in range(256) if bin(value).count("1") == 3]
    columns += [((0x1F << shift) | (0x1F >> (8 - shift))) & 0xFF for shift in range(8)]
    check = CHECK_BITS_INVERTED
    for bit in range(64):
        if word >> bit & 1:
            check ^= columns[bit]
    return check


def read_ring_image(path):
    """Words of a ring image by address within its region ('@' lines set the address)."""
    words = {}
    address = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            if len(text) > 16:
                raise CaseError("%s line %d: not a 64-bit word" % (path, number))
            words[address] = int(text, 16)
            address += 1
    return words


def compiled_settings(path):
    """settings.txt of a compiled scenario: one 'key value' a line."""
    settings = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and not fields[0].startswith("#"):
                    settings[fields[0]] = fields[1]
    return settings


def region_of(settings, link):
    default = {"a": "0 1024", "b": "1024 1024"}[link]
    base, blocks = (int(value, 0) for value in settings.get("region_" + link, default).split())
    return base, blocks


def prepare_replay(case, run_dir):
    """Compile the scenario, place the rings (capture or images) and write the host script."""
    settings = case["replay"]
    if "files" in settings:
        # hand-written compiled files in place of the scenario compiler
        folder = os.path.join(ROOT, settings["files"])
        for name in sorted(os.listdir(folder)):
            shutil.copy(os.path.join(folder, name), run_dir)
    elif "generate" in settings:
        # a generator script of tb/ writes the compiled files itself
        command = settings["generate"].split()
        result = subprocess.run([sys.executable, os.path.join(ROOT, command[0])] + command[1:] + ["--out", run_dir],
                                capture_output=True, text=True)
        with open(os.path.join(run_dir, "scenario.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CaseError("generator failed (%d), see %s/scenario.log" % (result.returncode, run_dir))
    else:
        scenario = os.path.join(REPLAY_SCENARIOS, settings["scenario"] + ".txt")
        compiler = os.path.join(REPLAY_TOOLS, "scenario.py")
        for path in (scenario, compiler):
            if not os.path.isfile(path):
                raise CaseError("missing %s" % path)
        # a long scenario can ask for ring images, which skip the capture
        images = ["--images"] if settings.get("source") == "images" else []
        result = subprocess.run([sys.executable, compiler, scenario, "--out", run_dir] + images,
                                capture_output=True, text=True)
        with open(os.path.join(run_dir, "scenario.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CaseError("scenario compiler failed (%d), see %s/scenario.log" % (result.returncode, run_dir))
    for name in ("endpoint.script", "expect.txt", "trace.txt"):
        if not os.path.isfile(os.path.join(run_dir, name)):
            raise CaseError("the compiled scenario has no %s" % name)
    scenario_options = compiled_settings(os.path.join(run_dir, "settings.txt"))

    plusargs = ["+endpoint_script=endpoint.script", "+link_log=link.log"]
    if "reset" in settings:
        try:
            plusargs += replay_resets.prepare(case, run_dir)
        except (OSError, replay_resets.ResetError) as error:
            raise CaseError("replay reset: %s" % error)
    if case.getboolean("checks", "replay_rate", fallback=False):
        plusargs.append("+rate_log=rate.log")
    if case.getboolean("checks", "replay_mixed_rate", fallback=False):
        plusargs.append("+mixed_log=mixed.log")
    source = settings.get("source", "auto")
    if source == "auto":
        source = {"image": "images", "capture": "capture"}.get(scenario_options.get("source"), "")
    if source == "auto" or not source:
        raise CaseError("the compiled scenario names no ring source (settings.txt 'source capture|image')")
    if source == "capture":
        for link, name in (("a", "down.tap"), ("b", "up.tap")):
            if not os.path.isfile(os.path.join(run_dir, name)):
                raise CaseError("capture source without %s" % name)
            shutil.copy(os.path.join(run_dir, name), os.path.join(run_dir, "traffic_%s.tap" % link))
    elif source == "images":
        loaded = 0
        with open(os.path.join(run_dir, "sram_load.txt"), "w") as handle:
            for link in "ab":
                base, blocks = region_of(settings, link)
                words = read_ring_image(os.path.join(run_dir, "ring_%s.img" % link))
                for address in sorted(words):
                    if address >= blocks * 1024:
                        raise CaseError("ring_%s.img word %x lies outside its region" % (link, address))
                    word = words[address]
                    handle.write("%06x %018x\n" % (base * 1024 + address, hsiao_check_bits(word) << 64 | word))
                    loaded += 1
        with open(os.path.join(run_dir, "sram_load.count"), "w") as handle:
            handle.write("%d\n" % loaded)
        plusargs.append("+sram_load=sram_load.txt")
    else:
        raise CaseError("replay source must be capture, images or auto, not %s" % source)
    if "restart_wait_us" in settings:
        if "reset" in settings:
            raise CaseError("a case takes reset or restart_wait_us, not both")
        try:
            plusargs += replay_restart.prepare(case, run_dir, source)
        except (OSError, replay_resets.ResetError, replay_restart.RestartError) as error:
            raise CaseError("replay restart: %s" % error)

    if not case.has_section("host"):
        lines = ["boot"]
        for link in "ab":
            if "region_" + link in settings:
                lines.append("region %s %d %d" % ((link,) + region_of(settings, link)))
        if source == "capture":
            lines += ["capture start ab", "traffic start", "traffic wait %d" % int(float(settings.get("traffic_wait_us", "5000")) * 1000),
                      "wait_us 20", "capture stop ab", "tapclock a 0", "tapclock b 0"]
        options = ["wait_us=%s" % settings.get("replay_wait_us", "20000")]
        if settings.get("endpoint_start", "run") == "span":
            options.append("start=span")
        if "reset" not in settings and script_commands(os.path.join(run_dir, "endpoint.script"), "X"):
            options.append("reset=core")
        for key in ("timeout", "tags", "mps"):
            value = settings.get("replay_" + key, scenario_options.get("replay_" + key))
            if value is not None:
                options.append("%s=%s" % (key, value))
        compare = settings.get("replay_compare", scenario_options.get("replay_compare", "0"))
        if compare != "0":
            options.append("compare=%s" % compare)
        if "reset" in settings:
            lines += replay_resets.host_lines(case, options)
        elif "restart_wait_us" in settings:
            lines += replay_restart.host_lines(case, options)
        else:
            lines.append("replay " + " ".join(options))
        case.add_section("host")
        case["host"]["script"] = "\n".join(lines)
    return plusargs


# REPLAY_STATUS bits
REPLAY_RUNNING = 1 << 0
REPLAY_DONE = 1 << 1
REPLAY_STOPPED_BY_LINK_RESET = 1 << 2


def replay_statuses(path):
    """REPLAY_STATUS at the end of each replay run of the host sequence (its Y lines)."""
    statuses = []
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "Y":
                statuses.append(int(fields[1], 16))
    return statuses


def script_commands(path, command):
    """The lines of the endpoint script that hold a command."""
    lines = []
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split()
            if fields and fields[0] == command:
                lines.append(line)
    return lines


def script_reset_line(path):
    """The command count of the endpoint script's first R line (C and F lines count too), or None."""
    count = 0
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            count += 1
            if fields[0] == "R":
                return count
    return None


def last_run_readings(path, names):
    """The values logged under each of names after the last replay run ended (its Y line), in order."""
    values = {}
    for line in open(path) if os.path.isfile(path) else ():
        fields = line.split()
        if fields[:1] == ["Y"]:
            values = {}
        elif len(fields) >= 4 and fields[0] == "R" and fields[1] in names:
            values[fields[1]] = int(fields[3], 16)
    return [values[name] for name in names if name in values]


def check_replay(case, run_dir, report):
    """The endpoint model's own checks, then the log and order checkers on the run's files."""
    summary_path = os.path.join(run_dir, "summary.txt")
    summary = check_top.read_summary(summary_path) if os.path.isfile(summary_path) else {}
    report.check("endpoint model errors", summary.get("endpoint_errors") == ["0"],
                 "%s (framing %s, credits %s, completions %s)" % tuple(
                     summary.get(key, ["?"])[0] for key in ("endpoint_errors", "endpoint_framing_errors",
                                                            "endpoint_credit_errors", "endpoint_completion_errors")))
    figures = "%s script lines, %s TLPs down, %s up" % tuple(
        summary.get(key, ["?"])[0] for key in ("endpoint_script_lines", "endpoint_down_tlps", "endpoint_up_tlps"))
    statuses = replay_statuses(os.path.join(run_dir, "results.txt"))
    if summary.get("endpoint_finished") == ["1"]:
        report.check("endpoint script finished", True, figures)
    else:
        # A link reset stops replay, so the lines after the endpoint's own reset
        # wait for host requests that never come. The script must have got past it.
        reset_line = script_reset_line(os.path.join(run_dir, "endpoint.script"))
        executed = int(summary.get("endpoint_script_lines", ["0"])[0])
        stopped = bool(statuses) and statuses[-1] & REPLAY_STOPPED_BY_LINK_RESET
        report.check("endpoint script finished", stopped and reset_line is not None and executed > reset_line,
                     "not finished, %s; %s" % (figures, "replay stopped by a link reset, its reset is script "
                                               "line %s" % reset_line if stopped else "replay not stopped by a link reset"))
    if case.has_option("checks", "replay_end"):
        end = case.get("checks", "replay_end")
        bit = {"done": REPLAY_DONE, "link_reset": REPLAY_STOPPED_BY_LINK_RESET}.get(end)
        if bit is None:
            raise check_top.CheckError("replay_end must be done or link_reset, not %r" % end)
        report.check("replay ended by %s" % end, bool(statuses) and statuses[-1] & (bit | REPLAY_RUNNING) == bit,
                     "last REPLAY_STATUS %s" % ("%08x" % statuses[-1] if statuses else "never read"))
    count_path = os.path.join(run_dir, "sram_load.count")
    if os.path.isfile(count_path):
        expected = open(count_path).read().strip()
        report.check("ring images loaded", summary.get("sram_loaded_words") == [expected],
                     "%s of %s words" % (summary.get("sram_loaded_words", ["?"])[0], expected))
    for name in ("log.txt", "link.log"):
        report.check("%s written" % name, os.path.isfile(os.path.join(run_dir, name)))
    # every entry the log took must have been read out
    written = None
    results_path = os.path.join(run_dir, "results.txt")
    if os.path.isfile(results_path):
        for line in open(results_path):
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "R" and fields[1] == "REPLAY.LOG_WRITTEN":
                written = int(fields[3], 16)
    log_path = os.path.join(run_dir, "log.txt")
    read = sum(1 for line in open(log_path) if line.strip()) if os.path.isfile(log_path) else None
    report.check("mismatch log read whole", written is not None and read == written,
                 "%s entries read, LOG_WRITTEN %s" % (read, written))
    replay_check = ["log.txt", "expect.txt"]
    if os.path.isfile(os.path.join(run_dir, "traffic_a.tap")):
        replay_check += ["--sent-a", "sent_a.log", "--sent-b", "sent_b.log"]
    # the counters the host read after the last run, for the scenario's expect_counter lines
    counters = last_run_readings(results_path, ("REPLAY.UNPAIRED", "REPLAY.GAP_DISCARDS"))
    if len(counters) == 2:
        with open(os.path.join(run_dir, "counters.txt"), "w") as handle:
            handle.write("counter_unpaired %d\ncounter_gap_discards %d\n" % tuple(counters))
        replay_check += ["--counters", "counters.txt"]
    order_check = ["trace.txt", "link.log", "log.txt", "--expect", "expect.txt"]
    anchor = summary.get("time_anchor", [])
    if len(anchor) == 2 and anchor != ["0", "0"]:
        order_check += ["--time-anchor"] + anchor
    else:
        anchor = []
    # MATCHED of the last run, when it ended done, at its end and 50 us later
    if statuses and statuses[-1] & (REPLAY_RUNNING | REPLAY_DONE | REPLAY_STOPPED_BY_LINK_RESET) == REPLAY_DONE:
        matched = last_run_readings(results_path, ("REPLAY.MATCHED", "REPLAY.MATCHED_LATE"))
        if report.check("MATCHED read after replay ended done", len(matched) == 2,
                        "%d of 2 readings after the last run" % len(matched)):
            order_check += ["--matched"] + [str(value) for value in matched]
    for name, arguments in (("check_replay.py", replay_check), ("check_order.py", order_check)):
        path = os.path.join(REPLAY_TOOLS, name)
        if not os.path.isfile(path):
            report.check(name, False, "missing")
            continue
        result = subprocess.run([sys.executable, path] + arguments, cwd=run_dir, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        with open(os.path.join(run_dir, name.replace(".py", ".log")), "w") as handle:
            handle.write(output + "\n")
        report.check(name, result.returncode == 0,
                     "exit %d: %s" % (result.returncode, output.splitlines()[0] if output else "no output"))
    if case.has_option("replay", "reset"):
        replay_resets.check(case, run_dir, report, summary, REPLAY_TOOLS)
    if case.has_option("replay", "restart_wait_us"):
        replay_restart.check(case, run_dir, report, summary, REPLAY_TOOLS, anchor)
    if case.getboolean("checks", "replay_rate", fallback=False):
        replay_rate.check(run_dir, report)
    if case.getboolean("checks", "replay_mixed_rate", fallback=False):
        replay_mixed_rate.check(run_dir, report)


def check_only(name, simulator, netlist, coverage):
    """Run the checks again on the files of an earlier run."""
    case_name, case = load_case(name)
    suffix = "-netlist" if netlist else "-icarus" if simulator == "icarus" else ""
    run_dir = os.path.join(BUILD, "runs", case_name + suffix + ("-coverage" if coverage else ""))
    report = check_top.check_run(case, run_dir, simulator, bool(netlist))
    if case.has_section("replay"):
        check_replay(case, run_dir, report)
    report.write(os.path.join(run_dir, "report.txt"))
    print(report.text())
    return report.passed


def run_case(name, simulator, netlist, coverage, anchor_from, design_files=None):
    case_name, case = load_case(name)
    if netlist:
        suffix = "-netlist"
    elif simulator == "icarus":
        suffix = "-icarus"
    else:
        suffix = ""
    run_dir = os.path.join(BUILD, "runs", case_name + suffix + ("-coverage" if coverage else ""))
    if os.path.isdir(run_dir):
        shutil.rmtree(run_dir)
    os.makedirs(run_dir)
    log("case %s in %s" % (case_name, run_dir))

    # Traffic and host script
    traffic.prepare(case, run_dir)
    replay_plusargs = prepare_replay(case, run_dir) if case.has_section("replay") else []
    # The RTL runs carry the testbench's own build identification, a
    # netlist the one of the sources it was synthesized from.
    if netlist:
        expected_build = build_id.source_id()
    else:
        expected_build = (TB_BUILD_COMMIT, 0)
    host_script.expand(case, os.path.join(run_dir, "host.txt"), expected_build)

    # Simulator
    netlist_file = None
    if netlist:
        if netlist == "synth":
            with build_lock():
                netlist_file = synthesize_netlist(os.path.join(BUILD, "netlist"))
        else:
            netlist_file = os.path.abspath(netlist)
    defines = []
    if case.has_option("case", "defines"):
        defines = case["case"]["defines"].split()
    command = build(simulator, netlist_file, "coverage" if coverage else "", defines, design_files)

    plusargs = ["+host=host.txt", "+results=results.txt", "+summary=summary.txt", "+time_log=time.log"]
    plusargs += replay_plusargs
    for link in "ab":
        if os.path.isfile(os.path.join(run_dir, "traffic_%s.tap" % link)):
            plusargs.append("+tap_%s_traffic=traffic_%s.tap" % (link, link))
        plusargs.append("+tap_%s_sent=sent_%s.log" % (link, link))
        plusargs += tap_plusargs(case, link)
    settings = case["case"] if case.has_section("case") else {}
    if "timeout_us" in settings:
        plusargs.append("+timeout_ps=%d" % (int(float(settings["timeout_us"]) * 1e6)))
    if "osc_ppm" in settings:
        plusargs.append("+osc_ppm=%s" % float(settings["osc_ppm"]))
    if "plusargs" in settings:
        plusargs += settings["plusargs"].split()
    if anchor_from:
        with open(anchor_from) as handle:
            for line in handle:
                if line.startswith("time_anchor "):
                    _, anchor_time, anchor_value = line.split()
                    plusargs += ["+anchor_time_ps=" + anchor_time, "+anchor_value=" + anchor_value]
    if coverage:
        plusargs.append("+verilator+coverage+file+coverage.dat")

    log("simulating: %s" % " ".join(command + plusargs))
    started = time.time()
    with open(os.path.join(run_dir, "sim.log"), "w") as handle:
        result = subprocess.run(command + plusargs, cwd=run_dir, stdout=handle, stderr=subprocess.STDOUT)
    sim_seconds = time.time() - started
    log("simulation finished in %.0f s with exit code %d" % (sim_seconds, result.returncode))

    report = check_top.check_run(case, run_dir, simulator, netlist_file is not None)
    if case.has_section("replay"):
        check_replay(case, run_dir, report)
    report.add_figure("simulation wall time", "%.0f s" % sim_seconds)
    if result.returncode != 0:
        report.fail("simulator exit code %d" % result.returncode)
    report.write(os.path.join(run_dir, "report.txt"))
    print(report.text())
    return report.passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names in tests/cases/top (default: smoke)")
    parser.add_argument("--sim", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--netlist", nargs="?", const="synth",
                        help="simulate the synthesized netlist (a file, or synthesize when no file is given)")
    parser.add_argument("--anchor-from", help="summary.txt of an RTL run whose time base anchor to use")
    parser.add_argument("--coverage", action="store_true", help="build with --coverage-line")
    parser.add_argument("--design", nargs="+", help="design files to simulate instead of rtl/ and sim/ecp5/")
    parser.add_argument("--check-only", action="store_true", help="check the files of the last run again")
    parser.add_argument("--list", action="store_true", help="list the cases")
    arguments = parser.parse_args()

    if arguments.list:
        for name in sorted(os.listdir(CASES)):
            if name.endswith(".case"):
                _, case = load_case(os.path.join(CASES, name))
                print("%-24s %s" % (name[:-5], case.get("case", "description", fallback="")))
        return 0

    names = arguments.cases or ["smoke"]
    failed = []
    for name in names:
        try:
            if arguments.check_only:
                passed = check_only(name, arguments.sim, arguments.netlist, arguments.coverage)
            else:
                passed = run_case(name, arguments.sim, arguments.netlist, arguments.coverage,
                                  arguments.anchor_from, arguments.design)
            if not passed:
                failed.append(name)
        except (CaseError, subprocess.CalledProcessError, check_top.CheckError) as error:
            log("case %s could not run: %s" % (name, error))
            failed.append(name)
    log("%d of %d cases passed%s" % (len(names) - len(failed), len(names),
                                      (", failed: " + " ".join(failed)) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
