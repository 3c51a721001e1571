#!/usr/bin/env python3
# ==============================================================================
# check_targets.py    targets that sign-off does not measure
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

KEY = "echo_slice_targets"

# Targets of the echo_slice specification, sections 6 and 9. The floorplan
# rounds the core to whole rows and sites and estimates the taps, so the
# starting utilization may miss 48% by a little. The compact derivative
# (section 17) starts at its own figure, which make passes.
START_UTILIZATION_PCT       = 48.0
START_UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO                = 1.3
ASPECT_TOLERANCE            = 0.03
SLVT_SHARE_PCT              = 25.0

# Signal routing stays on M2 to M7 (specification, section 6), and global
# route ends without overflow. The global route stage runs the router twice,
# before and after its repair, and prints one line for each route that it
# found free of overflow; it stops on any overflow.
ROUTING_LAYERS              = ["M2", "M3", "M4", "M5", "M6", "M7"]
GLOBAL_ROUTES               = 2
ROUTE_FREE                  = re.compile(r"^\[stage\] global route without overflow")
ROUTE_OVERFLOW              = re.compile(r"overflows on (\d+) gcell edges")

# The limits set no bound on clock skew or insertion delay, so these are
# reported as figures. Sign-off's own port skew items, which hold the
# registers at ports within 5% of the period or 30 ps of the mean arrival on
# ASAP7, are shown beside them.
CLOCKS = ["clk", "cfg_clk"]


class Results:
    def __init__(self):
        self.misses = 0

    def met(self, key, text):
        print(f"met   {key:<18} {text}")

    def info(self, key, text):
        print(f"info  {key:<18} {text}")

    def miss(self, key, text):
        print(f"{KEY} {key}  {text}")
        self.misses += 1

    def judge(self, ok, key, text):
        (self.met if ok else self.miss)(key, text)


def load_json(path, results, key):
    if not os.path.isfile(path):
        results.miss(key, f"{path} is missing")
        return None
    with open(path) as source:
        return json.load(source)


def read_outline(path):
    outline = {}
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if len(words) == 2:
                outline[words[0]] = float(words[1])
    return outline


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def utilization(facts):
    return 100.0 * facts["used_area_um2"] / facts["core_area_um2"]


def die_size(facts):
    left, bottom, right, top = facts["die_um"]
    return right - left, top - bottom


