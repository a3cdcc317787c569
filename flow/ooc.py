#!/usr/bin/env python3
"""Time each unit alone, out of context, a third faster than its own clocks.

The emulator link pins and the receivers' I/O primitives (DELAYG, DELAYF, IDDRX2F,
ECLKSYNCB, CLKDIVF) cannot be placed without their pins, so the emulator link pins are timed in
the full image only and the receivers by their logic behind the gearing.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# unit: (top module, {clock port: MHz})
UNITS = {
    "link_rx_logic": ("link_rx_logic", {"sclk": 200.0, "core_clk": 133.3}),
    "capture_decoder": ("capture_decoder", {"core_clk": 133.3}),
    "header_compressor": ("header_compressor", {"core_clk": 133.3}),
    "ring_manager": ("ring_manager", {"sram_clk": 200.0, "core_clk": 133.3}),
    "decompressor": ("decompressor", {"core_clk": 133.3}),
    "stream_check": ("stream_check", {"core_clk": 133.3}),
    "register_file": ("register_file", {"core_clk": 133.3}),
    "spi_regbus": ("spi_regbus", {"core_clk": 133.3}),
    "emu_link": ("emu_link_logic", {"core_clk": 133.3, "emu_clk": 66.7}),
    "replay_log": ("replay_log", {"core_clk": 133.3}),
    "replay_reads": ("replay_reads", {"core_clk": 133.3}),
    "replay_engine": ("replay_engine", {"core_clk": 133.3}),
}
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
UTIL = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW|MULT18X18D):\s+(\d+)/")


def run_unit(name, build):
    top, clocks = UNITS[name]
    out = os.path.join(build, name)
    os.makedirs(out, exist_ok=True)
    sources = sorted(os.path.join(root, file) for root, _, files in os.walk("rtl")
                     for file in files if file.endswith(".v"))
    netlist = os.path.join(out, f"{top}.json")
    synth = subprocess.run(
        ["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-p",
         f"read_verilog -DSYNTHESIS {' '.join(sources)}; hierarchy -top {top}; "
         f"synth_ecp5 -nowidelut -top {top} -json {netlist}"],
        capture_output=True, text=True)
    if synth.returncode != 0:
        return name, {"error": "synthesis failed: " + synth.stderr.strip()[-300:]}

    script = os.path.join(out, "clocks.py")
    with open(script, "w") as handle:
        for clock, mhz in clocks.items():
            handle.write(f"ctx.addClock('{clock}', {mhz})\n")
    log = os.path.join(out, "nextpnr.log")
    subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
         "--json", netlist, "--out-of-context", "--pre-pack", script,
         "--seed", "1", "-l", log],
        capture_output=True, text=True)
    with open(log, errors="replace") as handle:
        text = handle.read()
    result = {"clocks": {}, "cells": {}}
    for match in FMAX.finditer(text):
        result["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(4)))
    for match in UTIL.finditer(text):
        result["cells"][match.group(1)] = int(match.group(2))
    if not result["clocks"]:
        result["error"] = "no timing result in nextpnr log"
    return name, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--build", default=os.path.join("build", "ooc"))
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    names = list(UNITS) if args.all or not args.units else args.units

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, result in pool.map(lambda unit: run_unit(unit, args.build), names):
            results[name] = result
    with open(os.path.join(args.build, "summary.json"), "w") as handle:
        json.dump(results, handle, indent=1)

    failed = 0
    print("| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | DP16KD |")
    print("|---|---|---|---|---|---|---|")
    for name in names:
        result = results[name]
        if "error" in result:
            print(f"| {name} | - | - | {result['error']} | | | |")
            failed += 1
            continue
        cells = result["cells"]
        luts = cells.get("TRELLIS_COMB", 0)
        for clock, (achieved, target) in sorted(result["clocks"].items()):
            met = achieved >= target
            failed += 0 if met else 1
            print(f"| {name} | {clock} | {target:.1f} | {achieved:.1f}{'' if met else ' (miss)'} | "
                  f"{luts} | {cells.get('TRELLIS_FF', 0)} | {cells.get('DP16KD', 0)} |")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
