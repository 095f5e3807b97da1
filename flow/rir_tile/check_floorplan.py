#!/usr/bin/env python3
"""Hold a placed tile to its floorplan and scan targets."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from cell_count import lef_sizes  # noqa: E402

ROW_HEIGHT = 0.27
PIN_ORDER = ["coef_load", "coef_addr", "coef_data", "seg_valid", "seg_row", "seg_last", "seg_data",
             "clk", "rst_n", "scan_en", "test_mode", "scan_in", "mag_valid", "mag_data", "scan_out"]


def read_def(path):
    design = {"pins": {}, "cells": [], "rows": 0}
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
            elif words[0] == "ROW":
                design["rows"] += 1
            elif words[0] in ("PINS", "COMPONENTS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                           "layers": set()}
                    design["pins"][words[1]] = pin
                if "LAYER" in words:
                    pin["layers"].add(words[words.index("LAYER") + 1])
                for status in ("FIXED", "PLACED"):
                    if status in words:
                        at = words.index(status)
                        pin["at"] = (int(words[at + 2]), int(words[at + 3]))
            elif section == "COMPONENTS" and words[0] == "-":
                design["cells"].append((words[1].replace("\\", ""), words[2]))
    return design


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-chains", type=int, default=4)
    parser.add_argument("--utilization", type=float, nargs=2, default=(0.60, 0.80))
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Outline
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    check(0.9 <= width / height <= 1.1, f"near-square die {width:.2f} x {height:.2f} um")
    check(design["rows"] % 2 == 0, f"even row count ({design['rows']})")

    # Utilization of the core, taps included
    core_area = design["rows"] * ROW_HEIGHT * (width - 2 * 1.08)
    cell_area = sum(sizes.get(master, 0.0) for _, master in design["cells"] if not master.startswith(("FILLER", "DECAP")))
    low, high = args.utilization
    check(low <= cell_area / core_area <= high, f"placed utilization {100 * cell_area / core_area:.1f}%")

    # Pins
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    south = [name for name, pin in signals.items() if pin["at"][1] - y0 <= 0.5 * dbu]
    check(len(south) == len(signals), f"{len(south)} of {len(signals)} signal pins on the south edge")
    check(all(pin["layers"] == {"M5"} for pin in signals.values()), "signal pins on M5")
    check(len(supplies) == 2 and all(pin["layers"] == {"M6"} for pin in supplies.values()),
          "supply pins VDD and VSS on M6 only")
    order = sorted(signals, key=lambda name: signals[name]["at"][0])
    groups = []
    for name in order:
        if not groups or groups[-1] != bus(name):
            groups.append(bus(name))
    check(groups == PIN_ORDER, "pins grouped by bus in data-flow order, west to east")

    # Routing layers
    with open(args.config) as handle:
        config = handle.read()
    check(re.search(r"^export MAX_ROUTING_LAYER\s*=\s*M6\s*$", config, re.M) is not None, "routing up to M6")

    # Scan chains
    # Spare flops are counted apart: they stay out of the chains, and every other flop
    # must be a scan flop in exactly one chain.
    spares = {name for name, master in design["cells"] if name.startswith("spare_") and master.startswith("SDFH")}
    flops = {name for name, master in design["cells"] if master.startswith("SDFH")} - spares
    plain = [name for name, master in design["cells"] if master.startswith(("DFF", "DHL", "DLL"))]
    check(not plain, f"no flop without scan ({len(plain)} left)")
    print(f"INFO  {len(spares)} spare flops, counted apart")
    chains = {}
    with open(args.chains) as handle:
        for line in handle:
            if not line.startswith("#"):
                chain, _, name, _ = line.split()
                chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    lengths = [len(chains.get(chain, [])) for chain in range(args.scan_chains)]
    check(len(chains) == args.scan_chains and max(lengths) - min(lengths) <= 1,
          f"{args.scan_chains} balanced chains ({', '.join(map(str, lengths))} flops)")
    stitched = [name for members in chains.values() for name in members]
    check(sorted(stitched) == sorted(flops), f"every scan flop in exactly one chain ({len(flops)} flops)")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
