#!/usr/bin/env python3
"""Summarize a router2 congestion heatmap by wire type.

router2 writes PREFIX_congestion_by_wiretype_N.csv at every iteration when it runs with
--router2-heatmap PREFIX. Each row is a wire type and column bound=k counts the wires
of that type that carry k nets, so k = 1 is a used wire and k >= 2 an overused one.
"""
import argparse
import csv
import sys

# general routing of the logic tiles; the rest are pins, globals and block wires
GENERAL = ("H00", "V00", "H01", "V01", "H02", "V02", "H06", "V06")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    args = parser.parse_args()

    with open(args.csv, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or not rows[0] or rows[0][0] != "type":
        sys.exit("%s is not a router2 congestion-by-wiretype file" % args.csv)
    bounds = [int(column.split("=")[1]) for column in rows[0][1:] if column]

    print("%-10s %9s %9s %9s %6s" % ("wire type", "wires", "used", "overused", "used"))
    found = 0
    for row in rows[1:]:
        kind = row[0].replace("WIRE_TYPE_", "")
        if kind not in GENERAL:
            continue
        counts = [int(value) for value in row[1:len(bounds) + 1]]
        wires = sum(counts)
        used = sum(count for bound, count in zip(bounds, counts) if bound >= 1)
        overused = sum(count for bound, count in zip(bounds, counts) if bound >= 2)
        print("%-10s %9d %9d %9d %5.1f%%" % (kind, wires, used, overused, 100.0 * used / wires))
        found += 1
    if found != len(GENERAL):
        sys.exit("%s lists %d of the %d general wire types" % (args.csv, found, len(GENERAL)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
