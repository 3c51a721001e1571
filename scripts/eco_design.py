#!/usr/bin/env python3
# ==============================================================================
# eco_design.py    design description of a patched source copy
# ==============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("out", help="design description to write, with paths from the project root")
args = parser.parse_args()

with open(os.path.join(args.copy, "design.json")) as stream:
    design = json.load(stream)


def moved(name):
    """A file of the copy, named from the project root."""
    target = os.path.join(args.copy, name)
    if not os.path.exists(target):
        sys.exit(f"eco_design.py: {target} is missing from the copy")
    return target


# Sources, bench and model come from the copy. The specification and the flow
# settings are the project's own and stay where they are.
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"].get("inc") or []]
design["bench"]["data"] = [moved(name) for name in design["bench"].get("data") or []]
design["model"] = moved(design["model"])

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_design.py: {args.out} names {len(design['files'])} sources in {args.copy}")
