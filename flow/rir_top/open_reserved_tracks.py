#!/usr/bin/env python3
"""Open the chip's reserved tracks in the top's abstract LEF.

The abstract writer blocks every occupied layer over the whole outline. On the reserved
layer the chip routes its own streams in the bands that the floorplan kept free, so the
layer's one obstruction is replaced by the strips between those bands.
"""
import argparse
import re
import sys


def reserved_bands(def_path, layer):
    bands = []
    pattern = re.compile(rf"- LAYER {layer} RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = int(line.split()[3])
            match = pattern.search(line)
            if match:
                bands.append((int(match[1]) / dbu, int(match[3]) / dbu))
    return sorted(bands)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that holds the bands")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    bands = reserved_bands(args.def_file, args.layer)
    if not bands:
        sys.exit(f"open_reserved_tracks: no {args.layer} band in {args.def_file}")

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    in_obstruction = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:3] == ["LAYER", args.layer, ";"]:
            rect = lines[index + 1].split()
            if rect[:1] != ["RECT"] or (index + 2 < len(lines) and lines[index + 2].split()[:1] == ["RECT"]):
                sys.exit(f"open_reserved_tracks: {args.layer} is not one obstruction over the outline")
            left, bottom, right, top = map(float, rect[1:5])
            strips = []
            start = left
            for band_left, band_right in bands:
                if band_left > start:
                    strips.append((start, band_left))
                start = max(start, band_right)
            if start < right:
                strips.append((start, right))
            indent = lines[index + 1][: len(lines[index + 1]) - len(lines[index + 1].lstrip())]
            lines[index + 1] = "\n".join(f"{indent}RECT  {a:.3f} {bottom} {b:.3f} {top} ;" for a, b in strips)
            break
    else:
        sys.exit(f"open_reserved_tracks: no {args.layer} obstruction in {args.lef}")

    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    free = sum(b - a for a, b in bands)
    print(f"open_reserved_tracks: {len(bands)} {args.layer} bands left free, {free:.3f} um of {right - left:.3f} um")


if __name__ == "__main__":
    main()
