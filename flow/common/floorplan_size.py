#!/usr/bin/env python3
"""Size a near-square core from the synthesized cell area and write DIE_AREA and CORE_AREA."""
import argparse
import json
import math
import re

from cell_count import lef_sizes, netlist_cells

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Plain flops become the scan flop of the same drive after the floorplan.
SCAN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def scan_master(master):
    match = SCAN_FLOP.match(master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = json.load(handle)
    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)

    synthesized = sum(sizes[master] * count for master, count in counts.items())
    with_scan = sum(sizes[scan_master(master)] * count for master, count in counts.items())

    if "core_um" in settings:
        # A level that must drop into a frozen outline gives its core outright.
        width, height = settings["core_um"]
        rows = round(height / ROW_HEIGHT)
        if abs(rows * ROW_HEIGHT - height) > 1e-6 or abs(snap_up(width, SITE_WIDTH) - width) > 1e-6:
            raise SystemExit(f"floorplan_size.py: core {width} x {height} um is off the site grid")
    else:
        core_area = with_scan / settings["utilization"]
        height = math.sqrt(core_area / settings["aspect_ratio"])
        rows = math.ceil(height / ROW_HEIGHT)
        if settings["even_rows"] and rows % 2:
            rows += 1
        height = rows * ROW_HEIGHT
        width = snap_up(core_area / height, SITE_WIDTH)
    margin = settings["margin_um"]

    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    with open(args.output, "w") as handle:
        handle.write("# Written by flow/common/floorplan_size.py\n")
        handle.write("export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        handle.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")

    print(f"synthesized cell area  {synthesized:10.1f} um2")
    print(f"with scan flops        {with_scan:10.1f} um2")
    print(f"core                   {width:.3f} x {height:.3f} um, {rows} rows")
    print(f"utilization            {100.0 * with_scan / (width * height):.1f}%")
    print(f"die                    {die[2]:.3f} x {die[3]:.3f} um")


if __name__ == "__main__":
    main()
