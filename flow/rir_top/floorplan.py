#!/usr/bin/env python3
"""Derive the rir_top outline from the tile's placed size and write the macro places."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from cell_count import lef_sizes, netlist_cells  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_WIRE = 0.032

# Tiles stand on a grid that is a whole number of sites and of M5 tracks, so their
# pins land on the top's tracks in either orientation.
TILE_GRID = 0.432

# SRAMs stand on whole rows and M4 tracks. The pins lie on the M4 grid in R0, and a
# copy flipped upside down sits half a track higher to keep them there.
SRAM_GRID = 2.16
M4_FLIP_SHIFT = 0.024


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def macro_size(path, name):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    if name not in sizes:
        raise SystemExit(f"floorplan.py: no macro {name} in {path}")
    return sizes[name]


def macro_instances(netlist):
    pattern = re.compile(r"^\s*(fakeram_256x64|rir_tile)\s+\\?(\S+)\s*\(")
    found = {"fakeram_256x64": [], "rir_tile": []}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(1)].append(match.group(2))
    return found


def sram_roles(names):
    roles = {"raster": {}, "bin": {}, "kernel": []}
    for name in names:
        if name.startswith("u_raster."):
            roles["raster"][int(re.search(r"g_bank\[(\d+)\]", name).group(1))] = name
        elif name.startswith("u_front."):
            roles["bin"][int(re.search(r"g_sram\[(\d+)\]", name).group(1))] = name
        elif name.startswith("u_control."):
            roles["kernel"].append(name)
        else:
            raise SystemExit(f"floorplan.py: SRAM {name} belongs to no floorplan region")
    if len(roles["raster"]) != 8 or len(roles["bin"]) != 4 or len(roles["kernel"]) != 1:
        raise SystemExit("floorplan.py: expected 8 raster, 4 bin and 1 kernel SRAM")
    return roles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--landings", help="tile landings of the M7 straps (JSON)")
    parser.add_argument("--sources", help="feed points of the M7 straps for the drop analysis (TOML)")
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = json.load(handle)
    tile_w, tile_h = macro_size(args.tile_lef, "rir_tile")
    sram_w, sram_h = macro_size(args.sram_lef, "fakeram_256x64")
    instances = macro_instances(args.netlist)
    tiles = sorted(instances["rir_tile"], key=lambda name: int(name.rsplit("_", 1)[1]))
    if tiles != [f"u_tile_{k}" for k in range(8)]:
        raise SystemExit(f"floorplan.py: expected u_tile_0 to u_tile_7, found {tiles}")
    roles = sram_roles(instances["fakeram_256x64"])

    # Strips
    # The west strip holds the input port along the edge, the two raster columns with
    # the feeder between them, and a small gap to the first tile column. The east
    # strip holds the sum's last stages and the output FIFO.
    west = settings["input_strip_um"] + 2 * sram_w + settings["feeder_um"] + settings["west_gap_um"]
    east = settings["east_strip_um"]
    channel = settings["tile_channel_um"]

    # Tiles
    # Northern tiles in R0 and southern ones mirrored, so every pin edge faces the spine.
    # The column pitch is a whole number of M7 strap pitches, so the top's straps cross
    # every tile at the same places. The strap pitch is itself a whole number of tile
    # grid steps.
    strap_pitch = settings["m7_strap_pitch_um"]
    if abs(strap_pitch / TILE_GRID - round(strap_pitch / TILE_GRID)) > 1e-6:
        raise SystemExit(f"floorplan.py: M7 strap pitch {strap_pitch} um is off the {TILE_GRID} um tile grid")
    column_pitch = snap_down(tile_w + channel, strap_pitch)
    if column_pitch - tile_w < settings["tile_channel_min_um"]:
        raise SystemExit(f"floorplan.py: a column pitch of {column_pitch:.3f} um leaves too narrow a channel")
    tile_x = [snap_up(west, TILE_GRID) + column * column_pitch for column in range(4)]
    channels = [column_pitch - tile_w] * 3
    west = tile_x[0]

    # Outline
    # W = 4T + 3C + S and H = 2T + P, and W = 2H fixes the spine height P. The spine is
    # kept high enough for the wires along it to pass above and below the upright SRAMs
    # and to reach the tiles' pin edges. H is rounded up to an even number of rows and
    # the east strip takes what the spine and the rounding add.
    tiles_end = tile_x[3] + tile_w
    height = snap_up(max((tiles_end + east) / 2, 2 * tile_h + settings["spine_min_um"]), 2 * ROW_HEIGHT)
    width = 2 * height
    east = width - tiles_end
    spine = height - 2 * tile_h
    strips = west + east
    if spine < sram_h + 2 * ROW_HEIGHT:
        raise SystemExit(f"floorplan.py: spine of {spine:.2f} um cannot hold an upright SRAM")

    places = []
    for column, x in enumerate(tile_x):
        places.append((tiles[column], x, height - tile_h, "R0"))
        places.append((tiles[column + 4], x, 0.0, "MX"))

    # Raster SRAMs
    # Bank s = 4b + 2p + w lies in row 2b + p from the north, even banks in the west
    # column and odd ones in the east column, so the two banks of every read stand side
    # by side across the feeder. Pins face the feeder (west column MY, east column R0),
    # and the lower two rows are flipped so that every read port sits near the middle.
    spine_middle = tile_h + spine / 2
    gap = settings["raster_gap_um"]
    stack = 4 * sram_h + 3 * gap
    top = snap(spine_middle + stack / 2, SRAM_GRID)
    west_column = snap_up(settings["input_strip_um"], SITE_WIDTH)
    east_column = snap_up(west_column + sram_w + settings["feeder_um"], SITE_WIDTH)
    for bank, name in sorted(roles["raster"].items()):
        row = bank // 2
        y = snap_down(top - (row + 1) * sram_h - row * gap, SRAM_GRID)
        flipped = row >= 2
        if flipped:
            y += M4_FLIP_SHIFT
        if bank % 2 == 0:
            x = west_column
            orient = "R180" if flipped else "MY"
        else:
            x = east_column
            orient = "MX" if flipped else "R0"
        places.append((name, x, y, orient))
    feeder = (west_column + sram_w, east_column)

    # APB slave
    # The north end of the west strip, with the top of the feeder channel, under the
    # APB pins.
    apb_region = (0.0, snap_down(height - settings["apb_region_um"], ROW_HEIGHT), west, height)

    # Spine SRAMs
    # Two bin buffers of two SRAMs each, every pair facing a channel of its own, then
    # the kernel SRAM with its pins towards the load engine and the broadcast.
    spine_y = snap(tile_h + (spine - sram_h) / 2, SRAM_GRID)
    x = snap_up(west + settings["spine_head_um"], SITE_WIDTH)
    bin_channel = settings["bin_channel_um"]
    for pair in range(2):
        first = roles["bin"][2 * pair]
        second = roles["bin"][2 * pair + 1]
        places.append((first, x, spine_y, "MY"))
        x = snap_up(x + sram_w + bin_channel, SITE_WIDTH)
        places.append((second, x, spine_y, "R0"))
        x = snap_up(x + sram_w + bin_channel, SITE_WIDTH)
    x = snap_up(x - bin_channel + settings["kernel_gap_um"], SITE_WIDTH)
    places.append((roles["kernel"][0], x, spine_y, "MY"))

    # M7 supply straps
    # Each M7 strap lies over a tile M5 strap of its own net, so current from the top
    # goes straight down through the tile's M6 pin. VSS takes the tile's first M5 pair
    # and VDD the one half a strap pitch further east.
    strap = settings["m7_strap_um"]
    tile_straps = settings["tile_m5_straps_um"]
    tile_period = settings["tile_strap_period_um"]
    if abs(strap_pitch / 2 / tile_period - round(strap_pitch / 2 / tile_period)) > 1e-6:
        raise SystemExit("floorplan.py: half the M7 strap pitch is no multiple of the tile's strap period")
    offsets = {
        "VSS": (tile_x[0] + tile_straps["VSS"]) % strap_pitch,
        "VDD": (tile_x[0] + tile_straps["VDD"] + strap_pitch / 2) % strap_pitch,
    }
    straps = []
    for net, offset in offsets.items():
        x = offset
        while x + strap / 2 <= width:
            if x - strap / 2 >= 0:
                straps.append((x, net))
            x += strap_pitch
    straps.sort()

    landings = {"VDD": [], "VSS": []}
    for x, net in straps:
        inside = x - tile_x[0]
        if strap / 2 <= inside <= tile_w - strap / 2:
            landings[net].append(round(inside, 3))
    for column, origin in enumerate(tile_x):
        seen = {net: [round(x - origin, 3) for x, n in straps
                      if n == net and strap / 2 <= x - origin <= tile_w - strap / 2] for net in landings}
        if seen != landings:
            raise SystemExit(f"floorplan.py: tile column {column} sees other strap landings")

    # M7 reservation
    # A third of the M7 tracks, rounded up, is reserved in one band of whole tracks in
    # every gap between straps, each gap taking its share by width. A band covers the
    # wires of its tracks, so the top keeps the tracks next to it.
    tracks = int((width - 2 * M7_OFFSET) / M7_PITCH + 1e-9) + 1
    reserved_tracks = math.ceil(tracks / 3)
    edges = [0.0] + [e for x, _ in straps for e in (x - strap / 2, x + strap / 2)] + [width]
    gaps = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2)]
    gap_total = sum(b - a for a, b in gaps)
    reserved = []
    covered = 0.0
    given = 0
    for a, b in gaps:
        covered += b - a
        count = round(reserved_tracks * covered / gap_total) - given
        if count <= 0:
            continue
        first = round(((a + b) / 2 - M7_OFFSET) / M7_PITCH - (count - 1) / 2)
        last = first + count - 1
        x1 = M7_OFFSET + first * M7_PITCH - M7_WIRE / 2
        x2 = M7_OFFSET + last * M7_PITCH + M7_WIRE / 2
        if x1 - M7_WIRE < a or x2 + M7_WIRE > b:
            raise SystemExit(f"floorplan.py: {count} reserved tracks do not fit between {a:.3f} and {b:.3f} um")
        reserved.append((x1, x2, count))
        given += count

    # Feed points
    # The chip's M8 grid feeds every M7 strap at a fixed pitch along it, centred on the
    # outline's height.
    feed_pitch = settings["feed_pitch_um"]
    feeds = round(height / feed_pitch)
    feed_y = [(height - feed_pitch * (feeds - 1)) / 2 + k * feed_pitch for k in range(feeds)]

    # Utilization of the top's own placement area
    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)
    scan_sizes = {m: sizes.get(re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", m), sizes.get(m, 0.0)) for m in counts}
    cell_area = sum(scan_sizes[m] * n for m, n in counts.items())
    sram_area = sram_w * sram_h
    spine_area = 4 * tile_w * spine + sum(channels) * spine - 5 * sram_area
    west_area = west * height - 8 * sram_area
    east_area = east * height
    channel_area = sum(channels) * 2 * tile_h
    free_area = spine_area + west_area + east_area + channel_area

    with open(args.output, "w") as handle:
        handle.write("# Written by flow/rir_top/floorplan.py\n")
        handle.write(f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}\n")
        handle.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")

    with open(args.tcl, "w") as handle:
        handle.write("# Written by flow/rir_top/floorplan.py\n")
        handle.write(f"set outline {{{width:.3f} {height:.3f}}}\n")
        handle.write(f"set tile_size {{{tile_w:.3f} {tile_h:.3f}}}\n")
        handle.write(f"set spine {{{west:.3f} {tile_h:.3f} {width - east:.3f} {tile_h + spine:.3f}}}\n")
        handle.write(f"set west_strip {{0 0 {west:.3f} {height:.3f}}}\n")
        handle.write(f"set east_strip {{{width - east:.3f} 0 {width:.3f} {height:.3f}}}\n")
        handle.write(f"set feeder {{{feeder[0]:.3f} {feeder[1]:.3f}}}\n")
        handle.write("set apb_region {" + " ".join(f"{v:.3f}" for v in apb_region) + "}\n")
        handle.write("set macro_places {\n")
        for name, x, y, orient in places:
            handle.write(f"  {{{name}}} {{{x:.3f} {y:.3f} {orient}}}\n")
        handle.write("}\n")
        handle.write(f"set pin_keepout {settings['pin_keepout_um']:.3f}\n")
        handle.write(f"set m7_straps {{{strap_pitch:.3f} {strap:.3f} VDD {offsets['VDD']:.3f} VSS {offsets['VSS']:.3f}}}\n")
        handle.write("set m7_reserved {\n")
        for a, b, _ in reserved:
            handle.write(f"  {{{a:.3f} {b:.3f}}}\n")
        handle.write("}\n")

    if args.landings:
        with open(args.landings, "w") as handle:
            json.dump({
                "generator": "flow/rir_top/floorplan.py, from the tile's LEF and flow/rir_top/floorplan.json",
                "layer": "M7",
                "width_um": strap,
                "pitch_um": strap_pitch,
                "column_pitch_um": round(column_pitch, 3),
                "x_um": landings,
            }, handle, indent=2)
            handle.write("\n")

    if args.sources:
        with open(args.sources, "w") as handle:
            handle.write("# Written by flow/rir_top/floorplan.py: the chip's M8 grid feeds every M7 strap\n")
            handle.write(f"# every {feed_pitch:g} um along it\n")
            handle.write("[power]\n")
            for net in ("VDD", "VSS"):
                handle.write(f"sources.{net} = [\n")
                for x, n in straps:
                    if n == net:
                        points = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for y in feed_y)
                        handle.write(f"  {points},\n")
                handle.write("]\n")

    print(f"tile T                 {tile_w:.3f} x {tile_h:.3f} um")
    print(f"channels               {' '.join(f'{c:.3f}' for c in channels)} um")
    print(f"strips S               {strips:.3f} um (west {west:.3f}, east {east:.3f})")
    print(f"spine P                {spine:.3f} um")
    print(f"outline W x H          {width:.3f} x {height:.3f} um ({width / height:.3f}:1)")
    print(f"feeder channel         {feeder[0]:.3f} to {feeder[1]:.3f} um")
    print(f"column pitch           {column_pitch:.3f} um, {round(column_pitch / strap_pitch)} M7 strap pitches of {strap_pitch:.3f} um")
    print(f"M7 straps              {len(straps)}, tile landings VDD {landings['VDD']} VSS {landings['VSS']}")
    print(f"M7 reserved            {given} of {tracks} tracks ({100 * given / tracks:.1f}%) in {len(reserved)} bands")
    print(f"feed points            {len(feed_y)} a strap, {feed_pitch:g} um apart")
    print(f"cell area with scan    {cell_area:10.1f} um2")
    print(f"free area              spine {spine_area:.0f}, west {west_area:.0f}, east {east_area:.0f}, "
          f"channels {channel_area:.0f} um2")
    print(f"utilization (planned)  {100 * cell_area / free_area:.1f}% of the top's own area")


if __name__ == "__main__":
    main()
