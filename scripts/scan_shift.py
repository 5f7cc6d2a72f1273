#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(\S)"
)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SPARE_NAME = re.compile(r"spare_(?:\d+|s\d+|ring)_\d+_[A-Za-z0-9]+_\d+")
SPARE_REASON = ("spare cells for a metal-only change, whose CLK, D, SE and SI are tied low and QN is open, "
                "so they belong to no chain and no clock tree until a change uses them")


class Fault(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, based, number, other = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif name is not None:
            yield ("id", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        raw = format(int(digits), "b")
    else:
        raw = "".join(
            c * bits_per_digit if c in "xz?" else format(int(c, 16), f"0{bits_per_digit}b")
            for c in digits
        )
    width = int(width) if width else 32
    raw = raw.rjust(width, "0")[-width:]
    return ["const" + ("x" if c in "xz?" else c) for c in raw]


# ports of the kit's cell models, and which cells are plain buffers or inverters
def read_models(paths):
    models = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, _, header, body = match.groups()
            directions = {}
            order = [p.strip() for p in (header or "").split(",") if p.strip()]
            for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in re.sub(r"\[[^\]]*\]", " ", decl.group(2)).replace(" reg ", " ").split(","):
                    if port.strip():
                        directions[port.strip().split()[-1]] = decl.group(1)
            kind = None
            if order == ["Y", "A"]:
                if re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)", body, re.M):
                    kind = "buffer"
                elif re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)", body, re.M):
                    kind = "inverter"
            models[name] = {"order": order, "dir": directions, "kind": kind}
    return models


def read_macro_ports(path):
    ports = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text):
        ports[match.group(2)] = match.group(1)
    return ports


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self._parse(list(tokens(pathlib.Path(path).read_text())), top)

    def _expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, toks, i):
        kind, value = toks[i]
        if kind == "sym" and value == "{":
            bits = []
            i += 1
            while True:
                part, i = self._expression(toks, i)
                bits += part
                if toks[i] == ("sym", ","):
                    i += 1
                    continue
                if toks[i] == ("sym", "}"):
                    return bits, i + 1
                raise Fault(f"netlist: unexpected {toks[i][1]!r} in a concatenation")
        if kind == "const":
            return constant_bits(value), i + 1
        if kind == "id":
            if toks[i + 1] == ("sym", "["):
                msb = int(toks[i + 2][1])
                if toks[i + 3] == ("sym", ":"):
                    lsb = int(toks[i + 4][1])
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{b}]" for b in range(msb, lsb + step, step)], i + 6
                return [f"{value}[{msb}]"], i + 4
            return self._expand(value), i + 1
        raise Fault(f"netlist: unexpected {value!r} in a connection")

    def _parse(self, toks, top):
        i = 0
        inside = False
        while i < len(toks):
            kind, value = toks[i]
            if not inside:
                if value == "module" and toks[i + 1][1] == top:
                    inside = True
                    while toks[i] != ("sym", ";"):
                        i += 1
                i += 1
                continue
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                i += 1
                width = None
                if toks[i] == ("sym", "["):
                    width = (int(toks[i + 1][1]), int(toks[i + 3][1]))
                    i += 5
                while toks[i] != ("sym", ";"):
                    if toks[i][0] == "id":
                        if width:
                            self.widths[toks[i][1]] = width
                        if value != "wire":
                            self.ports[toks[i][1]] = (value, width)
                    i += 1
                i += 1
                continue
            if value == "assign":
                lhs, i = self._expression(toks, i + 1)
                if toks[i] != ("sym", "="):
                    raise Fault("netlist: assign without '='")
                rhs, i = self._expression(toks, i + 1)
                for target, source in zip(lhs, rhs):
                    self.instances.append(("assign", f"assign {target}", {"A": [source], "Y": [target]}))
                i += 1
                continue
            if kind != "id":
                raise Fault(f"netlist: unexpected {value!r}")
            cell = value
            i += 1
            if toks[i] == ("sym", "#"):
                depth = 0
                i += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(toks[i][1], 0) if toks[i][0] == "sym" else 0
                    i += 1
                    if depth == 0:
                        break
            name = toks[i][1]
            i += 1
            if toks[i] != ("sym", "("):
                raise Fault(f"netlist: instance {name} of {cell} has no connection list")
            i += 1
            pins = {}
            while toks[i] != ("sym", ")"):
                if toks[i] == ("sym", ","):
                    i += 1
                    continue
                if toks[i] != ("sym", "."):
                    raise Fault(f"netlist: instance {name} connects by order")
                pin = toks[i + 1][1]
                i += 3
                if toks[i] == ("sym", ")"):
                    pins[pin] = []
                    i += 1
                    continue
                pins[pin], i = self._expression(toks, i)
                if toks[i] != ("sym", ")"):
                    raise Fault(f"netlist: pin {pin} of {name} is not closed")
                i += 1
            i += 2
            self.instances.append((cell, name, pins))
        raise Fault(f"netlist: module {top} not found or not closed")


