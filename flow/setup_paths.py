#!/usr/bin/env python3
"""Setup paths of one clock from the arc delays that flow/arc_estimates.py wrote.

nextpnr reports one critical path a clock and none before routing. This walks every
register-to-register path of one clock over the placement estimates, counts the
failing endpoints by top-level instance and prints the worst paths, one per start
net and instance. Cell delays are typical figures for speed grade 8, so the result
ranks paths and is not a sign-off figure.
"""
import argparse
import collections
import json
import sys

LUT = 0.18
CARRY = 0.05
CLOCK_TO_OUT = 0.40
SETUP = 0.10
INPUTS = ["A", "B", "C", "D"]
CARRY_INPUTS = ["FCI", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]
RAM_PORTS = ("DIA", "DIB", "ADA", "ADB", "CEA", "CEB", "WEA", "WEB", "OCE", "CSA", "CSB", "RST")
LUT_RAM_WRITE = ["WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1", "WD2", "WD3"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimates")
    parser.add_argument("--clock", default="$glbnet$core_clk")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--instance", default=None, help="only endpoints whose name starts so")
    parser.add_argument("--ram-clock-to-out", type=float, default=3.2)
    args = parser.parse_args()

    with open(args.estimates) as handle:
        data = json.load(handle)
    cells = data["cells"]
    fanin = collections.defaultdict(list)
    for net, driver, driver_port, user, user_port, delay in data["arcs"]:
        if driver not in cells or user not in cells:
            sys.exit("arc names a cell that the file does not list: %s" % net)
        fanin[(user, user_port)].append((driver, driver_port, delay, net))

    def clock_of(cell):
        ports = cells[cell]["ports"]
        return ports.get("CLK") or ports.get("CLKA") or ports.get("CLKB") or ports.get("WCK")

    arrival = {}
    visiting = set()

    def output_arrival(cell, port):
        key = (cell, port)
        if key in arrival:
            return arrival[key]
        kind = cells[cell]["type"]
        mode = cells[cell]["mode"]
        result = (None, None)
        if kind in ("TRELLIS_FF", "DP16KD"):
            if clock_of(cell) == args.clock:
                result = (args.ram_clock_to_out if kind == "DP16KD" else CLOCK_TO_OUT, None)
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW") and key not in visiting:
            visiting.add(key)
            inputs = INPUTS + (CARRY_INPUTS if mode == "CCU2" else []) + ["M"]
            for input_port in inputs:
                for driver, driver_port, delay, net in fanin.get((cell, input_port), []):
                    start, _ = output_arrival(driver, driver_port)
                    if start is None:
                        continue
                    step = CARRY if input_port == "FCI" else 0.0 if kind == "TRELLIS_RAMW" else LUT
                    total = start + delay + step
                    if result[0] is None or total > result[0]:
                        result = (total, (driver, driver_port, delay, net))
            visiting.discard(key)
        arrival[key] = result
        return result

    sys.setrecursionlimit(200000)
    endpoints = []
    for cell, info in cells.items():
        kind = info["type"]
        if kind == "TRELLIS_FF":
            ports = ["DI", "M", "CE", "LSR"]
        elif kind == "DP16KD":
            ports = [port for port in info["ports"] if port.startswith(RAM_PORTS)]
        elif kind == "TRELLIS_COMB" and info["mode"] == "DPRAM":
            ports = LUT_RAM_WRITE
        else:
            continue
        if clock_of(cell) != args.clock:
            continue
        for port in ports:
            worst = None
            for driver, driver_port, delay, net in fanin.get((cell, port), []):
                start, _ = output_arrival(driver, driver_port)
                if start is not None and (worst is None or start + delay + SETUP > worst[0]):
                    worst = (start + delay + SETUP, (driver, driver_port, delay, net))
            if worst:
                endpoints.append((worst[0], cell, port, worst[1]))

    if not endpoints:
        sys.exit("no register endpoint on clock %s" % args.clock)
    endpoints.sort(key=lambda item: -item[0])
    failing = [item for item in endpoints if item[0] > args.period]
    print("endpoints %d, failing %d at %.2f ns" % (len(endpoints), len(failing), args.period))
    by_instance = collections.Counter(item[1].split(".")[0] for item in failing)
    print("failing by instance: " + ", ".join("%s %d" % pair for pair in by_instance.most_common()))

    shown = set()
    for total, cell, port, step in endpoints:
        if args.instance and not cell.startswith(args.instance):
            continue
        path = []
        while step:
            driver, driver_port, delay, net = step
            path.append((delay, net, cells[driver]["loc"]))
            _, step = output_arrival(driver, driver_port)
        path.reverse()
        signature = (path[0][1], cell.split(".")[0], port if args.instance else "")
        if signature in shown:
            continue
        shown.add(signature)
        print("\n%.2f ns to %s.%s" % (total, cell, port))
        for delay, net, site in path:
            print("  %5.2f  %s  from %s" % (delay, net[:100], site))
        if len(shown) >= args.top:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
