#!/usr/bin/env python3
"""Read the abstract with the technology LEF as a top-level router would, and hold it to what the top needs."""
import argparse
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from lef import Abstract, LefError, Technology  # noqa: E402

SUPPLIES = {"POWER", "GROUND"}


def polygon(points):
    return db.Polygon([db.Point(x, y) for x, y in points])


def text(box, units):
    return " ".join(f"{value / units:g}" for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--abstract", required=True)
    args = parser.parse_args()
    try:
        tech = Technology(args.tech)
        abstract = Abstract(args.abstract)
    except LefError as error:
        print(f"FAIL unreadable: {error}")
        sys.exit(1)
    units = abstract.units
    failures = []
    passed = 0

    def check(condition, kind, message):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failures.append(f"{kind}: {message}")

    obstructions = {}
    for layer, points in abstract.obstructions:
        obstructions.setdefault(layer, db.Region()).insert(polygon(points))

    # obstructions on routing and cut layers only
    for layer in sorted(obstructions):
        kind = tech.types.get(layer, "undefined")
        check(tech.kept(layer), "base-layer",
              f"obstruction on {layer}, a layer of type {kind} ({obstructions[layer].count()} shapes)")

    # no obstruction over a pin of its layer
    for name, pin in sorted(abstract.pins.items()):
        covered = sorted({layer for layer, points in pin["shapes"]
                          if (obstructions.get(layer, db.Region()) & db.Region(polygon(points))).area() > 0})
        check(not covered, "over-pin", f"pin {name} lies under obstructions of {', '.join(covered)}")

    # signal pins on the outline's edge, reached from outside it
    outline = db.Box(0, 0, *abstract.size)
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] in SUPPLIES:
            continue
        boxes = [polygon(points).bbox() for _, points in pin["shapes"]]
        inside = all(outline.contains(box.p1) and outline.contains(box.p2) for box in boxes)
        on_edge = any(box.left == outline.left or box.right == outline.right or
                      box.bottom == outline.bottom or box.top == outline.top for box in boxes)
        check(boxes and inside and on_edge, "off-edge",
              f"pin {name} at {', '.join(text(box, units) for box in boxes) or 'no shape'} is not on the outline's edge")

    # supply straps reachable from above: the top supply layer bare, every lower strap with a bare
    # part at least one minimum width across under its own layer's and every higher layer's obstructions
    straps = [(name, layer, polygon(points)) for name, pin in sorted(abstract.pins.items()) if pin["use"] in SUPPLIES
              for layer, points in pin["shapes"]]
    check(bool(straps), "unreachable", "the abstract has no supply pins")
    top = max((layer for _, layer, _ in straps), key=tech.layers.index, default=None)
    for name, layer, shape in straps:
        blocking = db.Region()
        for above in tech.above(layer):
            blocking += obstructions.get(above, db.Region())
        bare = db.Region(shape) - blocking
        if layer == top:
            reachable = (db.Region(shape) & blocking).area() == 0
        else:
            reachable = not bare.sized(-round(tech.widths[layer] * units / 2)).is_empty()
        check(reachable, "unreachable",
              f"{name} strap on {layer} at {text(shape.bbox(), units)} is covered by obstructions from {layer} up")

    print(f"abstract {abstract.size[0] / units:g} x {abstract.size[1] / units:g} um, {len(abstract.pins)} pins, "
          f"{sum(1 for pin in abstract.pins.values() if pin['use'] in SUPPLIES)} supplies on "
          f"{', '.join(sorted({layer for _, layer, _ in straps}, key=tech.layers.index))}")
    print("obstruction shapes by layer: " + " ".join(f"{layer} {obstructions[layer].count()}"
                                                     for layer in sorted(obstructions, key=lambda name: (
                                                         tech.layers.index(name) if name in tech.types else -1))))
    kinds = {}
    for message in failures:
        kinds.setdefault(message.split(":", 1)[0], []).append(message)
    for kind, messages in kinds.items():
        for message in messages[:8]:
            print(f"FAIL {message}")
        if len(messages) > 8:
            print(f"FAIL {kind}: {len(messages) - 8} more")
    summary = ", ".join(f"{kind} {len(messages)}" for kind, messages in sorted(kinds.items()))
    print(f"abstract check: {passed} passed, {len(failures)} failed{f' ({summary})' if summary else ''}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
