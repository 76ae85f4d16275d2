#!/usr/bin/env python3
"""Congestion map of a global route as a PNG.

    flow/congestion_map.py REPORT DEF OUT.png [SCALE]

REPORT is the router's congestion report (DRC form, one entry per crowded
gcell and direction). The map has the horizontal edges on the left and the
vertical ones on the right, coloured by usage over capacity from 100% (dark
red) to 200% and more (white), with macro outlines from DEF in blue.
"""

import re
import struct
import sys
import zlib


def read_report(path):
    entries = []
    kind = None
    usage = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            elif "comment:" in line:
                match = re.search(r"capacity:(\d+) usage:(\d+)", line)
                usage = (int(match.group(1)), int(match.group(2))) if match else None
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if usage and len(numbers) >= 4:
                    entries.append((kind, numbers[:4], usage))
    return entries


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [float(value) / units for value in match.groups()]
    for name, width, height in re.findall(r"MACRO_SIZE (\S+) ([\d.]+) ([\d.]+)", text):
        sizes[name] = (float(width), float(height))
    components = text.split("COMPONENTS", 2)[1] if "COMPONENTS" in text else ""
    for master, x, y in re.findall(r"- \S+ (RM_IHPSG13\S+)[^;]*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        macros.append((master, float(x) / units, float(y) / units))
    return die, macros


def macro_size(master):
    # The kit's SRAM outlines, which the DEF does not carry
    return {"RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
            "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34)}.get(master, (0.0, 0.0))


def colour(ratio):
    if ratio <= 1.0:
        return (40, 40, 40)
    level = min(1.0, ratio - 1.0)
    if level < 0.5:
        return (int(120 + 270 * level), 0, 0)
    if level < 0.9:
        return (255, int(255 * (level - 0.5) / 0.4), 0)
    return (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    report, def_path, out = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 5.0
    entries = read_report(report)
    die, macros = read_def(def_path)
    panel_width = int(die[2] / scale) + 1
    panel_height = int(die[3] / scale) + 1
    gap = 10
    width = 2 * panel_width + gap
    pixels = bytearray([0, 0, 0] * width * panel_height)

    def put(x, y, rgb, panel):
        if 0 <= x < panel_width and 0 <= y < panel_height:
            offset = ((panel_height - 1 - y) * width + panel * (panel_width + gap) + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for panel in (0, 1):
        for y in range(panel_height):
            for x in range(panel_width):
                put(x, y, (40, 40, 40), panel)

    worst = {}
    for kind, (x0, y0, x1, y1), (capacity, usage) in entries:
        ratio = usage / capacity if capacity > 0 else 3.0
        panel = 0 if kind == "H" else 1
        for y in range(int(y0 / scale), max(int(y0 / scale) + 1, int(y1 / scale))):
            for x in range(int(x0 / scale), max(int(x0 / scale) + 1, int(x1 / scale))):
                key = (panel, x, y)
                if ratio > worst.get(key, 0.0):
                    worst[key] = ratio
    for (panel, x, y), ratio in worst.items():
        put(x, y, colour(ratio), panel)

    for master, mx, my in macros:
        mw, mh = macro_size(master)
        for panel in (0, 1):
            for x in range(int(mx / scale), int((mx + mw) / scale) + 1):
                put(x, int(my / scale), (60, 140, 255), panel)
                put(x, int((my + mh) / scale), (60, 140, 255), panel)
            for y in range(int(my / scale), int((my + mh) / scale) + 1):
                put(int(mx / scale), y, (60, 140, 255), panel)
                put(int((mx + mw) / scale), y, (60, 140, 255), panel)

    write_png(out, width, panel_height, pixels)
    over = sum(1 for ratio in worst.values() if ratio > 1.0)
    print(f"{len(entries)} crowded gcell edges, {over} map cells over capacity, worst {max(worst.values(), default=0):.2f}")


if __name__ == "__main__":
    main()
