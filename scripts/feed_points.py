#!/usr/bin/env python3
# ==============================================================================
# feed_points.py    supply feed points on the top straps of a DEF
# ==============================================================================
"""Prints, or writes as a sign-off [power] table, the supply feed points of a
final DEF: for each supply, one point for each bump of the chip's lattice over
the die, moved sideways onto the nearest strap of that supply on the top layer.

The bumps lie on a square lattice of 50 um. Their rows sit at y = 25 um and
every 50 um above, on the M8 straps, as the integration notes require. Along x
the chip places the slices of a row at its own pitch, so each slice sees
another phase of the bump columns: --phase gives the x of the first column,
from 0 to just under the pitch, and the columns stand at phase + k * pitch for
every k that puts them on the die (0 <= x < die width). The base's first
layouts used the phase of 25 um."""

import argparse
import re
import sys


def read_def(path, layer):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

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
    return die, straps


def positions(low, high, first, pitch):
    points, value = [], low + first
    while value < high:
        points.append(value)
        value += pitch
    return points


def feed_points(die, straps, layer, pitch, phase):
    table = {}
    for net in sorted(straps):
        points = []
        for y in positions(die[1], die[3], pitch / 2, pitch):
            for x in positions(die[0], die[2], phase, pitch):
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
                points.append((best[1], best[2]))
        table[net] = points
    return table


def toml_lines(table, layer):
    lines = ["[power]"]
    for net, points in table.items():
        cells = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(cells), 3):
            lines.append("  " + ", ".join(cells[start:start + 3]) + ",")
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um (50)")
    parser.add_argument("--layer", default="M9", help="layer of the straps that the bumps feed (M9)")
    parser.add_argument("--phase", type=float, default=25.0, help="x of the first bump column in um (25)")
    parser.add_argument("--toml", help="write a configuration file with the [power] table here")
    parser.add_argument("--note", default="", help="comment lines for the head of that file")
    args = parser.parse_args()
    if not 0 <= args.phase < args.pitch:
        sys.exit(f"feed_points.py: phase {args.phase} um is not in [0, {args.pitch})")

    die, straps = read_def(args.def_file, args.layer)
    table = feed_points(die, straps, args.layer, args.pitch, args.phase)
    lines = toml_lines(table, args.layer)
    if not args.toml:
        print("\n".join(lines))
        return
    with open(args.toml, "w") as stream:
        for line in args.note.splitlines():
            stream.write(f"# {line}".rstrip() + "\n")
        stream.write("\n".join(lines) + "\n")
    columns = len(positions(die[0], die[2], args.phase, args.pitch))
    print(f"feed_points.py: phase {args.phase:g} um, {columns} columns, "
          f"{len(next(iter(table.values())))} points a supply, written to {args.toml}")


if __name__ == "__main__":
    main()
