#!/usr/bin/env python3
# ==============================================================================
# layout_classes.py    class, unit, stage and clock gate of every cell
# ==============================================================================
import argparse
import collections
import csv
import re
import sys

UNITS = [
    ("u_sample_in.", "sample path"),
    ("u_delay_line.", "delay line"),
    ("g_lane[", "lanes"),
    ("u_channel_network.", "channel network"),
    ("u_scatter_ingest.", "ingest"),
    ("u_range_sort.", "sorter"),
    ("u_topk_queue.", "top-K queue"),
    ("u_tap_alloc.", "allocator"),
    ("u_csr_port.", "register port"),
]
OTHER = "top/other"
CLOCK_TREE = "clock tree"
UNIT_NAMES = [name for _, name in UNITS] + [OTHER]

BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def vt_of(master):
    if master.endswith("_SL"):
        return "SLVT"
    if master.endswith("_L"):
        return "LVT"
    if master.endswith("_R"):
        return "RVT"
    return "-"


def read_table(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_connectivity(path):
    masters = {}
    places = {}
    pins = collections.defaultdict(list)
    drivers = {}
    sinks = collections.defaultdict(list)
    ports = {}
    for row in read_table(path):
        net = plain(row["net"])
        if row["kind"] == "port":
            ports[row["instance"]] = (row["direction"], net)
            if row["direction"] == "INPUT":
                drivers[net] = ("port", row["instance"])
            else:
                sinks[net].append(("port", row["instance"]))
            continue
        inst = plain(row["instance"])
        masters[inst] = row["master"]
        places[inst] = (float(row["x_um"]), float(row["y_um"]))
        pins[inst].append((row["pin"], row["direction"], net))
        if row["direction"] == "OUTPUT":
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net]} and {inst}/{row['pin']}")
            drivers[net] = (inst, row["pin"])
        else:
            sinks[net].append((inst, row["pin"]))
    if not masters:
        fail(f"{path} lists no cells")
    return masters, places, pins, drivers, sinks, ports


def read_stages(paths):
    stages = []
    for path in paths:
        name = re.sub(r"\.tsv$", "", path.split("/")[-1])
        rows = read_table(path)
        if not rows:
            fail(f"stage table {path} is empty")
        stages.append((name, {plain(row["instance"]): row for row in rows}))
    return stages


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
def trace_clocks(masters, pins, sinks, roots):
    """Nets of the clock network, the tree cells, and the gate and root above
    every clock pin."""
    clock_nets = {}
    tree_cells = set()
    gates = {}
    strays = []
    queue = collections.deque()
    for root in roots:
        clock_nets[root] = (root, None)
        queue.append(root)
    while queue:
        net = queue.popleft()
        root, gate = clock_nets[net]
        for inst, pin in sinks.get(net, []):
            if inst == "port":
                strays.append(f"output port {pin} on clock net {net}")
                continue
            master = masters[inst]
            if master.startswith("ICG") and pin == "CLK":
                gates[inst] = (root, gate)
                out = [n for p, d, n in pins[inst] if d == "OUTPUT"]
                for net_out in out:
                    clock_nets[net_out] = (root, inst)
                    queue.append(net_out)
            elif BUFFER_MASTER.match(master) and pin == "A":
                tree_cells.add(inst)
                for p, d, net_out in pins[inst]:
                    if d == "OUTPUT":
                        clock_nets[net_out] = (root, gate)
                        queue.append(net_out)
            elif REGISTER_MASTER.match(master) and pin == "CLK":
                continue
            elif master.startswith("fakeram") and pin == "clk":
                continue
            else:
                strays.append(f"{inst}/{pin} ({master}) on clock net {net}")
    return clock_nets, tree_cells, gates, strays


