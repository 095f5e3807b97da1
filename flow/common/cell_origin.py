#!/usr/bin/env python3
"""Count the cells of a level's final layout by the step of the flow that placed them."""
import argparse
import collections
import json
import re
import sys

# Groups and subgroups, in the order of the table
GROUPS = [
    ("synthesis", ["netlist"]),
    ("clock tree", ["tree builder", "own buffers"]),
    ("hold buffers", ["hold"]),
    ("repair", ["rebuffer", "remap", "load_slew", "max_length", "wire"]),
    ("spares", ["group names", "renamed registers"]),
    ("ties", ["tie fanout"]),
    ("port buffers", ["input", "output"]),
    ("scan", ["chain ends"]),
]
PHYSICAL = ["taps", "fill", "decap"]

# Names given by the flow's own scripts and by the tools' steps. The tree builder names its
# buffers clkbuf_*, the timing repair hold*, rebuffer* and remap* (a cone of logic rebuilt),
# the repair of slew, load and wire length load_slew*, max_length* and wire*, the port
# buffering input* and output*. post_cts.tcl adds clock_delay_* after a clock gate and
# the top's sram_clock_* at each SRAM clock pin, tile_pins_on.tcl the tile trunk's
# tile_clock_* and the clock_gate_wait_* in front of a clock gate, spares.tcl the spare_gNN_*
# groups and the scan stitching one scan_out_driver_N at each chain's end.
NAMED = [
    (re.compile(r"^spare_g\d+_(tie|[a-z0-9]+_\d+)$"), "spares", "group names"),
    (re.compile(r"^clkbuf_"), "clock tree", "tree builder"),
    (re.compile(r"^(clock_delay|sram_clock|tile_clock|clock_gate_wait)_"), "clock tree", "own buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers", "hold"),
    (re.compile(r"^rebuffer\d+$"), "repair", "rebuffer"),
    (re.compile(r"^remap\d+$"), "repair", "remap"),
    (re.compile(r"^load_slew\d+$"), "repair", "load_slew"),
    (re.compile(r"^max_length\d+$"), "repair", "max_length"),
    (re.compile(r"^wire\d+$"), "repair", "wire"),
    (re.compile(r"^input\d+$"), "port buffers", "input"),
    (re.compile(r"^output\d+$"), "port buffers", "output"),
    (re.compile(r"^scan_out_driver_\d+$"), "scan", "chain ends"),
]

# The tie repair gives each load a tie cell of its own, named after the load with a count
# behind it (_31649__1 for _31649_). The load may have been taken out by a later repair.
TIE_COPY = re.compile(r"^(.+)_\d+$")


class OriginError(Exception):
    pass


