#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py    changed logic cones as layout edits
# ==============================================================================

import argparse
import json
import os
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    sys.exit(f"eco_cones.py: ERROR: {message}")


def base_name(name):
    return SUFFIX.sub("", name)


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------
def read_directions(paths):
    """Direction of every pin of every cell and macro, from the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def split_nets(text):
    """Net names of one pin's expression, highest bit first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    nets = []
    for part in parts:
        part = part.strip()
        if part.startswith("\\"):
            part = part[1:].strip()
        if not part or "'" in part:
            fail(f"unsupported net expression {part!r}")
        nets.append(part)
    return nets


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path} holds assign statements, which this script does not follow")

        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in directions:
                fail(f"no LEF for {master} ({name})")
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
                nets = split_nets(expression) if expression.strip() else []
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)

        self.registers = {}
        for name, (master, _) in self.cells.items():
            if is_register(master):
                base = base_name(name)
                if base in self.registers:
                    fail(f"two registers with the base name {base}")
                self.registers[base] = name


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_start(master):
    return is_register(master) or master.startswith(("ICG", "fakeram"))


# ------------------------------------------------------------------------------
# Changed end points
# ------------------------------------------------------------------------------
def read_changes(path, netlist):
    """End points to re-cone and registers to add or remove, by netlist name."""
    ends, added, removed = [], [], []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, what, names = words[0], words[1], words[2:]
        if what == "reg":
            hits = sorted({netlist.registers[name] for name in names if name in netlist.registers})
            if kind == "removed":
                removed.append(names)
                continue
            if len(hits) > 1:
                fail(f"{' '.join(names)} names {len(hits)} registers")
            if not hits:
                # Synthesis drops registers that nothing reads.
                continue
            ends.append(("reg", hits[0], "D"))
            if kind == "added":
                added.append(hits[0])
        elif what == "pin":
            instance, pin = names[0].rsplit(".", 1)
            if instance not in netlist.cells:
                fail(f"no instance {instance} for the end point {names[0]}")
            if pin.endswith("[0]") and pin not in netlist.cells[instance][1]:
                pin = pin[:-3]
            if pin not in netlist.cells[instance][1]:
                fail(f"{instance} has no pin {pin}")
            ends.append(("pin", instance, pin))
        else:
            fail(f"unknown end point kind {what}")
    return ends, added, removed


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
def clock_gates(netlist, old, ends):
    """Enables of the clock gates of changed registers, as further end points.

    Synthesis turns a register's enable into a clock gate, whose enable then
    holds part of the register's logic. The gate must have the same name and
    registers in the released netlist, so that the layout's gate is the one.
    """
    def gate(nl, register):
        source = nl.driver.get(nl.cells[register][1]["CLK"])
        if source and source[0] != "PORT" and nl.cells[source[0]][0].startswith("ICG"):
            return source[0]
        return None

    pins = []
    for kind, name, pin in ends:
        if kind != "reg":
            continue
        new_gate = gate(netlist, name)
        if new_gate is None:
            continue
        base = base_name(name)
        old_gate = gate(old, old.registers[base]) if base in old.registers else new_gate
        if old_gate != new_gate:
            fail(f"{base} is clocked by {new_gate}, where the released netlist has {old_gate}")
        if ("pin", new_gate, "ENA") not in pins and ("pin", new_gate, "ENA") not in ends:
            pins.append(("pin", new_gate, "ENA"))
    return pins


def collect(netlist, ends, directions):
    """Cells of every cone, and the start points where the cones begin."""
    cells, starts = {}, {}
    stack = [netlist.cells[name][1][pin] for _, name, pin in ends]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            fail(f"net {net} has no driver")
        name, pin = netlist.driver[net]
        if name == "PORT":
            starts[net] = ("port", pin)
            continue
        master, connections = netlist.cells[name]
        if is_start(master):
            if is_register(master):
                starts[net] = ("register", base_name(name), pin)
            else:
                starts[net] = ("instance", name, pin)
            continue
        cells[name] = master
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "INPUT":
                stack.append(input_net)
    return cells, starts


def tcl_name(text):
    return "{" + text + "}"


