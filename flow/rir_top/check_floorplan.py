#!/usr/bin/env python3
"""Hold the placed top to its floorplan, power and scan targets."""
import argparse
import json
import re
import sys

M7_PITCH = 0.064
M7_OFFSET = 0.016
CHANNEL_MAX = 10.0
EDGES = {"west": ("poly_",), "east": ("pix_",), "north": ("apb_", "pclk", "presetn")}
SRAM_ORIENTS = {"N", "S", "FN", "FS"}


def read_def(path):
    design = {"pins": {}, "cells": {}, "straps": {}, "m7_blocks": []}
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
                    design["pins"][words[1]] = pin
                for status in ("FIXED", "PLACED"):
                    if status in words:
                        at = words.index(status)
                        pin["at"] = (int(words[at + 2]), int(words[at + 3]))
            elif section == "COMPONENTS" and words[0] == "-":
                for status in ("FIXED", "PLACED", "FIRM"):
                    if status in words:
                        at = words.index(status)
                        design["cells"][words[1].replace("\\", "")] = (
                            words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) ", line)
                if match:
                    design["straps"].setdefault(net, set()).add((int(match.group(2)), int(match.group(1))))
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["m7_blocks"].append(tuple(int(v) for v in match.groups()))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--landings", default="flow/rir_top/tile_landings.json")
    parser.add_argument("--tile-lef", default="build/rir_tile/views/rir_tile.lef")
    args = parser.parse_args()

    design = read_def(args.def_file)
    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    check(abs(width / height - 2.0) < 1e-3, f"2:1 outline {width:.3f} x {height:.3f} um")

    # Tiles
    tiles = {name: cell for name, cell in design["cells"].items() if cell[0] == "rir_tile"}
    tile_width = None
    tile_height = None
    for lef in args.lef + [args.tile_lef]:
        with open(lef) as handle:
            text = handle.read()
        match = re.search(r"MACRO rir_tile\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
        if match:
            tile_width = float(match.group(1))
            tile_height = float(match.group(2))
    check(len(tiles) == 8 and tile_width is not None, f"{len(tiles)} tiles placed")
    mid = (y0 + y1) / 2
    north = sorted((cell[1], name) for name, cell in tiles.items() if cell[2] > mid)
    south = sorted((cell[1], name) for name, cell in tiles.items() if cell[2] <= mid)
    check(all(tiles[name][3] == "N" for _, name in north) and all(tiles[name][3] == "FS" for _, name in south),
          "northern tiles in R0, southern ones mirrored (MX)")
    columns = [x for x, _ in north]
    channels = [(b - a) / dbu - tile_width for a, b in zip(columns, columns[1:])] if tile_width else []
    check(len(north) == 4 and len(south) == 4 and [x for x, _ in south] == columns and
          all(0 < c <= CHANNEL_MAX for c in channels),
          f"two rows of four tiles, channels {', '.join(f'{c:.3f}' for c in channels)} um")

    if tile_width and north and south:
        spine = (min(tiles[name][2] for _, name in north) - max(tiles[name][2] for _, name in south)) / dbu
        spine -= tile_height
        check(spine > 0, f"spine of {spine:.3f} um between the tile rows")

    # SRAMs
    srams = {name: cell for name, cell in design["cells"].items() if cell[0] == "fakeram_256x64"}
    check(len(srams) == 13 and all(cell[3] in SRAM_ORIENTS for cell in srams.values()),
          f"{len(srams)} SRAMs, none turned by 90 degrees")

    # M7 straps and the tile landings
    with open(args.landings) as handle:
        landings = json.load(handle)
    pitch = round(landings["pitch_um"] * dbu)
    seen_ok = True
    for x, name in north + south:
        for net, expected in landings["x_um"].items():
            half = round(landings["width_um"] * dbu / 2)
            seen = sorted(round((s - x) / dbu, 3) for s, _ in design["straps"].get(net, ())
                          if half <= s - x <= tile_width * dbu - half)
            if seen != expected:
                seen_ok = False
                print(f"      {name} {net}: {seen}")
    check(all(round(c - columns[0]) % pitch == 0 for c in columns) and seen_ok,
          f"every tile fed by the M7 straps at the landings of {args.landings}")

    # M7 reservation
    tracks = int((width - 2 * M7_OFFSET) / M7_PITCH + 1e-9) + 1
    reserved = set()
    for bx1, by1, bx2, by2 in design["m7_blocks"]:
        if by1 <= y0 and by2 >= y1:
            for track in range(tracks):
                centre = (M7_OFFSET + track * M7_PITCH) * dbu
                if bx1 <= centre - 0.016 * dbu + 1 and centre + 0.016 * dbu - 1 <= bx2:
                    reserved.add(track)
    check(3 * len(reserved) >= tracks,
          f"{len(reserved)} of {tracks} M7 tracks reserved over the whole height "
          f"({100 * len(reserved) / tracks:.1f}%) in {len(design['m7_blocks'])} bands")

    # Pins by edge
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for edge, prefixes in EDGES.items():
        names = [name for name in signals if name.startswith(prefixes)]
        placed = {
            "west": lambda at: at[0] - x0 <= 0.5 * dbu,
            "east": lambda at: x1 - at[0] <= 0.5 * dbu,
            "north": lambda at: y1 - at[1] <= 0.5 * dbu,
        }[edge]
        check(names and all(placed(signals[name]["at"]) for name in names),
              f"{len(names)} pins of {', '.join(prefixes)} on the {edge} edge")

    # Routing layers
    with open(args.config) as handle:
        config = handle.read()
    check(re.search(r"^export MIN_ROUTING_LAYER\s*=\s*M2\s*$", config, re.M) is not None and
          re.search(r"^export MAX_ROUTING_LAYER\s*=\s*M7\s*$", config, re.M) is not None, "routing on M2 to M7")

    # Scan chains
    # Spare flops are counted apart: they stay out of the chains, and every other flop
    # must be a scan flop in exactly one chain.
    spares = {name for name, cell in design["cells"].items() if name.startswith("spare_") and cell[0].startswith("SDFH")}
    flops = {name for name, cell in design["cells"].items() if cell[0].startswith("SDFH")} - spares
    plain = [name for name, cell in design["cells"].items() if cell[0].startswith(("DFF", "DHL", "DLL"))]
    check(not plain, f"no flop without scan ({len(plain)} left)")
    print(f"INFO  {len(spares)} spare flops, counted apart")
    chains = {}
    with open(args.chains) as handle:
        for line in handle:
            if not line.startswith("#"):
                chain, _, name, _ = line.split()
                chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    check(sorted(chains) == list(range(9)), f"nine chains ({len(chains)} found)")
    tile_links = all(
        [name for name in chains.get(k, []) if name.startswith("u_tile_")] ==
        [f"u_tile_{k}/scan_in[{link}]" for link in range(4)] for k in range(8))
    check(tile_links and not any(name.startswith("u_tile_") for name in chains.get(8, [])),
          "chain k (0 to 7) takes tile k's four chains in order, chain 8 none")
    pclk_side = [name for name in chains.get(8, []) if not name.startswith("u_control.u_apb.")]
    check(not pclk_side, f"chain 8 holds only the pclk domain ({len(pclk_side)} others)")
    stitched = [name for k, members in chains.items() for name in members if not name.startswith("u_tile_")]
    check(sorted(stitched) == sorted(flops), f"every scan flop in exactly one chain ({len(flops)} flops)")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
