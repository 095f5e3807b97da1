#!/usr/bin/env python3
"""Hold a level's spare groups to the plan in the specification's floorplan section."""
import argparse
import re
import sys

MIX = {"inv": 2, "buf": 1, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "ao22": 1, "xor2": 1, "flop": 2, "icg": 1}
MASTERS = {"inv": "INVx2", "buf": "BUFx4", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi21": "AOI21x1",
           "oai21": "OAI21x1", "ao22": "AO22x1", "xor2": "XOR2x2", "flop": "SDFHx1", "icg": "ICGx1",
           "tie": "TIELOx1"}
OUTPUTS = {"INVx2": ["Y"], "BUFx4": ["Y"], "NAND2x1": ["Y"], "NOR2x1": ["Y"], "AOI21x1": ["Y"], "OAI21x1": ["Y"],
           "AO22x1": ["Y"], "XOR2x2": ["Y"], "SDFHx1": ["QN"], "ICGx1": ["GCLK"], "TIELOx1": ["L"]}
INPUTS = {"INVx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "AOI21x1": ["A1", "A2", "B"],
          "OAI21x1": ["A1", "A2", "B"], "AO22x1": ["A1", "A2", "B1", "B2"], "XOR2x2": ["A", "B"],
          "SDFHx1": ["CLK", "D", "SE", "SI"], "ICGx1": ["CLK", "ENA", "SE"], "TIELOx1": []}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
BUFFERS = ("BUF", "HB", "TIE")
NAME = re.compile(r"^spare_g(\d+)_(tie|[a-z0-9]+_\d+)$")


def read_def(path):
    cells = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS" and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = statement[1].replace("\\", ""), statement[2]
                at = None
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in statement:
                        index = statement.index(status)
                        at = (int(statement[index + 2]), int(statement[index + 3]))
                cells[name] = (master, at)
            statement = []
    return cells


def read_nets(path):
    pins = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS" and len(words) == 3:
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                net = statement[1].replace("\\", "")
                index = 2
                while index + 3 < len(statement) and statement[index] == "(" and statement[index + 3] == ")":
                    if statement[index + 1] != "PIN":
                        pins[(statement[index + 1].replace("\\", ""), statement[index + 2])] = net
                    index += 4
            statement = []
    if not section:
        raise SystemExit(f"spare_check.py: no NETS section in {path}")
    return pins


def read_used(path):
    """{old name: (kind, new name)} of the spares that an ECO took; '-' keeps the name"""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in (2, 3) or not NAME.match(words[0]):
                raise SystemExit(f"spare_check.py: {path}:{number}: cannot read '{line.strip()}'")
            renamed = len(words) == 3 and words[2] != "-"
            used[words[0]] = (words[1], words[2] if renamed else words[0])
    return used


