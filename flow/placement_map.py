#!/usr/bin/env python3
"""Placement map of a DEF as a PNG, one pixel per cell, coloured by unit.

    flow/placement_map.py DEF OUT.png [SCALE]

Registers carry their unit in their instance name; other cells are grey.
SRAMs are drawn as blue blocks. SCALE is microns per pixel (default 4).
"""

import re
import sys

from congestion_map import macro_size, write_png

UNITS = [
    ("u_parser", (255, 80, 80)),
    ("u_ing_fifo", (255, 200, 0)),
    ("u_scheduler", (0, 220, 0)),
    ("g_lane", (90, 90, 255)),
    ("u_egress", (255, 0, 255)),
    ("u_quarantine", (0, 255, 255)),
    ("u_key_table", (255, 140, 0)),
    ("u_ctx_store", (255, 255, 255)),
]


def main():
    def_path, out = sys.argv[1:3]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = bytearray([30, 30, 30] * width * height)

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    pattern = re.compile(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for match in pattern.finditer(components):
        name, master = match.group(1).lstrip("\\"), match.group(2)
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        if master.startswith("RM_"):
            macro_width, macro_height = macro_size(master)
            for column in range(int(x / scale), int((x + macro_width) / scale)):
                for row in range(int(y / scale), int((y + macro_height) / scale)):
                    put(column, row, (70, 70, 120))
            continue
        if "fill" in master:
            continue
        colour = (110, 110, 110)
        for prefix, rgb in UNITS:
            if name.startswith(prefix):
                colour = rgb
                break
        column, row = int(x / scale), int(y / scale)
        offset = ((height - 1 - row) * width + column) * 3
        if colour != (110, 110, 110) or pixels[offset] == 30:
            put(column, row, colour)

    write_png(out, width, height, pixels)


if __name__ == "__main__":
    main()