def plain(name):
    """A cell name as the netlist, the DEF and the database all read it, escapes removed."""
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        kind = None
        area = None
        try:
            handle = open(path)
        except OSError as error:
            raise OriginError(f"cannot read LEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                    kind = None
                    area = None
                elif macro and words[:1] == ["CLASS"] and kind is None:
                    kind = " ".join(words[1:])
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    area = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    if kind is None or area is None:
                        raise OriginError(f"{path}: {macro} has no CLASS or SIZE")
                    masters[macro] = (kind, area)
                    macro = None
    if not masters:
        raise OriginError("no macro in the LEF files")
    return masters


def read_def(path):
    cells = {}
    section = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise OriginError(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS" and len(words) == 3:
                section = True
                declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = False
                continue
            if not section:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise OriginError(f"{path}: unreadable component: {' '.join(statement)}")
            cells[plain(statement[1])] = statement[2]
            statement = []
    if not cells:
        raise OriginError(f"{path}: no COMPONENTS section")
    if len(cells) != declared:
        raise OriginError(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def read_netlist(path, masters):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise OriginError(f"cannot read netlist {path}: {error}")
    with handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in masters:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise OriginError(f"{path}: no cell of the LEF files")
    return cells


def read_renamed_spares(path):
    renamed = {}
    try:
        handle = open(path)
    except OSError as error:
        raise OriginError(f"cannot read the spares used {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise OriginError(f"{path}: unreadable line: {line.rstrip()}")
            if words[2] != "-":
                renamed[plain(words[2])] = words[0]
    return renamed


def physical_kind(master, kind):
    if kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
        return "taps"
    if kind.startswith("CORE SPACER"):
        return "decap" if master.startswith("DECAP") else "fill"
    return None


def classify(name, master, kind, synthesized, renamed, layout):
    for pattern, group, subgroup in NAMED[:1]:
        if pattern.match(name):
            return group, subgroup
    if name in renamed:
        return "spares", "renamed registers"
    if name in synthesized:
        return "synthesis", "netlist"
    for pattern, group, subgroup in NAMED[1:]:
        if pattern.match(name):
            return group, subgroup
    copy = TIE_COPY.match(name)
    if kind in ("CORE TIELOW", "CORE TIEHIGH") and copy and (copy.group(1) in layout or copy.group(1) in synthesized):
        return "ties", "tie fanout"
    return None


def origin(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    netlist = read_netlist(args.synth, masters)
    renamed = read_renamed_spares(args.spares_used) if args.spares_used else {}

    def size(master):
        if master not in masters:
            raise OriginError(f"{master} is in no LEF file")
        return masters[master]

    counts = collections.Counter()
    areas = collections.Counter()
    physical = collections.Counter()
    physical_area = collections.Counter()
    macros = collections.Counter()
    macro_area = collections.Counter()
    unknown = []
    kept_area = 0.0
    kept_synth_area = 0.0
    kept = set()
    resized = 0
    for name, master in sorted(layout.items()):
        kind, area = size(master)
        place = physical_kind(master, kind)
        if place:
            physical[place] += 1
            physical_area[place] += area
            continue
        if kind.startswith("BLOCK"):
            macros[master] += 1
            macro_area[master] += area
            continue
        found = classify(name, master, kind, netlist, renamed, layout)
        if found is None:
            unknown.append((name, master))
            continue
        counts[found] += 1
        areas[found] += area
        if found[0] == "synthesis":
            kept.add(name)
            kept_area += area
            kept_synth_area += size(netlist[name])[1]
            resized += master != netlist[name]
    if unknown:
        listed = ", ".join(f"{name} ({master})" for name, master in unknown[:10])
        raise OriginError(f"{len(unknown)} cells of no known origin: {listed}")

    synth_cells = {name: master for name, master in netlist.items() if not size(master)[0].startswith("BLOCK")}
    synth_area = sum(size(master)[1] for master in synth_cells.values())
    removed = [name for name in synth_cells if name not in kept]
    removed_area = sum(size(synth_cells[name])[1] for name in removed)
    missing_macros = [name for name, master in netlist.items()
                      if size(master)[0].startswith("BLOCK") and name not in layout]
    if missing_macros:
        raise OriginError(f"macros of the netlist missing from the layout: {', '.join(missing_macros[:5])}")

    placed = sum(counts.values())
    placed_area = sum(areas.values())
    lines = [f"# {args.design}: cells of the final layout by origin ({args.def_file})",
             f"{'group':<34} {'cells':>8} {'area_um2':>11}"]
    for group, subgroups in GROUPS:
        group_count = sum(counts[(group, sub)] for sub in subgroups)
        group_area = sum(areas[(group, sub)] for sub in subgroups)
        lines.append(f"{group:<34} {group_count:>8} {group_area:>11.2f}")
        if len(subgroups) > 1:
            for sub in subgroups:
                lines.append(f"{'  ' + sub:<34} {counts[(group, sub)]:>8} {areas[(group, sub)]:>11.2f}")
    lines.append(f"{'placed cells':<34} {placed:>8} {placed_area:>11.2f}")
    lines.append("")
    lines.append(f"{'physical only':<34} {sum(physical.values()):>8} {sum(physical_area.values()):>11.2f}")
    for place in PHYSICAL:
        lines.append(f"{'  ' + place:<34} {physical[place]:>8} {physical_area[place]:>11.2f}")
    for master in sorted(macros):
        lines.append(f"{'macro ' + master:<34} {macros[master]:>8} {macro_area[master]:>11.2f}")

    lines.append("")
    lines.append("# growth from the synthesized netlist to the final layout")
    lines.append(f"{'synthesized cells':<34} {len(synth_cells):>8} {synth_area:>11.2f}")
    lines.append(f"{'taken out in the layout':<34} {-len(removed):>8} {-removed_area:>11.2f}")
    lines.append(f"{'  of the rest resized or swapped':<34} {resized:>8} {kept_area - kept_synth_area:>11.2f}")
    for group, subgroups in GROUPS[1:]:
        group_count = sum(counts[(group, sub)] for sub in subgroups)
        group_area = sum(areas[(group, sub)] for sub in subgroups)
        lines.append(f"{'added: ' + group:<34} {group_count:>8} {group_area:>11.2f}")
    lines.append(f"{'placed cells':<34} {placed:>8} {placed_area:>11.2f}")
    growth = 100.0 * (placed - len(synth_cells)) / len(synth_cells)
    lines.append(f"growth {placed - len(synth_cells):+d} cells ({growth:+.1f}%), "
                 f"{placed_area - synth_area:+.2f} um2 ({100.0 * (placed_area - synth_area) / synth_area:+.1f}%)")

    if args.signoff:
        lines.append("")
        lines.extend(against_signoff(args.signoff, placed, placed_area))
    return lines


def against_signoff(path, placed, placed_area):
    """Sign-off's placed_cells and cell_area_um2 leave out fill, decap, taps and macros."""
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise OriginError(f"cannot read the sign-off report {path}: {error}")
    if "placed_cells" not in figures or "cell_area_um2" not in figures:
        raise OriginError(f"{path}: no placed_cells or cell_area_um2 figure")
    cells = int(figures["placed_cells"])
    area = float(figures["cell_area_um2"])
    lines = [f"sign-off placed_cells {cells}, cell_area_um2 {area:.2f} ({path})"]
    if cells != placed or abs(area - placed_area) > max(0.1, 1e-4 * area):
        raise OriginError(f"placed cells {placed} ({placed_area:.2f} um2) differ from sign-off's "
                          f"{cells} ({area:.2f} um2)")
    lines.append("placed cells and area agree with sign-off")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--spares-used", help="spares that a change used, with the names they took")
    parser.add_argument("--signoff", help="the level's sign-off report.json, for its cell figures")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args(argv)
    try:
        lines = origin(args)
    except OriginError as error:
        print(f"cell_origin: error: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
