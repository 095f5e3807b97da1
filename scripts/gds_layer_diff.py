#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one top cell; fails when a base layer changed."""
import argparse
import concurrent.futures
import json
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VIA_PREFIX = "VIA_"

layouts = {}


def layer_names(lyp):
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)@", block)
        if name and source and name.group(1).strip():
            label = re.sub(r"^\s*\d+\s*/\s*\d+", "", name.group(1)).split()
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label[:2])
    if not names:
        raise ValueError(f"{lyp}: no layer names")
    return names


def interconnect(tech_lef):
    """LEF layers from the first routing layer upward, routing and cut alike."""
    layers = []
    with open(tech_lef) as handle:
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", handle.read(), re.M):
            if kind == "ROUTING" or layers:
                layers.append(name)
    if not layers:
        raise ValueError(f"{tech_lef}: no routing layer")
    return layers


def base_layers(layout, top, names, upper):
    """Layers drawn inside the cells and macros, other than the interconnect from the first routing layer up."""
    found = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(VIA_PREFIX):
            continue
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
    return sorted(key for key in found if names.get(key, "").split(" ")[0] not in upper)


def load(before, after):
    for side, path in (("before", before), ("after", after)):
        layout = db.Layout()
        layout.read(path)
        layouts[side] = layout


def xor_layer(key):
    """Changed area of one layer in um2, by a hierarchical XOR."""
    store = db.DeepShapeStore()
    regions = []
    for side in ("before", "after"):
        layout = layouts[side]
        index = layout.find_layer(*key)
        top = layout.top_cell()
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    dbu = layouts["before"].dbu
    return key, difference.area() * dbu * dbu, regions[0].is_empty(), regions[1].is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--json", required=True)
    parser.add_argument("--lyp", default=os.path.join(KIT, "KLayout", "asap7.lyp"))
    parser.add_argument("--tech-lef", default=os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--base-layers", nargs="*", metavar="L/D", help="instead of the layers found in the cells")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names = layer_names(args.lyp)
        upper = interconnect(args.tech_lef)
        load(args.before, args.after)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"gds_layer_diff.py: {error}", file=sys.stderr)
        return 2

    # Same top cell and grid, or the XOR means nothing
    before, after = layouts["before"], layouts["after"]
    tops = [[cell.name for cell in layout.top_cells()] for layout in (before, after)]
    if len(tops[0]) != 1 or tops[0] != tops[1] or before.dbu != after.dbu:
        print(f"gds_layer_diff.py: top cells {tops[0]} and {tops[1]}, grids {before.dbu} and {after.dbu}",
              file=sys.stderr)
        return 2
    top = before.top_cell()

    if args.base_layers is not None:
        base = sorted(tuple(int(part) for part in text.split("/")) for text in args.base_layers)
    else:
        base = base_layers(before, top, names, upper)
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # The workers are forked with both layouts already read, and run the layers side by side.
    with concurrent.futures.ProcessPoolExecutor(args.threads) as pool:
        results = sorted(pool.map(xor_layer, keys))

    rows = []
    for (layer, datatype), area, gone_before, gone_after in results:
        rows.append({"layer": f"{layer}/{datatype}", "name": names.get((layer, datatype), ""),
                     "base": (layer, datatype) in base, "changed": area > 0, "area_um2": round(area, 6),
                     "only_in": "after" if gone_before and not gone_after else
                                "before" if gone_after and not gone_before else ""})
    broken = [row["layer"] for row in rows if row["base"] and row["changed"]]

    print(f"{args.before} -> {args.after}, top cell {top.name}")
    print("base layers: " + ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), '?')}" for layer, datatype in base))
    print(f"{'layer':<8} {'name':<16} {'base':<5} {'state':<10} {'area um2':>12}")
    for row in rows:
        state = "changed" if row["changed"] else "unchanged"
        print(f"{row['layer']:<8} {row['name']:<16} {'yes' if row['base'] else '':<5} {state:<10} {row['area_um2']:>12.4f}")
    print("Text labels, dates and library names are not compared.")
    verdict = f"FAIL: base layers changed: {', '.join(broken)}" if broken else "pass: no base layer changed"
    print(verdict)

    with open(args.json, "w") as handle:
        json.dump({"before": args.before, "after": args.after, "top": top.name,
                   "base_layers": [f"{layer}/{datatype}" for layer, datatype in base],
                   "layers": rows, "base_changed": broken}, handle, indent=1)
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
