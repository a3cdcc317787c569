#!/usr/bin/env python3
"""A generated producer-consumer scenario compiled into ring images or tap traffic, with the emulator clock offset."""
import argparse
import os
import sys

import gen_random
import scenario as compiler


def clock_line(ppm, drift_ppm):
    def field(value):
        return ("-%x" % -value) if value < 0 else "%x" % value
    return "F %s %s" % (field(ppm), field(drift_ppm))


def set_clock(path, ppm, drift_ppm):
    """The compiler leaves the emulator clock at 50 MHz, so the offset and drift go in here."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    clocks = [number for number, line in enumerate(lines) if line.split()[:1] == ["F"]]
    if len(clocks) != 1:
        raise compiler.ScenarioError("%s: expected one F line, found %d" % (path, len(clocks)))
    lines[clocks[0]] = clock_line(ppm, drift_ppm)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--tlps", type=int, default=20000)
    parser.add_argument("--ppm", type=int, default=0, help="emulator clock offset from 50 MHz")
    parser.add_argument("--drift-ppm", type=int, default=0, help="amplitude of its triangle drift")
    parser.add_argument("--reset", choices=("emulator", "core", "none"), default="emulator",
                        help="the generator's link reset near the end, or none")
    parser.add_argument("--capture", action="store_true",
                        help="tap traffic for a capture through both taps instead of ring images")
    parser.add_argument("--out", required=True, help="folder of the compiled case")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "random%d.txt" % arguments.seed)
    summary = gen_random.generate(path, arguments.seed, arguments.tlps, reset=arguments.reset)
    print("%s: %d TLPs in %d batches, %d log entries expected" % (
        os.path.basename(path), summary["tlps"], summary["batches"], summary["entries"]))
    for kind, count in sorted(summary["deviations"].items()):
        print("  %-22s %d" % (kind, count))

    try:
        scenario = compiler.parse(path)
        source, notes = compiler.compile_scenario(scenario, arguments.out, images=not arguments.capture)
        set_clock(os.path.join(arguments.out, "endpoint.script"), arguments.ppm, arguments.drift_ppm)
    except (compiler.ScenarioError, OSError) as error:
        print("random_case: %s" % error)
        return 1
    for note in notes:
        print("  " + note)
    print("  emulator clock %+d ppm, drift %d ppm" % (arguments.ppm, arguments.drift_ppm))
    return 0


if __name__ == "__main__":
    sys.exit(main())
