#!/usr/bin/env python3
"""Compare the timing of the standalone constraints with that of the project's, session by session."""
import argparse
import pathlib
import re
import sys

KINDS = ("reference", "corner", "port", "endpoint")
# what a standalone file may not do: read a file, a helper, the environment or a flag of the session
OUTSIDE = re.compile(r"(?:^|[;\[{])\s*(?:source|read_sdc|include|open)\b"
                     r"|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/|::env")


def read_report(path):
    entries = {}
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"{path} is missing or empty")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in KINDS or len(words) < 3:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        key = (words[0], words[1])
        if key in entries:
            raise ValueError(f"{path}:{number}: {words[0]} {words[1]} given twice")
        entries[key] = " ".join(words[2:])
    counts = {kind: sum(1 for key in entries if key[0] == kind) for kind in KINDS}
    if counts["corner"] == 0 or counts["port"] == 0 or counts["endpoint"] == 0:
        raise ValueError(f"{path} has no corner, port or endpoint figures")
    return entries, counts


def standalone_lines(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.lstrip().startswith("#") and OUTSIDE.search(line):
            faults.append(f"{path}:{number}: reads from outside the file: {line.strip()}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the timing reports")
    parser.add_argument("--sdc", required=True, help="folder of the standalone constraints")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="corner of each session, or all")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    passed = failed = 0

    for mode in args.modes:
        sdc = pathlib.Path(args.sdc) / f"mfp_{mode}.sdc"
        faults = standalone_lines(sdc) if sdc.is_file() else [f"{sdc} is missing"]
        for fault in faults[:10]:
            print(f"FAIL {mode}: {fault}")
        if faults:
            failed += 1
        else:
            passed += 1
            print(f"PASS {mode}: {sdc} reads nothing from outside")

        for session in args.sessions:
            label = f"{mode} {session}"
            try:
                project, counts = read_report(work / f"project_{mode}_{session}.txt")
                standalone, _ = read_report(work / f"standalone_{mode}_{session}.txt")
            except ValueError as error:
                print(f"FAIL {label}: {error}")
                failed += 1
                continue
            differences = sorted(key for key in set(project) | set(standalone) if project.get(key) != standalone.get(key))
            for kind, name in [key for key in sorted(project) if key[0] == "corner"]:
                print(f"     {label}: corner {name} project     {project[(kind, name)]}")
                print(f"     {label}: corner {name} standalone  {standalone.get((kind, name), 'none')}")
            if differences:
                failed += 1
                print(f"FAIL {label}: {len(differences)} of {len(project)} figures differ")
                for kind, name in differences[:10]:
                    print(f"     {kind} {name}: project {project.get((kind, name), 'none')}, "
                          f"standalone {standalone.get((kind, name), 'none')}")
            else:
                passed += 1
                print(f"PASS {label}: {counts['reference']} reference registers, {counts['corner']} corners, "
                      f"{counts['port']} ports and {counts['endpoint']} endpoints equal")
    print(f"standalone constraints: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
