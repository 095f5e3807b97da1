#!/usr/bin/env python3
"""Supply feed points of the tile: where the top's M7 straps cross the tile's M6 straps.

Prints the [power] table for signoff/rir_tile.toml. The top writes the x positions of its
M7 straps over a tile, relative to the tile's origin and alike for every copy, into
flow/rir_top/tile_landings.json. Without that file the straps are taken every 5.4 um.
"""
import argparse
import json
import os
import re

ESTIMATE_PITCH_UM = 5.4


def m6_straps(def_path):
    """{net: [(y, x_low, x_high)]} of the horizontal M6 stripes, in um."""
    straps = {}
    net = None
    dbu = 1000.0
    in_special = False
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                dbu = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[:1] == ["-"]:
                net = words[1]
            elif in_special and net and " M6 " in f" {line} " and "STRIPE" in line:
                match = point.search(line)
                if not match:
                    continue
                x0, y0 = int(match.group(1)), int(match.group(2))
                x1 = x0 if match.group(3) == "*" else int(match.group(3))
                y1 = y0 if match.group(4) == "*" else int(match.group(4))
                if y0 == y1:
                    straps.setdefault(net, []).append((y0 / dbu, min(x0, x1) / dbu, max(x0, x1) / dbu))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--landings", default="flow/rir_top/tile_landings.json")
    args = parser.parse_args()

    straps = m6_straps(args.def_path)
    if os.path.exists(args.landings):
        with open(args.landings) as handle:
            columns = json.load(handle)["x_um"]
        origin = f"from {args.landings}"
    else:
        # Estimate: VDD and VSS straps alternate at the tile's own 5.4 um strap pitch.
        width = max(high for runs in straps.values() for _, _, high in runs)
        columns = {"VDD": [], "VSS": []}
        x = ESTIMATE_PITCH_UM / 2
        while x < width:
            columns["VDD"].append(round(x, 3))
            columns["VSS"].append(round(x + ESTIMATE_PITCH_UM / 2, 3))
            x += ESTIMATE_PITCH_UM
        origin = f"estimated at a {ESTIMATE_PITCH_UM} um pitch, {args.landings} missing"

    print(f"# Feed points written by flow/rir_tile/power_sources.py, M7 positions {origin}")
    print("[power]")
    print('mode = "func"')
    print('workload = "+test=workload"')
    for net in ("VDD", "VSS"):
        points = []
        for y, low, high in sorted(straps.get(net, [])):
            for x in columns[net]:
                if low <= x <= high:
                    points.append(f'["M6", {x:.3f}, {y:.3f}]')
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
