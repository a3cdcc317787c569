#!/usr/bin/env python3
"""Planted faults: draw them into a table, then check that the project's checks catch each one.

Each row names a file, the exact text of the line it changes (its anchor), an
operator from the fixed list below and the check that must fail on the changed
copy. A row follows its line by content, so a moved line keeps its fault.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

TABLE_FIELDS = ["id", "file", "anchor", "operator", "check"]


def op_invert_condition(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def op_swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_constant_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or "[" in line[:match.start()] and "]" in line[match.end():]:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def op_and_to_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_flip_assigned_bit(line):
    match = re.search(r"<=\s*1'b([01])\s*;", line)
    if not match:
        return None
    flipped = "0" if match.group(1) == "1" else "1"
    return line[:match.start(1)] + flipped + line[match.end(1):]


def op_delete_statement(line):
    """One whole statement on its own line, `name <= value;` or `name = value;`, becomes an empty one."""
    match = re.fullmatch(r"(\s*)[\w\[\]:.']+\s*<?=[^;]*;\s*", line)
    if not match:
        return None
    return match.group(1) + ";"


def op_lpf_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match:
        return None
    other = "LVCMOS25" if match.group(1) != "LVCMOS25" else "LVCMOS33"
    return line[:match.start(1)] + other + line[match.end(1):]


def op_lpf_frequency(line):
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\S+\s+([\d.]+)\s*MHZ", line, re.IGNORECASE)
    if not match:
        return None
    relaxed = float(match.group(1)) / 2
    return line[:match.start(1)] + f"{relaxed:g}" + line[match.end(1):]


def op_lpf_site(line):
    match = re.search(r'SITE\s+"(\w+?)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


OPERATORS = {
    "invert-condition": op_invert_condition,
    "swap-equality": op_swap_equality,
    "constant-plus-one": op_constant_plus_one,
    "and-to-or": op_and_to_or,
    "flip-assigned-bit": op_flip_assigned_bit,
    "delete-statement": op_delete_statement,
    "lpf-io-type": op_lpf_io_type,
    "lpf-frequency": op_lpf_frequency,
    "lpf-site": op_lpf_site,
}
# Draws take only these; delete-statement is for rows written by hand.
RTL_OPERATORS = ["invert-condition", "swap-equality", "constant-plus-one", "and-to-or",
                 "flip-assigned-bit"]
LPF_OPERATORS = ["lpf-io-type", "lpf-frequency", "lpf-site"]


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=TABLE_FIELDS, delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_lines(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            stripped = text.strip()
            if not stripped or stripped.startswith(("//", "#", "`")):
                continue
            lines.append(stripped)
    return lines


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    operators = LPF_OPERATORS if args.file.endswith(".lpf") else RTL_OPERATORS
    taken = {(row["file"], row["anchor"]) for row in rows}
    lines = code_lines(args.file)
    if sum(1 for line in lines if lines.count(line) == 1) == 0:
        print(f"{args.file}: no unique lines to draw from", file=sys.stderr)
        return 1
    for _ in range(args.count):
        for _attempt in range(1000):
            anchor = rng.choice(lines)
            if lines.count(anchor) != 1 or (args.file, anchor) in taken:
                continue
            candidates = [name for name in operators if OPERATORS[name](anchor)]
            if candidates:
                break
        else:
            print(f"{args.file}: no line fits an operator", file=sys.stderr)
            return 1
        operator = rng.choice(candidates)
        next_id = 1 + max((int(row["id"]) for row in rows), default=0)
        rows.append({"id": str(next_id), "file": args.file, "anchor": anchor,
                     "operator": operator, "check": args.check})
        taken.add((args.file, anchor))
        print(f"drew {next_id}: {args.file}: {operator}: {anchor}")
    write_table(args.table, rows)
    return 0


def apply_fault(root, row):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        text = handle.readlines()
    hits = [index for index, line in enumerate(text) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"row {row['id']}: anchor found {len(hits)} times in {row['file']}")
    index = hits[0]
    changed = OPERATORS[row["operator"]](text[index].rstrip("\n"))
    if changed is None:
        raise RuntimeError(f"row {row['id']}: operator {row['operator']} does not apply")
    text[index] = changed + "\n"
    with open(path, "w") as handle:
        handle.writelines(text)
    return changed.strip()


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                           check=True, capture_output=True, text=True).stdout.split("\n")
    for name in filter(None, files):
        if not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copy2(name, target)


RUNNING = set()


def run_check(check, tree, log_path, timeout):
    """Run one check in its own process group, so that a time-out stops all of it."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(check, shell=True, cwd=tree, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        RUNNING.add(process.pid)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
        finally:
            RUNNING.discard(process.pid)


