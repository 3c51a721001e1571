#!/usr/bin/env python3
# ==============================================================================
# cell_models.py    simulation models of a netlist's cells
# ==============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

from gate_netlist import cell_types

# read_liberty leaves out cells with a state table, which every clock gate
# has, so those are written from this model of a latch that opens while the
# clock is low.
CLOCK_GATE = """
module {name} ({clock}, {enable}, {test}, {out});
  input {clock};
  input {enable};
  input {test};
  output {out};
  logic open;
  always_latch
    if (!{clock}) open = {enable} | {test};
  assign {out} = {clock} & open;
endmodule
"""


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def clock_gates(liberty_files, names):
    """Models of the named cells that Liberty calls positive-edge clock gates."""
    models = {}
    for path in liberty_files:
        text = liberty_text(path)
        for name in names - set(models):
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            if not re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge", body):
                continue
            roles = {}
            for pin, block in re.findall(r"\n\s*pin\s*\((\w+)\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                for role in ("clock", "enable", "test", "out"):
                    if re.search(rf"clock_gate_{role}_pin\s*:\s*true", block):
                        roles[role] = pin
            if len(roles) == 4:
                models[name] = CLOCK_GATE.format(name=name, **roles)
    return models


def main():
    parser = argparse.ArgumentParser(description="simulation models of a netlist's cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hand", nargs="*", default=[], help="files of hand-written models")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, *args.liberty, *args.hand]:
        if not os.path.isfile(path):
            sys.exit(f"cell models: {path} is missing")
    used = cell_types(args.netlist)
    by_hand = defined_modules(args.hand)
    wanted = sorted(used - by_hand)

    # Yosys's abc hangs where TMPDIR is long, so a short one is set.
    environment = dict(os.environ, TMPDIR="/tmp")
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as script:
        for liberty in args.liberty:
            script.write(f"read_liberty -ignore_miss_func {liberty}\n")
        script.write("select " + " ".join(f"={name}" for name in wanted) + "\n")
        script.write(f"write_verilog -noattr -selected {args.out}\n")
    try:
        run = subprocess.run([args.yosys, "-q", "-s", script.name], env=environment,
                             capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if run.returncode != 0:
        sys.stderr.write(run.stdout + run.stderr)
        sys.exit(f"cell models: read_liberty failed (exit {run.returncode})")

    from_liberty = defined_modules([args.out])
    gates = clock_gates(args.liberty, set(wanted) - from_liberty)
    with open(args.out, "a") as out:
        for model in gates.values():
            out.write(model)

    missing = sorted(set(wanted) - from_liberty - set(gates))
    if missing:
        sys.exit(f"cell models: no model for {len(missing)} used cells, such as {' '.join(missing[:8])}")
    print(f"cell models: {len(from_liberty)} from Liberty functions, {len(gates)} clock gates, "
          f"{len(used & by_hand)} from {' '.join(args.hand)}")


if __name__ == "__main__":
    main()
