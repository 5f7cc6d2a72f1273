#!/usr/bin/env python3
"""Tie level and leakage of each spare cell, from the Liberty of the leakage corner.

Writes the spare plan with, for every cell of the mix, the input levels that give the
lowest leakage and that leakage. A spare flop's clock, data, scan input and scan enable
are tied low whatever their leakage. It never clocks, so its state is the one that the
plan gives (flop_state), which is how sign-off's power analysis reads an open output of
a register that holds no value.
"""
import argparse
import gzip
import itertools
import json
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced group")


def leakage_unit(text):
    match = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?W)"?', text)
    if not match:
        raise ValueError("no leakage_power_unit")
    scale = {"W": 1e12, "mW": 1e9, "uW": 1e6, "nW": 1e3, "pW": 1.0, "fW": 1e-3}[match.group(2)]
    return float(match.group(1)) * scale


def parse_cell(text, name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
    if not match:
        return None
    body = group_body(text, match.start())
    leakages = []
    for entry in re.finditer(r"leakage_power\s*\(\s*\)", body):
        inner = group_body(body, entry.start())
        value = re.search(r"value\s*:\s*\"?([-0-9.eE+]+)", inner)
        when = re.search(r'when\s*:\s*"([^"]*)"', inner)
        if value is None:
            raise ValueError(f"{name}: leakage_power without value")
        leakages.append((when.group(1) if when else None, float(value.group(1))))
    pins = {}
    for entry in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        inner = group_body(body, entry.start())
        direction = re.search(r"direction\s*:\s*(\w+)", inner)
        function = re.search(r'function\s*:\s*"([^"]*)"', inner)
        pins[entry.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
    return {"leakages": leakages, "pins": pins}


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ").replace("|", " or ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"values[{m.group(1)!r}]", python)
    return bool(eval(python, {}, {"values": values}))


def state_leakage(cell, values):
    """Leakage (library units) of a combinational cell at one input state, with outputs from their functions."""
    full = dict(values)
    for pin, (direction, function) in cell["pins"].items():
        if direction == "output":
            if function is None:
                raise ValueError(f"output {pin} has no function")
            full[pin] = evaluate(function, values)
    total = 0.0
    matched = False
    for when, value in cell["leakages"]:
        if when is not None and evaluate(when, full):
            total += value
            matched = True
    if not matched:
        raise ValueError(f"no leakage state matches {values}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    flavour = plan["flavour"]
    kinds = sorted(set(plan["mix"]["grid"]) | set(plan["mix"]["ring"]))
    libraries = [(path, read_text(path)) for path in args.lib]

    cells = {}
    for kind in kinds:
        master = f"{kind}_ASAP7_75t_{flavour}"
        found = [(path, text) for path, text in libraries if re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)]
        if len(found) != 1:
            sys.exit(f"{master}: found in {len(found)} libraries, expected exactly 1")
        path, text = found[0]
        unit_pw = leakage_unit(text)
        cell = parse_cell(text, master)
        inputs = sorted(pin for pin, (direction, _) in cell["pins"].items() if direction == "input")
        outputs = sorted(pin for pin, (direction, _) in cell["pins"].items() if direction == "output")
        # one value for each supply pin, the ground's zero
        unconditional = [value for when, value in cell["leakages"] if when is None]
        unconditional = [sum(unconditional)] if unconditional else []
        entry = {"master": master, "library": path, "inputs": {}, "outputs": outputs}

        if kind.startswith("TIE"):
            if inputs or len(outputs) != 1 or len(unconditional) != 1:
                sys.exit(f"{master}: not a tie cell of one output")
            function = cell["pins"][outputs[0]][1]
            entry.update(kind="tie", level=1 if function.strip() in ("1", "1'b1") else 0,
                         leakage_pw=unconditional[0] * unit_pw, basis="single value")
        elif kind.startswith("SDF"):
            missing = [pin for pin in plan["flop_inputs_low"] + list(plan["flop_state"]) if pin not in inputs + outputs]
            if missing or sorted(plan["flop_inputs_low"]) != inputs:
                sys.exit(f"{master}: pins {missing} missing, or inputs {inputs} not all in flop_inputs_low")
            values = {pin: False for pin in inputs}
            values.update({pin: bool(level) for pin, level in plan["flop_state"].items()})
            matches = [value for when, value in cell["leakages"] if when is not None and evaluate(when, values)]
            if not matches:
                sys.exit(f"{master}: no leakage state matches {values}")
            state = " ".join(f"{pin}={level}" for pin, level in plan["flop_state"].items())
            entry.update(kind="flop", inputs={pin: 0 for pin in inputs}, leakage_pw=sum(matches) * unit_pw,
                         basis=f"state {state}, since the register never clocks")
        else:
            states = []
            for levels in itertools.product((0, 1), repeat=len(inputs)):
                values = dict(zip(inputs, (bool(level) for level in levels)))
                states.append((state_leakage(cell, values), levels))
            lowest, levels = min(states)
            entry.update(kind="logic", inputs=dict(zip(inputs, levels)), leakage_pw=lowest * unit_pw,
                         basis="lowest of %d input states (highest %.3f pW)" % (len(states), max(states)[0] * unit_pw),
                         states={"".join(map(str, state)): value * unit_pw for value, state in states})
        cells[kind] = entry

    per_cluster = {name: sum(count * cells[kind]["leakage_pw"] for kind, count in mix.items())
                   for name, mix in plan["mix"].items()}
    result = dict(plan, cells=cells, cluster_leakage_pw=per_cluster)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    for kind in kinds:
        entry = cells[kind]
        ties = " ".join(f"{pin}={level}" for pin, level in entry["inputs"].items()) or f"drives {entry.get('level')}"
        print(f"{kind:10s} {entry['leakage_pw']:9.3f} pW  {ties}  ({entry['basis']})")
    for name, value in per_cluster.items():
        print(f"cluster {name}: {value:.3f} pW")


if __name__ == "__main__":
    main()
