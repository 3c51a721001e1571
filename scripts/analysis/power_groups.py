#!/usr/bin/env python3
# ==============================================================================
# power_groups.py    sign-off power by group and by unit
# ==============================================================================
import argparse
import collections
import csv
import json
import sys
import tomllib

GROUPS = [
    "clock network",
    "clock pins of registers",
    "clock gates",
    "clock pins of macros",
    "registers apart from clock pins",
    "combinational logic",
    "repair and port buffers",
    "hold buffers",
    "spare cells",
    "leakage, LVT",
    "leakage, SLVT",
    "macros, Liberty apart from clock pins",
    "macros, stated",
]
UNIT_ROWS = ["sample path", "delay line", "lanes", "channel network", "ingest", "sorter", "top-K queue",
             "allocator", "register port", "top/other", "clock tree", "macros"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_power(path):
    table = {}
    for row in read_rows(path):
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        table[row["instance"].replace("\\", "")] = (row["cell"], values)
    if not table:
        fail(f"{path} holds no instance")
    return table


def stated_macro_power(limits_path, cells):
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    stated = limits.get("power", {}).get("macro_mw", {})
    total = 0.0
    for row in cells:
        if row["class"] == "macro":
            if row["master"] not in stated:
                fail(f"no stated power for {row['master']} in {limits_path}")
            total += stated[row["master"]]
    return total


def write_table(path, header, rows):
    with open(path, "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(header)
        out.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder of one configuration")
    parser.add_argument("--rerun", required=True, help="power table of the own run with the full activity")
    parser.add_argument("--clock-run", required=True, help="power table of the run with only the clock network active")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()

    cells = read_rows(args.cells)
    by_name = {row["instance"]: row for row in cells}
    signoff = read_power(f"{args.signoff}/power/instances.tsv")
    rerun = read_power(args.rerun)
    clock_run = read_power(args.clock_run)
    with open(f"{args.signoff}/report.json") as stream:
        figures = json.load(stream)["figures"]

    # ------------------------------------------------------------------------
    # Checks of the inputs
    # ------------------------------------------------------------------------
    for name, table in (("sign-off", signoff), ("rerun", rerun), ("clock run", clock_run)):
        missing = set(by_name) ^ set(table)
        if missing:
            fail(f"{len(missing)} instances differ between the cell table and the {name} table, "
                 f"first {sorted(missing)[0]}")

    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        signoff_sum = sum(values[index] for _, values in signoff.values())
        rerun_sum = sum(values[index] for _, values in rerun.values())
        if abs(signoff_sum - figures[key]) > args.tolerance_mw:
            fail(f"{key}: instances add up to {signoff_sum:.4f} mW, the report says {figures[key]:.4f}")
        if abs(rerun_sum - signoff_sum) > args.tolerance_mw:
            fail(f"{key}: the rerun gives {rerun_sum:.4f} mW against sign-off's {signoff_sum:.4f}")
    print(f"PASS rerun equals sign-off within {args.tolerance_mw} mW in internal, switching and leakage")

    tree = [n for n, row in by_name.items() if row["class"] == "clock tree"]
    tree_full = sum(sum(signoff[n][1]) for n in tree)
    tree_clock = sum(sum(clock_run[n][1]) for n in tree)
    if abs(tree_full - tree_clock) > args.tolerance_mw:
        fail(f"clock tree {tree_full:.4f} mW in full and {tree_clock:.4f} mW in the clock run: "
             f"the clock net list misses part of the tree")
    print(f"PASS clock tree power equal in both runs ({tree_full:.4f} mW)")

    stated = stated_macro_power(args.limits, cells)
    instance_total = sum(sum(values) for _, values in signoff.values())
    if abs(instance_total + stated - figures["power_mw"]) > args.tolerance_mw:
        fail(f"instances {instance_total:.4f} mW and stated macro power {stated:.4f} mW do not make "
             f"the total {figures['power_mw']:.4f} mW")

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------
    groups = collections.OrderedDict((name, [0.0, 0.0, 0.0]) for name in GROUPS)
    leakage_by = collections.defaultdict(float)

    def add(group, internal=0.0, switching=0.0, leakage=0.0):
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage

    for name, row in by_name.items():
        kind = row["class"]
        internal, switching, leakage = signoff[name][1]
        clock_internal = clock_run[name][1][0]
        if kind == "macro":
            add("clock pins of macros", internal=clock_internal)
            add("macros, Liberty apart from clock pins", internal=internal - clock_internal,
                switching=switching, leakage=leakage)
            leakage_by[("macro", kind)] += leakage
            continue
        leakage_group = f"leakage, {row['vt']}"
        if leakage and leakage_group not in groups:
            fail(f"{name} ({row['master']}) leaks {leakage:.6f} mW at threshold {row['vt']}, which has no group")
        if leakage:
            add(leakage_group, leakage=leakage)
            leakage_by[(row["vt"], kind)] += leakage
        if kind == "clock tree":
            add("clock network", internal, switching)
        elif kind == "clock gate":
            add("clock gates", internal=internal)
            add("clock network", switching=switching)
        elif kind == "register":
            add("clock pins of registers", internal=clock_internal)
            add("registers apart from clock pins", internal=internal - clock_internal, switching=switching)
        elif kind == "logic":
            add("combinational logic", internal, switching)
        elif kind in ("setup buffer", "slew buffer", "port buffer"):
            add("repair and port buffers", internal, switching)
        elif kind == "hold buffer":
            add("hold buffers", internal, switching)
        elif kind == "spare":
            add("spare cells", internal, switching)
        elif kind in ("fill", "tap"):
            if internal or switching:
                fail(f"{name} ({kind}) draws dynamic power")
        else:
            fail(f"{name} has class {kind}, which no group takes")
    add("macros, stated", internal=stated)

    total = sum(sum(values) for values in groups.values())
    if abs(total - figures["power_mw"]) > args.tolerance_mw:
        fail(f"groups add up to {total:.4f} mW, sign-off's total is {figures['power_mw']:.4f} mW")
    print(f"PASS groups add up to {total:.3f} mW, sign-off's total {figures['power_mw']:.3f} mW")

    rows = []
    for name, (internal, switching, leakage) in groups.items():
        value = internal + switching + leakage
        rows.append([name, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{value:.3f}",
                     f"{100 * value / total:.1f}"])
    rows.append(["total", *(f"{sum(v[i] for v in groups.values()):.3f}" for i in range(3)), f"{total:.3f}", "100.0"])
    write_table(f"{args.out}/power_groups.tsv", ["group", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                                  "share_pct"], rows)
    write_table(f"{args.out}/leakage.tsv", ["item", "threshold", "class", "leakage_mw"],
                [[f"{vt} {kind}", vt, kind, f"{value:.4f}"] for (vt, kind), value in sorted(leakage_by.items())])

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------
    # A cell's power is shared among the units that its weights name. Clock
    # gates and the tree carry their gated clock wires.
    columns = ["registers", "clock gates", "logic", "buffers", "hold buffers", "spares"]
    kind_column = {"register": "registers", "clock gate": "clock gates", "logic": "logic",
                   "setup buffer": "buffers", "slew buffer": "buffers", "port buffer": "buffers",
                   "hold buffer": "hold buffers", "spare": "spares"}
    units = collections.OrderedDict((name, collections.Counter()) for name in UNIT_ROWS)
    counts = collections.Counter()
    for name, row in by_name.items():
        kind = row["class"]
        if kind in ("fill", "tap"):
            continue
        power = sum(signoff[name][1])
        if kind == "macro":
            units["macros"]["macros"] += power
            counts["macros"] += 1
            continue
        if kind == "clock tree":
            units["clock tree"]["clock tree"] += power
            counts["clock tree"] += 1
            continue
        weights = {}
        for part in row["unit_weights"].split(";"):
            unit, value = part.split("=")
            weights[unit] = float(value)
        if abs(sum(weights.values()) - 1.0) > 1e-3:
            fail(f"unit weights of {name} add up to {sum(weights.values())}")
        for unit, share in weights.items():
            if unit not in units:
                fail(f"{name} names unit {unit}, which has no row")
            units[unit][kind_column[kind]] += share * power
        counts[row["unit"]] += 1
    units["macros"]["macros"] += stated

    unit_total = sum(sum(values.values()) for values in units.values())
    if abs(unit_total - figures["power_mw"]) > args.tolerance_mw:
        fail(f"units add up to {unit_total:.4f} mW, sign-off's total is {figures['power_mw']:.4f} mW")
    print(f"PASS units add up to {unit_total:.3f} mW")

    rows = []
    for unit, values in units.items():
        value = sum(values.values())
        parts = [f"{values[c]:.3f}" if unit not in ("clock tree", "macros") else "" for c in columns]
        rows.append([unit, str(counts[unit]), *parts,
                     f"{value:.3f}", f"{100 * value / unit_total:.1f}"])
    write_table(f"{args.out}/power_units.tsv",
                ["unit", "cells", *[c.replace(" ", "_") + "_mw" for c in columns], "total_mw", "share_pct"], rows)
    print(f"POWER GROUPS {args.out}/power_groups.tsv, units {args.out}/power_units.tsv")


if __name__ == "__main__":
    main()
