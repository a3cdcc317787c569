#!/usr/bin/env python3
"""Share the LUT4 and carry cells of a synthesized netlist among the registers they feed.

Each LUT4 or CCU2C in the input cone of a flip-flop, a LUT RAM, a block RAM or
an output port is split equally among every such sink whose cone holds it, and
the shares are summed by register name (the flip-flop's Q net without its bit
index). A CCU2C counts as two LUT4. Usage: area_by_register.py NETLIST.json
MODULE [--top N].
"""
import argparse
import collections
import json
import re
import sys

LOGIC = {"LUT4": 1, "CCU2C": 2, "PFUMX": 0, "L6MUX21": 0}
SINKS = ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D")


def net_names(module):
    names = {}
    for name, info in module["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def shares(module):
    cells = module["cells"]
    names = net_names(module)
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    sinks = []
    for name, cell in cells.items():
        if cell["type"] not in SINKS:
            continue
        if cell["type"] == "TRELLIS_FF":
            key = re.sub(r"\[.*", "", names.get(cell["connections"]["Q"][0], "?"))
        else:
            key = "%s %s" % (cell["type"], name)
        inputs = [bit for port, direction in cell["port_directions"].items() if direction == "input"
                  for bit in cell["connections"][port] if isinstance(bit, int)]
        sinks.append((key, inputs))
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            sinks.append(("port " + port, [bit for bit in info["bits"] if isinstance(bit, int)]))

    owners = collections.defaultdict(set)
    for key, inputs in sinks:
        stack = list(inputs)
        seen = set()
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cell in seen or cells[cell]["type"] not in LOGIC:
                continue
            seen.add(cell)
            for port, direction in cells[cell]["port_directions"].items():
                if direction == "input":
                    stack.extend(bit for bit in cells[cell]["connections"][port] if isinstance(bit, int))
        for cell in seen:
            owners[cell].add(key)

    total = collections.defaultdict(float)
    for cell, keys in owners.items():
        for key in keys:
            total[key] += LOGIC[cells[cell]["type"]] / len(keys)
    logic = sum(LOGIC.get(cell["type"], 0) for cell in cells.values())
    return total, logic


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.module not in design.get("modules", {}):
        sys.exit("no module %s in %s" % (args.module, args.netlist))
    total, logic = shares(design["modules"][args.module])
    if logic == 0:
        sys.exit("module %s has no LUT4 or CCU2C cells; is it a synth_ecp5 netlist?" % args.module)
    print("%d LUT4 equivalents in %s, %.0f of them in a register's cone" % (logic, args.module, sum(total.values())))
    for key, value in sorted(total.items(), key=lambda item: -item[1])[:args.top]:
        print("%8.0f  %s" % (value, key))


if __name__ == "__main__":
    main()
