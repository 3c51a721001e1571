#!/usr/bin/env python3
# ==============================================================================
# hold_monitor.py    cycles in which each register group keeps its value
# ==============================================================================
import argparse
import collections
import csv
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BENCH_DUT = "echo_slice_tb.dut"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def group_of(bit):
    return re.sub(r"(\[\d+\])+$", "", bit)


def register_groups(cells):
    groups = collections.OrderedDict()
    for row in cells:
        if row["class"] != "register":
            continue
        bit = SUFFIX.sub("", row["instance"])
        if bit == row["instance"]:
            fail(f"register {bit} has no synthesis suffix, so its RTL name is unknown")
        name = group_of(bit)
        entry = groups.setdefault(name, {"bits": [], "roots": set(), "gates": set(), "unit": row["unit"]})
        entry["bits"].append(bit)
        entry["roots"].add(row["clock_root"])
        entry["gates"].add(row["clock_gate"] or "free")
    return groups


# ------------------------------------------------------------------------------
# Monitor
# ------------------------------------------------------------------------------
# Each group is sampled on the falling edge of its clock, half a period after
# the rising edge that may load it, so that no sample races the load.
def write_monitor(args):
    groups = register_groups(read_rows(args.cells))
    lines = ["module hold_monitor;", ""]
    clocks = {"clk": f"{BENCH_DUT}.clk", "cfg_clk": f"{BENCH_DUT}.cfg_clk"}
    for root, net in clocks.items():
        lines += [f"  longint cycles_{root} = 0;",
                  f"  always @(negedge {net}) cycles_{root}++;",
                  f"  final $display(\"HOLD_CYCLES {root} %0d\", cycles_{root});", ""]
    for index, (name, entry) in enumerate(groups.items()):
        if len(entry["roots"]) != 1:
            fail(f"register group {name} spans clocks {sorted(entry['roots'])}")
        root = next(iter(entry["roots"]))
        if root not in clocks:
            fail(f"register group {name} is clocked from {root}")
        # The netlist flattens packed arrays, so its bit names need not index
        # the RTL signal. A name with one index is read as the whole vector,
        # and one with more as an unpacked array, element by element.
        elements = sorted({re.match(r"^(\[\d+\])", bit[len(name):]).group(1)
                           for bit in entry["bits"] if re.match(r"^\[\d+\]\[", bit[len(name):])},
                          key=lambda text: int(text[1:-1]))
        if elements:
            value = "{" + ", ".join(f"{BENCH_DUT}.{name}{element}" for element in elements) + "}"
        else:
            value = f"{BENCH_DUT}.{name}"
        width = len(entry["bits"])
        lines += [f"  logic [{width - 1}:0] last_{index};",
                  f"  longint changes_{index} = 0;",
                  f"  always @(negedge {clocks[root]}) begin",
                  f"    if ({value} !== last_{index}) changes_{index}++;",
                  f"    last_{index} <= {value};",
                  "  end",
                  f"  final $display(\"HOLD_GROUP {name} {root} %0d\", changes_{index});", ""]
    lines += ["endmodule", "", "bind echo_slice_tb hold_monitor u_hold_monitor ();", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"HOLD MONITOR {len(groups)} groups, {sum(len(e['bits']) for e in groups.values())} registers")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def read_log(args):
    groups = register_groups(read_rows(args.cells))
    cycles = {}
    changes = {}
    with open(args.log) as stream:
        text = stream.read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{args.log} has no BENCH PASS")
    for root, count in re.findall(r"^HOLD_CYCLES (\S+) (\d+)$", text, re.M):
        cycles[root] = int(count)
    for name, root, count in re.findall(r"^HOLD_GROUP (\S+) (\S+) (\d+)$", text, re.M):
        changes[name] = (root, int(count))
    missing = set(groups) - set(changes)
    if missing:
        fail(f"{len(missing)} register groups have no count in {args.log}, first {sorted(missing)[0]}")
    if not cycles.get("clk"):
        fail(f"{args.log} counts no clk cycles")

    rows = []
    for name, entry in groups.items():
        root, count = changes[name]
        total = cycles[root]
        gates = sorted(entry["gates"])
        gating = "free" if gates == ["free"] else ("gated" if "free" not in gates else "partly gated")
        held = 1.0 - count / total if total else 0.0
        rows.append([name, entry["unit"], root, str(len(entry["bits"])), gating, ";".join(gates),
                     str(count), str(total), f"{held:.4f}"])
    rows.sort(key=lambda row: (row[4] != "free", -int(row[3]) * float(row[8])))
    with open(args.out, "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(["group", "unit", "clock", "registers", "gating", "gates", "cycles_changed", "cycles",
                      "held_share"])
        out.writerows(rows)
    print(f"HOLD TABLE {len(rows)} groups, clk {cycles['clk']} cycles, cfg_clk {cycles.get('cfg_clk', 0)} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("monitor", help="write the bound monitor module")
    write.add_argument("--cells", required=True)
    write.add_argument("--out", required=True)
    read = commands.add_parser("table", help="read the counts from the bench log")
    read.add_argument("--cells", required=True)
    read.add_argument("--log", required=True)
    read.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "monitor":
        write_monitor(args)
    else:
        read_log(args)


if __name__ == "__main__":
    main()
