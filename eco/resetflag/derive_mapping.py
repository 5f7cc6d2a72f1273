#!/usr/bin/env python3
"""Mapping of the video reset flag onto the spare cells of the release 1.4 at hand, from mapping_template.json."""

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import time

# the liberty, netlist, simulation and proof model of release 1.3's ECO, imported without leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "status"))
import netlist_patch as model  # noqa: E402

SUPPORT_LIMIT = 20
SCAN_SPREAD_LIMIT = 0.05
PROOF_TIMEOUT_MS = 20000
SCAN_PINS = {"SE", "SI"}
TEST_CLOCK_MUX = re.compile(r"^u_ring_clock\.")


class MappingError(Exception):
    pass


def fail(text):
    raise MappingError(text)


def log(text):
    print(text, flush=True)


def glob_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# layout positions

class Layout:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.nets = set()
        section = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        self.cells[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0,
                                                                         int(match.group(4)) / 1000.0)
                elif section == "PINS":
                    match = re.match(r"\s*- (\S+) ", line)
                    if match:
                        port = match.group(1).replace("\\", "")
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if placed:
                        self.ports[port] = (int(placed.group(1)) / 1000.0, int(placed.group(2)) / 1000.0)
                elif section == "NETS":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        self.nets.add(match.group(1))
        if not self.cells or not self.nets:
            fail(f"{path} holds no placed cells or nets")

    def cell(self, name):
        if name not in self.cells:
            fail(f"the layout has no cell {name}")
        return self.cells[name]

    def points(self, design, net):
        found = []
        instance, pin = design.driver.get(net, (None, None))
        if instance is None and pin in self.ports:
            found.append(self.ports[pin])
        elif instance is not None and instance in self.cells:
            found.append(self.cells[instance])
        for instance, _ in design.sinks.get(net, ()):
            if instance in self.cells:
                found.append(self.cells[instance])
        return found


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def reach(point, points):
    return min((distance(point, other) for other in points), default=math.inf)


# template functions

def parse_expression(text):
    labels = []

    def placeholder(match):
        name = match.group(1)
        labels.append(name if name.startswith("port:") else "reg:" + name)
        return f"x{len(labels) - 1}"

    body = re.sub(r"\{([^{}]+)\}", placeholder, text)
    try:
        tree = model.parse_function(body)
    except model.PatchError as error:
        fail(f"unreadable function {text!r}: {error}")
    return tree, {f"x{index}": label for index, label in enumerate(labels)}


def evaluate_expression(tree, variables, values, mask):
    names = {name: f"values[{label!r}]" for name, label in variables.items()}
    return eval(f"lambda values, M: {model.ast_python(tree, names)}")(values, mask)


