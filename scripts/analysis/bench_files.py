#!/usr/bin/env python3
# ==============================================================================
# bench_files.py    file list of a design's bench for the simulator
# ==============================================================================
import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Prints the RTL, models and bench of a design description.")
    parser.add_argument("design", help="design description (design.json or a copy's design.root.json)")
    parser.add_argument("root", help="folder that the description's paths start from")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    if not bench.get("files"):
        print(f"{args.design} names no bench", file=sys.stderr)
        sys.exit(1)

    def path(name):
        full = os.path.normpath(os.path.join(args.root, name))
        if not os.path.exists(full):
            print(f"{full} is missing", file=sys.stderr)
            sys.exit(1)
        return full

    # The cell and memory models stand beside the bench top.
    top = path(bench["files"][-1])
    models = sorted(glob.glob(os.path.join(os.path.dirname(top), "models", "*.sv")))
    if not models:
        print(f"no models beside {top}", file=sys.stderr)
        sys.exit(1)
    lines = [f"-I{path(folder)}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    lines += [path(name) for name in design["files"]]
    lines += models
    lines += [path(name) for name in bench["files"]]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
