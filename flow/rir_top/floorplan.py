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
    # Each column stands on the tile grid at most one channel from the last.
    tile_x = [snap_up(west, TILE_GRID)]
    for column in range(1, 4):
        tile_x.append(snap_down(tile_x[-1] + tile_w + channel, TILE_GRID))
    channels = [tile_x[c + 1] - tile_x[c] - tile_w for c in range(3)]
    west = tile_x[0]

    # Outline
    # W = 4T + 3C + S and H = 2T + P, and W = 2H fixes the spine height P. H is rounded up
    # to an even number of rows and the east strip takes what the rounding adds.
    tiles_end = tile_x[3] + tile_w
    height = snap_up((tiles_end + east) / 2, 2 * ROW_HEIGHT)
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

    # M7 reservation
    # Every strap period holds one supply strap and one reserved band of whole tracks,
    # centred between that strap and the next. The band is rounded up, so the chip
    # keeps at least its share of the tracks.
    period = settings["strap_period_um"]
    strap = settings["m7_strap_um"]
    band = math.ceil(settings["m7_reserved_share"] * period / M7_PITCH) * M7_PITCH
    strap_offset = 1.0
    band_start = strap_offset + strap + (period - strap - band) / 2
    reserved = []
    start = band_start
    while start + band <= width:
        reserved.append((start, start + band))
        start += period
    share = sum(b - a for a, b in reserved) / width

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
        handle.write(f"set m7_straps {{{strap_offset:.3f} {period:.3f} {strap:.3f}}}\n")
        handle.write("set m7_reserved {\n")
        for a, b in reserved:
            handle.write(f"  {{{a:.3f} {b:.3f}}}\n")
        handle.write("}\n")

    print(f"tile T                 {tile_w:.3f} x {tile_h:.3f} um")
    print(f"channels               {' '.join(f'{c:.3f}' for c in channels)} um")
    print(f"strips S               {strips:.3f} um (west {west:.3f}, east {east:.3f})")
    print(f"spine P                {spine:.3f} um")
    print(f"outline W x H          {width:.3f} x {height:.3f} um ({width / height:.3f}:1)")
    print(f"feeder channel         {feeder[0]:.3f} to {feeder[1]:.3f} um")
    print(f"M7 reserved            {len(reserved)} bands of {band:.3f} um, {100 * share:.1f}% of the width")
    print(f"cell area with scan    {cell_area:10.1f} um2")
    print(f"free area              spine {spine_area:.0f}, west {west_area:.0f}, east {east_area:.0f}, "
          f"channels {channel_area:.0f} um2")
    print(f"utilization (planned)  {100 * cell_area / free_area:.1f}% of the top's own area")


if __name__ == "__main__":
    main()
