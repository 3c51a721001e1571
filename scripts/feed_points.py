#!/usr/bin/env python3
# ==============================================================================
# feed_points.py    supply feed points on the top straps of a DEF
# ==============================================================================
"""Usage: feed_points.py FINAL.def [PITCH_UM [LAYER]]

Prints the sources of the [power] table of the sign-off configuration: for each
supply, the points of a square lattice of the given pitch (50 um by default),
starting half a pitch inside the lower left corner of the die, each moved
sideways onto the nearest strap of that supply on the layer (M9 by default)."""

import re
import sys

path = sys.argv[1]
pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
layer = sys.argv[3] if len(sys.argv) > 3 else "M9"

text = open(path).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

# ------------------------------------------------------------------------------
# Straps by supply
# ------------------------------------------------------------------------------
# A strap is a wire of the layer whose two ends share x (upright) or y (level).
straps = {}
for block in re.split(r"\n\s+- ", special)[1:]:
    net = block.split()[0]
    found = []
    pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, block):
        x1, y1 = float(x1) / units, float(y1) / units
        x2 = x1 if x2 == "*" else float(x2) / units
        y2 = y1 if y2 == "*" else float(y2) / units
        found.append((x1, y1, x2, y2))
    if found:
        straps[net] = found

if not straps:
    sys.exit(f"feed_points.py: no straps on {layer} in {path}")

# ------------------------------------------------------------------------------
# Lattice points onto the straps
# ------------------------------------------------------------------------------
def lattice(low, high):
    points, value = [], low + pitch / 2
    while value <= high:
        points.append(value)
        value += pitch
    return points

for net in sorted(straps):
    points = []
    for y in lattice(die[1], die[3]):
        for x in lattice(die[0], die[2]):
            best = None
            for x1, y1, x2, y2 in straps[net]:
                if x1 == x2 and min(y1, y2) <= y <= max(y1, y2):
                    candidate = (abs(x1 - x), x1, y)
                elif y1 == y2 and min(x1, x2) <= x <= max(x1, x2):
                    candidate = (abs(y1 - y), x, y1)
                else:
                    continue
                best = min(best, candidate) if best else candidate
            if best is None:
                sys.exit(f"feed_points.py: no {net} strap on {layer} near {x:.3f} {y:.3f} um")
            points.append(f'["{layer}", {best[1]:.3f}, {best[2]:.3f}]')
    print(f"sources.{net} = [")
    for start in range(0, len(points), 3):
        print("  " + ", ".join(points[start:start + 3]) + ",")
    print("]")
