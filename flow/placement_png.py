#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON, or of the cell sites that flow/arc_estimates.py
wrote, as a small PNG, one colour per top-level instance."""
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
    (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
    (0, 0, 128), (128, 128, 128),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    located = []
    if "modules" in design:
        module = next(iter(design["modules"].values()))
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            match = BEL.match(bel or "")
            if match:
                located.append((name, int(match.group(1)), int(match.group(2))))
    else:
        for name, cell in design["cells"].items():
            if cell.get("loc"):
                located.append((name, cell["loc"][0], cell["loc"][1]))

    sites = {}
    for name, x, y in located:
        group = name.lstrip("\\").split(".")[0] if "." in name else "(top)"
        sites.setdefault((x, y), {}).setdefault(group, 0)
        sites[(x, y)][group] += 1
    if not sites:
        print("no placed cells found", file=sys.stderr)
        return 1

    totals = {}
    for groups in sites.values():
        for group, count in groups.items():
            totals[group] = totals.get(group, 0) + count
    ranked = sorted(totals, key=totals.get, reverse=True)
    colour = {group: PALETTE[min(index, len(PALETTE) - 1)] for index, group in enumerate(ranked)}

    columns = max(x for x, _ in sites) + 1
    rows = max(y for _, y in sites) + 1
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[255] * (width * 3) for _ in range(height)]
    for (x, y), groups in sites.items():
        main_group = max(groups, key=groups.get)
        red, green, blue = colour[main_group]
        for dy in range(scale - 1):
            row = pixels[y * scale + dy]
            for dx in range(scale - 1):
                offset = (x * scale + dx) * 3
                row[offset:offset + 3] = [red, green, blue]
    write_png(args.png, width, height, pixels)

    # middle 80 % of each instance's cells, as its extent on the die
    spread = {}
    for (x, y), groups in sites.items():
        for group, count in groups.items():
            spread.setdefault(group, []).extend([(x, y)] * count)

    def span(values):
        values = sorted(values)
        return values[len(values) // 10], values[(len(values) * 9) // 10]

    for group in ranked:
        red, green, blue = colour[group]
        x_low, x_high = span([x for x, _ in spread[group]])
        y_low, y_high = span([y for _, y in spread[group]])
        print(f"#{red:02x}{green:02x}{blue:02x} {group} {totals[group]} x {x_low}-{x_high} y {y_low}-{y_high}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
