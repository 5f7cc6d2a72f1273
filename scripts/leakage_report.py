#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLAT_NAME = re.compile(r"^(_\d+_|(hold|rebuffer|remap|load_slew|input|output)\d+)$")
BUFFER_ORIGIN = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|remap)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
]
UNIT_LABELS = {
    "u_window": "window codes",
    "lane[*]": "lanes",
    "u_ring_ctrl": "ring control",
    "u_ingest": "stream ingest",
    "u_read": "read and response",
    "u_pick": "pick",
    "u_cfg_*": "ring node and crossing",
    "sram[*]": "register files",
    "top level": "reset registers",
}
CLASSES = ["flops", "clock tree", "buffers and inverters", "logic", "register files", "physical only"]
FLAVOURS = ["R", "L", "SL", "macro", "physical only"]


def fail(message):
    print(f"leakage_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    pins[macro].setdefault(pin, {"direction": "INPUT", "clock": False})
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    pins[macro][pin]["clock"] = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and only a flat netlist is read")
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = nets.strip("{} \n")
            connections[pin] = [net.strip() for net in re.split(r",\s*", nets) if net.strip()]
        cells[name.lstrip("\\")] = {"master": master, "pins": connections}
    return cells


def read_power(path):
    leakage = {}
    masters = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
                fail(f"{path} is not a per-instance power table")
            column = header.index("leakage_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                leakage[fields[0]] = float(fields[column])
                masters[fields[0]] = fields[1]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return leakage, masters


def unit_of_name(name):
    top = name.split(".")[0]
    top = re.sub(r"\[\d+\]$", "[*]", top)
    if top.startswith("u_cfg_"):
        return "u_cfg_*"
    return top if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table of sign-off (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--clock", nargs="+", default=["vclk", "ring_clk"], help="clock ports")
    options = parser.parse_args()

    lef = read_lef_pins(options.lef)
    cells = read_netlist(options.netlist)
    leakage, power_masters = read_power(options.power)
    if not cells:
        fail(f"{options.netlist} holds no cells")

    for name, cell in cells.items():
        if name not in leakage:
            fail(f"{name} of the netlist is missing from the power table")
        if power_masters[name] != cell["master"]:
            fail(f"{name} is {cell['master']} in the netlist and {power_masters[name]} in the power table")
        if cell["master"] not in lef:
            fail(f"{cell['master']} has no LEF view")
    for name, master in power_masters.items():
        if name not in cells and not PHYSICAL.match(master):
            fail(f"{name} ({master}) of the power table is missing from the netlist")

    # nets to their drivers and loads
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, nets in cell["pins"].items():
            view = lef[cell["master"]].get(pin)
            if view is None:
                fail(f"{cell['master']} has no pin {pin}")
            for net in nets:
                if view["direction"] == "OUTPUT":
                    drivers[net].append(name)
                else:
                    loads[net].append((name, pin))

    # the clock network: forward from the clock ports through every cell but registers and macros,
    # and through clock gates from their clock pin only
    clock_tree = set()
    frontier = list(options.clock)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell = cells[name]
            master = cell["master"]
            view = lef[master][pin]
            sink = REGISTER.match(master) or not FLAVOUR.search(master)
            if sink or (CLOCK_GATE.match(master) and not view["clock"]):
                continue
            clock_tree.add(name)
            for out_pin, nets in cell["pins"].items():
                if lef[master][out_pin]["direction"] == "OUTPUT":
                    for out_net in nets:
                        if out_net not in seen:
                            seen.add(out_net)
                            frontier.append(out_net)

    def cell_class(name, master):
        if PHYSICAL.match(master):
            return "physical only"
        if not FLAVOUR.search(master):
            return "register files"
        if name in clock_tree:
            return "clock tree"
        if REGISTER.match(master):
            return "flops"
        if BUFFER.match(master):
            return "buffers and inverters"
        return "logic"

    # Cells that synthesis and repair named flat take the unit that most of their loads belong to,
    # followed forward through other flat cells up to the named registers and logic; a cell that
    # drives only ports takes the unit of most of its drivers instead.
    unit = {}
    for name in cells:
        if name in clock_tree:
            unit[name] = "clock tree"
        elif not FLAT_NAME.match(name):
            unit[name] = unit_of_name(name)

    def fanout(name):
        for pin, nets in cells[name]["pins"].items():
            if lef[cells[name]["master"]][pin]["direction"] == "OUTPUT":
                for net in nets:
                    for load, _ in loads[net]:
                        yield load

    def fanin(name):
        for pin, nets in cells[name]["pins"].items():
            if lef[cells[name]["master"]][pin]["direction"] != "OUTPUT":
                for net in nets:
                    yield from drivers[net]

    def majority(names):
        votes = collections.Counter(unit[other] for other in names if unit.get(other) not in (None, "clock tree"))
        if not votes:
            return None
        return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]

    pending = [name for name in cells if name not in unit]
    for start in pending:
        if start in unit:
            continue
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            waiting = [load for load in fanout(name) if load not in unit and load not in visiting]
            if waiting:
                visiting.update(waiting)
                stack.extend(waiting)
                continue
            stack.pop()
            unit[name] = majority(fanout(name))
    for name in pending:
        if unit[name] is None:
            unit[name] = majority(fanin(name)) or "top level"

    rows = {"class": collections.defaultdict(lambda: collections.Counter()),
            "unit": collections.defaultdict(lambda: collections.Counter()),
            "flavour": collections.defaultdict(lambda: collections.Counter())}
    origin = collections.defaultdict(lambda: collections.Counter())
    total = sum(leakage.values())
    for name, master in power_masters.items():
        group = cell_class(name, master)
        flavour = FLAVOUR.search(master)
        flavour = flavour.group(1) if flavour else "macro"
        if group == "physical only":
            flavour = area = "physical only"
        else:
            area = unit[name]
        for table, key in (("class", group), ("unit", area), ("flavour", flavour)):
            rows[table][key]["cells"] += 1
            rows[table][key]["leakage"] += leakage[name]
            if flavour in ("L", "SL"):
                rows[table][key]["fast_cells"] += 1
                rows[table][key]["fast_leakage"] += leakage[name]
        if group == "buffers and inverters":
            kind = next((label for label, pattern in BUFFER_ORIGIN if pattern.match(name)), "from synthesis")
            origin[kind]["cells"] += 1
            origin[kind]["leakage"] += leakage[name]

    def print_table(title, entries, order, labels={}):
        print(f"{title:<42} {'cells':>7} {'leakage mW':>11} {'share':>7} {'LVT+SLVT':>9} {'their mW':>9}")
        for key in order:
            entry = entries[key]
            label = f"{key} ({labels[key]})" if key in labels else key
            print(f"{label:<42} {entry['cells']:>7} {1e3 * entry['leakage']:>11.4f} "
                  f"{100 * entry['leakage'] / total:>6.1f}% {entry['fast_cells']:>9} {1e3 * entry['fast_leakage']:>9.4f}")
        print()

    print(f"leakage at SS from {options.power}: {1e3 * total:.4f} mW over {len(power_masters)} instances\n")
    print_table("class", rows["class"], [key for key in CLASSES if key in rows["class"]])
    print(f"{'buffers and inverters':<42} {'cells':>7} {'leakage mW':>11}")
    for kind in ["from synthesis"] + [label for label, _ in BUFFER_ORIGIN]:
        print(f"  {kind:<40} {origin[kind]['cells']:>7} {1e3 * origin[kind]['leakage']:>11.4f}")
    print()
    units = sorted(rows["unit"], key=lambda key: -rows["unit"][key]["leakage"])
    print_table("unit", rows["unit"], units, UNIT_LABELS)
    print_table("flavour", rows["flavour"], [key for key in FLAVOURS if key in rows["flavour"]])


if __name__ == "__main__":
    main()
