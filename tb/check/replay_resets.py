"""Replay with one domain reset in mid-run, then a second run of the same rings."""
import os
import subprocess
import sys

# endpoint script line of each reset
RESET_LINES = {"core": "X", "emu": "T", "emu_rst_n": "R"}

# REPLAY_STATUS bits
RUNNING = 1 << 0
STOPPED_BY_LINK_RESET = 1 << 2


class ResetError(Exception):
    pass


def settings_of(case):
    settings = case["replay"]
    kind = settings.get("reset")
    if kind not in RESET_LINES:
        raise ResetError("replay reset must be one of %s, not %r" % (" ".join(sorted(RESET_LINES)), kind))
    if "reset_after" not in settings:
        raise ResetError("replay reset needs reset_after, the label of an upstream TLP")
    return kind, settings["reset_after"], int(settings.get("reset_delay_cycles", "1000"))


def split_script(lines):
    """Header lines (settings and comments up to the first action), action lines, and the E line."""
    if not lines or lines[-1].strip() != "E":
        raise ResetError("the endpoint script does not end with an E line")
    body = lines[:-1]
    first_action = next((index for index, line in enumerate(body) if line[:1] in "SKRXTWZ"), len(body))
    return body[:first_action], body[first_action:]


def compose_script(path, kind, label, delay):
    """Run 1 up to the line of LABEL, the reset once our queue has gone out, then the whole script again."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    header, actions = split_script(lines)
    for line in actions:
        if line[:1] in "KRXT":
            raise ResetError("the scenario has a reset or clock line of its own: %s" % line)
    marker = "# %s " % label
    found = [index for index, line in enumerate(actions) if line.startswith(marker)]
    if len(found) != 1 or found[0] + 1 >= len(actions) or not actions[found[0] + 1].startswith("S "):
        raise ResetError("no single endpoint line for label %s" % label)
    cut = found[0] + 2
    first_run = actions[:cut] + ["# reset in mid-replay", "W %x" % delay, "%s 0" % RESET_LINES[kind],
                                 "# second run", "Z"]
    with open(path, "w") as handle:
        handle.write("\n".join(header + first_run + actions + ["E"]) + "\n")


def write_first_expect(run_dir, kind):
    """expect.txt for the log of run 1: its labels, and only what the reset leaves."""
    with open(os.path.join(run_dir, "expect.txt")) as handle:
        kept = [line for line in handle if line.split()[:1] in (["case"], ["source"], ["label"])]
    if kind == "core":
        # the core reset clears replay and its log
        kept.append("log empty\n")
    else:
        kept += ["log ordered\n", "entry LINK_RESET -\n"]
    with open(os.path.join(run_dir, "expect_first.txt"), "w") as handle:
        handle.writelines(kept)


def prepare(case, run_dir):
    """Rewrite the compiled scenario for two runs; return the extra plusargs."""
    kind, label, delay = settings_of(case)
    compose_script(os.path.join(run_dir, "endpoint.script"), kind, label, delay)
    write_first_expect(run_dir, kind)
    return ["+link_log_first=link_first.log", "+endpoint_first_cycle"]


def host_lines(case, options):
    """The replay macro twice, the run bit cleared between them after a reset of emu_clk."""
    kind, _, _ = settings_of(case)
    lines = ["replay " + " ".join(options + ["log=log_first.txt"])]
    if kind != "core":
        # replay stopped on the link reset, and a new run needs the run bit to rise again
        lines += ["write REPLAY.REPLAY_CONTROL 0", "wait_us 5"]
    lines.append("replay " + " ".join(options))
    return lines


def logged(results_path, name):
    """Every value logged under NAME in results.txt, in order."""
    values = []
    if os.path.isfile(results_path):
        for line in open(results_path):
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "R" and fields[1] == name:
                values.append(int(fields[3], 16))
    return values


def check(case, run_dir, report, summary, tools):
    """Checks of run 1 and of the link around the reset; run 2 goes through the usual replay checks."""
    kind, _, _ = settings_of(case)
    results = os.path.join(run_dir, "results.txt")

    # run 1 log
    for name in ("log_first.txt", "link_first.log"):
        report.check("%s written" % name, os.path.isfile(os.path.join(run_dir, name)))
    arguments = ["log_first.txt", "expect_first.txt"]
    if os.path.isfile(os.path.join(run_dir, "traffic_a.tap")):
        arguments += ["--sent-a", "sent_a.log", "--sent-b", "sent_b.log"]
    result = subprocess.run([sys.executable, os.path.join(tools, "check_replay.py")] + arguments,
                            cwd=run_dir, capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    with open(os.path.join(run_dir, "check_replay_first.log"), "w") as handle:
        handle.write(output + "\n")
    report.check("run 1 log after the %s reset" % kind, result.returncode == 0,
                 "exit %d: %s" % (result.returncode, output.splitlines()[0] if output else "no output"))

    # run 1 status
    status = logged(results, "REPLAY.REPLAY_STATUS")
    written = logged(results, "REPLAY.LOG_WRITTEN")
    if not report.check("both runs logged their status", len(status) == 2 and len(written) == 2,
                        "%d REPLAY_STATUS and %d LOG_WRITTEN readings" % (len(status), len(written))):
        return
    stopped = bool(status[0] & STOPPED_BY_LINK_RESET)
    report.check("run 1 status", not status[0] & RUNNING and stopped == (kind != "core"),
                 "REPLAY_STATUS %08x, stopped by a link reset %s expected" % (status[0], "is" if kind != "core" else "not"))
    first_log = os.path.join(run_dir, "log_first.txt")
    entries = sum(1 for line in open(first_log) if line.strip()) if os.path.isfile(first_log) else None
    report.check("run 1 log read whole", entries == written[0],
                 "%s entries read, LOG_WRITTEN %d" % (entries, written[0]))

    # first cycle after every link reset
    periods = sorted(key for key in summary if key.startswith("endpoint_up_credits_"))
    first = summary.get("endpoint_first_cycle_credits", ["?"])[0]
    # boot, the reset, and for emu_clk the clearing of the run bit
    expected = 2 if kind == "core" else 3
    report.check("credit in the first cycle of every link-up period", first == str(expected) == str(len(periods)),
                 "%s first-cycle credits, %d periods with the link up, %d expected" % (first, len(periods), expected))
    report.check("endpoint second run started", summary.get("endpoint_second_runs") == ["1"],
                 "%s" % summary.get("endpoint_second_runs", ["?"])[0])

    # The link check counts credit pulses at the input registers from the last
    # reset of emu_clk on, and run 1 logs it after the reset.
    credits = logged(results, "EMU.TX_CREDITS")
    if kind == "core" or len(credits) < 1 or len(periods) < 2:
        return
    given = [int(value) for value in summary.get("endpoint_up_credits_1", ["0", "0", "0"])]
    counted = [(credits[0] >> (8 * flow)) & 0xFF for flow in range(3)]
    report.check("credits after the %s reset counted by the link check" % kind, counted == given,
                 "TX_CREDITS %s by class, the endpoint gave %s" % (counted, given))
