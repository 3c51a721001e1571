#!/usr/bin/env python3
# ==============================================================================
# eco_slack.py    sign-off slack at the end points that an ECO changed
# ==============================================================================
# python3 scripts/eco_slack.py REPORT_FOLDER... --changes build/eco2/changed.txt
#
# Reads the end-point slacks of the functional mode from each sign-off folder
# (timing/func/CORNER/sta.tsv) and prints the worst setup slack at SS and the
# worst hold slack at FF of each changed register's D pin. A register with no
# slack line, or a folder without the file, fails.

import argparse
import re
import sys


def changed_registers(path):
    names = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and words[0] == "changed" and words[1] == "reg":
                names.append(words[2:])
    return names


def worst(path, side, aliases, names):
    found = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != side:
                continue
            match = re.match(r"^(.*)\$[^/]*/D$", fields[5])
            if match and match.group(1) in aliases:
                names.add(match.group(1))
                value = float(fields[4])
                found = value if found is None else min(found, value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()

    registers = changed_registers(args.changes)
    if not registers:
        sys.exit(f"eco_slack.py: {args.changes} lists no changed register")
    print(f"{'register':32s} " + " ".join(f"{folder.rstrip('/').split('/')[-1] + ' ' + side:>28s}"
                                         for folder in args.folders for side in ("setup SS", "hold FF")))
    missing = 0
    for aliases in registers:
        values = []
        names = set()
        for folder in args.folders:
            for corner, side in (("SS", "max"), ("FF", "min")):
                try:
                    value = worst(f"{folder}/timing/func/{corner}/sta.tsv", side, set(aliases), names)
                except OSError as error:
                    sys.exit(f"eco_slack.py: {error}")
                if value is None:
                    missing += 1
                values.append("missing" if value is None else f"{value * 1000:+.1f} ps")
        name = " ".join(sorted(names)) or aliases[0]
        print(f"{name:32s} " + " ".join(f"{value:>28s}" for value in values))
    if missing:
        sys.exit(f"eco_slack.py: {missing} slacks missing")


if __name__ == "__main__":
    main()
