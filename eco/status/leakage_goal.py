#!/usr/bin/env python3
"""Leakage ceiling of the status clear ECO.

Release 1.0's ECO'd leakage at full precision from its sign-off, plus the leakage that the level's own
sign-off gives the cells that the ECO added, less what release 1.0's sign-off gave the cells that it
removed. A cell whose pins the ECO connected anew (a register's D pin on a new cone, a scan input on a new
register) counts as removed and added again, since its leakage follows its pins' states. Both power tables
are sign-off's per-instance tables (power/instances.tsv of a run); the netlists are the layouts' own."""

import argparse
import csv
import re
import sys


def table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "leakage_w" not in rows[0]:
        sys.exit(f"leakage_goal: {path} holds no leakage column")
    return {row["instance"]: float(row["leakage_w"]) for row in rows}


def connections(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = {pin: net.strip() for pin, net in pins.items()}
    if not cells:
        sys.exit(f"leakage_goal: {path} holds no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="power table of release 1.0's ECO'd sign-off")
    parser.add_argument("--level", required=True, help="power table of the status level's sign-off")
    parser.add_argument("--release-mw", required=True, type=float, help="release 1.0's ECO'd leakage in mW")
    parser.add_argument("--release-netlist", required=True, help="release 1.0's ECO'd netlist")
    parser.add_argument("--level-netlist", required=True, help="the level's ECO'd netlist")
    parser.add_argument("--check", type=float, help="fail unless this ceiling equals the computed one")
    arguments = parser.parse_args()

    release = table(arguments.release)
    level = table(arguments.level)
    if abs(sum(release.values()) * 1e3 - arguments.release_mw) > 1e-9:
        sys.exit(f"leakage_goal: the release table sums to {sum(release.values()) * 1e3!r} mW, "
                 f"not {arguments.release_mw!r}")
    old = connections(arguments.release_netlist)
    new = connections(arguments.level_netlist)
    rewired = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    added = sorted(set(level) - set(release)) + rewired
    removed = sorted(set(release) - set(level)) + rewired
    added_mw = sum(level[name] for name in added) * 1e3
    removed_mw = sum(release[name] for name in removed) * 1e3
    goal = arguments.release_mw + added_mw - removed_mw
    print(f"release 1.0 ECO'd   {arguments.release_mw!r} mW")
    print(f"rewired cells       {len(rewired)}: {' '.join(rewired)}")
    print(f"added cells         {len(added)}, {added_mw:.9f} mW")
    print(f"removed cells       {len(removed)}, {removed_mw:.9f} mW")
    print(f"level's leakage     {sum(level.values()) * 1e3!r} mW")
    print(f"ceiling             {goal!r} mW")
    if arguments.check is not None and abs(arguments.check - goal) > 1e-12:
        sys.exit(f"leakage_goal: the configuration's ceiling {arguments.check!r} differs from {goal!r}")


if __name__ == "__main__":
    main()