class Functions:
    """exact search of the base netlist for nets that compute a function of a few registers and ports"""

    def __init__(self, design):
        self.design = design
        self.support = {}
        for net in set(design.driver) | set(design.sinks):
            label = design.source_label(net)
            if label is not None:
                self.support[net] = frozenset() if label[0] == "const" else frozenset([label[1]])
        for instance in design.order:
            master = design.masters[instance]
            pins = design.pins(instance)
            support = frozenset()
            for pin in master.inputs:
                net = pins[pin]
                inner = frozenset() if net.startswith("1'b") else self.support.get(net)
                if inner is None:
                    support = None
                    break
                support = support | inner
                if len(support) > SUPPORT_LIMIT:
                    support = None
                    break
            for pin in master.functions:
                if pin in pins:
                    self.support[pins[pin]] = support

    def tables(self, nets, labels):
        order = sorted(labels)
        width = 1 << len(order)
        mask = (1 << width) - 1
        patterns = {}
        for index, label in enumerate(order):
            period = 2 << index
            block = ((1 << (1 << index)) - 1) << (1 << index)
            patterns[label] = sum(block << (start * period) for start in range(width // period))
        design = self.design
        values = {}

        def value(net):
            if net.startswith("1'b"):
                return mask if net[3] == "1" else 0
            if net in values:
                return values[net]
            label = design.source_label(net)
            if label[0] == "const":
                return mask if label[1] else 0
            return patterns[label[1]] ^ mask if label[2] else patterns[label[1]]

        cells, _ = design.cone(nets)
        for instance in cells:
            master = design.masters[instance]
            pins = design.pins(instance)
            arguments = [value(pins[pin]) for pin in master.inputs]
            for pin, function in master.evaluate.items():
                if pin in pins:
                    values[pins[pin]] = function(*arguments, mask)
        return {net: value(net) for net in nets}, patterns, mask

    def find(self, text):
        tree, variables = parse_expression(text)
        labels = frozenset(variables.values())
        if len(labels) > SUPPORT_LIMIT:
            fail(f"{text!r} reads {len(labels)} registers and ports, more than {SUPPORT_LIMIT}")
        candidates = sorted(net for net, support in self.support.items()
                            if support and support <= labels and not net.startswith("1'b"))
        tables, patterns, mask = self.tables(candidates, labels)
        target = evaluate_expression(tree, variables, patterns, mask)
        if target in (0, mask):
            fail(f"{text!r} is constant")
        true = [net for net in candidates if tables[net] == target]
        inverted = [net for net in candidates if tables[net] == target ^ mask]
        return true, inverted


# proofs

class Formula:
    def __init__(self):
        self.lines = []
        self.variables = {}
        self.count = 0

    def leaf(self, label, inverted=False):
        if label not in self.variables:
            self.variables[label] = f"v{len(self.variables)}"
            self.lines.append(f"(declare-const {self.variables[label]} Bool)")
        name = self.variables[label]
        return f"(not {name})" if inverted else name

    def expression(self, tree, variables):
        return model.ast_smt(tree, {name: self.leaf(label) for name, label in variables.items()})

    def nets(self, design, nets, override=None):
        cells, _ = design.cone(nets)
        names = {}

        def term(net):
            if net.startswith("1'b"):
                return "true" if net[3] == "1" else "false"
            if net in names:
                return names[net]
            label = design.source_label(net)
            if label is None:
                fail(f"{design.label}: net {net} has no source")
            if label[0] == "const":
                return "true" if label[1] else "false"
            return self.leaf(label[1], label[2])

        for instance in cells:
            master = design.masters[instance]
            pins = design.pins(instance)
            arguments = {pin: override[(instance, pin)] if override and (instance, pin) in override else term(pins[pin])
                         for pin in master.inputs}
            for pin, function in master.smt.items():
                if pin in pins:
                    symbol = f"n{self.count}"
                    self.count += 1
                    self.lines.append(f"(define-fun {symbol} () Bool {model.ast_smt(function, arguments)})")
                    names[pins[pin]] = symbol
        return [term(net) for net in nets]

    def solve(self, queries):
        """each query is a formula; returns True where it can be satisfied"""
        if not queries:
            return []
        script = [f"(set-option :timeout {PROOF_TIMEOUT_MS})"] + self.lines
        script += [f"(push 1)(assert {query})(check-sat)(pop 1)" for query in queries]
        try:
            result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True,
                                    text=True, timeout=60 + len(queries) * PROOF_TIMEOUT_MS / 1000)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the solver did not run: {error}")
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if result.returncode != 0 or len(answers) != len(queries) or any(a not in ("sat", "unsat") for a in answers):
            fail(f"the solver gave {answers[:5]} for {len(queries)} queries: {(result.stderr or result.stdout)[-300:]}")
        return [answer == "sat" for answer in answers]


# the base netlist

def clock_source(design, net):
    while True:
        instance, pin = design.driver[net]
        if instance is None:
            return ("port", pin)
        master = design.masters[instance]
        if master.kind == "icg":
            return ("gate", instance)
        if master.kind == "comb" and len(master.inputs) == 1:
            net = design.pins(instance)[master.inputs[0]]
            continue
        if master.kind == "comb" and TEST_CLOCK_MUX.match(instance):
            sources = {clock_source(design, design.pins(instance)[pin]) for pin in master.inputs}
            if ("port", "ring_clk") in sources:
                return ("port", "ring_clk")
        return ("cell", instance)


def scan_source(design, net):
    while True:
        instance, pin = design.driver.get(net, (None, None))
        if instance is None:
            return ("port", pin)
        master = design.masters[instance]
        if master.kind == "flop":
            return ("flop", instance)
        if master.kind == "comb" and len(master.inputs) == 1:
            net = design.pins(instance)[master.inputs[0]]
            continue
        return ("cell", instance)


class Chains:
    def __init__(self, design):
        self.design = design
        self.before = {}
        successors = {}
        for instance, master in design.masters.items():
            if master.kind != "flop" or instance.startswith("spare_"):
                continue
            net = design.pins(instance).get("SI")
            if net is None:
                continue
            source = scan_source(design, net)
            self.before[instance] = source
            successors.setdefault(source, []).append(instance)
        if any(len(found) > 1 for found in successors.values()):
            fail("a scan output feeds more than one scan input")
        self.chain = {}
        self.lengths = {}
        for source in sorted(s for s in successors if s[0] == "port"):
            match = re.match(r"^scan_in\[(\d+)\]$", source[1])
            if not match:
                fail(f"a chain starts at port {source[1]}")
            index = int(match.group(1))
            count = 0
            current = successors[source][0]
            while True:
                self.chain[current] = index
                count += 1
                following = successors.get(("flop", current))
                if not following:
                    break
                current = following[0]
            self.lengths[index] = count
        if len(self.chain) != len(self.before):
            fail(f"{len(self.before) - len(self.chain)} scan flops lie on no chain from a scan input")

    def spread(self, lengths):
        return (max(lengths.values()) - min(lengths.values())) / max(lengths.values())


# the mapping

class Generator:
    def __init__(self, template, base, reference, layout, library):
        self.template = template
        self.base = base
        self.reference = reference
        self.layout = layout
        self.library = library
        self.functions = Functions(base)
        self.roles = {}
        self.spares = []
        self.moved = []
        self.links = []
        self.claimed = set()
        self.inverted = {}
        self.altered = set()
        self.report = []
        self.reach_limit = float(template.get("reach_um", 15.0))

    @property
    def rewired(self):
        return self.moved + self.links

    def note(self, text):
        self.report.append(text)
        log(text)

    # a role's nets of either polarity, proved equal to its function
    def role(self, name):
        if name in self.roles:
            return self.roles[name]
        if name not in self.template["roles"]:
            fail(f"the template has no role {name}")
        definition = self.template["roles"][name]
        if isinstance(definition, str):
            true, inverted = self.functions.find(definition)
        elif isinstance(definition, dict) and "data_of" in definition:
            true, inverted = self.data_of(definition["data_of"])
        else:
            fail(f"role {name} is neither a function nor a register's data")
        self.roles[name] = (true, inverted)
        return true, inverted

    def register(self, key, design=None):
        design = design or self.base
        if key not in design.registers:
            fail(f"{design.netlist.path} has no register {key}")
        return design.registers[key]

    def data_of(self, key):
        instance = self.register(key)
        master = self.base.masters[instance]
        data = self.base.pins(instance)[master.data_pin]
        value = self.base.values[data]
        full = self.base.shared.mask
        true = sorted(n for n, v in self.base.values.items() if v == value and not n.startswith("1'b"))
        inverted = sorted(n for n, v in self.base.values.items() if v == value ^ full and not n.startswith("1'b"))
        formula = Formula()
        terms = formula.nets(self.base, [data] + true + inverted)
        queries = [f"(xor {terms[0]} {term})" for term in terms[1:1 + len(true)]]
        queries += [f"(= {terms[0]} {term})" for term in terms[1 + len(true):]]
        differ = formula.solve(queries)
        proved_true = [net for net, bad in zip(true, differ[:len(true)]) if not bad]
        proved_inverted = [net for net, bad in zip(inverted, differ[len(true):]) if not bad]
        return proved_true, proved_inverted

    def nearest(self, candidates, point):
        return sorted(candidates, key=lambda net: (reach(point, self.layout.points(self.base, net)),
                                                   len(self.base.sinks.get(net, ())), net))[0]

    def existing_net(self, reference, spare_point):
        inverted = reference.startswith("@!")
        name = reference[2:] if inverted else reference[1:]
        true, complement = self.role(name)
        true = [net for net in true if net not in self.altered]
        complement = [net for net in complement if net not in self.altered]
        candidates = complement if inverted else true
        if candidates:
            return self.nearest(candidates, spare_point), f"{reference[1:]} ({len(candidates)} nets)"
        others = true if inverted else complement
        if not others:
            fail(f"no net of release 1.4 computes {name} in either polarity")
        return self.inverter(reference[1:], others, spare_point)

    # A polarity that release 1.4 lacks comes from a spare inverter of the template's list, the free one nearest
    # the gate that first needs it.
    def inverter(self, wanted, sources, point):
        if wanted in self.inverted:
            return self.inverted[wanted], f"{wanted}, inverted by a spare"
        free = [name for name in self.template.get("inverters", []) if name not in self.claimed]
        if not free:
            fail(f"no net of release 1.4 computes {wanted}, and no spare inverter of the template is left")
        name = sorted(free, key=lambda n: distance(point, self.layout.cell(n)))[0]
        master = self.check_spare(name)
        if sorted(master.inputs) != ["A"] or master.truth["Y"] != (1, 1):
            fail(f"{name} is not an inverter")
        self.claimed.add(name)
        net = wanted.replace("!", "") + ("_n" if wanted.startswith("!") else "")
        if net in self.base.driver or net in self.base.sinks:
            fail(f"the net name {net} is taken in release 1.4")
        source = self.nearest(sources, self.layout.cell(name))
        self.inverted[wanted] = net
        self.spares.append({"instance": name, "function": f"{wanted.lstrip('!')}, "
                            f"{'inverted' if wanted.startswith('!') else 'true polarity'}, which release 1.4 lacks",
                            "pins": {"A": source, "Y": net}, "optional": False,
                            "found": {"A": f"{wanted} inverted ({len(sources)} nets)"}})
        return net, f"{wanted}, inverted by {name}"

    def check_spare(self, name):
        if not name.startswith("spare_") or name not in self.base.masters:
            fail(f"{name} is not a spare cell of release 1.4")
        master = self.base.masters[name]
        for pin, net in self.base.pins(name).items():
            direction = master.direction(pin)
            if direction == "input" and not re.match(r"^spare_.*_tie", net):
                fail(f"input {pin} of {name} is on {net}, not on a tie net: the spare is in use")
            if direction == "output":
                fail(f"output {pin} of {name} drives {net}: the spare is in use")
        return master

    def clock_leaf(self, key, domain):
        instance = self.register(key)
        master = self.base.masters[instance]
        leaf = self.base.pins(instance)[master.clock_pin]
        source = clock_source(self.base, leaf)
        if source != ("port", domain):
            fail(f"the clock of {key} ({leaf}) comes from {source[0]} {source[1]}, not from an ungated {domain} tree")
        return leaf

    def domain_of(self, instance):
        master = self.base.masters[instance]
        return clock_source(self.base, self.base.pins(instance)[master.clock_pin])

    def link(self, flop_point, leaf, domain, chains, lengths, taken):
        candidates = []
        for after, before in chains.before.items():
            if before[0] != "flop" or after in taken or before[1] in taken:
                continue
            if self.domain_of(after) != ("port", domain) or self.domain_of(before[1]) != ("port", domain):
                continue
            pins = self.base.pins(after)
            net = pins["SI"]
            driver = self.base.driver[net][0]
            same_leaf = pins["CLK"] == leaf and self.base.pins(before[1])["CLK"] == leaf
            start = self.layout.cell(driver)
            end = self.layout.cell(after)
            added = distance(start, flop_point) + distance(flop_point, end) - distance(start, end)
            candidates.append((0 if same_leaf else 1, added, after, before[1], net))
        for same_leaf, added, after, before, net in sorted(candidates):
            trial = dict(lengths)
            trial[chains.chain[after]] += 1
            if chains.spread(trial) <= SCAN_SPREAD_LIMIT:
                return after, before, net, added, same_leaf == 0
        fail(f"no link of a {domain} chain takes a new flop within {100 * SCAN_SPREAD_LIMIT:.0f}% balance")

    def build(self):
        chains = Chains(self.base)
        lengths = dict(chains.lengths)
        self.note(f"chains: {len(lengths)}, {min(lengths.values())} to {max(lengths.values())} flops")
        taken = set()
        names = [entry["instance"] for entry in self.template["spares"]]
        if len(set(names)) != len(names):
            fail("the template uses a spare twice")
        self.claimed.update(names)

        # existing pins that move to the new nets; what they drive no longer computes its old function
        for move in self.template["moves"]:
            if "data_of" in move:
                instance = self.register(move["data_of"])
                pin = self.base.masters[instance].data_pin
                self.moved.append({"instance": instance, "pin": pin, "from": self.base.pins(instance)[pin],
                                   "to": move["to"]})
            else:
                self.move_loads(move)
        stack = [change["instance"] for change in self.moved]
        while stack:
            instance = stack.pop()
            master = self.base.masters[instance]
            if master.kind != "comb":
                continue
            for pin in master.functions:
                net = self.base.pins(instance).get(pin)
                if net is not None and net not in self.altered:
                    self.altered.add(net)
                    stack.extend(sink for sink, _ in self.base.sinks.get(net, ()))

        # spares, their existing inputs and, for flops, clock, scan enable and chain link
        for entry in self.template["spares"]:
            name = entry["instance"]
            master = self.check_spare(name)
            point = self.layout.cell(name)
            pins = {}
            found = {}
            for pin, net in entry["pins"].items():
                if net.startswith("@"):
                    pins[pin], found[pin] = self.existing_net(net, point)
                else:
                    pins[pin] = net
            spare = {"instance": name, "function": entry["function"]}
            if "register" in entry:
                if master.kind != "flop":
                    fail(f"{name} is not a flop, yet the template gives it register {entry['register']}")
                spare["register"] = self.register(entry["register"], self.reference)
                if entry["register"] in self.base.registers:
                    fail(f"register {entry['register']} is in release 1.4 already")
                domain = entry["domain"]
                pins[master.clock_pin] = self.clock_leaf(entry["clock_of"], domain)
                after, before, net, added, same_leaf = self.link(point, pins[master.clock_pin], domain, chains,
                                                                 lengths, taken)
                taken.update({after, before})
                lengths[chains.chain[after]] += 1
                pins["SE"] = self.base.pins(after)["SE"]
                pins["SI"] = net
                output = [pin for pin in master.polarity if pin in pins]
                if len(output) != 1:
                    fail(f"{name} needs exactly one output in the template")
                self.links.append({"instance": after, "pin": "SI", "from": net, "to": pins[output[0]]})
                found["SI"] = (f"chain {chains.chain[after]}, after {model.register_key(before)}, before "
                               f"{model.register_key(after)}, {added:+.1f} um{'' if same_leaf else ', another leaf'}")
            signal = {pin for pin, direction in master.directions.items() if direction in ("input", "output")}
            if set(pins) != signal:
                fail(f"{name}: the template connects {sorted(pins)}, the cell has {sorted(signal)}")
            spare["pins"] = {pin: pins[pin] for pin in sorted(pins, key=lambda p: (master.direction(p) == "output", p))}
            spare["optional"] = entry.get("optional", False)
            spare["found"] = found
            self.spares.append(spare)
        self.lengths = lengths
        self.spread = chains.spread(lengths)


        # an optional spare whose output nothing reads is left out
        loads = collections.Counter()
        for spare in self.spares:
            master = self.base.masters[spare["instance"]]
            for pin, net in spare["pins"].items():
                if master.direction(pin) == "input":
                    loads[net] += 1
        for change in self.rewired:
            loads[change["to"]] += 1
        kept = []
        for spare in self.spares:
            master = self.base.masters[spare["instance"]]
            outputs = [net for pin, net in spare["pins"].items() if master.direction(pin) == "output"]
            if spare["optional"] and not any(loads[net] for net in outputs):
                self.note(f"{spare['instance']} is not needed on this layout")
                continue
            kept.append(spare)
        self.spares = kept

    def move_loads(self, move):
        true, inverted = self.role(move["role"])
        group = {net: False for net in true}
        group.update({net: True for net in inverted})
        if not group:
            fail(f"no net of release 1.4 computes {move['role']}")
        patterns = [glob_pattern(p) for p in move["endpoints"]]
        condition = None
        if "when" in move:
            condition = parse_expression(self.template["roles"][move["when"]])
        base = self.base

        def driver_rank(net):
            instance = base.driver[net][0]
            return (instance in base.position, base.position.get(instance, -1), net)

        switched = set()
        moved = []
        for net in sorted(group, key=driver_rank):
            if net in switched:
                continue
            for instance, pin in sorted(base.sinks.get(net, ())):
                master = base.masters[instance]
                if pin in SCAN_PINS or pin == master.clock_pin:
                    continue
                inside, outside, beyond = self.effect(instance, pin, patterns, condition)
                output = None
                if master.kind == "comb" and len(master.inputs) == 1:
                    output = base.pins(instance).get(next(iter(master.functions)))
                link = output in group
                if inside and not outside and not beyond:
                    target_inverted = group[net]
                    target = move.get("to_inverted") if target_inverted else move["to"]
                    if target is None:
                        fail(f"{instance}/{pin} reads {move['role']} inverted and must move, but the template has "
                             f"no inverted net for it")
                    self.moved.append({"instance": instance, "pin": pin, "from": net, "to": target})
                    moved.append(f"{instance}/{pin}")
                    if link:
                        switched.add(output)
                elif inside and outside and not link:
                    fail(f"{instance}/{pin} on {net} acts both on {move['endpoints']} and on other registers")
        if not moved:
            fail(f"no load of {move['role']} acts on {move['endpoints']} alone")
        self.note(f"{move['role']}: nets {', '.join(sorted(group))}; moved {', '.join(moved)}")

    # whether changing the value at one input pin shows at the endpoints named, at others, and outside the condition
    def effect(self, instance, pin, patterns, condition):
        base = self.base
        reached = {}
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master = base.masters[current]
            if master.kind != "comb":
                continue
            for output in master.functions:
                net = base.pins(current).get(output)
                for sink, sink_pin in base.sinks.get(net, ()):
                    sink_master = base.masters[sink]
                    if sink_master.kind == "comb":
                        stack.append(sink)
                    elif sink_master.kind == "flop" and sink_pin == sink_master.data_pin:
                        reached[model.register_key(sink)] = base.pins(sink)[sink_pin]
                    elif sink_master.kind in ("icg", "macro"):
                        reached[f"{sink}/{sink_pin}"] = base.pins(sink)[sink_pin]
                if net in base.netlist.ports:
                    reached[f"port:{net}"] = net
        master = base.masters[instance]
        formula = Formula()
        if master.kind == "comb":
            keys = sorted(reached)
            nets = [reached[key] for key in keys]
            low = formula.nets(base, nets, {(instance, pin): "false"})
            high = formula.nets(base, nets, {(instance, pin): "true"})
            differences = {key: f"(xor {a} {b})" for key, a, b in zip(keys, low, high)}
        else:
            differences = {model.register_key(instance) if pin == master.data_pin else f"{instance}/{pin}": "true"}

        def any_of(terms):
            return "(or false " + " ".join(terms) + ")"

        named = [term for key, term in differences.items() if any(p.match(key) for p in patterns)]
        other = [term for key, term in differences.items() if not any(p.match(key) for p in patterns)]
        queries = [any_of(named), any_of(other)]
        if condition is not None:
            queries.append(f"(and {any_of(named)} (not {formula.expression(*condition)}))")
        answers = formula.solve(queries)
        return answers[0], answers[1], answers[2] if condition is not None else False

    # the netlist with the mapping applied, against the synthesized patched RTL
    def check(self):
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.base.netlist.instances.items()}
        renamed = {}
        for spare in self.spares:
            master, _ = instances.pop(spare["instance"])
            name = spare.get("register", spare["instance"])
            renamed[spare["instance"]] = name
            instances[name] = (master, dict(spare["pins"]))
        for change in self.rewired:
            name = renamed.get(change["instance"], change["instance"])
            pins = instances[name][1]
            if pins.get(change["pin"]) != change["from"]:
                fail(f"{change['instance']}/{change['pin']} is not on {change['from']}")
            pins[change["pin"]] = change["to"]
        changed = model.Design(model.Netlist(self.base.netlist.path + " (mapped)", self.base.netlist.ports, instances),
                               self.library, self.base.shared, "mapped")
        reference = self.reference

        # every endpoint by simulation
        def value(design, net):
            if net.startswith("1'b"):
                return design.shared.mask if net[3] == "1" else 0
            return design.values[net]

        differ = []
        for key, (_, _, net) in reference.endpoints.items():
            if key.endswith("/CLK"):
                continue
            if key not in changed.endpoints:
                fail(f"endpoint {key} of the synthesized patched RTL is not in the mapped netlist")
            if value(changed, changed.endpoints[key][2]) != value(reference, net):
                differ.append(key)
        extra = [key for key in changed.endpoints if key not in reference.endpoints and not key.startswith("spare_")
                 and not key.endswith("/CLK")]
        if extra:
            fail(f"endpoints of the mapped netlist that the synthesized patched RTL lacks: {extra[:10]}")
        if differ:
            fail(f"{len(differ)} endpoints differ from the synthesized patched RTL in simulation: {sorted(differ)[:10]}")

        # the endpoints that the change reaches, by proof
        touched = set()
        for spare in self.spares:
            touched.update(spare["pins"].values())
        touched.update(change["to"] for change in self.rewired)
        endpoint_of = collections.defaultdict(list)
        for key, (instance, pin, net) in changed.endpoints.items():
            if not key.endswith("/CLK") and key in reference.endpoints:
                endpoint_of[net].append(key)
        affected = set()
        stack = [net for net in touched if not net.startswith("1'b")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            affected.update(endpoint_of.get(net, ()))
            for instance, _ in changed.sinks.get(net, ()):
                master = changed.masters[instance]
                if master.kind == "comb":
                    stack.extend(changed.pins(instance)[pin] for pin in master.functions if pin in changed.pins(instance))
        pairs = []
        keys = []
        structural = 0
        for key in sorted(affected):
            net = changed.endpoints[key][2]
            other = reference.endpoints[key][2]
            if changed.reps[net] == reference.reps[other]:
                structural += 1
            else:
                pairs.append((changed, net, reference, other))
                keys.append(key)
        prover = model.Prover()
        answers = prover.prove(pairs)
        failed = [key for key, answer in zip(keys, answers) if answer != "unsat"]
        if failed:
            fail(f"endpoints not proved equal to the synthesized patched RTL: {failed}")
        self.note(f"check: {len(reference.endpoints)} endpoints equal in simulation; the {len(affected)} that the "
                  f"change reaches proved equal ({structural} by structure, {len(pairs)} by the solver)")

        # distance from each used spare to the nearest other pin of every net that it joins
        far = []
        for spare in self.spares:
            name = renamed[spare["instance"]]
            point = self.layout.cell(spare["instance"])
            for pin, net in spare["pins"].items():
                others = []
                for instance, _ in changed.sinks.get(net, ()):
                    if instance != name:
                        others.append(self.layout.cell(self.original(instance, renamed)))
                driver = changed.driver.get(net, (None, None))[0]
                if driver is None and net in self.layout.ports:
                    others.append(self.layout.ports[net])
                elif driver is not None and driver != name:
                    others.append(self.layout.cell(self.original(driver, renamed)))
                spare.setdefault("reach", {})[pin] = reach(point, others)
                if reach(point, others) > self.reach_limit:
                    far.append(f"{spare['instance']}/{pin} on {net}, {reach(point, others):.1f} um")
        if far:
            fail(f"spares farther than {self.reach_limit} um from what they join: {far}")

    @staticmethod
    def original(instance, renamed):
        for spare, name in renamed.items():
            if name == instance:
                return spare
        return instance

    def document(self, sources):
        spares = []
        for spare in self.spares:
            entry = {"instance": spare["instance"], "function": spare["function"]}
            if "register" in spare:
                entry["register"] = spare["register"]
            entry["pins"] = spare["pins"]
            spares.append(entry)
        return {"generated": f"written by eco/resetflag/derive_mapping.py from {sources}; edit the template, "
                             "not this file",
                "start": self.template["start"], "spares": spares, "rewired": self.rewired}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True)
    parser.add_argument("--base", required=True, help="release 1.4's final netlist")
    parser.add_argument("--def", dest="layout", required=True, help="release 1.4's final DEF")
    parser.add_argument("--reference", required=True, help="the level's synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="table of the spares, their nets and distances")
    arguments = parser.parse_args()

    started = time.time()
    try:
        try:
            template = json.load(open(arguments.template))
        except (OSError, ValueError) as error:
            fail(f"cannot read {arguments.template}: {error}")
        library = model.Library(model.library_files())
        shared = model.Shared()
        base = model.Design(model.read_verilog(arguments.base), library, shared, "base")
        reference = model.Design(model.read_verilog(arguments.reference), library, shared, "reference")
        layout = Layout(arguments.layout)
        log(f"read release 1.4 ({len(base.masters)} cells) and the patched synthesis ({time.time() - started:.0f} s)")

        generator = Generator(template, base, reference, layout, library)
        generator.build()
        generator.check()
        for spare in generator.spares:
            for pin, net in spare["pins"].items():
                if net in base.driver or net in base.sinks:
                    if net not in layout.nets:
                        fail(f"net {net} of {spare['instance']}/{pin} is named otherwise in the DEF")
                elif net in layout.nets:
                    fail(f"the new net {net} is already in release 1.4")
    except (MappingError, model.PatchError) as error:
        print(f"derive_mapping: error: {error}", file=sys.stderr)
        return 1

    document = generator.document(f"{arguments.template} and release 1.4's netlist")
    text = json.dumps(document, indent=2) + "\n"
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".new", arguments.out)

    lines = [f"{'spare':28s} {'pin':4s} {'net':34s} {'reach_um':>8s}  found as"]
    for spare in generator.spares:
        for pin, net in spare["pins"].items():
            lines.append(f"{spare['instance']:28s} {pin:4s} {net:34s} {spare['reach'][pin]:8.1f}  "
                         f"{spare['found'].get(pin, '')}")
    lines += [""] + [f"moved {c['instance']}/{c['pin']}: {c['from']} -> {c['to']}" for c in generator.rewired]
    lines += ["", "chain lengths: " + " ".join(f"{k}:{v}" for k, v in sorted(generator.lengths.items())),
              f"chain spread: {100 * generator.spread:.2f}%"]
    lines += generator.report
    lines.append(f"used {len(generator.spares)} spares, moved {len(generator.rewired)} pins "
                 f"({time.time() - started:.0f} s)")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
