#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import fcntl
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        hasher.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default=os.path.join("build", "stamps"))
    if "--" not in sys.argv:
        parser.error("the command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command given")
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: missing input {missing[0]}", file=sys.stderr)
        return 2

    os.makedirs(args.stamps, exist_ok=True)
    # Runs of one stage started side by side take turns, so the second finds the
    # first one's outputs and stamp instead of writing over them.
    with open(os.path.join(args.stamps, args.name + ".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return run_stage(args, command)


def run_stage(args, command):
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    current = digest(command, args.inputs)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage {args.name}: inputs unchanged, kept")
                return 0

    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: command did not write {missing[0]}", file=sys.stderr)
        return 2
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
