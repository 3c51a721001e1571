#!/usr/bin/env python3
# ==============================================================================
# reset_sim.py    four-state reset simulation of the netlist
# ==============================================================================

import argparse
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
    args = parser.parse_args()

    status, lines = simulate(args.sim, args.out, [args.netlist, *args.models, args.bench])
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
