# ==============================================================================
# gate_netlist.py    netlist reading and simulation runs of a netlist
# ==============================================================================

import os
import re
import subprocess
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain_name(name):
    """An instance name as the layout writes it, without Verilog's escape."""
    return name[1:] if name.startswith("\\") else name


def statements(text):
    """Yields (start, end, cell, instance, {pin: net}) for each cell instance."""
    start = 0
    for match in re.finditer(r";", text):
        end = match.end()
        found = STATEMENT.match(text[start:end - 1])
        if found and found.group(1) not in KEYWORDS:
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(found.group(3))}
            yield start, end, found.group(1), plain_name(found.group(2)), pins
        start = end


def cell_types(path):
    with open(path) as netlist:
        return {cell for _, _, cell, _, _ in statements(netlist.read())}


def reconnect(text, changes):
    """Returns text with pins of instances moved to other nets.

    changes maps (instance, pin) to the new net. Every pin named must exist.
    """
    pieces, last, done = [], 0, set()
    for start, end, _, instance, pins in statements(text):
        moved = {pin: net for (name, pin), net in changes.items() if name == instance}
        if not moved:
            continue
        body = text[start:end]
        for pin, net in moved.items():
            if pin not in pins:
                sys.exit(f"{instance} has no pin {pin}")
            body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", body)
            if count != 1:
                sys.exit(f"{instance}.{pin} is connected {count} times")
            done.add((instance, pin))
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    missing = set(changes) - done
    if missing:
        sys.exit(f"not in the netlist: {sorted(missing)[:4]}")
    return "".join(pieces)


def pins_of(text, instance):
    for _, _, _, name, pins in statements(text):
        if name == instance:
            return pins
    sys.exit(f"instance {instance} is not in the netlist")


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def simulate(command, out, files, plusargs=()):
    """Runs the simulator command, which reads OUT/files.f.

    Returns its exit status and the lines that it printed.
    """
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join([os.path.abspath(path) for path in files] + list(plusargs)) + "\n")
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as log:
        run = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return run.returncode, log.read().splitlines()
