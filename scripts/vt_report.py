#!/usr/bin/env python3
"""Vt mix of a level by cell count and cell area, with the slack of the same build:
exit 0 when the targets are met, 1 when one is missed, 2 when the report cannot be made"""

import argparse
import collections
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import vt_mix  # noqa: E402

CLASSES = ["SLVT", "LVT", "RVT"]
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
LEF_CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.M)
FLAT_ROW = re.compile(r"^(\S+)\s+(slow|fast)\s+(setup|hold)\s+(\S+)\s")


class CannotReport(Exception):
    pass


class Tally:
    def __init__(self):
        self.cells = collections.Counter()
        self.area = collections.Counter()
        self.aside = collections.Counter()
        self.aside_area = 0.0
        self.macros = collections.Counter()

    def add(self, other, copies=1):
        for name in ("cells", "area", "aside", "macros"):
            for key, value in getattr(other, name).items():
                getattr(self, name)[key] += copies * value
        self.aside_area += copies * other.aside_area


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotReport(f"{what} {path} is missing or empty")
    return path


def read_lefs(paths):
    """{macro: (class words, area in um2)} of every LEF"""
    found = {}
    for path in paths:
        for name, body in LEF_MACRO.findall(need(path, "LEF").read_text()):
            kind = LEF_CLASS.search(body)
            size = LEF_SIZE.search(body)
            if kind is None or size is None:
                raise CannotReport(f"{path}: macro {name} has no CLASS or SIZE")
            found[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return found


def tally(layout, lefs, problems):
    """Cells and area of one layout by class, physical cells and macros aside"""
    counted = Tally()
    for instance, master in vt_mix.components(need(layout, "layout")):
        suffix = vt_mix.CELL.search(master)
        readable = suffix is not None and suffix.group(1) in vt_mix.FLAVOURS
        if vt_mix.KIT_CELL.search(master) and not readable:
            problems.append(f"{master} ({instance} in {layout}): no Vt class in the cell name")
            continue
        if master not in lefs:
            problems.append(f"{master} ({instance} in {layout}) is in no LEF")
            continue
        kind, area = lefs[master]
        if kind[0] != "CORE":
            counted.macros[master] += 1
            continue
        if PHYSICAL_CLASSES.intersection(kind[1:]) or vt_mix.PHYSICAL.match(master):
            counted.aside["fill, decap and tap"] += 1
            counted.aside_area += area
            continue
        if not readable:
            problems.append(f"{master} ({instance} in {layout}): no Vt class in the cell name")
            continue
        flavour = vt_mix.FLAVOURS[suffix.group(1)]
        counted.cells[flavour] += 1
        counted.area[flavour] += area
    return counted


def level_timing(report):
    """Setup WNS at SS and hold WNS at FF from a routed timing report"""
    values = {}
    for line in need(report, "timing report").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("setup_wns", "hold_wns"):
            try:
                values[fields[0]] = float(fields[1])
            except ValueError:
                raise CannotReport(f"{report}: unreadable line: {line}")
    if set(values) != {"setup_wns", "hold_wns"}:
        raise CannotReport(f"{report} lacks setup_wns or hold_wns")
    if not all(math.isfinite(value) for value in values.values()):
        raise CannotReport(f"{report}: slack is not a number")
    return values["setup_wns"], values["hold_wns"]


def flat_timing(summary, layouts):
    """Worst setup (slow) and hold (fast) slack between registers over every mode of the flat summary"""
    path = need(summary, "flat timing summary")
    stale = [str(layout) for layout in layouts if pathlib.Path(layout).stat().st_mtime > path.stat().st_mtime]
    if stale:
        raise CannotReport(f"{path} is older than {', '.join(stale)}: run the flat timing again")
    worst = {}
    modes = set()
    for line in path.read_text().splitlines():
        row = FLAT_ROW.match(line)
        if row is None:
            continue
        mode, _, check, slack = row.groups()
        try:
            slack = float(slack)
        except ValueError:
            raise CannotReport(f"{path}: unreadable line: {line}")
        modes.add(mode)
        worst[check] = min(worst.get(check, slack), slack)
    if set(worst) != {"setup", "hold"}:
        raise CannotReport(f"{path} has no setup and hold rows")
    return worst["setup"], worst["hold"], sorted(modes)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def section(title, counted, timing, limits, lines, misses):
    """Table of one scope, and its misses"""
    total_cells = sum(counted.cells.values())
    total_area = sum(counted.area.values())
    lines += ["", title, f"  {'class':8}{'cells':>10}{'share':>9}{'area um2':>14}{'share':>9}"]
    for flavour in CLASSES:
        lines.append(f"  {flavour:8}{counted.cells[flavour]:>10}{share(counted.cells[flavour], total_cells):>8.1f}%"
                     f"{counted.area[flavour]:>14.2f}{share(counted.area[flavour], total_area):>8.1f}%")
    lines.append(f"  {'counted':8}{total_cells:>10}{'':9}{total_area:>14.2f}")
    lines.append(f"  aside: {counted.aside['fill, decap and tap']} fill, decap and tap cells "
                 f"({counted.aside_area:.2f} um2)"
                 + "".join(f", {count} {name}" for name, count in sorted(counted.macros.items())))
    setup, hold, source = timing
    lines.append(f"  setup WNS at SS {setup:.2f} ps, hold WNS at FF {hold:.2f} ps, from {source}")

    if total_cells == 0:
        misses.append(f"{title}: no standard cells counted")
        return
    slvt = share(counted.cells["SLVT"], total_cells)
    rvt = share(counted.cells["RVT"], total_cells)
    found = []
    if slvt > limits.slvt_max:
        found.append(f"SLVT {slvt:.1f}% is above {limits.slvt_max:g}%")
    if rvt < limits.rvt_min:
        found.append(f"RVT {rvt:.1f}% is below {limits.rvt_min:g}%")
    if setup < 0:
        found.append(f"setup WNS {setup:.2f} ps is negative")
    if hold < 0:
        found.append(f"hold WNS {hold:.2f} ps is negative")
    lines.append(f"  {'miss: ' + ', '.join(found) if found else 'met'} "
                 f"(SLVT {slvt:.1f}% of cells, at most {limits.slvt_max:g}%; "
                 f"RVT {rvt:.1f}%, at least {limits.rvt_min:g}%)")
    misses += [f"{title}: {text}" for text in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level")
    parser.add_argument("--layout", required=True, help="final DEF or netlist of the level")
    parser.add_argument("--timing", required=True, help="the level's routed timing report")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--block", help="hardened block placed in the level, counted flat")
    parser.add_argument("--block-layout", help="final DEF or netlist of the block")
    parser.add_argument("--copies", type=int, help="expected instances of the block")
    parser.add_argument("--flat-timing", help="summary of the flat timing of the level with its blocks")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of counted cells")
    parser.add_argument("--rvt-min", type=float, required=True, help="percent of counted cells")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = [f"Vt mix of {args.name}"]
    misses = []
    try:
        lefs = read_lefs(args.lefs)
        problems = []
        own = tally(args.layout, lefs, problems)
        block = tally(args.block_layout, lefs, problems) if args.block else None
        if problems:
            raise CannotReport(f"cells without a class or an area ({len(problems)}):\n  " + "\n  ".join(problems[:20]))
        setup, hold = level_timing(args.timing)

        lines.append(f"layout {args.layout}, cell areas from the LEF sizes")
        section(f"{args.name}, own cells", own, (setup, hold, f"{args.timing} (routed, all paths of the layout "
                "constraints)"), args, lines, misses)

        if args.block:
            if not args.block_layout or not args.flat_timing or not args.copies:
                raise CannotReport("--block needs --block-layout, --copies and --flat-timing")
            copies = own.macros[args.block]
            if copies != args.copies:
                raise CannotReport(f"{args.layout} holds {copies} instances of {args.block}, expected {args.copies}")
            flat = Tally()
            flat.add(own)
            flat.add(block, copies)
            del flat.macros[args.block]
            flat_setup, flat_hold, modes = flat_timing(args.flat_timing, [args.layout, args.block_layout])
            lines.append("")
            lines.append(f"block {args.block}: {args.block_layout}, counted {copies} times")
            section(f"{args.name} flat, own cells and {copies} x {args.block}", flat,
                    (flat_setup, flat_hold, f"{args.flat_timing} (flat, between registers, modes "
                     f"{' and '.join(modes)})"), args, lines, misses)
    except CannotReport as error:
        lines.append(f"FAIL: cannot report: {error}")
        finish(lines, args.out, 2)

    lines.append("")
    lines.append("area shares are shown and not judged: the specification counts cells")
    if misses:
        lines.append("FAIL: " + "; ".join(misses))
        finish(lines, args.out, 1)
    lines.append(f"PASS: SLVT at most {args.slvt_max:g}% and RVT at least {args.rvt_min:g}% of cells "
                 "with slack met, in every scope")
    finish(lines, args.out, 0)


def finish(lines, out, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(out).write_text(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
