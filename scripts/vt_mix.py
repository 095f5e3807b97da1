#!/usr/bin/env python3
"""Vt mix of one level's own cells, from its DEF or Verilog netlist"""

import argparse
import collections
import pathlib
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
KIT_CELL = re.compile(r"_ASAP7_")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def components(path):
    """(instance, master) of every component of a DEF or Verilog netlist"""
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if section is None:
            fail(f"{path} has no COMPONENTS section")
        found = DEF_COMPONENT.findall(section.group(2))
        if len(found) != int(section.group(1)):
            fail(f"{path} declares {section.group(1)} components and lists {len(found)}")
        return found
    if path.suffix in (".v", ".sv"):
        return [(instance, cell) for cell, instance in VERILOG_INSTANCE.findall(text) if cell not in KEYWORDS]
    fail(f"{path} is neither a DEF nor a Verilog netlist")


def masters(path):
    return [master for _, master in components(path)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist of the level")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of counted cells")
    parser.add_argument("--rvt-min", type=float, required=True, help="percent of counted cells")
    args = parser.parse_args()

    path = pathlib.Path(args.layout)
    if not path.is_file():
        fail(f"{path} is missing")

    # Count by flavour, with physical cells and macros aside
    counts = collections.Counter()
    aside = collections.Counter()
    for master in masters(path):
        flavour = CELL.search(master)
        if flavour is None and KIT_CELL.search(master):
            fail(f"{master} has no known Vt flavour")
        elif flavour is None:
            aside["macros"] += 1
        elif PHYSICAL.match(master):
            aside["fill, decap and tap"] += 1
        elif flavour.group(1) in FLAVOURS:
            counts[FLAVOURS[flavour.group(1)]] += 1
        else:
            fail(f"{master} has no known Vt flavour")
    total = sum(counts.values())
    if total == 0:
        fail(f"{path} holds no standard cells")

    # Report
    print(f"Vt mix of {path}")
    print(f"{'flavour':<28}{'cells':>9}{'share':>9}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<28}{counts[flavour]:>9}{100.0 * counts[flavour] / total:>8.1f}%")
    print(f"{'counted':<28}{total:>9}")
    for kind, count in sorted(aside.items()):
        print(f"{kind + ' (aside)':<28}{count:>9}")

    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    misses = []
    if slvt > args.slvt_max:
        misses.append(f"SLVT {slvt:.1f}% is above {args.slvt_max:g}%")
    if rvt < args.rvt_min:
        misses.append(f"RVT {rvt:.1f}% is below {args.rvt_min:g}%")
    if misses:
        fail(", ".join(misses))
    print(f"PASS: SLVT {slvt:.1f}% (at most {args.slvt_max:g}%), RVT {rvt:.1f}% (at least {args.rvt_min:g}%)")


if __name__ == "__main__":
    main()
