#!/usr/bin/env python3
"""Write the register file's Liberty without its placeholder energy tables.

The kit's abstract charges 1.345 pJ on each clock edge of each clock pin, about
5.6 mW per instance at 1 GHz, where the requirements assume 1.5 mW for each
register file. Sign-off adds that assumption per instance, so the copy keeps
every pin, timing arc, limit and the leakage, and drops only the internal_power groups.
"""
import re
import sys


def main(source, target):
    text = open(source).read()
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"[ \t]*internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
            if index >= len(text):
                sys.exit(f"{source}: unbalanced internal_power group")
        end = text.index("\n", index) + 1
        out.append(text[position:match.start()])
        position = end
        removed += 1
    out.append(text[position:])
    result = "".join(out)

    if removed == 0:
        sys.exit(f"{source}: no internal_power group found")
    if "internal_power" in result:
        sys.exit(f"{source}: energy tables left in the copy")
    if result.count("timing()") != text.count("timing()") or result.count("pin(") != text.count("pin("):
        sys.exit(f"{source}: the copy lost pins or arcs")
    open(target, "w").write(result)
    print(f"{target}: {removed} internal_power groups removed, {result.count('timing()')} arcs kept")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: regfile_lib.py KIT_LIB OUT_LIB")
    main(sys.argv[1], sys.argv[2])
