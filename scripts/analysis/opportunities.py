#!/usr/bin/env python3
# ==============================================================================
# opportunities.py    estimated savings of the largest recovery items
# ==============================================================================
import argparse
import collections
import csv
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
SLACK_STEP_PS = 50


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_power(path):
    return {row["instance"].replace("\\", ""): [float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w")]
            for row in read_rows(path)}


def read_activity(path, names):
    wanted = set(names)
    found = {}
    with open(path) as stream:
        for line in stream:
            match = ENTRY.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if name in wanted:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    missing = wanted - set(found)
    if missing:
        fail(f"no activity for {sorted(missing)[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="analysis folder of one layout")
    parser.add_argument("--period", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder at that period")
    parser.add_argument("--activity", required=True)
    args = parser.parse_args()

    folder = f"{args.layout}/{args.period}"
    cells = {row["instance"]: row for row in read_rows(f"{args.layout}/cells.tsv")}
    full = read_power(f"{args.signoff}/power/instances.tsv")
    clock = read_power(f"{folder}/power_clock.tsv")
    groups = {row["group"]: row for row in read_rows(f"{folder}/power_groups.tsv")}
    total = float(groups["total"]["total_mw"])
    rows = []

    # ------------------------------------------------------------------------
    # SRAM clocks gated by their chip enable
    # ------------------------------------------------------------------------
    # Liberty charges the clock pin on every edge, whether the memory is
    # enabled or not. A gate that passes only the enabled cycles would keep
    # the share of the enable's high time.
    macros = [name for name, row in cells.items() if row["class"] == "macro"]
    enables = read_activity(args.activity, [f"{name}.ce_in" for name in macros])
    saving = sum(clock[name][0] * (1.0 - enables[f"{name}.ce_in"][1]) for name in macros)
    pins = sum(clock[name][0] for name in macros)
    duties = ", ".join(f"{enables[f'{name}.ce_in'][1]:.2f}" for name in sorted(macros))
    gate_area = [float(r["area_um2"]) for r in cells.values() if r["master"].startswith("ICGx2_")]
    gate_area = sum(gate_area) / len(gate_area) if gate_area else 0.0
    rows.append(["SRAM clock gated by chip enable", f"{saving:.2f}", f"+{len(macros) * gate_area:.1f}",
                 f"Liberty clock-pin power of the 6 SRAMs {pins:.2f} mW times the share of cycles with ce_in low "
                 f"(enable high {duties})"])

    # ------------------------------------------------------------------------
    # Free register groups gated on the cycles in which they hold
    # ------------------------------------------------------------------------
    gate_mw = float(groups["clock gates"]["total_mw"])
    gate_count = sum(1 for row in cells.values() if row["class"] == "clock gate")
    per_gate = gate_mw / gate_count if gate_count else 0.0
    free = read_rows(f"{folder}/free_held.tsv")
    held = sum(float(row["clock_pins_in_held_cycles_mw"]) for row in free)
    by_unit = collections.Counter()
    for row in free:
        by_unit[row["unit"]] += float(row["clock_pins_in_held_cycles_mw"])
    top = ", ".join(f"{unit} {value:.2f}" for unit, value in by_unit.most_common(3))
    rows.append(["Free register groups gated when they hold", f"{held - per_gate * len(free):.2f}",
                 f"+{len(free) * gate_area:.0f}",
                 f"clock-pin power of {len(free)} free groups held in more than half of the cycles, times their "
                 f"held share ({top} mW), less {len(free)} gates at {per_gate * 1000:.1f} uW each"])

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------
    hold_names = [n for n, r in cells.items()
                  if r["class"] == "hold buffer" or (r["class"] == "port buffer" and r["subclass"] == "delay cell")]
    hold_mw = sum(sum(full[n]) for n in hold_names)
    hold_area = sum(float(cells[n]["area_um2"]) for n in hold_names)
    rows.append(["Hold buffers", f"{hold_mw / 2:.2f}", f"-{hold_area / 2:.0f}",
                 f"{len(hold_names)} cells, {hold_mw:.2f} mW and {hold_area:.0f} um2 in all; target half of them"])

    # ------------------------------------------------------------------------
    # Clock tree leaves
    # ------------------------------------------------------------------------
    # Leaf buffers of x10 and above taken one size down. The internal power
    # of each is scaled by the mean of the two sizes among this tree's leaves.
    smaller = {"BUFx16f": "BUFx12f", "BUFx12f": "BUFx10", "BUFx12": "BUFx10", "BUFx10": "BUFx8"}
    leaves = collections.defaultdict(list)
    areas = {}
    for name, row in cells.items():
        if row["class"] == "clock tree" and "leaf" in name:
            size = re.sub(r"_ASAP7_75t_\w+$", "", row["master"])
            leaves[size].append(name)
            areas[size] = float(row["area_um2"])
    mean = {size: sum(full[n][0] for n in names) / len(names) for size, names in leaves.items()}
    leaf_saving = 0.0
    leaf_area = 0.0
    resized = 0
    for size, names in leaves.items():
        target = smaller.get(size)
        if target not in mean:
            continue
        resized += len(names)
        leaf_saving += sum(full[n][0] for n in names) * (1.0 - mean[target] / mean[size])
        leaf_area += len(names) * (areas[size] - areas[target])
    rows.append(["Clock tree leaf buffers one size down", f"{leaf_saving:.2f}", f"-{leaf_area:.0f}",
                 f"{resized} leaf buffers of x10 and above; internal power scaled by the mean of the smaller size "
                 f"among this tree's leaves"])

    # ------------------------------------------------------------------------
    # SLVT cells with slack to spare at 800 ps
    # ------------------------------------------------------------------------
    slvt = read_rows(f"{args.layout}/slvt_units.tsv")
    column = f"lvt_saving_over_{SLACK_STEP_PS}ps_mw"
    count_column = f"slvt_over_{SLACK_STEP_PS}ps"
    leak = sum(float(row[column]) for row in slvt)
    count = sum(int(row[count_column]) for row in slvt)
    rows.append([f"SLVT cells with more than {SLACK_STEP_PS} ps to LVT", f"{leak:.3f}", "0",
                 f"{count} cells; leakage at the power corner scaled by the LVT twin's Liberty leakage"])

    with open(f"{folder}/opportunities.tsv", "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(["item", "saving_mw", "area_um2", "basis"])
        out.writerows(rows)
    print(f"OPPORTUNITIES {folder}/opportunities.tsv, total power {total:.2f} mW")


if __name__ == "__main__":
    main()
