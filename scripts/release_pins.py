#!/usr/bin/env python3
"""Write the pin placement commands of a released pin order table."""
import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
ROW = re.compile(r"^\d+\s+``(\S+)``\s+(M\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(input|output|inout)\s*$")


def read_table(path):
    """Pins of every edge, in order, checked against the counts that the table states."""
    pins = []
    stated = {}
    total = None
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"^Its (\d+) signal pins", line.strip()) or re.search(r"\bIts (\d+) signal pins\b", line)
            if match and total is None:
                total = int(match.group(1))
            heading = re.match(r"^(West|East|North|South) edge$", line)
            if heading:
                edge = heading.group(1).lower()
                stated[edge] = None
                continue
            count = re.match(r"^The (west|east|north|south) edge holds (\d+) pins\.$", line)
            if count:
                stated[count.group(1)] = int(count.group(2))
                continue
            if edge and re.match(r"^\d+\s", line):
                row = ROW.match(line)
                if not row:
                    raise ValueError(f"unread row on the {edge} edge: {line}")
                pins.append((edge, row.group(1), row.group(2), row.group(3), row.group(4)))
            if line.startswith("Supply pins") or line.startswith("Supply"):
                edge = None
    for name in EDGES:
        found = sum(1 for pin in pins if pin[0] == name)
        if stated.get(name) is None or stated[name] != found:
            raise ValueError(f"the {name} edge lists {found} pins where the table states {stated.get(name)}")
    if total is None or total != len(pins):
        raise ValueError(f"the table lists {len(pins)} signal pins where it states {total}")
    names = [pin[1] for pin in pins]
    if len(set(names)) != len(names):
        raise ValueError("a pin is listed twice")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="pin order table (reStructuredText)")
    parser.add_argument("--output", required=True, help="placement commands to write")
    args = parser.parse_args()
    try:
        pins = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"release_pins: {args.table}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/release_pins.py from {args.table}\n")
        for _, name, layer, x, y in pins:
            handle.write(f"place_pin -pin_name {name} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n")
    print(f"release_pins: {len(pins)} pins from {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
