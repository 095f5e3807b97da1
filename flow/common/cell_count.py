#!/usr/bin/env python3
"""Count the cells of a flat netlist by kind and threshold-voltage flavour."""
import argparse
import collections
import re

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def netlist_cells(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)
    kinds = collections.Counter()
    flavours = collections.Counter()
    area = 0.0
    for master, count in counts.items():
        area += sizes.get(master, 0.0) * count
        flavours[FLAVOURS.get(master.rsplit("_", 1)[-1], "other")] += count
        if master.startswith(("DFF", "SDF")):
            kinds["flops"] += count
        elif master.startswith("ICG"):
            kinds["clock gates"] += count
        elif master.startswith(("TIEHI", "TIELO")):
            kinds["ties"] += count
        else:
            kinds["logic"] += count
    total = sum(counts.values())
    print(f"cells {total}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:12s} {count}")
    for flavour, count in sorted(flavours.items()):
        print(f"  {flavour:12s} {count} ({100.0 * count / max(total, 1):.1f}%)")
    print(f"cell area um2 {area:.1f}")
    missing = sorted(m for m in counts if m not in sizes)
    if missing:
        print("no LEF size for " + " ".join(missing))


if __name__ == "__main__":
    main()
