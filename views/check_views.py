#!/usr/bin/env python3
"""Hold the LEF abstract and the Liberty models to the netlist and the routed DEF."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from pin_table import DefError, read_pins  # noqa: E402

CLOCKS = ("vclk", "ring_clk")
# clock of each port group in each mode; in shift the ring domain runs on vclk through the test clock mux
RELATED = {
    "func": [
        (re.compile(r"ring_(in|out)_"), {"ring_clk"}),
        (re.compile(r"(ms_|req_|rsp_|scan_in|scan_out)"), {"vclk"}),
    ],
    "shift": [
        (re.compile(r"(ring_in_|ring_out_|ms_|req_|rsp_|scan_in|scan_out)"), {"vclk"}),
    ],
}
# held by case analysis in both modes, so the models time nothing at them
UNTIMED = {"scan_en", "scan_mode"}
# asynchronous, bounded only by a maximum delay into their synchronizers, so the models carry no arc
RESETS = ("vrst_n", "ring_rst_n")
VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
MODES = ("func", "shift")
# ports whose figures are listed, one of each group
SAMPLES = ("ms_tvalid", "ms_tready", "req_valid", "req_ready", "rsp_data[0]", "ring_in_valid", "ring_out_valid")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word.strip('"') if word.startswith('"') else word


def parse_liberty(path):
    words = list(tokens(pathlib.Path(path).read_text()))
    position = 0

    def group_body(group):
        nonlocal position
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                value = words[position + 1]
                position += 2
                if words[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif words[position] == "(":
                args = []
                position += 1
                while words[position] != ")":
                    if words[position] != ",":
                        args.append(words[position])
                    position += 1
                position += 1
                if words[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                elif words[position] == ";":
                    position += 1
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"{path}: unexpected {words[position]} after {name}")
        position += 1

    if words[:1] != ["library"]:
        raise ValueError(f"{path}: no library group")
    library = Group("library", [words[2]])
    position = 5
    group_body(library)
    return library


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes.get("direction")
            pins[pin.args[0]] = pin
    return pins


def netlist_ports(path):
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def netlist_body(path):
    """The netlist without the writer's comment lines."""
    return [line for line in pathlib.Path(path).read_text().splitlines() if not line.startswith("//")]


def parse_lef(path):
    lines = pathlib.Path(path).read_text().splitlines()
    size = None
    pins = {}
    current = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif words[0] == "OBS":
            current = None
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1].lower()
        elif current is not None and words[0] == "USE":
            current["use"] = words[1].lower()
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT":
            current["shapes"].append((layer, *(round(float(value) * 1000) for value in words[1:5])))
    return lines[0] if lines else "", size, pins


