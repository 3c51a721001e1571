#!/usr/bin/env python3
# ==============================================================================
# drc_markers.py    stock via markers against the power grid's via arrays
# ==============================================================================
import argparse
import collections
import csv
import glob
import os
import re
import sys

BIN_UM = 2.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef_vias(path):
    """Cut rectangles of the technology's fixed vias, in um."""
    vias = {}
    current = None
    layer = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*VIA (\S+)", line)
            if match:
                current, layer = match.group(1), None
                continue
            if current is None:
                continue
            if re.match(r"\s*END " + re.escape(current), line):
                current = None
                continue
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+)", line)
            if match and layer and re.match(r"V\d+$", layer):
                vias.setdefault(current, (layer, []))[1].append(tuple(float(v) for v in match.groups()))
    return vias


def read_def_vias(path, lef_vias):
    """Cut boxes of every via of the supply nets, by cut layer, in um."""
    units = None
    shapes = {}
    placements = []
    signal_placements = []
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("VIAS "):
                section = "vias"
                continue
            if line.startswith("END VIAS"):
                section = None
                continue
            if line.startswith("SPECIALNETS "):
                section = "nets"
                continue
            if line.startswith("END SPECIALNETS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "signals"
                continue
            if line.startswith("END NETS"):
                break
            if section == "vias":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    shapes[current] = {"text": ""}
                if current:
                    shapes[current]["text"] += line
            elif section == "nets":
                last = None
                for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*((?:VIA|via)\w+)?", line):
                    x = last[0] if x == "*" and last else x
                    y = last[1] if y == "*" and last else y
                    last = (x, y)
                    if via:
                        placements.append((via, float(x), float(y)))
            elif section == "signals":
                for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)\s*((?:VIA|via)\w+)", line):
                    signal_placements.append((via, float(x), float(y)))
    if units is None or not shapes or not placements:
        fail(f"{path}: no units, vias or supply vias found")

    cuts = {}
    for name, entry in shapes.items():
        text = entry["text"]
        rects = re.findall(r"RECT (V\d+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if rects:
            cuts[name] = (rects[0][0], [tuple(int(v) for v in rect[1:]) for rect in rects])
            continue
        layers = re.search(r"LAYERS (\S+) (V\d+) (\S+)", text)
        size = re.search(r"CUTSIZE (\d+) (\d+)", text)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", text)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", text)
        if not (layers and size and spacing):
            fail(f"via {name} has neither cut rectangles nor a cut array")
        width, height = int(size.group(1)), int(size.group(2))
        step_x, step_y = width + int(spacing.group(1)), height + int(spacing.group(2))
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        x0 = -(columns * width + (columns - 1) * int(spacing.group(1))) / 2
        y0 = -(rows * height + (rows - 1) * int(spacing.group(2))) / 2
        boxes = [(x0 + c * step_x, y0 + r * step_y, x0 + c * step_x + width, y0 + r * step_y + height)
                 for r in range(rows) for c in range(columns)]
        cuts[name] = (layers.group(2), boxes)

    for name, (layer, rects) in lef_vias.items():
        if name not in cuts:
            cuts[name] = (layer, [tuple(v * units for v in rect) for rect in rects])

    def place(points, kind):
        index = collections.defaultdict(list)
        counts = collections.Counter()
        for via, x, y in points:
            if via not in cuts:
                fail(f"{kind} via {via} is defined neither in the DEF nor in the technology LEF")
            layer, boxes = cuts[via]
            counts[via] += 1
            for box in boxes:
                box_um = ((x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units)
                key = (layer, int(box_um[0] // BIN_UM), int(box_um[1] // BIN_UM))
                index[key].append((box_um, via))
        return index, counts

    supply, counts = place(placements, "supply")
    signals, _ = place(signal_placements, "signal")
    return supply, signals, counts, cuts


def match_marker(index, layer, box):
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for cut, via in index.get((layer, int(cx // BIN_UM) + dx, int(cy // BIN_UM) + dy), []):
                if cut[0] - 0.002 <= cx <= cut[2] + 0.002 and cut[1] - 0.002 <= cy <= cut[3] + 0.002:
                    return via
    return None


def window_boxes(folder, vertical, horizontal):
    """Extent of each drawn window, so that two runs can be shown to share
    their draw. The clip keeps whole shapes, so the window is read across the
    wires of a vertical layer and along those of a horizontal one."""
    try:
        import klayout.db as db
    except ImportError:
        return None
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)", p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        across = layout.find_layer(*vertical)
        along = layout.find_layer(*horizontal)
        if across is None or along is None:
            boxes.append("no wires")
            continue
        x = top.dbbox_per_layer(across)
        y = top.dbbox_per_layer(along)
        boxes.append(f"{x.left:.3f},{y.bottom:.3f},{x.right:.3f},{y.top:.3f}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for its fixed vias")
    parser.add_argument("--drc", required=True, help="drc folder of the sign-off run")
    parser.add_argument("--rules", default=r"\.AUX\.2$", help="rules to place against the grid")
    parser.add_argument("--window-layers", default="30/0,20/0",
                        help="GDS layers of a vertical and a horizontal routing layer (M3 and M2)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    violations = os.path.join(args.drc, "violations.txt")
    markers = []
    with open(violations) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{violations}:{number} is not a rule and a box: {line.strip()}")
            markers.append((fields[0], tuple(float(v) for v in fields[1:])))
    rules = collections.Counter(rule for rule, _ in markers)

    index, signals, placed, cuts = read_def_vias(args.def_path, read_lef_vias(args.tech_lef))
    selected = re.compile(args.rules)
    by_via = collections.Counter()
    for rule, box in markers:
        if not selected.search(rule):
            continue
        layer = rule.split(".")[0]
        via = match_marker(index, layer, box)
        if via is None:
            signal = match_marker(signals, layer, box)
            via = f"signal {signal}" if signal else "on no via"
        by_via[(rule, via)] += 1

    with open(os.path.join(args.out, "drc_rules.tsv"), "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(["rule", "markers"])
        for rule, count in sorted(rules.items(), key=lambda kv: -kv[1]):
            out.writerow([rule, count])
    with open(os.path.join(args.out, "drc_aux2.tsv"), "w", newline="") as stream:
        out = csv.writer(stream, delimiter="\t", lineterminator="\n")
        out.writerow(["rule", "via", "cuts_per_via", "vias_in_layout", "markers"])
        for (rule, via), count in sorted(by_via.items()):
            cuts_per = len(cuts[via][1]) if via in cuts else "-"
            out.writerow([rule, via, cuts_per, placed.get(via, "-") if via in placed else "-", count])
    vertical, horizontal = (tuple(int(v) for v in pair.split("/")) for pair in args.window_layers.split(","))
    windows = window_boxes(args.drc, vertical, horizontal)
    if windows is not None:
        with open(os.path.join(args.out, "drc_windows.txt"), "w") as stream:
            stream.write("\n".join(windows) + "\n")
    total = sum(by_via.values())
    signal = sum(count for (rule, via), count in by_via.items() if via.startswith("signal "))
    off = sum(count for (rule, via), count in by_via.items() if via == "on no via")
    if off:
        fail(f"{off} selected markers lie on no via of the layout")
    print(f"DRC MARKERS {len(markers)}, selected {total}, {signal} on signal vias, "
          f"windows {len(windows) if windows is not None else 'not read'}")


if __name__ == "__main__":
    main()
