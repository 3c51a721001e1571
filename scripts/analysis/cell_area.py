#!/usr/bin/env python3
# ==============================================================================
# cell_area.py    cells and area by class, hold buffers and SLVT cells
# ==============================================================================
import argparse
import collections
import csv
import gzip
import json
import re
import sys

CLASS_ORDER = ["logic", "register", "clock gate", "clock tree", "setup buffer", "slew buffer", "port buffer",
               "hold buffer", "spare", "macro", "tap", "fill"]
SLACK_STEPS_PS = [25, 50, 100]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def write_table(path, header, rows):
    with open(path, "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(header)
        out.writerows(rows)


def liberty_leakage(paths):
    """Leakage of each cell without a state condition, in the library's unit."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        block = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                    block = {}
                elif block is not None:
                    if "value" in line:
                        block["value"] = float(re.search(r"value\s*:\s*([-\d.eE+]+)", line).group(1))
                    elif "when" in line:
                        block["when"] = True
                    elif "related_pg_pin" in line:
                        block["pin"] = line.split(":")[1].strip(" ;\n")
                    elif "}" in line:
                        if not block.get("when") and block.get("pin") in ("VDD", None) and "value" in block:
                            leakage[cell] = leakage.get(cell, 0.0) + block["value"]
                        block = None
    if not leakage:
        fail("no cell leakage found in the libraries")
    return leakage


def size_of(master):
    match = re.search(r"x(\d+(?:p\d+)?)(f?)_ASAP7", master)
    return ("x" + match.group(1) + match.group(2)) if match else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--power", required=True, help="sign-off's instance power table, for the leakage")
    parser.add_argument("--connectivity", required=True, help="pins and nets of the final layout")
    parser.add_argument("--slack", required=True, help="slack table of slack.tcl at the slow corner")
    parser.add_argument("--slack-log", required=True, help="log of slack.tcl, for its worst slack")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off at the same period")
    parser.add_argument("--slack-tolerance-ps", type=float, default=2.0)
    parser.add_argument("--libs", nargs="+", required=True, help="typical libraries, for the leakage of each Vt")
    parser.add_argument("--core-area", type=float, required=True, help="core area in um2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.slack_log) as stream:
        match = re.search(r"^SLACK WNS (\S+) ns$", stream.read(), re.M)
    if not match:
        fail(f"{args.slack_log} gives no worst slack")
    with open(args.signoff_report) as stream:
        signoff_wns = json.load(stream)["figures"]["setup_slack_func_SS_ns"]
    difference = (float(match.group(1)) - signoff_wns) * 1e3
    if abs(difference) > args.slack_tolerance_ps:
        fail(f"worst slack {float(match.group(1)) * 1e3:.1f} ps against sign-off's {signoff_wns * 1e3:.1f} ps")
    print(f"PASS worst slack {float(match.group(1)) * 1e3:.1f} ps, sign-off's {signoff_wns * 1e3:.1f} ps")

    cells = read_rows(args.cells)
    power = {row["instance"].replace("\\", ""): float(row["leakage_w"]) * 1e3 for row in read_rows(args.power)}
    slack = {}
    for row in read_rows(args.slack):
        if row["slack_ns"] not in ("-", ""):
            slack[row["instance"].replace("\\", "")] = float(row["slack_ns"]) * 1e3

    # ------------------------------------------------------------------------
    # Classes
    # ------------------------------------------------------------------------
    classes = collections.OrderedDict((name, [0, 0.0]) for name in CLASS_ORDER)
    for row in cells:
        if row["class"] not in classes:
            fail(f"{row['instance']} has class {row['class']}, which has no row")
        classes[row["class"]][0] += 1
        classes[row["class"]][1] += float(row["area_um2"])
    placed = sum(area for name, (count, area) in classes.items() if name not in ("fill", "tap", "macro"))
    rows = []
    for name, (count, area) in classes.items():
        share = f"{100 * area / placed:.1f}" if name not in ("fill", "tap", "macro") else "-"
        rows.append([name, str(count), f"{area:.1f}", share, f"{100 * area / args.core_area:.2f}"])
    write_table(f"{args.out}/cells_area.tsv", ["class", "cells", "area_um2", "share_of_cell_area_pct",
                                               "share_of_core_pct"], rows)
    print(f"CELLS {sum(c for c, _ in classes.values())}, standard cell area {placed:.1f} um2 "
          f"without macros, taps and fill")

    # ------------------------------------------------------------------------
    # Stage that added each class
    # ------------------------------------------------------------------------
    stages = []
    by_stage = collections.Counter()
    for row in cells:
        if row["stage_added"] not in stages:
            stages.append(row["stage_added"])
        by_stage[(row["class"], row["stage_added"])] += 1
    stages.sort(key=lambda name: int(name.split("_")[0]))
    rows = [[name, *(str(by_stage[(name, stage)]) for stage in stages)] for name in CLASS_ORDER]
    write_table(f"{args.out}/cells_by_stage.tsv", ["class", *stages], rows)

    # ------------------------------------------------------------------------
    # Hold buffers and port buffers resized to delay cells
    # ------------------------------------------------------------------------
    hold = collections.Counter()
    hold_area = collections.Counter()
    for row in cells:
        if row["class"] == "hold buffer" or (row["class"] == "port buffer" and row["subclass"] == "delay cell"):
            kind = "delay cell" if row["master"].startswith("HB") else "buffer"
            origin = row["class"]
            key = (origin, kind, re.sub(r"_ASAP7_75t_\w+$", "", row["master"]), row["vt"],
                   row["stage_added"], row["stage_resized"] or "-")
            hold[key] += 1
            hold_area[key] += float(row["area_um2"])
    rows = [[*key, str(count), f"{hold_area[key]:.2f}"] for key, count in sorted(hold.items(), key=lambda kv: -kv[1])]
    write_table(f"{args.out}/hold_buffers.tsv", ["class", "kind", "cell", "vt", "stage_added", "stage_resized",
                                                 "cells", "area_um2"], rows)

    # The end that a hold buffer serves: the first pin past the buffers that
    # follow it, counted once for the buffer, by the most common kind.
    by_name = {row["instance"]: row for row in cells}
    loads = collections.defaultdict(list)
    output = {}
    for row in read_rows(args.connectivity):
        if row["kind"] != "pin":
            continue
        inst = row["instance"].replace("\\", "")
        if row["direction"] == "OUTPUT":
            output[inst] = row["net"]
        else:
            loads[row["net"]].append((inst, row["pin"]))
    ends = collections.Counter()
    for name, row in by_name.items():
        if row["class"] != "hold buffer":
            continue
        kinds = collections.Counter()
        stack = [name]
        while stack:
            for sink, pin in loads.get(output.get(stack.pop()), []):
                kind = by_name[sink]["class"]
                if kind in ("hold buffer", "port buffer"):
                    stack.append(sink)
                elif kind == "register":
                    kinds["scan input" if pin == "SI" else f"register {pin}"] += 1
                elif kind == "macro":
                    kinds["SRAM input"] += 1
                else:
                    kinds[kind] += 1
        ends[kinds.most_common(1)[0][0] if kinds else "no load"] += 1
    write_table(f"{args.out}/hold_ends.tsv", ["end", "hold_buffers"],
                [[end, str(count)] for end, count in ends.most_common()])

    # ------------------------------------------------------------------------
    # SLVT cells by unit, with their slack at the slow corner
    # ------------------------------------------------------------------------
    lib = liberty_leakage(args.libs)
    units = collections.OrderedDict()
    missing = 0
    for row in cells:
        if row["class"] in ("fill", "tap", "macro"):
            continue
        unit = row["unit"] if row["class"] != "clock tree" else "clock tree"
        entry = units.setdefault(unit, collections.Counter())
        entry["cells"] += 1
        if row["vt"] != "SLVT":
            continue
        name = row["instance"]
        entry["slvt"] += 1
        entry["slvt_area"] += float(row["area_um2"])
        leak = power.get(name, 0.0)
        entry["slvt_leak"] += leak
        value = slack.get(name)
        if value is None:
            missing += 1
            continue
        entry["worst"] = min(entry.get("worst", 1e9), value)
        twin = row["master"][:-len("_SL")] + "_L"
        if row["master"] not in lib or twin not in lib:
            fail(f"no leakage for {row['master']} or {twin} in the libraries")
        saving = leak * (1.0 - lib[twin] / lib[row["master"]])
        for step in SLACK_STEPS_PS:
            if value > step:
                entry[f"over_{step}"] += 1
                entry[f"saving_{step}"] += saving
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["slvt"]):
        worst = f"{entry['worst']:.1f}" if "worst" in entry else "-"
        rows.append([unit, str(entry["cells"]), str(entry["slvt"]), f"{entry['slvt_area']:.1f}",
                     f"{entry['slvt_leak']:.4f}", worst,
                     *(str(entry[f"over_{step}"]) for step in SLACK_STEPS_PS),
                     *(f"{entry[f'saving_{step}']:.4f}" for step in SLACK_STEPS_PS)])
    write_table(f"{args.out}/slvt_units.tsv",
                ["unit", "cells", "slvt_cells", "slvt_area_um2", "slvt_leakage_mw", "worst_slack_ps",
                 *(f"slvt_over_{s}ps" for s in SLACK_STEPS_PS), *(f"lvt_saving_over_{s}ps_mw" for s in SLACK_STEPS_PS)],
                rows)
    print(f"SLVT {sum(e['slvt'] for e in units.values())} cells, {missing} without a timed output")


if __name__ == "__main__":
    main()
