#!/usr/bin/env python3
import collections
import re
import sys

# the specification's Vt mix at sign-off
SLVT_MAX_PCT = 25.0
RVT_MIN_PCT = 35.0

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
# Fillers, decaps and taps are physical only, and the kit's fake memories are macros; both are left
# out, and every other cell must carry the kit's R, L or SL suffix.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


def main():
    if len(sys.argv) != 2:
        print("usage: scripts/vt_mix.py NETLIST", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"TARGET vt_mix fail cannot read {path}: {error}")
        return 1
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"\bmodule\b", text):
        print(f"TARGET vt_mix fail {path} holds no module")
        return 1

    counts = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for master, _ in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        if PHYSICAL.match(master):
            left_out["physical"] += 1
        elif MACRO.match(master):
            left_out["macro"] += 1
        elif STANDARD.match(master):
            counts[STANDARD.match(master).group(1)] += 1
        else:
            unknown[master] += 1

    cells = sum(counts.values())
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"TARGET vt_mix fail {sum(unknown.values())} cells of no known flavour: {names}")
        return 1
    if cells == 0:
        print(f"TARGET vt_mix fail {path} holds no standard cells")
        return 1

    share = {flavour: 100.0 * counts[flavour] / cells for flavour in ("R", "L", "SL")}
    print(f"FIGURE vt_cells {cells}")
    print(f"FIGURE vt_rvt_cells {counts['R']}")
    print(f"FIGURE vt_lvt_cells {counts['L']}")
    print(f"FIGURE vt_slvt_cells {counts['SL']}")
    print(f"FIGURE vt_rvt_pct {share['R']:.2f}")
    print(f"FIGURE vt_lvt_pct {share['L']:.2f}")
    print(f"FIGURE vt_slvt_pct {share['SL']:.2f}")
    print(f"NOTE left out: {left_out['physical']} physical-only cells and {left_out['macro']} macros")
    slvt_met = share["SL"] <= SLVT_MAX_PCT
    rvt_met = share["R"] >= RVT_MIN_PCT
    print(f"TARGET vt_slvt_pct {'pass' if slvt_met else 'fail'} {share['SL']:.2f}% against at most {SLVT_MAX_PCT:.0f}%")
    print(f"TARGET vt_rvt_pct {'pass' if rvt_met else 'fail'} {share['R']:.2f}% against at least {RVT_MIN_PCT:.0f}%")
    return 0 if slvt_met and rvt_met else 1


if __name__ == "__main__":
    sys.exit(main())
