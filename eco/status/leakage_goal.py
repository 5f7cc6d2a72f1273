#!/usr/bin/env python3
"""Leakage ceiling of the status clear ECO.

Release 1.0's ECO'd leakage at full precision from its sign-off, plus the leakage that the level's own
sign-off gives the cells that the ECO added, less what release 1.0's sign-off gave the cells that it
removed. Both power tables are sign-off's per-instance tables (power/instances.tsv of a run)."""

import argparse
import csv
import sys


def table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "leakage_w" not in rows[0]:
        sys.exit(f"leakage_goal: {path} holds no leakage column")
    return {row["instance"]: float(row["leakage_w"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="power table of release 1.0's ECO'd sign-off")
    parser.add_argument("--level", required=True, help="power table of the status level's sign-off")
    parser.add_argument("--release-mw", required=True, type=float, help="release 1.0's ECO'd leakage in mW")
    parser.add_argument("--check", type=float, help="fail unless this ceiling equals the computed one")
    arguments = parser.parse_args()

    release = table(arguments.release)
    level = table(arguments.level)
    if abs(sum(release.values()) * 1e3 - arguments.release_mw) > 1e-9:
        sys.exit(f"leakage_goal: the release table sums to {sum(release.values()) * 1e3!r} mW, "
                 f"not {arguments.release_mw!r}")
    added = sorted(set(level) - set(release))
    removed = sorted(set(release) - set(level))
    added_mw = sum(level[name] for name in added) * 1e3
    removed_mw = sum(release[name] for name in removed) * 1e3
    goal = arguments.release_mw + added_mw - removed_mw
    print(f"release 1.0 ECO'd   {arguments.release_mw!r} mW")
    print(f"added cells         {len(added)}, {added_mw:.9f} mW")
    print(f"removed cells       {len(removed)}, {removed_mw:.9f} mW")
    print(f"level's leakage     {sum(level.values()) * 1e3!r} mW")
    print(f"ceiling             {goal!r} mW")
    if arguments.check is not None and abs(arguments.check - goal) > 1e-12:
        sys.exit(f"leakage_goal: the configuration's ceiling {arguments.check!r} differs from {goal!r}")


if __name__ == "__main__":
    main()
