#!/usr/bin/env python3
"""Cells and routed net arcs of a routed image, in the form that flow/setup_paths.py reads.

flow/arc_estimates.py writes the same file from a placement with nextpnr's estimates. This
takes the routed netlist (nextpnr --write) and the routed arc delays that
flow/routed_delays.py wrote, so that setup_paths.py lists every failing endpoint of a
routed seed by instance, where nextpnr reports only the worst path of each clock.
"""
import argparse
import json
import re
import sys

SITE = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr-ecp5 --write")
    parser.add_argument("delays", help="net arc delays written by flow/routed_delays.py")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.routed) as handle:
        modules = json.load(handle).get("modules", {})
    if len(modules) != 1:
        sys.exit(f"{args.routed}: expected one module, found {len(modules)}")
    top = next(iter(modules.values()))
    net_name = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or not net.get("hide_name")):
                net_name[bit] = name

    cells = {}
    for name, cell in top["cells"].items():
        ports = {}
        for port, bits in cell["connections"].items():
            ports[port] = net_name.get(bits[0]) if bits and isinstance(bits[0], int) else None
        site = SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        mode = str(cell.get("parameters", {}).get("MODE", ""))
        cells[name] = {"type": cell["type"], "ports": ports, "mode": mode,
                       "loc": [int(site.group(1)), int(site.group(2))] if site else None}

    with open(args.delays) as handle:
        routed = json.load(handle).get("arcs")
    if not routed:
        sys.exit(f"{args.delays}: no routed net arcs")
    arcs = []
    for user, user_port, driver, driver_port, delay in routed:
        if driver not in cells or user not in cells:
            sys.exit(f"{args.delays}: arc {driver}.{driver_port} -> {user}.{user_port} names an unknown cell")
        arcs.append([cells[driver]["ports"].get(driver_port) or f"{driver}.{driver_port}",
                     driver, driver_port, user, user_port, delay])

    with open(args.output, "w") as handle:
        json.dump({"cells": cells, "arcs": arcs}, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
