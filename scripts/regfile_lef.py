#!/usr/bin/env python3
"""Write the register file's abstract with its M4 supply stripes pulled back from the signal pins.

The kit's abstract starts the VDD and VSS stripes 24 nm east of the signal pins, which
breaks M4's 72 nm spacing to wide metal at two thirds of the pins, so no route to those
pins can be clean. The copy starts the stripes at the M4 obstruction's west edge.
"""
import re
import sys

PIN_EDGE = 0.024
STRIPE_START = 0.048
NEW_START = 0.100
WIDE_SPACING = 0.072


def rects(body):
    return [tuple(float(v) for v in r) for r in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]


def main(source, target):
    text = open(source).read()
    changed = 0

    def pull_back(match):
        nonlocal changed
        body = match.group(0)
        for x0, y0, x1, y1 in rects(body):
            if abs(x0 - STRIPE_START) > 1e-9:
                sys.exit(f"{source}: supply stripe at x {x0:.3f}, expected {STRIPE_START:.3f}")
        new_body, count = re.subn(r"RECT 0\.048 ", f"RECT {NEW_START:.3f} ", body)
        changed += count
        return new_body

    text = re.sub(r"PIN (VDD|VSS)\n.*?END \1\n", pull_back, text, flags=re.S)
    if changed == 0:
        sys.exit(f"{source}: no supply stripe found")

    # every signal pin must now keep the wide-metal spacing to the stripes
    supplies = []
    pins = []
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        if match.group(1) in ("VDD", "VSS"):
            supplies += rects(match.group(2))
        else:
            pins += [(match.group(1), r) for r in rects(match.group(2))]
    for name, (x0, y0, x1, y1) in pins:
        for sx0, sy0, sx1, sy1 in supplies:
            if sy0 < y1 + WIDE_SPACING and sy1 > y0 - WIDE_SPACING and sx0 - x1 < WIDE_SPACING - 1e-9:
                sys.exit(f"{name} lies {sx0 - x1:.3f} um from a supply stripe")

    open(target, "w").write(text)
    print(f"{target}: {changed} supply stripes start at x {NEW_START:.3f}, {len(pins)} signal pins clear")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: regfile_lef.py KIT_LEF OUT_LEF")
    main(sys.argv[1], sys.argv[2])
