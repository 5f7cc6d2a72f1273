#!/usr/bin/env python3
"""Picture of the placement with the spare cells marked: logic grey, macros blue, spares red."""
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_map import write_png  # noqa: E402


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            top = height - 1 - row
            for column in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                offset = (top * width + column) * 3
                pixels[offset:offset + 3] = colour

    spares = 0
    layers = ([], [], [])
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"no size for {master}")
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        size = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size = size[::-1]
        box = (int(x) / units, int(y) / units, int(x) / units + size[0], int(y) / units + size[1])
        if name.startswith("spare_"):
            layers[2].append(box)
            spares += 1
        elif master.startswith("fakeregfile"):
            layers[0].append(box)
        else:
            layers[1].append(box)
    for box in layers[0]:
        fill(*box, b"\x60\x80\xd0")
    for box in layers[1]:
        fill(*box, b"\xc8\xc8\xc8")
    for box in layers[2]:
        fill(box[0] - 0.1, box[1] - 0.1, box[2] + 0.1, box[3] + 0.1, b"\xe0\x10\x10")
    if not spares:
        sys.exit("the layout holds no spare cell")
    write_png(args.png, width, height, pixels)
    print(f"{spares} spares marked on {len(layers[1])} cells and {len(layers[0])} macros in {args.png}")


if __name__ == "__main__":
    main()