def write_edits(args, netlist, ends, added, removed, cells, starts, directions):
    out = []
    out.append("# " + "=" * 78)
    out.append(f"# {args.tcl.rsplit('/', 1)[-1]}    layout edits of the ECO")
    out.append("# " + "=" * 78)
    out.append("# Written by scripts/eco_cones.py from the synthesized netlist of the changed")
    out.append("# RTL and the list of changed end points. Do not edit.")
    out.append("")
    # Each new register takes its clock from a register of the layout on the
    # same clock net of the netlist, the one nearest in the hierarchy.
    out.append("# new registers, each beside a register of the layout on its clock")
    for name in added:
        clock = netlist.cells[name][1]["CLK"]
        others = [other for other, _ in netlist.loads.get(clock, [])
                  if other != name and other not in added and is_register(netlist.cells[other][0])]
        if not others:
            fail(f"no register of the layout shares the clock of {name}")
        sibling = max(others, key=lambda other: (len(os.path.commonprefix([other, name])), other))
        out.append(f"eco_register {tcl_name(name)} {netlist.cells[name][0]} {tcl_name(base_name(sibling))}")
    out.append("")
    out.append("# start points of the cones in the layout")
    net_names = {}
    for index, (net, start) in enumerate(sorted(starts.items())):
        variable = f"s{index}"
        net_names[net] = variable
        if start[0] == "port":
            out.append(f"set edit_net({variable}) [eco_port_net {tcl_name(start[1])}]")
        elif start[0] == "register":
            out.append(f"set edit_net({variable}) [eco_register_net {tcl_name(start[1])} {start[2]}]")
        else:
            out.append(f"set edit_net({variable}) [eco_instance_net {tcl_name(start[1])} {tcl_name(start[2])}]")
    out.append("")
    out.append("# cone cells and their nets")
    new_names = {}
    for index, name in enumerate(sorted(cells)):
        new_names[name] = f"{args.prefix}c{index}"
        out.append(f"eco_cell {new_names[name]} {cells[name]}")
    count = 0
    for name in sorted(cells):
        master, connections = netlist.cells[name]
        for pin, net in sorted(connections.items()):
            if net not in net_names:
                net_names[net] = f"n{count}"
                out.append(f"set edit_net(n{count}) [eco_net {args.prefix}n{count}]")
                count += 1
            out.append(f"eco_connect {new_names[name]} {pin} $edit_net({net_names[net]})")
    out.append("")
    out.append("# end points move to the new cones")
    for kind, name, pin in ends:
        net = netlist.cells[name][1][pin]
        if kind == "reg":
            out.append(f"eco_move_register {tcl_name(base_name(name))} {pin} $edit_net({net_names[net]})")
        else:
            out.append(f"eco_move_pin {tcl_name(name)} {tcl_name(pin)} $edit_net({net_names[net]})")
    out.append("")
    out.append("# registers that the changed RTL no longer has")
    for names in removed:
        out.append(f"eco_removed_register {{{' '.join(names)}}}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(out) + "\n")
    return {"end_points": len(ends), "cells": len(cells), "nets": count, "start_points": len(starts),
            "registers_added": added, "registers_removed": removed,
            "cells_by_master": {master: list(cells.values()).count(master) for master in sorted(set(cells.values()))}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="changed end points, from scripts/eco_changes.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="summary to write (JSON)")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    netlist = Netlist(args.new, directions)
    ends, added, removed = read_changes(args.changed, netlist)
    gates = clock_gates(netlist, Netlist(args.old, directions), ends)
    ends += gates
    cells, starts = collect(netlist, ends, directions)
    summary = write_edits(args, netlist, ends, added, removed, cells, starts, directions)
    with open(args.report, "w") as stream:
        json.dump(summary, stream, indent=2)
        stream.write("\n")
    print(f"eco_cones.py: {summary['end_points']} end points ({len(gates)} clock-gate enables among them), "
          f"{summary['cells']} cells and "
          f"{summary['nets']} nets to add from {summary['start_points']} start points, "
          f"{len(added)} registers added, {len(removed)} removed")


if __name__ == "__main__":
    main()
