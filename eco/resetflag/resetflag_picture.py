#!/usr/bin/env python3
"""Picture of the ring node's area after the change: cells grey, unused spares red, used spares green, the wires
of the new nets black and those of the existing nets that the change rerouted blue, M1 to M7 alike."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_map import write_png  # noqa: E402
from spare_picture import read_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--nets", required=True, help="the change's table of touched nets")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=24.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    mapping = json.load(open(args.mapping))
    used = {spare.get("register", spare["instance"]).replace("[", "\\[").replace("]", "\\]") for spare in mapping["spares"]}
    used |= {spare["instance"] for spare in mapping["spares"]}
    touched = {}
    for line in open(args.nets):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "net":
            touched[fields[0]] = b"\x00\x00\x00" if int(fields[1]) == 0 else b"\x30\x50\xe0"
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(a0, b0, a1, b1, colour):
        for row in range(max(0, int((b0 - y0) * args.scale)), min(height, int((b1 - y0) * args.scale) + 1)):
            top = height - 1 - row
            for column in range(max(0, int((a0 - x0) * args.scale)), min(width, int((a1 - x0) * args.scale) + 1)):
                offset = (top * width + column) * 3
                pixels[offset:offset + 3] = colour

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    counts = {"cells": 0, "spares": 0, "used": 0}
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        size = sizes[master]
        box = (int(x) / units, int(y) / units, int(x) / units + size[0], int(y) / units + size[1])
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        kind = "used" if name in used else "spares" if name.startswith("spare_") else "cells"
        counts[kind] += 1
        boxes.append((kind, box))
    colours = {"cells": b"\xd0\xd0\xd0", "spares": b"\xf0\x80\x80", "used": b"\x10\xa0\x30"}
    for kind in ("cells", "spares", "used"):
        for box in (box for item, box in boxes if item == kind):
            fill(box[0] + 0.02, box[1] + 0.02, box[2] - 0.02, box[3] - 0.02, colours[kind])

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    segments = 0
    statements = nets.split(";\n")
    statements.sort(key=lambda statement: touched.get(statement.split()[1] if len(statement.split()) > 1 else "", b"") == b"\x00\x00\x00")
    for statement in statements:
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in touched:
            continue
        for route in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]*\))+)", statement):
            points = []
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", route.group(2)):
                px = points[-1][0] if point.group(1) == "*" else int(point.group(1)) / units
                py = points[-1][1] if point.group(2) == "*" else int(point.group(2)) / units
                points.append((px, py))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                fill(min(ax, bx) - 0.03, min(ay, by) - 0.03, max(ax, bx) + 0.03, max(ay, by) + 0.03, touched[head.group(1)])
                segments += 1
    # the used spares again on top of the wires, with a margin, so that none is hidden
    for box in (box for item, box in boxes if item == "used"):
        fill(box[0] - 0.15, box[1] - 0.15, box[2] + 0.15, box[3] + 0.15, colours["used"])
    if not counts["used"] or not segments:
        sys.exit("the window holds no used spare or no wire of a touched net")
    write_png(args.png, width, height, pixels)
    print(f"{counts['used']} used spares, {counts['spares']} unused spares, {counts['cells']} cells and {segments} "
          f"wire segments of {len(touched)} touched nets in {args.png}")


if __name__ == "__main__":
    main()
