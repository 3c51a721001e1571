#!/usr/bin/env python3
# ==============================================================================
# eco_figures.py    rerouted nets and wire of a metal-only change
# ==============================================================================

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"eco_figures.py: ERROR: {message}")


def read_nets(path):
    """The routing statements of every net in the NETS section, by net."""
    nets = {}
    cells = {}
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not section:
        fail(f"{path} has no COMPONENTS or NETS section")
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = " ".join(words[2:])
    for entry in section.group(1).split(" ;"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        nets[name] = " ".join(entry[routed:].split()) if routed >= 0 else ""
    return int(units.group(1)), cells, nets


def layer_lengths(route, units):
    """Wire length on each layer, from the segments of a routing statement."""
    lengths = collections.Counter()
    for statement in re.split(r"\+ ROUTED|\bNEW\b", route):
        words = statement.split()
        if not words or not re.match(r"^M\d+$", words[0]):
            continue
        layer = words[0]
        points = []
        for found in POINT.finditer(statement):
            if "RECT" in statement[:found.start()].split()[-1:]:
                break
            x, y = found.group(1), found.group(2)
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def route_layers(route):
    layers = set(re.findall(r"\b(M\d+)\b", route))
    layers |= {f"V{via}" for via in re.findall(r"\bVIA(\d)\d", route)}
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the layout before the change")
    parser.add_argument("--after", required=True, help="DEF of the layout after it")
    parser.add_argument("--changes", required=True, help="spares table written by the ECO stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, cells_before, before = read_nets(args.before)
    units_after, cells_after, after = read_nets(args.after)
    if units != units_after:
        fail("the two DEFs have different units")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    moved = sorted(name for name in set(cells_before) | set(cells_after)
                   if cells_before.get(name) != cells_after.get(name))

    delta = collections.Counter()
    layers = set()
    for name in rerouted + added:
        old = layer_lengths(before.get(name, ""), units)
        new = layer_lengths(after[name], units)
        for layer in set(old) | set(new):
            delta[layer] += new[layer] - old[layer]
        layers |= route_layers(before.get(name, "")) | route_layers(after[name])

    with open(args.changes) as stream:
        used = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    kinds = collections.Counter((fields[2], fields[1]) for fields in used)

    lines = [f"# written by scripts/eco_figures.py from {args.before} and {args.after}",
             f"cells changed or moved   {len(moved)}",
             f"nets added               {len(added)} ({', '.join(added)})",
             f"nets removed             {len(removed)}",
             f"nets rerouted            {len(rerouted)} and {len(added)} new",
             f"layers of changed wires  {' '.join(sorted(layers, key=lambda name: (name[0], int(name[1:]))))}",
             f"wire length added        {sum(delta.values()):.2f} um"]
    for layer in sorted(delta, key=lambda name: int(name[1:])):
        lines.append(f"  {layer:4s} {delta[layer]:+9.2f} um")
    lines.append(f"spares used              {len(used)}")
    for (group, kind), count in sorted(kinds.items()):
        lines.append(f"  group {group:6s} {kind:6s} {count}")
    lines.append("rerouted nets            " + " ".join(rerouted))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    if moved:
        fail(f"{len(moved)} cells differ between the two DEFs, first {moved[0]}")


if __name__ == "__main__":
    main()
