#!/usr/bin/env python3
# ==============================================================================
# drop_phases.py    static drop at each phase of the chip's bump columns
# ==============================================================================
"""The chip's bumps lie on a 50 um lattice whose rows sit on the block's M8
straps. Along x each slice of a row sees another phase of the bump columns,
so the block's drop is judged at its worst phase (specification, section 17).

  configs  writes, for each phase, the feed points of the final DEF at that
           phase and a copy of a sign-off configuration that reads them in
           place of its own feed file;
  table    reads the drop of each rail from the sign-off report of each
           phase's run, prints the table, names the worst phase (the highest
           drop of either rail) and, with --write, writes its feed points
           into the configuration's own feed file.

A phase whose report is missing, or whose drop items cannot be read, fails
the table: the worst phase is only named when every phase was measured."""

import argparse
import json
import os
import re
import subprocess
import sys

DROP_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+) mV at (\S+) \(([^)]*)\)")


def phase_name(phase):
    return f"p{int(round(phase)):02d}"


def feed_points(def_file, phase, path, note):
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "feed_points.py"), def_file,
                    "--phase", f"{phase:g}", "--toml", path, "--note", note], check=True)


def configs(args):
    text = open(args.config).read()
    if f'"{args.feed}"' not in text:
        sys.exit(f"drop_phases.py: {args.config} does not include {args.feed}")
    os.makedirs(args.out, exist_ok=True)
    for phase in args.phases:
        name = phase_name(phase)
        feed = os.path.join(args.out, f"{name}.feed.toml")
        feed_points(args.def_file, phase, feed,
                    f"Feed points at the bump column phase of {phase:g} um, written by make drop-phases.")
        copy = text.replace(f'"{args.feed}"', f'"{feed}"')
        if re.search(r'^name\s*=\s*"([^"]+)"', copy, re.M):
            copy = re.sub(r'^name\s*=\s*"([^"]+)"', lambda found: f'name = "{found.group(1)}-{name}"', copy,
                          count=1, flags=re.M)
        else:
            base = os.path.splitext(os.path.basename(args.config))[0]
            copy = re.sub(r'^(include\s*=)', f'name = "{base}-{name}"\n\\1', copy, count=1, flags=re.M)
        with open(os.path.join(args.out, f"{name}.toml"), "w") as stream:
            stream.write(f"# Written by make drop-phases from {args.config}: its feed points at the phase of "
                         f"{phase:g} um. Do not edit.\n")
            stream.write(copy)
    print(f"drop_phases.py: {len(args.phases)} configurations in {args.out}")


def read_drops(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise ValueError(f"{path}: unparsed drop item {item.get('name')}: {item.get('text')}")
        drops[item["name"][len("drop/"):]] = (float(found.group(1)), found.group(4), found.group(5))
    if set(drops) != {"VDD", "VSS"}:
        raise ValueError(f"{path}: drop items for {sorted(drops) or 'no rail'}, not VDD and VSS")
    return drops


def table(args):
    rows, failures = [], []
    for phase in args.phases:
        try:
            rows.append((phase, read_drops(os.path.join(args.out, phase_name(phase)))))
        except ValueError as error:
            failures.append(f"FAIL phase {phase:g} um: {error}")
    lines = [f"{'phase_um':>8}  {'VDD_pct':>8}  {'VSS_pct':>8}  worst point"]
    for phase, drops in rows:
        rail = max(drops, key=lambda name: drops[name][0])
        lines.append(f"{phase:8g}  {drops['VDD'][0]:8.4f}  {drops['VSS'][0]:8.4f}  "
                     f"{rail} at {drops[rail][1]} ({drops[rail][2]})")
    print("\n".join(lines))
    with open(os.path.join(args.out, "phases.txt"), "w") as stream:
        stream.write("\n".join(lines + failures) + "\n")
    if failures:
        print("\n".join(failures))
        sys.exit(f"DROP PHASES FAIL: {len(failures)} of {len(args.phases)} phases not measured")
    worst, drops = max(rows, key=lambda row: max(value[0] for value in row[1].values()))
    value = max(item[0] for item in drops.values())
    print(f"worst phase {worst:g} um: VDD {drops['VDD'][0]:.4f}%, VSS {drops['VSS'][0]:.4f}%")
    if args.write:
        note = "\n".join([
            "=" * 76, os.path.basename(args.feed), f"Supply feed points of {args.title} for the drop analysis", "=" * 76,
            "The chip grid has a bump of each supply every 50 um in both directions. The",
            "rows sit on the M8 straps, and each bump feeds the nearest M9 strap of its",
            "supply. Each slice of a row sees another phase of the bump columns, so the",
            "points are those of the worst phase, found by make drop-phases in 5 um",
            f"steps on the final layout at 800 ps: {worst:g} um, with {value:.3f}% on the worse rail.",
            "Written by scripts/drop_phases.py and scripts/feed_points.py. Do not edit."])
        feed_points(args.def_file, worst, args.feed, note)
    print("DROP PHASES PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["configs", "table"])
    parser.add_argument("--config", help="sign-off configuration to copy (configs)")
    parser.add_argument("--feed", required=True, help="the configuration's own feed file")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="folder of the phases' configurations and runs")
    parser.add_argument("--phases", type=float, nargs="+", default=[float(p) for p in range(0, 50, 5)])
    parser.add_argument("--write", action="store_true", help="write the worst phase into the feed file (table)")
    parser.add_argument("--title", default="the layout", help="what the feed file serves, for its head")
    args = parser.parse_args()
    if args.command == "configs":
        if not args.config:
            parser.error("configs needs --config")
        configs(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
