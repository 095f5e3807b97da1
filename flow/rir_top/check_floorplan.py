#!/usr/bin/env python3
"""Hold a placed top to its floorplan and scan targets."""
import argparse
import re
import sys

TILES_NORTH = [f"u_tile_{index}" for index in range(4)]
TILES_SOUTH = [f"u_tile_{index}" for index in range(4, 8)]
UPRIGHT_ORIENTATIONS = {"N", "S", "FN", "FS"}
EDGE_TOLERANCE = 0.5


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    name = words[1].replace("\\", "")
                    design["components"][name] = (words[2], int(place[1]), int(place[2]), place[3])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"use": "SIGNAL"}
                    design["pins"][words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    pin["at"] = (int(place[1]), int(place[2]))
            elif section == "BLOCKAGES" and "LAYER" in words:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if rect:
                    design["blockages"].append((words[words.index("LAYER") + 1], *map(int, rect.groups())))
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the tile and the SRAM")
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--max-channel", type=float, default=10.0)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Outline
    check(abs(width / height - 2.0) <= 0.01, f"2:1 outline {width:.3f} x {height:.3f} um")

    # Tiles
    components = design["components"]
    missing = [name for name in TILES_NORTH + TILES_SOUTH if name not in components]
    check(not missing, f"eight tiles placed ({', '.join(missing) or 'none missing'})")
    if missing:
        sys.exit(1)
    tile_width, tile_height = sizes[components["u_tile_0"][0]]
    north = all(components[name][3] == "N" for name in TILES_NORTH)
    south = all(components[name][3] == "FS" for name in TILES_SOUTH)
    check(north and south, "northern tiles in R0 and southern tiles mirrored (MX)")
    spine_bottom = max(components[name][2] for name in TILES_SOUTH) / dbu + tile_height
    spine_top = min(components[name][2] for name in TILES_NORTH) / dbu
    check(spine_top > spine_bottom, f"spine between the tile rows, {spine_top - spine_bottom:.3f} um high")
    for row in (TILES_NORTH, TILES_SOUTH):
        lefts = sorted(components[name][1] / dbu for name in row)
        gaps = [right - left - tile_width for left, right in zip(lefts, lefts[1:])]
        check(all(0 <= gap <= args.max_channel for gap in gaps),
              f"channels {', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {args.max_channel}")

    # SRAMs
    srams = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    turned = [name for name, value in srams.items() if value[3] not in UPRIGHT_ORIENTATIONS]
    check(len(srams) == 13, f"thirteen SRAMs ({len(srams)})")
    check(not turned, f"no SRAM turned by 90 degrees ({', '.join(turned) or 'none'})")

    # Pin sides
    def side(name):
        x, y = design["pins"][name]["at"]
        if x - x0 <= EDGE_TOLERANCE * dbu:
            return "west"
        if x1 - x <= EDGE_TOLERANCE * dbu:
            return "east"
        if y1 - y <= EDGE_TOLERANCE * dbu:
            return "north"
        if y - y0 <= EDGE_TOLERANCE * dbu:
            return "south"
        return "inside"

    signals = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for prefix, wanted in (("poly_", "west"), ("pix_", "east"), ("apb_", "north"), ("pclk", "north"),
                           ("presetn", "north")):
        names = [name for name in signals if name.startswith(prefix)]
        wrong = [name for name in names if side(name) != wanted]
        check(names and not wrong, f"{prefix}* on the {wanted} edge ({len(names) - len(wrong)} of {len(names)})")

    # M7 reservation
    bands = sorted((left, right) for layer, left, _, right, _ in design["blockages"] if layer == "M7")
    covered = sum(right - left for left, right in bands) / (x1 - x0)
    spacing = [next_left - left for (left, _), (next_left, _) in zip(bands, bands[1:])]
    even = bool(spacing) and max(spacing) - min(spacing) <= 1
    check(covered >= 1 / 3 and even,
          f"M7 reservation {100 * covered:.1f}% of the width in {len(bands)} evenly spread bands")

    # Routing layers
    with open(args.config) as handle:
        config = handle.read()
    check(re.search(r"^export MAX_ROUTING_LAYER\s*=\s*M7\s*$", config, re.M) is not None, "routing up to M7")

    # Scan chains
    chains = {}
    with open(args.chains) as handle:
        for line in handle:
            if not line.startswith("#"):
                chain, _, name, _ = line.split()
                chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    check(sorted(chains) == list(range(9)), f"nine chains ({len(chains)})")
    for index in range(8):
        tile_chains = sorted(name for name in chains.get(index, []) if name.startswith(f"u_tile_{index}/"))
        check(len(tile_chains) == 4 and all(name.startswith(f"u_tile_{index}/") for name in tile_chains),
              f"chain {index} takes in the four chains of u_tile_{index}")
    foreign = [name for index in range(8) for name in chains.get(index, [])
               if name.startswith("u_tile_") and not name.startswith(f"u_tile_{index}/")]
    check(not foreign, "no chain takes in another tile's chains")
    pclk_side = [name for name in chains.get(8, []) if not name.startswith("u_control.u_apb.")]
    check(not pclk_side, f"chain 8 holds only the pclk domain ({len(pclk_side)} others)")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
