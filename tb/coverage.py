#!/usr/bin/env python3
"""Line coverage of rtl/ from the Verilator coverage data of top-level runs."""
import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.abspath(os.environ.get("TB_BUILD") or os.path.join(ROOT, "build", "tb"))
RUNS = os.path.join(BUILD, "runs")


def read_info(path):
    """Per source file: {line: hits} from an lcov info file."""
    files = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(hits))
            elif line == "end_of_record":
                current = None
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="*", help="coverage.dat files (default: every coverage run)")
    parser.add_argument("--target", type=float, default=90.0, help="required line coverage in percent")
    parser.add_argument("--out", default=os.path.join(BUILD, "coverage"))
    arguments = parser.parse_args()

    data = arguments.data or sorted(glob.glob(os.path.join(RUNS, "*-coverage", "coverage.dat")))
    if not data:
        print("coverage: no coverage data; run tb/run_top.py --coverage first")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    info = os.path.join(arguments.out, "coverage.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + data, check=True)
    subprocess.run(["verilator_coverage", "--annotate", os.path.join(arguments.out, "annotated"),
                    "--annotate-min", "1"] + data, check=True, capture_output=True)

    rtl = os.path.realpath(os.path.join(ROOT, "rtl")) + os.sep
    files = {path: lines for path, lines in read_info(info).items() if path.startswith(rtl)}
    if not files:
        print("coverage: the data holds no file under rtl/")
        return 1
    total = hit = 0
    rows = []
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for hits in lines.values() if hits > 0)
        total += len(lines)
        hit += covered
        rows.append((os.path.relpath(path, ROOT), covered, len(lines)))
    for name, covered, count in rows:
        print("%-40s %5d / %5d  %5.1f %%" % (name, covered, count, 100.0 * covered / max(count, 1)))
    percent = 100.0 * hit / total
    print("%-40s %5d / %5d  %5.1f %%  (target %.0f %%, from %d runs)"
          % ("rtl/ total", hit, total, percent, arguments.target, len(data)))
    return 0 if percent >= arguments.target else 1


if __name__ == "__main__":
    sys.exit(main())