def first_value(timings, tables):
    """Largest first entry (zero transitions, least load) of the tables of these arcs."""
    values = []
    for timing in timings:
        for table in tables:
            for group in timing.find(table):
                rows = group.attributes.get("values")
                if rows:
                    values.append(float(rows[0].split(",")[0]))
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="MODE_CORNER=FILE")
    parser.add_argument("--resets", action="append", required=True, metavar="CORNER=FILE",
                        help="delays from the reset pins to their synchronizers")
    parser.add_argument("--flow-netlist", help="the netlist that the flow wrote from the same database")
    args = parser.parse_args()
    failures = []
    passed = 0

    def check(condition, message):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failures.append(message)

    models = sorted(item.split("=", 1)[0] for item in args.lib)
    expected = sorted(f"{mode}_{corner}" for mode in MODES for corner in VOLTAGES)
    if models != expected:
        sys.exit(f"check_views: give the models {' '.join(expected)}, not {' '.join(models)}")
    ports = netlist_ports(args.netlist)
    check(len(ports) > 0, f"{args.netlist}: no ports")
    if args.flow_netlist:
        check(netlist_body(args.netlist) == netlist_body(args.flow_netlist),
              f"{args.netlist} is not the flow's {args.flow_netlist}")
    try:
        units, die, def_pins = read_pins(args.layout)
    except DefError as error:
        sys.exit(f"check_views: {error}")

    # abstract
    header, size, lef_pins = parse_lef(args.lef)
    check(header.startswith("# Generated by make views"), f"{args.lef}: first line is not the generated header")
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    check(size is not None and all(abs(a - b) < 5e-4 for a, b in zip(size, die_size)),
          f"{args.lef}: SIZE {size} is not the die {die_size}")
    for name, direction in sorted(ports.items()):
        pin = lef_pins.get(name)
        check(pin is not None and pin["direction"] == direction, f"{args.lef}: port {name} missing or not {direction}")
    for pin in def_pins:
        lef = lef_pins.get(pin["name"])
        shapes = sorted(pin["shapes"])
        check(lef is not None and sorted(lef["shapes"]) == shapes,
              f"{args.lef}: pin {pin['name']} has other shapes than the DEF")
    for supply, use in (("VDD", "power"), ("VSS", "ground")):
        pin = lef_pins.get(supply, {"use": None, "shapes": []})
        check(pin["use"] == use and {"M8", "M9"} <= {shape[0] for shape in pin["shapes"]},
              f"{args.lef}: {supply} is not a {use} pin on M8 and M9")

    # timing models
    figures = {}
    for item in args.lib:
        model, path = item.split("=", 1)
        mode, corner = model.split("_")
        try:
            library = parse_liberty(path)
        except (ValueError, IndexError) as error:
            failures.append(f"{path}: cannot be read ({error})")
            continue
        first = pathlib.Path(path).read_text().split("\n", 1)[0]
        check(first.startswith("/* Generated by make views") and f"mode {mode}, corner {corner}." in first,
              f"{path}: first line is not the generated header of mode {mode}, corner {corner}")
        check(library.args[0] == f"mfp_{model}", f"{path}: library {library.args[0]}, not mfp_{model}")
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        check(abs(voltage - VOLTAGES[corner]) < 1e-6, f"{path}: nominal voltage {voltage} is not {corner}'s")
        cells = library.find("cell")
        check(len(cells) == 1 and cells[0].args[0] == "mfp", f"{path}: not one cell mfp")
        if not cells:
            continue
        pins = liberty_pins(cells[0])
        for name, direction in sorted(ports.items()):
            pin = pins.get(name)
            if pin is None or pin.attributes.get("direction") != direction:
                failures.append(f"{path}: port {name} missing or not {direction}")
                continue
            passed += 1
            arcs = {}
            for timing in pin.find("timing"):
                arcs.setdefault((timing.attributes.get("related_pin"), timing.attributes.get("timing_type")), []).append(timing)
            if name in RESETS or (name == "ring_clk" and mode == "shift"):
                check(not arcs, f"{path}: {'reset ' if name in RESETS else ''}pin {name} has timing arcs "
                                f"({', '.join(sorted(f'{kind} to {clock}' for clock, kind in arcs))})")
                continue
            if name in CLOCKS or name in UNTIMED:
                continue
            related = next(clocks for pattern, clocks in RELATED[mode] if pattern.match(name))
            check({clock for clock, _ in arcs} <= related,
                  f"{path}: {name} has arcs to {sorted({clock for clock, _ in arcs} - related)} in mode {mode}")
            if direction == "input":
                for clock in related:
                    for kind in ("setup_rising", "hold_rising"):
                        check((clock, kind) in arcs, f"{path}: input {name} has no {kind} arc to {clock}")
                setups = [timing for clock in related for timing in arcs.get((clock, "setup_rising"), [])]
                figures[(name, model)] = ("setup", first_value(setups, ("rise_constraint", "fall_constraint")))
            else:
                outputs = [timing for clock in related for timing in arcs.get((clock, "rising_edge"), [])]
                check(bool(outputs), f"{path}: output {name} has no clock-to-output arc from {related}")
                figures[(name, model)] = ("clock-to-output", first_value(outputs, ("cell_rise", "cell_fall")))

    # a fast view with the slow corner's clock-to-output would pass every test above
    for mode in MODES:
        for name in sorted(ports):
            values = [figures.get((name, f"{mode}_{corner}"), (None, None))[1] for corner in ("SS", "TT", "FF")]
            if ports[name] == "output":
                check(None not in values and values[0] > values[1] > values[2],
                      f"{name}: clock-to-output in mode {mode} is not slowest at SS and fastest at FF: {values}")

    # reset pins to their synchronizers, timed by the maximum delay of the block's constraints alone
    delays = {}
    for item in args.resets:
        corner, path = item.split("=", 1)
        lines = pathlib.Path(path).read_text().splitlines()
        for line in lines:
            words = line.split()
            fields = dict(zip(words[0::2], words[1::2]))
            if words[:1] != ["reset"] or not {"corner", "end", "max_delay", "delay", "setup"} <= set(fields):
                failures.append(f"{path}: cannot read {line}")
                continue
            check(fields["corner"] == corner and int(fields["max_delay"]) > 0,
                  f"{path}: {fields['reset']} to {fields['end']} is not under a maximum delay at {corner}")
            total = float(fields["delay"]) + float(fields["setup"])
            delays.setdefault((fields["reset"], corner), []).append((total, float(fields["delay"]), float(fields["setup"])))
    for name in RESETS:
        for corner in VOLTAGES:
            check((name, corner) in delays, f"reset {name} reaches no synchronizer at {corner}")

    if size:
        print(f"abstract {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins")
    print("mode  port            figure            SS (ps)    TT (ps)    FF (ps)")
    for mode in MODES:
        for name in SAMPLES:
            kind = figures.get((name, f"{mode}_SS"), ("", None))[0]
            values = [figures.get((name, f"{mode}_{corner}"), ("", None))[1] for corner in ("SS", "TT", "FF")]
            print(f"{mode:5} {name:15} {kind:16} " + " ".join(f"{value:10.2f}" if value is not None else "      none"
                                                            for value in values))
    print("reset       worst delay + setup to a synchronizer   SS (ps)          TT (ps)          FF (ps)")
    for name in RESETS:
        cells = []
        for corner in ("SS", "TT", "FF"):
            worst = max(delays.get((name, corner), [(None, None, None)]), key=lambda entry: entry[0] or 0)
            cells.append(f"{worst[1]:7.2f} + {worst[2]:5.2f}" if worst[0] is not None else "           none")
        print(f"{name:11} {'':38}" + "  ".join(cells))
    for message in failures[:40]:
        print(f"FAIL {message}")
    print(f"views check: {passed} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
