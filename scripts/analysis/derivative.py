#!/usr/bin/env python3
# ==============================================================================
# derivative.py    release 4.0 targets of the compact layout and its sign-offs
# ==============================================================================
"""Judges the targets of release 4.0 (specification, section 17) that the
sign-off command does not measure, on the compact layout and its sign-offs at
941 and 800 ps:

  hold_slack_ff   routed hold slack at FF, every mode, at least +6 ps
  sram_hold_ff    routed hold slack at FF into every SRAM input, at least +6 ps
                  (the project's SRAM hold table, one session a period)
  drop_VDD/VSS    static drop per rail at 800 ps, at the worst bump column
                  phase that the configuration's feed points hold, at most 1.0%
  aux2_markers    stock AUX.2 markers of the default draw, at most 60,000

and reports, without a bound, the SRAM clock lead at SS and FF, the hold
buffers by class and the SLVT share. The die area and the power are goals of
the configurations, and the global route, the routing layers and the SLVT
limit belong to check_targets.py. A figure that cannot be read fails."""

import argparse
import csv
import os
import re
import sys

from recovery import (Results, Unreadable, count_markers, digest, figure, rail_drops, read_facts, read_hold,
                      read_lead, read_report, attempt)

HOLD_SLACK_FF_PS = 6.0
SRAM_HOLD_FF_PS  = 6.0
RAIL_DROP_PCT    = 1.0
AUX2_MARKERS     = 60000
SRAMS            = 6
PERIODS          = ["941", "800"]
CORNERS          = ["SS", "FF"]


def read_sram_hold(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                slacks[row["sram"]] = (float(row["hold_slack_ns"]), row["endpoint"], int(row["pins"]))
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}: unparsed row {row}")
    if len(slacks) != SRAMS:
        raise Unreadable(f"{path}: {len(slacks)} of {SRAMS} SRAMs")
    return slacks


def check(args):
    results = Results()
    signoff = dict(args.signoff)
    leads = {(period, corner): path for period, corner, path in args.lead}
    holds = {(period, corner): path for period, corner, path in args.sram_hold}
    reports = {}
    layout_digest = None
    try:
        layout_digest = digest(args.final_def)
    except Unreadable as error:
        results.unread("layout", "-", str(error))

    for period in PERIODS:
        if period not in signoff:
            results.unread("signoff", period, "no sign-off folder given")
            continue
        try:
            reports[period] = read_report(signoff[period], period, layout_digest)
        except Unreadable as error:
            results.unread("signoff", period, str(error))

    def per_period(target, work):
        for period in PERIODS:
            if period not in reports:
                results.unread(target, period, "no sign-off report")
                continue
            attempt(results, target, period, lambda: work(period, reports[period]))

    def hold_slack(period, report):
        modes = {name: figure(report, name) for name in report.get("figures", {})
                 if re.fullmatch(r"hold_slack_\w+_FF_ns", name)}
        if "hold_slack_func_FF_ns" not in modes:
            raise Unreadable("no figure hold_slack_func_FF_ns")
        value = 1000 * min(modes.values())
        results.add("hold_slack_ff", period, f"{value:+.2f} ps", f">= +{HOLD_SLACK_FF_PS} ps",
                    value >= HOLD_SLACK_FF_PS)
    per_period("hold_slack_ff", hold_slack)

    # Hold into the SRAM inputs at FF, and the lead of each SRAM's clock, in
    # the session of sign-off's own libraries and parasitics.
    for period in PERIODS:
        def sram_hold(period=period):
            if (period, "FF") not in holds:
                raise Unreadable("no SRAM hold table given")
            slacks = read_sram_hold(holds[(period, "FF")])
            sram, (value, endpoint, pins) = min(slacks.items(), key=lambda item: item[1][0])
            value = round(1000 * value, 3)
            results.add("sram_hold_ff", period, f"{value:+.3f} ps at {endpoint}", f">= +{SRAM_HOLD_FF_PS} ps",
                        value >= SRAM_HOLD_FF_PS)
        attempt(results, "sram_hold_ff", period, sram_hold)

        for corner in CORNERS:
            def lead(period=period, corner=corner):
                if (period, corner) not in leads:
                    raise Unreadable("no lead table given")
                if period not in reports:
                    raise Unreadable("no sign-off report")
                mean, srams = read_lead(leads[(period, corner)])
                own = figure(reports[period], f"clock_arrival_clk_func_{corner}_ns")
                if abs(mean - own) * 1000 > 0.5:
                    raise Unreadable(f"register mean {1000 * mean:.2f} ps, sign-off {1000 * own:.2f} ps")
                name, value = min(srams.items(), key=lambda item: item[1])
                results.add(f"sram_lead_{corner}", period, f"{1000 * value:.3f} ps at {name.rsplit('/', 1)[0]}",
                            "reported", True)
            attempt(results, f"sram_lead_{corner}", period, lead)

    def layout():
        stage, classes, total, cells = read_hold(args.hold)
        facts = read_facts(args.facts)
        if facts["cells"] != cells:
            raise Unreadable(f"{cells} cells counted with the hold buffers, {facts['cells']} in {args.facts}")
        text = ", ".join(f"{name} {count}" for name, count in classes.items())
        results.add("hold_buffers", "-", f"{total} ({text})", "reported", True)
        share = 100.0 * facts["slvt_cells"] / max(facts["cells"], 1)
        results.add("slvt_share", "-", f"{share:.2f}% ({facts['slvt_cells']} of {cells})", "reported", True)
    attempt(results, "hold_buffers", "-", layout)

    def markers():
        value = count_markers(args.markers)
        results.add("aux2_markers", "941", f"{value}", f"<= {AUX2_MARKERS}", value <= AUX2_MARKERS)
    attempt(results, "aux2_markers", "941", markers)

    def drops():
        if "800" not in reports:
            raise Unreadable("no sign-off report")
        for rail, value in sorted(rail_drops(reports["800"]).items()):
            results.add(f"drop_{rail}", "800", f"{value:.3f}%", f"<= {RAIL_DROP_PCT}%", value <= RAIL_DROP_PCT)
    attempt(results, "rail_drop", "800", drops)

    results.show()
    failed = results.failed()
    if failed:
        sys.exit(f"DERIVATIVE FAIL: {len(failed)} of {len(results.rows)} lines missed or not read")
    print(f"DERIVATIVE PASS: {len(results.rows)} lines")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("PERIOD", "FOLDER"))
    parser.add_argument("--lead", nargs=3, action="append", default=[], metavar=("PERIOD", "CORNER", "TABLE"))
    parser.add_argument("--sram-hold", nargs=3, action="append", default=[], metavar=("PERIOD", "CORNER", "TABLE"))
    parser.add_argument("--hold", required=True, help="hold buffer count of the final layout")
    parser.add_argument("--facts", required=True, help="layout facts of the final layout")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--markers", required=True, help="DRC markers of the 941 ps sign-off's default draw")
    check(parser.parse_args())


if __name__ == "__main__":
    main()
