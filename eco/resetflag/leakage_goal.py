#!/usr/bin/env python3
"""Leakage ceiling of the video reset flag change.

Release 1.4's leakage at full precision, less the leakage that the spare plan gives the used spares at their
tie states, plus the leakage that the level's own sign-off gives them in the changed layout (power/instances.tsv
of its run), rounded up at 1e-7 mW. No other cell is counted, so that a wrong tie or master among the unused
spares still exceeds the ceiling."""

import argparse
import csv
import decimal
import json
import re
import sys
import tomllib

STEP_MW = decimal.Decimal("1e-7")


def fail(text):
    print(f"FAULT {text}")
    sys.exit(1)


def table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or "leakage_w" not in rows[0] or "instance" not in rows[0]:
        fail(f"{path} holds no instance and leakage columns")
    return {row["instance"].replace("\\", ""): decimal.Decimal(row["leakage_w"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="spare plan with tie-state leakage (cells.json)")
    parser.add_argument("--mapping", required=True, help="mapping of the change onto spares")
    parser.add_argument("--power", required=True, help="power table of the level's sign-off run")
    parser.add_argument("--release-mw", required=True, help="release 1.4's leakage at full precision, in mW")
    parser.add_argument("--signoff-config", help="configuration whose leakage goal must equal the ceiling")
    arguments = parser.parse_args()

    try:
        plan = json.load(open(arguments.plan), parse_float=decimal.Decimal)
        mapping = json.load(open(arguments.mapping))
    except (OSError, ValueError) as error:
        fail(f"cannot read the plan or the mapping: {error}")
    power = table(arguments.power)
    release = decimal.Decimal(arguments.release_mw)

    tie_pw = decimal.Decimal(0)
    used_w = decimal.Decimal(0)
    print("spare                          cell        tie state pW   in layout pW   name in layout")
    for spare in mapping["spares"]:
        name = spare["instance"]
        cell = re.match(r"^spare_(?:\d+_\d+|s\d+_\d+|ring_\d+)_([A-Za-z0-9]+)_\d+$", name)
        if cell is None or cell.group(1) not in plan["cells"]:
            fail(f"{name} is not a spare of the plan")
        current = spare.get("register", name)
        if current not in power:
            fail(f"the power table has no {current}")
        planned = plan["cells"][cell.group(1)]["leakage_pw"]
        tie_pw += planned
        used_w += power[current]
        print(f"{name:30s} {cell.group(1):11s} {planned:12.3f}   {power[current] * 10**12:12.3f}   {current}")

    goal = release - tie_pw * decimal.Decimal("1e-9") + used_w * decimal.Decimal("1e3")
    rounded = goal.quantize(STEP_MW, rounding=decimal.ROUND_CEILING)
    measured = sum(power.values()) * decimal.Decimal("1e3")
    print(f"release 1.4                {release} mW")
    print(f"used spares at tie states  {tie_pw * decimal.Decimal('1e-9'):f} mW ({len(mapping['spares'])} cells)")
    print(f"used spares in the layout  {used_w * decimal.Decimal('1e3'):f} mW")
    print(f"ceiling                    {goal:f} mW, rounded up {rounded:f} mW")
    print(f"layout's leakage           {measured:f} mW")
    if arguments.signoff_config:
        try:
            config = tomllib.load(open(arguments.signoff_config, "rb"), parse_float=decimal.Decimal)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {arguments.signoff_config}: {error}")
        goals = [item["max"] for item in config.get("goal", []) if item.get("figure") == "leakage_power_mw"]
        if len(goals) != 1:
            fail(f"{arguments.signoff_config} holds {len(goals)} leakage goals, not one")
        if goals[0] != rounded:
            fail(f"{arguments.signoff_config} sets the leakage goal at {goals[0]} mW, the ceiling is {rounded} mW")
        print(f"{arguments.signoff_config} sets the goal at {goals[0]} mW, equal to the ceiling")


if __name__ == "__main__":
    main()