# ------------------------------------------------------------------------------
# Units by fan-out
# ------------------------------------------------------------------------------
def unit_weights(masters, pins, drivers, sinks, fixed):
    """A cell without a unit of its own takes the units of the end points that
    its outputs reach, each end point counting once. Cells that reach only
    ports take the units of their drivers instead."""
    weights = dict((inst, {unit: 1.0}) for inst, unit in fixed.items())
    outputs = {inst: [n for p, d, n in pl if d == "OUTPUT"] for inst, pl in pins.items()}
    inputs = {inst: [n for p, d, n in pl if d != "OUTPUT"] for inst, pl in pins.items()}

    state = {}

    def fanout(inst):
        stack = [(inst, False)]
        while stack:
            node, expanded = stack.pop()
            if node in weights or state.get(node) == "done":
                continue
            if not expanded:
                if state.get(node) == "open":
                    continue
                state[node] = "open"
                stack.append((node, True))
                for net in outputs[node]:
                    for sink, _ in sinks.get(net, []):
                        if sink != "port" and sink not in weights and state.get(sink) is None:
                            stack.append((sink, False))
                continue
            total = collections.Counter()
            count = 0
            for net in outputs[node]:
                for sink, _ in sinks.get(net, []):
                    if sink == "port":
                        continue
                    share = weights.get(sink)
                    if share is None:
                        continue
                    count += 1
                    for unit, value in share.items():
                        total[unit] += value
            state[node] = "done"
            if count:
                weights[node] = {unit: value / count for unit, value in total.items()}

    for inst in masters:
        if inst not in weights:
            fanout(inst)

    # cells that reach only ports or loops: by their drivers, repeated until
    # nothing changes
    left = [inst for inst in masters if inst not in weights]
    for _ in range(64):
        if not left:
            break
        still = []
        for inst in left:
            total = collections.Counter()
            count = 0
            for net in inputs[inst]:
                driver = drivers.get(net)
                if driver is None or driver[0] == "port" or driver[0] not in weights:
                    continue
                count += 1
                for unit, value in weights[driver[0]].items():
                    total[unit] += value
            if count:
                weights[inst] = {unit: value / count for unit, value in total.items()}
            else:
                still.append(inst)
        if len(still) == len(left):
            break
        left = still
    for inst in left:
        weights[inst] = {OTHER: 1.0}
    return weights, len(left)


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def cell_class(inst, master, tree_cells):
    if master.startswith("fakeram"):
        return "macro", ""
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill", ""
    if master.startswith("TAPCELL"):
        return "tap", ""
    if inst.startswith("spare_"):
        return "spare", ""
    if master.startswith("ICG"):
        return "clock gate", "inferred" if inst.startswith("clockgate") else "instantiated"
    if REGISTER_MASTER.match(master):
        return "register", ""
    if inst in tree_cells:
        return "clock tree", ""
    if re.match(r"^hold\d+$", inst):
        return "hold buffer", ""
    if re.match(r"^rebuffer\d+$", inst):
        return "setup buffer", ""
    if re.match(r"^(load_slew|split)\d+$", inst):
        return "slew buffer", ""
    if re.match(r"^(input|output)\d+$", inst):
        return "port buffer", "delay cell" if master.startswith("HB") else ""
    if re.match(r"^remap\d+$", inst):
        return "logic", "restructured by setup repair"
    if master.startswith("TIE"):
        return "logic", "tie"
    return "logic", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="stage tables in flow order, the final layout last")
    parser.add_argument("--cells", required=True, help="table written: one line a cell")
    parser.add_argument("--clock-nets", required=True, help="list written: the clock network's nets")
    args = parser.parse_args()

    masters, places, pins, drivers, sinks, ports = read_connectivity(args.connectivity)
    stages = read_stages(args.stages)
    final_name, final = stages[-1]

    for inst, master in masters.items():
        if inst not in final:
            fail(f"{inst} of the connectivity is missing from {final_name}")
        if final[inst]["master"] != master:
            fail(f"{inst} is {master} in the connectivity and {final[inst]['master']} in {final_name}")

    roots = [net for name, (direction, net) in ports.items() if name in ("clk", "cfg_clk")]
    if len(roots) != 2:
        fail(f"clock ports found: {roots}")
    clock_nets, tree_cells, gates, strays = trace_clocks(masters, pins, sinks, roots)
    for line in strays[:20]:
        print(f"NOTE {line}")

    # gate and root of every register and macro clock pin
    clocked = {}
    for inst, pin_list in pins.items():
        master = masters[inst]
        clock_pin = "clk" if master.startswith("fakeram") else "CLK"
        if not (REGISTER_MASTER.match(master) or master.startswith("fakeram")):
            continue
        net = next((n for p, d, n in pin_list if p == clock_pin), None)
        if net is None:
            fail(f"{inst} has no clock pin connected")
        if net not in clock_nets:
            if inst.startswith("spare_"):
                clocked[inst] = ("-", "-")
                continue
            fail(f"{inst} is clocked from {net}, off the clock network")
        clocked[inst] = clock_nets[net]

    # units: by name, clock gates by the registers behind them, tree apart
    fixed = {}
    for inst, master in masters.items():
        unit = unit_of_name(inst)
        if inst in tree_cells:
            fixed[inst] = CLOCK_TREE
        elif inst.startswith("spare_"):
            fixed[inst] = OTHER
        elif unit:
            fixed[inst] = unit
        elif REGISTER_MASTER.match(master):
            fixed[inst] = OTHER
    behind = collections.defaultdict(collections.Counter)
    for inst, (root, gate) in clocked.items():
        if gate and inst in fixed:
            behind[gate][fixed[inst]] += 1
    for gate in gates:
        if gate not in fixed:
            fixed[gate] = behind[gate].most_common(1)[0][0] if behind[gate] else OTHER
    weights, orphans = unit_weights(masters, pins, drivers, sinks, fixed)
    print(f"UNITS {len(fixed)} cells by name, {len(masters) - len(fixed)} by fan-out, {orphans} left to {OTHER}")

    # stage that added each cell, and the last that changed its master
    added = {}
    changed = {}
    previous = {}
    for name, table in stages:
        for inst, row in table.items():
            if inst not in added:
                added[inst] = name
            elif previous.get(inst) and previous[inst] != row["master"]:
                changed[inst] = name
        previous = {inst: row["master"] for inst, row in table.items()}

    with open(args.cells, "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(["instance", "master", "class", "subclass", "vt", "area_um2", "stage_added", "stage_resized",
                      "unit", "unit_weights", "clock_root", "clock_gate", "x_um", "y_um"])
        for inst, row in sorted(final.items()):
            master = row["master"]
            kind, sub = cell_class(inst, master, tree_cells)
            area = float(row["width_um"]) * float(row["height_um"])
            share = weights.get(inst, {})
            if kind in ("fill", "tap"):
                unit = "-"
            elif len(share) == 1:
                unit = next(iter(share))
            else:
                unit = max(share.items(), key=lambda item: item[1])[0] if share else OTHER
            share_text = ";".join(f"{u}={v:.4f}" for u, v in sorted(share.items())) if share else ""
            root, gate = clocked.get(inst, ("", ""))
            if kind == "clock gate":
                root, gate = gates.get(inst, ("-", None))
                gate = gate or ""
            x, y = places.get(inst, (0.0, 0.0))
            out.writerow([inst, master, kind, sub, vt_of(master), f"{area:.5f}", added[inst], changed.get(inst, ""),
                          unit, share_text, root, gate or "", x, y])

    with open(args.clock_nets, "w") as stream:
        for net in sorted(clock_nets):
            stream.write(net + "\n")
    print(f"CLOCK NETS {len(clock_nets)}, tree cells {len(tree_cells)}, clock gates {len(gates)}")


if __name__ == "__main__":
    main()