def model_name(cell, models):
    if cell in models:
        return cell
    twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
    return twin if twin in models else None


class Tracer:
    def __init__(self, netlist, models, macros, scan_cell, uneven=False):
        self.uneven = uneven
        self.netlist = netlist
        self.models = models
        self.scan_cell = re.compile(scan_cell)
        self.loads = {}
        self.drivers = {}
        self.flops = []
        self.unknown = set()
        for index, (cell, name, pins) in enumerate(netlist.instances):
            if cell == "assign":
                directions = {"A": "input", "Y": "output"}
            elif cell in macros:
                directions = macros[cell]
            else:
                model = model_name(cell, models)
                if model is None:
                    self.unknown.add(cell)
                    continue
                directions = models[model]["dir"]
            if self.scan_cell.match(cell):
                self.flops.append(index)
            for pin, nets in pins.items():
                if directions.get(pin) == "input":
                    for net in nets:
                        self.loads.setdefault(net, []).append((index, pin))
                elif directions.get(pin) == "output":
                    for net in nets:
                        self.drivers.setdefault(net, []).append(index)

    def kind(self, index):
        cell = self.netlist.instances[index][0]
        if cell == "assign":
            return "buffer"
        model = model_name(cell, self.models)
        return self.models[model]["kind"] if model else None

    def driven_by(self, net, cell):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1 or net.split("[")[0] in self.netlist.ports:
            return False
        return re.match(cell, self.netlist.instances[drivers[0]][0]) is not None

    # why a spare_* flop is not tied off as a spare, or None
    def spare_fault(self, index):
        cell, name, pins = self.netlist.instances[index]
        for pin in ("CLK", "D", "SE", "SI"):
            nets = pins.get(pin, [])
            if not nets:
                return f"spare flop {name} has {pin} unconnected"
            if not self.driven_by(nets[0], "TIELO"):
                return f"spare flop {name} has {pin} on {nets[0]}, which no tie-low cell drives alone"
        if pins.get("QN"):
            return f"spare flop {name} drives {pins['QN'][0]} from QN"
        return None

    # flops that never see a clock edge hold an unknown state through the four-state run
    def unclocked(self):
        spares = 0
        faults = []
        for index in self.flops:
            cell, name, pins = self.netlist.instances[index]
            clock = pins.get("CLK", [])
            if clock and not re.fullmatch(r"const[01x]", clock[0]) and not self.driven_by(clock[0], "TIE(LO|HI)"):
                continue
            fault = self.spare_fault(index) if SPARE_NAME.fullmatch(name) else (
                f"flop {name} has its clock on {clock[0] if clock else 'no net'}, so it never leaves the unknown state, "
                f"and only a spare_* flop may")
            if fault:
                faults.append(fault)
            else:
                spares += 1
        return spares, faults

    # scan inputs and scan outputs reached from a net through buffers and inverters
    def next_stops(self, net, inverted=0, depth=0):
        stops = []
        if depth > 16:
            return stops
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, inverted))
        for index, pin in self.loads.get(net, []):
            cell, name, pins = self.netlist.instances[index]
            if self.scan_cell.match(cell) and pin == "SI":
                stops.append(("flop", index, inverted))
                continue
            kind = self.kind(index)
            if kind in ("buffer", "inverter") and pin == "A":
                for out in pins.get("Y", []):
                    stops += self.next_stops(out, inverted ^ (kind == "inverter"), depth + 1)
        return stops

    def trace(self, chains):
        faults = []
        results = []
        owner = {}
        for chain in range(chains):
            net = f"scan_in[{chain}]"
            length = 0
            inversions = 0
            first = last = None
            status = "open"
            while True:
                stops = self.next_stops(net)
                if len(stops) != 1:
                    where = f"after flop {self.netlist.instances[last][1]}" if last is not None else "at its scan input"
                    faults.append(f"chain {chain} {'breaks' if not stops else 'forks'} {where} "
                                  f"({len(stops)} scan inputs or outputs reached)")
                    status = "broken"
                    break
                kind, target, inverted = stops[0]
                inversions += inverted
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        faults.append(f"chain {chain} from scan_in[{chain}] ends at {target}")
                        status = "misrouted"
                    else:
                        status = "ok"
                    break
                name = self.netlist.instances[target][1]
                if target in owner:
                    faults.append(f"chain {chain} reaches flop {name} again, which is already on chain {owner[target]}")
                    status = "loops"
                    break
                owner[target] = chain
                length += 1
                inversions += 1
                first = target if first is None else first
                last = target
                qn = self.netlist.instances[target][2].get("QN", [])
                if len(qn) != 1:
                    faults.append(f"chain {chain} stops at flop {name}, whose QN is not connected")
                    status = "broken"
                    break
                net = qn[0]
            results.append({
                "chain": chain,
                "length": length,
                "inverting": inversions % 2,
                "status": status,
                "first": self.netlist.instances[first][1] if first is not None else "-",
                "last": self.netlist.instances[last][1] if last is not None else "-",
            })

        spares = set()
        for index in self.flops:
            if index not in owner and SPARE_NAME.fullmatch(self.netlist.instances[index][1]):
                fault = self.spare_fault(index)
                if fault:
                    faults.append(fault)
                else:
                    spares.add(index)
        count = len(self.flops) - len(spares)
        missing = [self.netlist.instances[i][1] for i in self.flops if i not in owner and i not in spares]
        if missing:
            faults.append(f"{len(missing)} of {count} scan flops are on no chain, {missing[0]} among them")
        shortest_allowed = count // chains
        longest_allowed = -(-count // chains)
        for result in results:
            if self.uneven:
                break
            if result["status"] == "ok" and not shortest_allowed <= result["length"] <= longest_allowed:
                faults.append(f"chain {result['chain']} holds {result['length']} flops, "
                              f"{shortest_allowed} to {longest_allowed} expected for {count} flops in {chains} chains")
        return results, faults, count, len(spares)


def write_report(path, results, count, spares, spread):
    lines = [f"{'chain':>5}  {'length':>6}  {'inverting':>9}  {'status':<9}  first flop / last flop"]
    for r in results:
        lines.append(f"{r['chain']:>5}  {r['length']:>6}  {'yes' if r['inverting'] else 'no':>9}  {r['status']:<9}  "
                     f"{r['first']} / {r['last']}")
    lengths = [r["length"] for r in results]
    lines.append(f"scan flops {count}, on chains {sum(lengths)}, lengths {min(lengths)} to {max(lengths)}, "
                 f"spread {spread:.2f}% of the mean")
    if spares:
        lines.append(f"{spares} spare flops, unscanned and tied constant: {SPARE_REASON}")
    path.write_text("\n".join(lines) + "\n")
    return lines


def write_bench(path, netlist, top, results, period, extra):
    chains = len(results)
    lengths = [r["length"] for r in results]
    cycles = 2 * max(lengths) + extra
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};")
    lines.append(f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(str(r['inverting']) for r in results)}}};")
    lines.append("")

    # every functional input stays unknown, because the shift path must not depend on any of them
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "vclk": "1'b0", "scan_in": "'0"}
    for port, (direction, width) in netlist.ports.items():
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  logic {vector}{port} = {held.get(port, chr(39) + 'x')};")
        else:
            lines.append(f"  logic {vector}{port};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{port} ({port})" for port in netlist.ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{period / 2:g} vclk = ~vclk;")
    lines.append("""
  bit history [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failed;
  logic expected;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge vclk);

      // scan_out after cycle shift clocks, then the next scan_in bit
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k]) begin
          expected = history[k][cycle - LENGTH[k]] ^ INVERTING[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 4) begin
              $error("chain %0d: scan_out is %b after %0d shift clocks, %b expected for %0d flops, %0sinverting",
                     k, scan_out[k], cycle, expected, LENGTH[k], INVERTING[k] ? "" : "not ");
            end
          end
        end
        history[k][cycle] = 1'($urandom);
        scan_in[k] = history[k][cycle];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, LENGTH[k], checked[k], wrong[k]);
      if (wrong[k] != 0 || checked[k] < LENGTH[k]) begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d chains shift wrong bits", failed);
    end
    $finish;
  end

endmodule""")
    path.write_text("\n".join(lines) + "\n")
    return cycles


# cells of the other threshold voltages take the function of their RVT twin
def write_twins(path, netlist, models, macros):
    lines = []
    used = sorted({cell for cell, _, _ in netlist.instances if cell != "assign" and cell not in macros})
    for cell in used:
        if cell in models:
            continue
        twin = model_name(cell, models)
        if twin is None:
            continue
        ports = models[twin]["order"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {models[twin]['dir'][port]} {port};")
        lines.append(f"  {twin} twin ({', '.join(f'.{p}({p})' for p in ports)});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mfp")
    parser.add_argument("--cells", required=True, nargs="+", help="Verilog models of the standard cells")
    parser.add_argument("--macro", required=True, nargs="+", help="models of the macros")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--scan-cell", default=r"SDFH")
    parser.add_argument("--balance-pct", type=float, default=5.0)
    parser.add_argument("--uneven", action="store_true",
                        help="chains of an ECO, held to the balance alone rather than to an even split")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--twins-only", action="store_true", help="write only the models of the other Vt cells")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = out / "scan_shift_tb.sv"
    if bench.exists():
        bench.unlink()

    try:
        models = read_models(args.cells)
        macros = {}
        for path in args.macro:
            for name in re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M):
                macros[name] = read_macro_ports(path)
        netlist = Netlist(args.netlist, args.top)
        tracer = Tracer(netlist, models, macros, args.scan_cell, args.uneven)
    except (Fault, OSError, ValueError, IndexError) as error:
        print(f"scan trace: cannot read the design: {error}")
        return 1
    if tracer.unknown:
        print(f"scan trace: no model for cells {', '.join(sorted(tracer.unknown))}")
        return 1
    if args.twins_only:
        spares, faults = tracer.unclocked()
        if faults:
            for fault in faults:
                print(f"FAULT {fault}")
            print(f"four-state netlist: {len(faults)} faults, no cell models written")
            return 1
        if spares:
            print(f"four-state netlist: {spares} spare flops, unscanned and tied constant: {SPARE_REASON}; "
                  f"the unknown state they hold reaches no output")
        write_twins(out / "cell_twins.v", netlist, models, macros)
        return 0
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode", "vclk"):
        if port not in netlist.ports:
            print(f"scan trace: the netlist has no port {port}")
            return 1

    results, faults, count, spares = tracer.trace(args.chains)
    lengths = [r["length"] for r in results]
    mean = sum(lengths) / len(lengths)
    spread = 100.0 * (max(lengths) - min(lengths)) / mean if mean else 100.0
    if spread > args.balance_pct:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops are {spread:.2f}% apart, "
                      f"more than {args.balance_pct:g}% of the mean")
    for line in write_report(out / "chains.rpt", results, count, spares, spread):
        print(line)
    print(f"scan_chain_min {min(lengths)}")
    print(f"scan_chain_max {max(lengths)}")
    print(f"scan_balance_pct {spread:.2f}")

    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"scan trace: {len(faults)} faults, no bench written")
        return 1

    write_twins(out / "cell_twins.v", netlist, models, macros)
    cycles = write_bench(bench, netlist, args.top, results, args.period, 64)
    sources = [str(pathlib.Path(p).resolve()) for p in args.cells + args.macro]
    sources += [str((out / "cell_twins.v").resolve()), str(pathlib.Path(args.netlist).resolve()), str(bench.resolve())]
    (out / "files.f").write_text("\n".join(sources) + "\n")
    print(f"scan trace: {args.chains} chains traced, bench of {cycles} shift clocks in {bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