def stop_checks(number, _frame):
    # The checks sit in process groups of their own, which a stop of this
    # process would not reach.
    for group in list(RUNNING):
        try:
            os.killpg(group, signal.SIGKILL)
        except ProcessLookupError:
            pass
    sys.exit(128 + number)


def run_baseline(check, index, args):
    tree = tempfile.mkdtemp(prefix="baseline")
    try:
        copy_tree(tree)
        started = time.time()
        status = run_check(check, tree, os.path.join(args.logs, f"baseline{index}.log"), args.timeout)
        return status, time.time() - started
    finally:
        shutil.rmtree(tree, ignore_errors=True)


def run_mutant(row, args):
    """Return the check's exit status (None on a time-out), the changed line and the seconds."""
    tree = tempfile.mkdtemp(prefix="mutant")
    try:
        copy_tree(tree)
        changed = apply_fault(tree, row)
        started = time.time()
        status = run_check(row["check"], tree, os.path.join(args.logs, f"mutant{row['id']}.log"),
                           args.timeout)
        return status, changed, time.time() - started
    finally:
        shutil.rmtree(tree, ignore_errors=True)


def run(args):
    rows = read_table(args.table)
    if args.ids:
        wanted = set(args.ids.split(","))
        rows = [row for row in rows if row["id"] in wanted]
    if not rows:
        print("no planted faults to run", file=sys.stderr)
        return 1
    os.makedirs(args.logs, exist_ok=True)
    signal.signal(signal.SIGTERM, stop_checks)
    signal.signal(signal.SIGINT, stop_checks)

    # Each check must pass on the unchanged tree, or a broken check would seem to
    # catch every fault. The baselines run beside the faults and are judged first.
    checks = sorted({row["check"] for row in rows})
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        baselines = [pool.submit(run_baseline, check, index, args)
                     for index, check in enumerate(checks, 1)]
        mutants = [pool.submit(run_mutant, row, args) for row in rows]

        broken = 0
        for index, (check, future) in enumerate(zip(checks, baselines), 1):
            status, seconds = future.result()
            if status == 0:
                print(f"baseline: `{check}` passes on the unchanged tree ({seconds:.0f} s)")
            else:
                reason = "times out" if status is None else "fails"
                print(f"check `{check}` {reason} on the unchanged tree, so it proves nothing"
                      f" (see {args.logs}/baseline{index}.log)")
                broken += 1
        if broken:
            for future in mutants:
                future.cancel()
            print(f"0 passed, {len(rows)} failed")
            return 1

        missed = 0
        for row, future in zip(rows, mutants):
            try:
                status, changed, seconds = future.result()
            except RuntimeError as error:
                print(f"mutant {row['id']}: {error}")
                missed += 1
                continue
            if status is None:
                changed = "(check timed out)"
            caught = status not in (0, None)
            verdict = "caught" if caught else "MISSED"
            print(f"mutant {row['id']} {row['operator']} {row['file']}: {verdict} by `{row['check']}`"
                  f" ({seconds:.0f} s)")
            print(f"    {changed}")
            missed += 0 if caught else 1
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/mutants.tsv")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("file")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--ids")
    run_parser.add_argument("--logs", default=os.path.join("build", "mutants"))
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--jobs", type=int, default=os.cpu_count() or 2,
                            help="checks run side by side")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
