#!/usr/bin/env python3
# ==============================================================================
# gating.py    clock gates, their enable duty and free-running registers
# ==============================================================================
import argparse
import collections
import csv
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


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


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = ENTRY.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity entry")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--activity", required=True, help="activity file of the sign-off's workload run")
    parser.add_argument("--clock-run", required=True, help="power table of the run with only the clocks active")
    parser.add_argument("--holds", required=True, help="table of hold_monitor.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--held-share", type=float, default=0.5,
                        help="a free group that keeps its value in more than this share of cycles is listed")
    args = parser.parse_args()

    cells = read_rows(args.cells)
    activity = read_activity(args.activity)
    clock_power = {row["instance"].replace("\\", ""): float(row["internal_w"]) * 1e3
                   for row in read_rows(args.clock_run)}
    holds = read_rows(args.holds)

    # ------------------------------------------------------------------------
    # Gates and their enable duty
    # ------------------------------------------------------------------------
    # The duty is the share of clock edges that pass the gate, from the
    # transitions of its gated output against those of its clock input.
    gates = {row["instance"]: row for row in cells if row["class"] == "clock gate"}
    behind = collections.defaultdict(list)
    for row in cells:
        if row["class"] == "register" and row["clock_gate"]:
            behind[row["clock_gate"]].append(row)
    nested = {name: row["clock_gate"] for name, row in gates.items() if row["clock_gate"]}

    gate_rows = []
    duty_of = {}
    for name, row in sorted(gates.items()):
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        enable = activity.get(f"{name}.ENA")
        if clock is None or gated is None or enable is None:
            fail(f"clock gate {name} has no activity on CLK, GCLK or ENA")
        if clock[0] <= 0:
            fail(f"clock gate {name} sees no clock in the workload")
        duty = gated[0] / clock[0]
        duty_of[name] = duty
        registers = behind.get(name, [])
        pins_mw = sum(clock_power[r["instance"]] for r in registers)
        gate_rows.append([name, row["unit"], row["subclass"], row["master"], str(len(registers)),
                          nested.get(name, ""), f"{duty:.4f}", f"{enable[1]:.4f}", f"{pins_mw:.4f}"])
    gate_rows.sort(key=lambda r: (r[1], -int(r[4])))
    write_table(f"{args.out}/gates.tsv", ["gate", "unit", "kind", "master", "registers", "behind_gate",
                                          "enable_duty", "enable_high_share", "clock_pins_mw"], gate_rows)

    # ------------------------------------------------------------------------
    # Registers by unit
    # ------------------------------------------------------------------------
    units = collections.OrderedDict()
    for row in cells:
        if row["class"] != "register":
            continue
        entry = units.setdefault(row["unit"], collections.Counter())
        pin_mw = clock_power[row["instance"]]
        if row["clock_gate"]:
            entry["gated"] += 1
            entry["gated_mw"] += pin_mw
            entry["passed"] += duty_of[row["clock_gate"]]
        else:
            entry["free"] += 1
            entry["free_mw"] += pin_mw
    unit_rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -(item[1]["gated"] + item[1]["free"])):
        gated = entry["gated"]
        mean_duty = entry["passed"] / gated if gated else 0.0
        unit_rows.append([unit, str(gated + entry["free"]), str(gated), str(entry["free"]),
                          f"{mean_duty:.3f}" if gated else "-", f"{entry['gated_mw']:.3f}", f"{entry['free_mw']:.3f}"])
    write_table(f"{args.out}/gating_units.tsv", ["unit", "registers", "gated", "free", "mean_enable_duty",
                                                 "gated_clock_pins_mw", "free_clock_pins_mw"], unit_rows)

    # ------------------------------------------------------------------------
    # Free groups that mostly keep their value
    # ------------------------------------------------------------------------
    by_group = collections.defaultdict(list)
    for row in cells:
        if row["class"] == "register":
            by_group[re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", row["instance"]))].append(row)
    free_rows = []
    for entry in holds:
        if entry["gating"] != "free" or float(entry["held_share"]) <= args.held_share:
            continue
        members = by_group.get(entry["group"])
        if not members:
            fail(f"hold group {entry['group']} has no register in the cell table")
        pins_mw = sum(clock_power[r["instance"]] for r in members)
        free_rows.append([entry["group"], entry["unit"], entry["clock"], entry["registers"], entry["held_share"],
                          f"{pins_mw:.4f}", f"{pins_mw * float(entry['held_share']):.4f}"])
    free_rows.sort(key=lambda r: -float(r[5]))
    write_table(f"{args.out}/free_held.tsv", ["group", "unit", "clock", "registers", "held_share",
                                              "clock_pins_mw", "clock_pins_in_held_cycles_mw"], free_rows)
    print(f"GATING {len(gates)} gates, {sum(len(v) for v in behind.values())} registers behind them, "
          f"{len(free_rows)} free groups held in more than {args.held_share:.0%} of cycles")


if __name__ == "__main__":
    main()
