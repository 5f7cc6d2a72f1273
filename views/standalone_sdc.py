#!/usr/bin/env python3
"""Write a mode's constraints so that they stand alone.

The port budgets of the project's constraints count from the register that the sign-off
helper finds nearest the built tree's mean clock arrival. That register differs by corner,
so the copy carries the one found at each corner, and the one found with all three read.
"""
import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF", "all")
HELPER = re.compile(r"^source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
TREE_BUILT = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n((?:    .*\n)+?)\}\n", re.M)
ENV_DEFAULT = re.compile(
    r"^set (\w+) (\S+)\nif \{\[info exists ::env\((\w+)\)\]\} \{\n    set \1 \$::env\(\3\)\n\}\n", re.M)
LAYOUT_FORM = re.compile(
    r"^( *)if \{\[info exists ::mfp_layout_constraints\]\} \{\n(?:\1    .*\n)+?\1\} else \{\n((?:\1    .*\n)+?)\1\}\n", re.M)
OUTSIDE = re.compile(r"(?:^|[;\[{])\s*(?:source|read_sdc|include|open)\b"
                     r"|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/|::env|::mfp_")


def fail(message):
    sys.exit(f"standalone_sdc: {message}")


def references(report):
    found = {}
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "reference":
                if len(words) != 4:
                    fail(f"{report}: unreadable line: {line.strip()}")
                found[words[1]] = (words[2], words[3])
    if not found:
        fail(f"{report} names no reference register; was the clock tree built?")
    return found


def selection(name, clocks, pins):
    lines = [
        "# port budgets count from the register nearest the built tree's mean clock arrival, which is another",
        "# register at each corner; the corner is told by the cell libraries read, and with more than one",
        "# corner read, the register nearest the mean at all three corners stands in",
        "set corners_read {}",
        "foreach library_corner {SS TT FF} {",
        "    if {[llength [get_libs -quiet *_${library_corner}_*]]} {",
        "        lappend corners_read $library_corner",
        "    }",
        "}",
        "if {![llength $corners_read]} {",
        f'    error "{name}: no cell library of the SS, TT or FF corner has been read"',
        "}",
        'set timing_corner [expr {[llength $corners_read] == 1 ? [lindex $corners_read 0] : "all"}]',
        "set reference_pins {",
    ]
    for corner in CORNERS:
        entries = " ".join(f"{clock} {{{pins[corner][clock]}}}" for clock in clocks)
        lines.append(f"    {corner} {{{entries}}}")
    lines.append("}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="REPORT",
                            help=f"timing report of the constraints with the {corner} libraries")
    parser.add_argument("--env", action="append", default=[], metavar="NAME=VALUE",
                        help="value of an environment variable that the constraints read")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    values = dict(item.split("=", 1) for item in args.env)

    with open(args.constraints) as sdc:
        text = sdc.read()
    found = {corner: references(getattr(args, corner)) for corner in CORNERS}

    # settings from the environment become the values the views were written with
    def setting(match):
        variable, default, name = match.groups()
        if name not in values:
            fail(f"{args.constraints}: {name} is read from the environment, and --env gives no value")
        return f"set {variable} {values[name]}\n"
    text = ENV_DEFAULT.sub(setting, text)

    # the layout's form of an exception is left out, the sign-off form kept
    text = LAYOUT_FORM.sub(lambda match: re.sub(r"^    ", "", match.group(2), flags=re.M), text)

    text, count = TREE_BUILT.subn(lambda match: re.sub(r"^    ", "", match.group(1), flags=re.M), text)
    if count == 0:
        fail(f"{args.constraints}: no clock_tree_built condition to resolve")

    # the reference register of every clock, at each corner
    pins = {corner: {} for corner in CORNERS}
    clocks = []
    for line in text.splitlines():
        match = ARRIVAL.match(line)
        if not match:
            continue
        variable, clock = match.groups()
        clocks.append(clock)
        for corner in CORNERS:
            if variable not in found[corner]:
                fail(f"the {corner} report has no reference register for {variable}")
            reported_clock, pin = found[corner][variable]
            if reported_clock != clock:
                fail(f"the {corner} report gives {variable} the clock {reported_clock}, not {clock}")
            if re.search(r"[{}\\\s]", pin):
                fail(f"pin name {pin} cannot stand in braces")
            pins[corner][clock] = pin
    if not clocks:
        fail(f"{args.constraints}: no at_mean_arrival to resolve")

    name = args.output.rsplit("/", 1)[-1]
    output = [f"# Generated by make views (views/standalone_sdc.py) from {args.constraints} "
              "and the routed database's clock tree. Do not edit."]
    helpers = 0
    for line in text.splitlines():
        if HELPER.match(line):
            helpers += 1
            output.extend(selection(name, clocks, pins))
            continue
        match = ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if helpers == 0:
                fail(f"{args.constraints}: at_mean_arrival comes before the helper is sourced")
            output.append(f"set {variable} [list -clock {clock} -reference_pin "
                          f"[get_pins [dict get $reference_pins $timing_corner {clock}]]]")
            continue
        output.append(line)
    if helpers != 1:
        fail(f"{args.constraints}: the helper is sourced {helpers} times, not once")

    for number, line in enumerate(output, 1):
        if not line.lstrip().startswith("#") and OUTSIDE.search(line):
            fail(f"line {number} still reads from outside the file: {line.strip()}")
    result = "\n".join(output) + "\n"
    with open(args.output, "w") as sdc:
        sdc.write(result)


if __name__ == "__main__":
    main()
