"""Replay run to done, the run bit cleared, the ring images loaded again and a second run."""
import os
import subprocess
import sys

from check import replay_resets

# REPLAY_STATUS bits
RUNNING = 1 << 0
DONE = 1 << 1
STOPPED_BY_LINK_RESET = 1 << 2
PS_PER_US = 1000000


class RestartError(Exception):
    pass


def wait_us(case):
    text = case["replay"]["restart_wait_us"]
    try:
        value = float(text)
    except ValueError:
        raise RestartError("restart_wait_us must be a number of microseconds, not %r" % text) from None
    if value < 0:
        raise RestartError("restart_wait_us must not be negative")
    return value


def compose_script(path):
    """The whole script, a Y line that waits for the link to come back after the stop, and the script again."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    header, actions = replay_resets.split_script(lines)
    for line in actions:
        if line[:1] in "KRXTWZY":
            raise RestartError("the scenario has a reset, clock or run line of its own: %s" % line)
    with open(path, "w") as handle:
        handle.write("\n".join(header + actions + ["# second run once the link is up after the stop", "Y"] +
                               actions + ["E"]) + "\n")


def write_first_expect(run_dir):
    """expect.txt for run 1, equal to that of run 2, because both runs replay the same rings."""
    with open(os.path.join(run_dir, "expect.txt")) as handle:
        lines = handle.readlines()
    with open(os.path.join(run_dir, "expect_first.txt"), "w") as handle:
        handle.writelines(lines)


def prepare(case, run_dir, source):
    """Rewrite the compiled scenario for two runs; return the extra plusargs."""
    wait_us(case)
    if source != "images":
        raise RestartError("a restart loads the ring images again, so the case needs source = images")
    compose_script(os.path.join(run_dir, "endpoint.script"))
    write_first_expect(run_dir)
    return ["+link_log_first=link_first.log"]


def host_lines(case, options):
    """Run 1 to its end, the stop, the images loaded again into the same regions, the wait, then run 2
    on the regions and settings of run 1."""
    return ["replay " + " ".join(options + ["log=log_first.txt"]),
            "write REPLAY.REPLAY_CONTROL 0",
            "sramload",
            "wait_us %s" % case["replay"]["restart_wait_us"],
            "replay " + " ".join(options + ["setup=0"])]


def marks(results_path, name):
    """The times in ps of every K line of NAME in results.txt."""
    times = []
    if os.path.isfile(results_path):
        for line in open(results_path):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "K" and fields[1] == name:
                times.append(int(fields[2]))
    return times


def first_upstream_ps(path):
    """Time in ps of the first endpoint TLP in a link log, or None."""
    if os.path.isfile(path):
        for line in open(path):
            fields = line.split()
            if len(fields) > 2 and fields[0] == "U":
                return int(fields[1])
    return None


def check(case, run_dir, report, summary, tools, anchor):
    """Checks of run 1 and of the restart; run 2 goes through the usual replay checks."""
    results = os.path.join(run_dir, "results.txt")
    for name in ("log_first.txt", "link_first.log"):
        report.check("%s written" % name, os.path.isfile(os.path.join(run_dir, name)))

    # run 1 status and counts
    status = replay_resets.logged(results, "REPLAY.REPLAY_STATUS")
    written = replay_resets.logged(results, "REPLAY.LOG_WRITTEN")
    matched = replay_resets.logged(results, "REPLAY.MATCHED")
    matched_late = replay_resets.logged(results, "REPLAY.MATCHED_LATE")
    if not report.check("both runs logged their status and counts",
                        len(status) == len(written) == len(matched) == len(matched_late) == 2,
                        "%d REPLAY_STATUS, %d LOG_WRITTEN and %d and %d MATCHED readings" % (
                            len(status), len(written), len(matched), len(matched_late))):
        return
    report.check("run 1 ended done", status[0] & (RUNNING | DONE | STOPPED_BY_LINK_RESET) == DONE,
                 "REPLAY_STATUS %08x" % status[0])
    first_log = os.path.join(run_dir, "log_first.txt")
    entries = sum(1 for line in open(first_log) if line.strip()) if os.path.isfile(first_log) else None
    report.check("run 1 log read whole", entries == written[0],
                 "%s entries read, LOG_WRITTEN %d" % (entries, written[0]))

    # run 1 against the scenario, as run 2 is
    checks = [("check_replay_first", "run 1 log", ["check_replay.py", "log_first.txt", "expect_first.txt"]),
              ("check_order_first", "run 1 order and MATCHED",
               ["check_order.py", "trace.txt", "link_first.log", "log_first.txt", "--expect", "expect_first.txt",
                "--matched", str(matched[0]), str(matched_late[0])] + (["--time-anchor"] + anchor if anchor else []))]
    for log_name, title, arguments in checks:
        result = subprocess.run([sys.executable, os.path.join(tools, arguments[0])] + arguments[1:],
                                cwd=run_dir, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        with open(os.path.join(run_dir, log_name + ".log"), "w") as handle:
            handle.write(output + "\n")
        report.check(title, result.returncode == 0,
                     "exit %d: %s" % (result.returncode, output.splitlines()[0] if output else "no output"))

    # the restart itself
    report.check("ring images loaded twice", summary.get("sram_image_loads") == ["2"],
                 "%s loads" % summary.get("sram_image_loads", ["?"])[0])
    report.check("endpoint second run started", summary.get("endpoint_second_runs") == ["1"],
                 "%s" % summary.get("endpoint_second_runs", ["?"])[0])
    starts = marks(results, "replay_start")
    loads = marks(results, "sram_load")
    sent = first_upstream_ps(os.path.join(run_dir, "link.log"))
    if not report.check("run bit set twice, images loaded between", len(starts) == 2 and len(loads) == 1 and
                        starts[0] < loads[0] < starts[1],
                        "%d run bit writes, %d loads" % (len(starts), len(loads))):
        return
    report.check("run 2 endpoint TLP before the run bit", sent is not None and sent < starts[1],
                 "first endpoint TLP of run 2 %s" % (
                     "never sent" if sent is None else "%.1f us before the run bit" % (
                         (starts[1] - sent) / PS_PER_US) if sent < starts[1] else "%.1f us after the run bit" % (
                         (sent - starts[1]) / PS_PER_US)))