def base(master):
    return re.sub(r"_ASAP7_75t_[RLS]L?$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed", help="placed DEF whose spare places the final DEF must keep")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--groups", type=int, nargs=2, required=True, help="fewest and most groups")
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan, cell to group centre")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), help="percent of cells")
    parser.add_argument("--used", help="spares that an ECO has used: old name, kind, new name")
    args = parser.parse_args()

    cells = read_def(args.def_file)
    nets = read_nets(args.def_file)
    failures = []
    used = read_used(args.used) if args.used else {}

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Spares that an ECO used keep their cell and place under their new names.
    renamed = {new: old for old, (_, new) in used.items()}
    lost = [f"{old} as {new}" for old, (_, new) in sorted(used.items())
            if new not in cells or (new != old and old in cells)]
    if used:
        check(not lost, f"{len(used)} spares used by ECOs are in the layout under their listed names "
              f"({len(lost)} not, such as {lost[:3]}), counted apart from here on")

    # Groups and their mix
    groups = {}
    unknown = []
    for name, (master, at) in cells.items():
        if name in renamed:
            name = renamed[name]
        if name.startswith("spare_"):
            match = NAME.match(name)
            if not match or at is None:
                unknown.append(name)
                continue
            kind = match.group(2).rsplit("_", 1)[0]
            groups.setdefault(int(match.group(1)), []).append((kind, name, master, at))
    check(not unknown, f"every spare named spare_gNN_KIND_K or spare_gNN_tie and placed ({len(unknown)} not, "
          f"such as {unknown[:3]})")
    check(args.groups[0] <= len(groups) <= args.groups[1],
          f"{len(groups)} spare groups (plan {args.groups[0]} to {args.groups[1]})")
    mixed = 0
    for group, members in sorted(groups.items()):
        kinds = {}
        wrong = [name for kind, name, master, _ in members if base(master) != MASTERS.get(kind)]
        for kind, name, master, _ in members:
            kinds[kind] = kinds.get(kind, 0) + 1
        if kinds == dict(MIX, tie=1) and not wrong:
            mixed += 1
        elif mixed == group:
            print(f"      group {group}: {kinds}, wrong masters {wrong[:3]}")
    check(mixed == len(groups), f"{mixed} groups with the planned mix and one tie cell")
    planted = [member for members in groups.values() for member in members]
    check(all(master.endswith("_ASAP7_75t_R") for _, _, master, _ in planted), f"{len(planted)} spares, all RVT")
    spares = [member for member in planted if member[1] not in used]
    members = {member[1]: member for member in planted}
    wrong = [old for old, (kind, _) in sorted(used.items())
             if old not in members or kind not in (members[old][0], base(members[old][2]))]
    if used:
        check(not wrong, f"used spares of the listed kinds ({len(wrong)} not, such as {wrong[:3]})")

    # Ties, open outputs
    tied = 0
    for group, members in sorted(groups.items()):
        tie_name = f"spare_g{group:02d}_tie"
        tie_net = nets.get((tie_name, "L"))
        for kind, name, master, _ in members:
            if name in used:
                continue
            cell = base(master)
            inputs = [nets.get((name, pin)) for pin in INPUTS.get(cell, [])]
            outputs = [nets.get((name, pin)) for pin in OUTPUTS.get(cell, [])]
            if kind == "tie":
                ok = tie_net is not None
            else:
                ok = tie_net is not None and all(net == tie_net for net in inputs) and not any(outputs)
            if ok:
                tied += 1
            else:
                check(False, f"{name} inputs on {tie_name}/L and outputs open (inputs {inputs}, outputs {outputs})")
    check(tied == len(spares), f"{tied} spares with every input on their group's tie cell and outputs open"
          + (f", {len(used)} used" if used else ""))

    # Scan chains and clock tree
    chained = set()
    with open(args.chains) as handle:
        for line in handle:
            if not line.startswith("#") and line.strip():
                chained.add(line.split()[2].replace("\\", ""))
    spare_flops = [name for kind, name, _, _ in spares if kind in ("flop", "icg")]
    check(not chained.intersection(name for _, name, _, _ in spares),
          f"{len(spare_flops)} spare flops and clock gates out of the scan chains")
    clock_driven = [name for name in spare_flops if not nets.get((name, "CLK"), "").startswith("spare_")]
    check(not clock_driven, f"spare clock pins tied, off the clock tree ({len(clock_driven)} on a clock net)")

    # Share of the cells
    logic = {name for name, (master, _) in cells.items() if not master.startswith(PHYSICAL)
             and master.endswith(("_R", "_L", "_SL"))}
    counted = [name for name in logic if not name.startswith("spare_") and name not in renamed
               and not base(cells[name][0]).startswith(BUFFERS)]
    share = 100.0 * len(planted) / (len(counted) + len(planted))
    low, high = args.share
    check(low <= share <= high, f"spares are {share:.2f}% of {len(counted) + len(planted)} logic cells "
          f"with them, buffers aside ({low}% to {high}%)"
          + (f", {100.0 * len(spares) / (len(counted) + len(planted)):.2f}% still free" if used else ""))

    # Distance from every cell to its nearest group
    dbu = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
                break
    centres = []
    for members in groups.values():
        xs = [at[0] for _, _, _, at in members]
        ys = [at[1] for _, _, _, at in members]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    worst = 0.0
    worst_cell = None
    for name, (master, at) in cells.items():
        if at is None or name.startswith("spare_") or name in renamed or name not in logic:
            continue
        distance = min(abs(at[0] - cx) + abs(at[1] - cy) for cx, cy in centres) / dbu if centres else float("inf")
        if distance > worst:
            worst, worst_cell = distance, name
    check(worst <= args.max_distance,
          f"every cell within {args.max_distance} um of a group (farthest {worst:.1f} um, {worst_cell})")

    # Places kept since placement
    if args.placed:
        placed = read_def(args.placed)
        moved = [name for _, name, _, at in planted if placed.get(name, (None, None))[1] != at]
        check(not moved, f"spares where placement left them ({len(moved)} moved or missing)")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
