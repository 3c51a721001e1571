#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py    register bits and pins whose logic the RTL change moves
# ==============================================================================

import argparse
import collections
import hashlib
import json
import os
import subprocess
import sys
import tempfile

sys.setrecursionlimit(1000000)

# The macros and the clock-gate cell stand as empty boxes, so that their pins
# are end points and their outputs start points.
BOXES = """
(* blackbox *) module ICGx1_ASAP7_75t_L (input ENA, input SE, input CLK, output GCLK); endmodule
(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [127:0] wd_in, output [127:0] rd_out); endmodule
(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [31:0] wd_in, output [31:0] rd_out); endmodule
"""

REGISTERS = ("$_DFF_P_", "$_DFF_N_", "$_DFFE_PP_", "$_DFFE_PN_", "$_SDFF_PP0_", "$_SDFF_PP1_",
             "$_ADFF_PN0_", "$_ADFF_PN1_", "$_ADFF_PP0_", "$_ADFF_PP1_")


def fail(message):
    sys.exit(f"eco_changes.py: ERROR: {message}")


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
def elaborate(design_path, folder, label):
    """The design as single-bit generic gates, with every register kept."""
    with open(design_path) as stream:
        design = json.load(stream)
    boxes = os.path.join(folder, "boxes.sv")
    with open(boxes, "w") as stream:
        stream.write(BOXES)
    result = os.path.join(folder, f"{label}.json")
    script = "; ".join([
        f"read_slang --ignore-assertions --top {design['top']} {boxes} " + " ".join(design["files"]),
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "setattr -set keep 1 t:$dff t:$adff t:$sdff t:$dffe",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "techmap",
        "setattr -set keep 1 t:$_*DFF*",
        "opt_expr -mux_undef -mux_bool -fine",
        "opt_clean",
        f"write_json {result}",
    ])
    log = os.path.join(folder, f"{label}.log")
    with open(log, "w") as stream:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"elaboration of {design_path} failed, see {log}")
    with open(result) as stream:
        return json.load(stream)["modules"][design["top"]]


# ------------------------------------------------------------------------------
# Cone signatures
# ------------------------------------------------------------------------------
class Cones:
    def __init__(self, module):
        self.cells = module["cells"]
        self.aliases = collections.defaultdict(list)
        self.shown = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = f"{name}[{index + net.get('offset', 0)}]" if len(bits) > 1 else name
                    self.aliases[bit].append(label)
                    if not net.get("hide_name") and (bit not in self.shown or "$" in self.shown[bit]
                                                     or self.rank(label) < self.rank(self.shown[bit])):
                        self.shown[bit] = label
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.ports = module["ports"]
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("PORT", name, index)
        self.memo = {}

    @staticmethod
    def rank(label):
        """A register is named by its deepest alias, where it is declared, so
        that a new port that carries it elsewhere does not rename it."""
        return (-label.count("."), label)

    def signature(self, bit):
        if not isinstance(bit, int):
            return "constant " + bit
        if bit in self.memo:
            return self.memo[bit]
        source = self.driver.get(bit)
        if source is None:
            text = "undriven"
        elif source[0] == "PORT":
            text = f"port {source[1]}[{source[2]}]"
        else:
            cell = self.cells[source[0]]
            if cell["type"] in REGISTERS:
                text = "register " + self.shown.get(bit, str(bit))
            elif not cell["type"].startswith("$"):
                text = f"box {source[0]}.{source[1]}[{source[2]}]"
            else:
                inputs = [f"{pin}=" + ",".join(self.signature(b) for b in bits)
                          for pin, bits in sorted(cell["connections"].items())
                          if cell["port_directions"][pin] == "input"]
                text = hashlib.sha1("|".join([cell["type"], source[1]] + inputs).encode()).hexdigest()
        self.memo[bit] = text
        return text

    def end_points(self):
        """Every register bit, box input pin and output port bit, with its cone."""
        ends = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in REGISTERS:
                bit = cell["connections"]["Q"][0]
                key = ("reg", self.shown.get(bit, str(bit)))
                inputs = [f"{pin}=" + self.signature(bits[0]) for pin, bits in sorted(cell["connections"].items())
                          if pin != "Q"]
                ends[key] = (kind + "|" + "|".join(inputs), sorted(set(self.aliases[bit])))
            elif not kind.startswith("$"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, bit in enumerate(bits):
                            label = f"{name}.{pin}[{index}]"
                            ends[("pin", label)] = (self.signature(bit), [label])
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    ends[("out", f"{name}[{index}]")] = (self.signature(bit), [f"{name}[{index}]"])
        return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="design description of the released RTL")
    parser.add_argument("--new", required=True, help="design description of the changed RTL")
    parser.add_argument("--work", required=True, help="folder for the elaborated designs")
    parser.add_argument("--out", required=True, help="list of changed end points to write")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    old = Cones(elaborate(args.old, args.work, "old")).end_points()
    new = Cones(elaborate(args.new, args.work, "new")).end_points()
    changed = sorted(key for key in set(old) & set(new) if old[key][0] != new[key][0])
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))

    lines = [f"# {len(old)} end points of the released RTL, {len(new)} of the changed RTL",
             "# kind, then reg with every name of the register bit, pin INSTANCE.PIN[i] or out PORT[i]"]
    for label, keys, table in (("changed", changed, new), ("added", added, new), ("removed", removed, old)):
        for key in keys:
            lines.append(f"{label} {key[0]} " + " ".join(table[key][1]))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    groups = collections.Counter(key[1].split("[")[0] for key in changed)
    print(f"eco_changes.py: {len(new)} end points, {len(changed)} changed, {len(added)} added, "
          f"{len(removed)} removed")
    for group, count in sorted(groups.items()):
        print(f"  changed {count:4d}  {group}")
    for key in added:
        print(f"  added         {key[1]}")
    for key in removed:
        print(f"  removed       {key[1]}")


if __name__ == "__main__":
    main()