def check_layout(args, results):
    start = load_json(args.start, results, "start_utilization")
    if start:
        value = utilization(start)
        target = args.start_utilization
        results.judge(abs(value - target) <= START_UTILIZATION_TOLERANCE, "start_utilization",
                      f"{value:.1f}% before placement, target {target:.0f}% "
                      f"within {START_UTILIZATION_TOLERANCE:.0f} point")

    final = load_json(args.final, results, "final_layout")
    if not final:
        return
    results.info("final_utilization", f"{utilization(final):.1f}% of the core ({final['layout']})")

    share = 100.0 * final["slvt_cells"] / max(final["cells"], 1)
    results.judge(final["cells"] > 0 and share <= SLVT_SHARE_PCT, "slvt_share",
                  f"{share:.1f}% of cells ({final['slvt_cells']} of {final['cells']}), limit {SLVT_SHARE_PCT:.0f}%")

    width, height = die_size(final)
    ratio = width / height
    results.judge(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "aspect_ratio",
                  f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}, target {ASPECT_RATIO} within {ASPECT_TOLERANCE}")

    if not os.path.isfile(args.outline):
        results.miss("outline", f"no frozen outline in {args.outline}")
        return
    frozen = read_outline(args.outline)
    if {"die_width_um", "die_height_um"} - set(frozen):
        results.miss("outline", f"{args.outline} gives no die_width_um and die_height_um")
        return
    same = abs(width - frozen["die_width_um"]) < 0.001 and abs(height - frozen["die_height_um"]) < 0.001
    results.judge(same, "outline", f"die {width:.3f} x {height:.3f} um, frozen "
                  f"{frozen['die_width_um']:.3f} x {frozen['die_height_um']:.3f} um")


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------
def check_report(args, results):
    report, absent = {}, ""
    if os.path.isfile(args.report):
        with open(args.report) as source:
            report = json.load(source)
    else:
        absent = f" (no sign-off report {args.report})"
    figures = report.get("figures", {})

    # Figures of a report made from another layout would not belong to this one.
    if report and os.path.isfile(args.final):
        with open(args.final) as source:
            layout = json.load(source)["layout"]
        with open(layout, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
        if report.get("inputs", {}).get(layout) != digest:
            results.miss("signoff_report", f"{args.report} was not made from {layout} as it is now")

    clock_items = {item["name"]: item for item in report.get("checks", {}).get("clocks", {}).get("items", [])}
    for clock in CLOCKS:
        prefix = f"clock_arrival_{clock}_"
        arrivals = {name[len(prefix):-len("_ns")]: value for name, value in figures.items()
                    if name.startswith(prefix) and name.endswith("_ns")}
        if not arrivals:
            results.miss(f"{clock}_insertion", f"no clock arrival of {clock}{absent}")
            continue
        text = ", ".join(f"{where} {1000 * value:.0f} ps" for where, value in sorted(arrivals.items()))
        results.info(f"{clock}_insertion", f"mean arrival at the registers: {text}")
        port_skews = []
        for name, item in clock_items.items():
            found = re.match(r"([0-9.e+-]+) ns \(at most ([0-9.e+-]+)\)", item.get("text", ""))
            if name.startswith("port_skew/") and name.endswith(f"/{clock}") and found:
                port_skews.append((float(found.group(1)) / float(found.group(2)), name, item))
        if port_skews:
            _, name, item = max(port_skews)
            results.info(f"{clock}_port_skew", f"closest of {len(port_skews)} to its bound, "
                         f"{name[len('port_skew/'):-len(clock) - 1]} {item['status']}: {item['text']}")

    # Signal wire length by layer, as sign-off extracted it.
    lengths = {name[len("wire_length_"):-len("_um")]: value for name, value in figures.items()
               if re.fullmatch(r"wire_length_.+_um", name)}
    if not lengths:
        results.miss("routing_layers", f"no wire length by layer{absent}")
    else:
        outside = {layer: value for layer, value in lengths.items() if layer not in ROUTING_LAYERS and value > 0}
        inside = sum(value for layer, value in lengths.items() if layer in ROUTING_LAYERS)
        text = ", ".join(f"{layer} {value:.0f} um" for layer, value in sorted(outside.items())) or "none"
        results.judge(not outside and inside > 0, "routing_layers",
                      f"{inside:.0f} um of signal wire on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}; "
                      f"outside them: {text}")

    if "clock_skew_ns" in figures:
        results.info("clock_skew", f"{1000 * figures['clock_skew_ns']:.0f} ps, the largest spread of arrivals "
                     "in any clock, mode and corner")
    else:
        results.miss("clock_skew", f"no figure clock_skew_ns{absent}")


# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
def check_route(args, results):
    if not os.path.isfile(args.route_log):
        results.miss("overflow", f"no global route log {args.route_log}")
        return
    with open(args.route_log) as source:
        lines = source.read().splitlines()
    free = sum(1 for line in lines if ROUTE_FREE.match(line))
    overflows = [int(found.group(1)) for line in lines for found in [ROUTE_OVERFLOW.search(line)] if found]
    results.judge(free == GLOBAL_ROUTES and not overflows, "overflow",
                  f"{free} of {GLOBAL_ROUTES} global routes without overflow"
                  + (f", overflow on {max(overflows)} gcell edges" if overflows else "") + f" ({args.route_log})")


# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
def freeze(args):
    with open(args.final) as source:
        facts = json.load(source)
    width, height = die_size(facts)
    with open(args.outline, "w") as outline:
        outline.write("# " + "=" * 78 + "\n")
        outline.write("# outline.txt    frozen die outline of echo_slice\n")
        outline.write("# " + "=" * 78 + "\n")
        outline.write(f"# Written by make outline-freeze from {facts['layout']}.\n")
        outline.write(f"die_width_um   {width:.3f}\n")
        outline.write(f"die_height_um  {height:.3f}\n")
    print(f"outline {width:.3f} x {height:.3f} um written to {args.outline}")


def main():
    parser = argparse.ArgumentParser(description="targets that sign-off does not measure")
    parser.add_argument("--final", required=True, help="figures of the final layout")
    parser.add_argument("--outline", required=True, help="frozen outline")
    parser.add_argument("--freeze", action="store_true", help="write the outline of the final layout")
    parser.add_argument("--start", help="figures of the layout before placement")
    parser.add_argument("--report", help="sign-off report.json")
    parser.add_argument("--route-log", help="log of the global route stage")
    parser.add_argument("--start-utilization", type=float, default=START_UTILIZATION_PCT,
                        help="the layout's own starting utilization, in percent (the compact derivative's is 58)")
    args = parser.parse_args()

    if args.freeze:
        freeze(args)
        return
    if not (args.start and args.report and args.route_log):
        parser.error("--start, --report and --route-log are needed")

    results = Results()
    check_layout(args, results)
    check_report(args, results)
    check_route(args, results)
    if results.misses:
        sys.exit(f"TARGETS FAIL: {results.misses} missed or not measured")
    print("TARGETS PASS")


if __name__ == "__main__":
    main()
