#!/usr/bin/env python3
# ==============================================================================
# summary.py    tables of the analysis for the run record
# ==============================================================================
import argparse
import csv
import os

MISSING = "(not run)"


def read_rows(path):
    if not os.path.exists(path):
        return None
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def side_by_side(layouts, periods, name, key, value, label):
    """One row a key, one column a layout and period."""
    columns = []
    order = []
    for layout in layouts:
        for period in periods:
            rows = read_rows(os.path.join(layout[1], period, name)) if period else read_rows(os.path.join(layout[1], name))
            columns.append({row[key]: row[value] for row in rows} if rows else None)
            for row in rows or []:
                if row[key] not in order:
                    order.append(row[key])
    header = [label] + [f"{layout[0]}, {period} ps" if period else layout[0] for layout in layouts for period in periods]
    body = [[entry] + [(column.get(entry, "-") if column is not None else MISSING) for column in columns]
            for entry in order]
    return rst_table(header, body)


def one_layout(path, columns, limit=None):
    rows = read_rows(path)
    if rows is None:
        return MISSING
    rows = rows[:limit] if limit else rows
    return rst_table([title for title, _ in columns], [[row[key] for _, key in columns] for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--drc-11", help="analysis folder of release 1.1's DRC draw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layouts = args.layout
    periods = ["941", "800"]
    parts = []

    def section(title, text):
        parts.append(f"{title}\n{'-' * len(title)}\n\n{text}\n")

    section("Power by group, mW", side_by_side(layouts, periods, "power_groups.tsv", "group", "total_mw", "Group"))
    section("Power by unit, mW", side_by_side(layouts, periods, "power_units.tsv", "unit", "total_mw", "Unit"))
    section("Leakage by threshold and class, mW",
            side_by_side(layouts, ["941"], "leakage.tsv", "item", "leakage_mw", "Threshold and class"))
    for name, folder in layouts:
        section(f"Registers behind a gate, {name}, 941 ps", one_layout(
            os.path.join(folder, "941", "gating_units.tsv"),
            [("Unit", "unit"), ("Registers", "registers"), ("Gated", "gated"), ("Free", "free"),
             ("Mean duty", "mean_enable_duty"), ("Gated pins, mW", "gated_clock_pins_mw"),
             ("Free pins, mW", "free_clock_pins_mw")]))
        section(f"Free groups held most cycles, {name}, 941 ps", one_layout(
            os.path.join(folder, "941", "free_held.tsv"),
            [("Group", "group"), ("Unit", "unit"), ("Bits", "registers"), ("Held", "held_share"),
             ("Clock pins, mW", "clock_pins_mw")], limit=12))
    for name, folder in layouts:
        rows = read_rows(os.path.join(folder, "cells_by_stage.tsv"))
        section(f"Cells by the stage that added them, {name}",
                rst_table(list(rows[0].keys()), [list(row.values()) for row in rows]) if rows else MISSING)
    section("Cells by class", side_by_side(layouts, [""], "cells_area.tsv", "class", "cells", "Class"))
    section("Area by class, um2", side_by_side(layouts, [""], "cells_area.tsv", "class", "area_um2", "Class"))
    for name, folder in layouts:
        section(f"Hold buffers, {name}", one_layout(
            os.path.join(folder, "hold_buffers.tsv"),
            [("Class", "class"), ("Kind", "kind"), ("Cell", "cell"), ("Added", "stage_added"),
             ("Resized", "stage_resized"), ("Cells", "cells"), ("Area, um2", "area_um2")]))
        section(f"Ends of the hold buffers, {name}", one_layout(
            os.path.join(folder, "hold_ends.tsv"), [("End", "end"), ("Hold buffers", "hold_buffers")]))
        section(f"SLVT cells by unit, {name}, slack at 800 ps SS", one_layout(
            os.path.join(folder, "slvt_units.tsv"),
            [("Unit", "unit"), ("Cells", "cells"), ("SLVT", "slvt_cells"), ("SLVT area", "slvt_area_um2"),
             ("Worst slack, ps", "worst_slack_ps"), ("Over 50 ps", "slvt_over_50ps")]))
    drc = list(layouts)
    if args.drc_11:
        drc = [("1.1", args.drc_11)] + drc
    section("Stock markers by rule, default draw", side_by_side(drc, [""], "drc/drc_rules.tsv", "rule", "markers", "Rule"))
    windows = {}
    for name, folder in drc:
        path = os.path.join(folder, "drc", "drc_windows.txt")
        if os.path.exists(path):
            with open(path) as stream:
                windows[name] = [tuple(float(v) for v in line.split(",")) for line in stream if "," in line]
    if len(windows) > 1:
        first = next(iter(windows))
        rows = []
        for name, boxes in windows.items():
            same = sum(1 for box in boxes
                       if any(max(abs(a - b) for a, b in zip(box, other)) < 1.0 for other in windows[first]))
            rows.append([name, str(len(boxes)), f"{same} of {len(boxes)}"])
        section(f"Drawn windows against those of {first}, within 1 um",
                rst_table(["Layout", "Windows", f"Same as {first}"], rows))
    for name, folder in drc:
        section(f"AUX.2 markers by via, {name}", one_layout(
            os.path.join(folder, "drc", "drc_aux2.tsv"),
            [("Rule", "rule"), ("Via", "via"), ("Cuts", "cuts_per_via"), ("Vias", "vias_in_layout"),
             ("Markers", "markers")]))
    for name, folder in layouts:
        for period in periods:
            section(f"Opportunities, {name}, {period} ps", one_layout(
                os.path.join(folder, period, "opportunities.tsv"),
                [("Item", "item"), ("mW", "saving_mw"), ("um2", "area_um2")]))
    with open(args.out, "w") as stream:
        stream.write("\n".join(parts))
    print(f"SUMMARY {args.out}")


if __name__ == "__main__":
    main()
