#!/usr/bin/env python3
"""Windows of the sign-off's DRC sample that the wiring of a list of nets crosses."""
import argparse
import concurrent.futures
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_fingerprint import DefError, point, statements  # noqa: E402

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
CUT_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)
MARGIN = 0.7


class WindowError(Exception):
    pass


def read_def(path, wanted):
    """Die size in um and the wiring boxes of the wanted nets, in um."""
    units = die = None
    boxes = {}
    for section, words, number in statements(path):
        if section is None and words[0] == "UNITS":
            units = float(words[3])
        elif section is None and words[0] == "DIEAREA":
            die = (float(words[2]), float(words[3]), float(words[6]), float(words[7]))
        elif section == "NETS" and words[0] == "-" and words[1].replace("\\", "") in wanted:
            boxes[words[1].replace("\\", "")] = wiring(words)
    if units is None or die is None or die[:2] != (0.0, 0.0):
        raise WindowError(f"{path}: no UNITS, or a DIEAREA that does not start at 0 0")
    scale = 1 / units
    return (die[2] * scale, die[3] * scale), {
        name: [[value * scale for value in box] for box in net] for name, net in boxes.items()}


def wiring(words):
    """Boxes of the routed segments, vias and patches of one net, in DEF units."""
    boxes = []
    index = words.index("+") if "+" in words else len(words)
    last = None
    while index < len(words):
        word = words[index]
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "VIRTUAL"):
            last = None
        if word == "(":
            here, index = point(words, index, last or ("*", "*", ""))
            here = (float(here[0]), float(here[1]))
            start = last or here
            boxes.append([min(start[0], here[0]), min(start[1], here[1]), max(start[0], here[0]), max(start[1], here[1])])
            last = here
            continue
        if word == "RECT":
            dx1, dy1, dx2, dy2 = (float(value) for value in words[index + 2:index + 6])
            boxes.append([last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2])
            index += 7
            continue
        index += 1
    return boxes


def drawn_window(path, grid, size):
    """Grid cell of one window's GDS, from the cuts that it holds."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # The window's GDS also holds what touches the window, about 0.6 um around it, and
    # whole rail arrays, so the cell that holds nearly every cut with that margin is taken.
    counts = {}
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUT_LAYERS:
            continue
        for shape in top.shapes(index).each():
            center = shape.dbbox().center()
            total += 1
            for cell in covered((center.x - MARGIN, center.y - MARGIN, center.x + MARGIN, center.y + MARGIN),
                                grid, size):
                counts[cell] = counts.get(cell, 0) + 1
    ranked = sorted(counts.values(), reverse=True) + [0, 0]
    if not total or ranked[0] < 0.98 * total or ranked[1] == ranked[0]:
        raise WindowError(f"{path}: its cuts fit no single window of the grid")
    return os.path.basename(path), max(counts, key=counts.get)


def covered(box, grid, size):
    x0, y0, x1, y1 = box
    columns = range(max(0, int(x0 // size[0])), min(grid[0] - 1, int(x1 // size[0])) + 1)
    rows = range(max(0, int(y0 // size[1])), min(grid[1] - 1, int(y1 // size[1])) + 1)
    return {(column, row) for column in columns for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's folder of the level")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--nets", required=True, help="net names, one a line")
    parser.add_argument("--json", required=True)
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            nets = [line.strip() for line in handle if line.strip()]
        if not nets:
            raise WindowError(f"{args.nets} lists no net")

        # Sample size from the run's report
        with open(os.path.join(args.signoff, "report.json")) as handle:
            notes = json.load(handle)["checks"]["drc"].get("notes", [])
        found = [NOTE.search(note) for note in notes if NOTE.search(note)]
        if not found:
            raise WindowError(f"{args.signoff}/report.json: the drc notes do not say how many windows ran")
        drawn_count, window_count = int(found[0].group(1)), int(found[0].group(2))

        # Grid: the die cut into equal windows of at most the nominal size
        die, boxes = read_def(args.layout, set(nets))
        missing = [net for net in nets if net not in boxes]
        if missing:
            raise WindowError(f"{args.layout}: no net {', '.join(missing[:5])}")
        grid = (math.ceil(die[0] / args.window), math.ceil(die[1] / args.window))
        size = (die[0] / grid[0], die[1] / grid[1])
        if grid[0] * grid[1] != window_count:
            raise WindowError(f"a grid of {grid[0]} x {grid[1]} windows is not the report's {window_count}")

        # Drawn windows, placed by their own GDS
        files = sorted(glob.glob(os.path.join(args.signoff, "drc", "window*.gds")))
        if len(files) != drawn_count:
            raise WindowError(f"{len(files)} window GDS files in {args.signoff}/drc, the report says {drawn_count}")
        with concurrent.futures.ProcessPoolExecutor(args.threads) as pool:
            placed = dict(pool.map(drawn_window, files, [grid] * len(files), [size] * len(files)))
        drawn = set(placed.values())
        if len(drawn) != len(files):
            raise WindowError("two window GDS files fall on the same window")
    except (WindowError, DefError, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"drc_windows.py: {error}", file=sys.stderr)
        return 2

    # Windows under the wiring and under the nets' bounding boxes
    crossed, spanned, rows = set(), set(), []
    for net in nets:
        net_boxes = boxes[net]
        if not net_boxes:
            rows.append({"net": net, "box_um": None, "windows": 0, "drawn": 0})
            continue
        bound = [min(box[0] for box in net_boxes), min(box[1] for box in net_boxes),
                 max(box[2] for box in net_boxes), max(box[3] for box in net_boxes)]
        windows = set().union(*(covered(box, grid, size) for box in net_boxes))
        crossed |= windows
        spanned |= covered(bound, grid, size)
        rows.append({"net": net, "box_um": [round(value, 3) for value in bound], "windows": len(windows),
                     "drawn": len(windows & drawn)})

    print(f"grid {grid[0]} x {grid[1]} windows of {size[0]:.3f} x {size[1]:.3f} um, {len(drawn)} drawn")
    print(f"{'net':<36} {'box (um)':<34} {'windows':>7} {'drawn':>5}")
    for row in rows:
        box = " ".join(f"{value:.2f}" for value in row["box_um"]) if row["box_um"] else "no wiring"
        print(f"{row['net']:<36} {box:<34} {row['windows']:>7} {row['drawn']:>5}")
    print(f"{len(nets)} nets: their wiring crosses {len(crossed)} windows, of which {len(crossed & drawn)} were drawn")
    print(f"their bounding boxes cover {len(spanned)} windows, of which {len(spanned & drawn)} were drawn")

    with open(args.json, "w") as handle:
        json.dump({"signoff": args.signoff, "def": args.layout, "grid": grid, "window_um": size,
                   "drawn": sorted(drawn), "crossed": sorted(crossed), "crossed_drawn": sorted(crossed & drawn),
                   "spanned": len(spanned), "spanned_drawn": len(spanned & drawn), "nets": rows}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
