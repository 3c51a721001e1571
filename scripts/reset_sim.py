#!/usr/bin/env python3
# ==============================================================================
# reset_sim.py    four-state reset simulation of the netlist
# ==============================================================================

import argparse
import os
import re
import sys

from gate_netlist import simulate


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, reading OUT/files.f")
    parser.add_argument("--out", required=True)
    parser.add_argument("--zero", nargs="*", default=[],
                        help="registers, by RTL name, that must read 0 once both resets have acted")
    args = parser.parse_args()

    # The registers are found in the netlist by their RTL name, to which
    # synthesis appends the register's kind, and are read at their QN.
    plusargs = []
    if args.zero:
        with open(args.netlist) as stream:
            netlist = stream.read()
        checks = []
        for name in args.zero:
            found = sorted(set(re.findall(r"\\(" + re.escape(name) + r"\$\S+)", netlist)))
            if len(found) != 1:
                sys.exit(f"RESET SIM FAIL: {len(found)} registers named {name} in {args.netlist}")
            path = f"dut.\\{found[0]} .QN"
            checks.append(f"""    if ({path} !== 1'b1) begin
      $display("FAIL zero {name}  reads %b, not 0, after both resets acted", ~{path});
      failed++;
    end else begin
      $display("PASS zero {name}  0 after both resets acted");
    end""")
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "reset_zero.svh"), "w") as stream:
            stream.write("// written by scripts/reset_sim.py\n" + "\n".join(checks) + "\n")
        plusargs = [f"+incdir+{os.path.abspath(args.out)}", "+define+RESET_SIM_ZERO"]

    status, lines = simulate(args.sim, args.out, [args.netlist, *args.models, args.bench], plusargs)
    results = [line for line in lines if re.match(r"^(PASS|FAIL|INFO) ", line)]
    for line in results:
        print(line)
    failed = [line for line in results if line.startswith("FAIL")]
    verdict = next((line for line in lines if line.startswith("RESET SIM ")), None)
    if status != 0 or verdict != "RESET SIM PASS" or failed:
        if not results:
            print("\n".join(lines[-15:]))
        sys.exit(f"RESET SIM FAIL: {len(failed)} checks failed, simulator exit {status}")
    print("RESET SIM PASS: every control output is known once the resets have acted")


if __name__ == "__main__":
    main()
