#!/usr/bin/env python3
"""Each hand-off level timed from its own files against sign-off's timing of the same level, by group of
paths: exit 0 when every group agrees within the limit, 1 when one does not, 2 when it cannot run"""

import argparse
import collections
import concurrent.futures
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import CannotRun, need, run  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
# Setup is judged at SS and hold at FF, as sign-off judges them.
CORNERS = [("SS", "max", "setup"), ("FF", "min", "hold")]
CHECKS = {"setup", "hold", "output setup", "output hold"}
PIN = re.compile(r"^(.*?[^\\])/([^/]+)$")
BIT = re.compile(r"\[\d+\]$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def macro_instances(netlist, cells):
    """{cell: [instance]} of the netlist for the given cells, by their full names"""
    found = {cell: [] for cell in cells}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in found:
                found[match.group(1)].append(match.group(2).lstrip("\\"))
    return found


def split_pin(name):
    """(instance, pin) of a full pin name, (None, name) for a port"""
    match = PIN.match(name)
    return (match.group(1), match.group(2)) if match else (None, name)


class Groups:
    """Group of an endpoint's worst path, from its endpoint first and then its startpoint"""

    def __init__(self, tile_pattern, srams):
        self.tile = re.compile(tile_pattern)
        self.srams = set(srams)

    def __call__(self, endpoint, end_is_port, startpoint):
        if end_is_port:
            return f"output {BIT.sub('', endpoint)}"
        instance, pin = split_pin(endpoint)
        if instance is None:
            raise CannotRun(f"{endpoint} is an endpoint without an instance, yet not marked as a port")
        if self.tile.fullmatch(instance):
            return f"into tile {BIT.sub('', pin)}"
        if instance in self.srams:
            return "into SRAM"
        instance, pin = split_pin(startpoint)
        if instance is None:
            return f"input {BIT.sub('', pin)}"
        if self.tile.fullmatch(instance):
            return f"out of tile {BIT.sub('', pin)}"
        if instance in self.srams:
            return "out of SRAM"
        return "reg2reg"


def keep_worst(ends, endpoint, row, where):
    """Keep an endpoint's worst path; one with a second row of another kind is a fault of the file"""
    if endpoint in ends:
        if ends[endpoint][2] != row[2]:
            raise CannotRun(f"{where}: {endpoint} is a port in one row and a pin in another")
        if ends[endpoint][0] <= row[0]:
            return
    ends[endpoint] = row


def handoff_paths(path, label, side, inputs):
    """{endpoint: (slack ps, check, is port, startpoint)} of one session's results, checked line by line"""
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} has no end line, so the session stopped early")
    ends = {}
    seen = set()
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "timing" and fields[1:] == [*label, side]:
                seen.add("timing")
            elif fields[0] == "inputs" and len(fields) == 4:
                if fields[1:] != [str(name) for name in inputs]:
                    raise CannotRun(f"{path} was timed from {' '.join(fields[1:])}, not from this hand-off")
                seen.add("inputs")
            elif (fields[0] == "path" and len(fields) == 7 and fields[1] == side and fields[2] in CHECKS
                  and fields[3] in ("port", "pin")):
                keep_worst(ends, fields[5], (float(fields[4]), fields[2], fields[3] == "port", fields[6]),
                           f"{path}:{number}")
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path}:{number}: unreadable line: {line}")
    missing = {"timing", "inputs"} - seen
    if missing:
        raise CannotRun(f"{path} lacks its {' and '.join(sorted(missing))} line")
    return ends


def signoff_paths(path, side):
    """The same from sign-off's sta.tsv, which must hold slack rows of both sides"""
    path = need(path, "sign-off timing")
    ends = {}
    sides = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.split("\t")[0] != "slack":
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in CHECKS \
                    or fields[3] not in ("0", "1"):
                raise ValueError
            slack = float(fields[4]) * 1000
        except ValueError:
            raise CannotRun(f"{path}:{number}: unreadable line: {line}")
        sides.add(fields[1])
        if fields[1] == side:
            keep_worst(ends, fields[5], (slack, fields[2], fields[3] == "1", fields[6]), f"{path}:{number}")
    if sides != {"max", "min"}:
        raise CannotRun(f"{path} lacks slack rows of the {' and '.join(sorted({'max', 'min'} - sides))} side")
    return ends


def compare(handoff, signoff, group_of, limit):
    """Rows of one level, mode and corner, one for each group found in either source"""
    grouped = {"hand-off": collections.defaultdict(dict), "sign-off": collections.defaultdict(dict)}
    for source, ends in (("hand-off", handoff), ("sign-off", signoff)):
        for endpoint, (slack, _, is_port, startpoint) in ends.items():
            grouped[source][group_of(endpoint, is_port, startpoint)][endpoint] = slack
    rows = []
    for group in sorted(set(grouped["hand-off"]) | set(grouped["sign-off"]), key=group_order):
        ours, theirs = grouped["hand-off"].get(group, {}), grouped["sign-off"].get(group, {})
        worst_ours = min(ours.items(), key=lambda item: item[1], default=(None, None))
        worst_theirs = min(theirs.items(), key=lambda item: item[1], default=(None, None))
        both = [(endpoint, ours[endpoint] - theirs[endpoint]) for endpoint in ours.keys() & theirs.keys()]
        largest = max(both, key=lambda item: (abs(item[1]), item[0]), default=(None, None))
        # An endpoint that one source does not time at all is a miss of its group, even
        # where the worst slack agrees.
        untimed = sum(1 for endpoint in ours if endpoint not in signoff) \
            + sum(1 for endpoint in theirs if endpoint not in handoff)
        difference = None
        if ours and theirs:
            difference = round(worst_ours[1] - worst_theirs[1], 3)
            verdict = "agrees" if abs(difference) <= limit else "misses"
            if untimed:
                verdict = f"misses ({untimed} untimed)"
        else:
            verdict = "misses (hand-off only)" if ours else "misses (sign-off only)"
        rows.append({"group": group, "handoff": worst_ours[1], "signoff": worst_theirs[1],
                     "difference": difference, "handoff_ends": len(ours), "signoff_ends": len(theirs),
                     "largest": largest[1], "largest_endpoint": largest[0], "handoff_worst": worst_ours[0],
                     "signoff_worst": worst_theirs[0], "verdict": verdict})
    if not rows:
        raise CannotRun("neither source has a timed endpoint")
    moved = sum(1 for endpoint in handoff.keys() & signoff.keys()
                if group_of(endpoint, handoff[endpoint][2], handoff[endpoint][3])
                != group_of(endpoint, signoff[endpoint][2], signoff[endpoint][3]))
    notes = {"only_handoff": len(handoff.keys() - signoff.keys()),
             "only_signoff": len(signoff.keys() - handoff.keys()), "moved": moved}
    return rows, notes


def group_order(group):
    kinds = ["reg2reg", "input", "output", "into tile", "out of tile", "into SRAM", "out of SRAM"]
    return next(index for index, kind in enumerate(kinds) if group.startswith(kind)), group


def value(number, width, sign=False, digits=2):
    if number is None:
        return f"{'-':>{width}}"
    return f"{number:{'+' if sign else ''}{width}.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder with one subfolder per level")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=DIR",
                        help="sign-off output folder of each level")
    parser.add_argument("--levels", nargs="+", default=["rir_tile", "rir_top"])
    parser.add_argument("--block", default="rir_tile", help="the level that the others instantiate as a macro")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--session", help="layout tool command with {script}")
    parser.add_argument("--script", default=str(ROOT / "flow/common/handoff_timing.tcl"))
    parser.add_argument("--slow-libs", nargs="+", default=[], help="cell and SRAM libraries at SS")
    parser.add_argument("--fast-libs", nargs="+", default=[], help="cell and SRAM libraries at FF")
    parser.add_argument("--tile-pattern", default=r"u_tile_[0-9]+", help="instance names of the block's copies")
    parser.add_argument("--sram-cell", default="fakeram_256x64")
    parser.add_argument("--limit", type=float, default=0.5, help="ps either way")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare-only", action="store_true", help="reuse the session results already in --out")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "handoff_timing.txt").unlink(missing_ok=True)
    (out / "handoff_timing.tsv").unlink(missing_ok=True)
    handoff = pathlib.Path(args.handoff).resolve()
    blocks = []
    try:
        signoffs = {}
        for item in args.signoff:
            level, _, folder = item.partition("=")
            if not folder:
                raise CannotRun(f"--signoff {item} is not LEVEL=DIR")
            signoffs[level] = pathlib.Path(folder)
        if set(signoffs) != set(args.levels):
            raise CannotRun(f"sign-off folders are given for {' '.join(sorted(signoffs)) or 'no level'}, "
                            f"the levels are {' '.join(args.levels)}")

        # Hand-off files of each level
        levels = {}
        for level in args.levels:
            folder = handoff / level
            netlist = need(folder / f"{level}.v", f"{level} netlist")
            cells = macro_instances(netlist, [args.sram_cell, args.block])
            stray = [name for name in cells[args.block] if not re.fullmatch(args.tile_pattern, name)]
            if stray:
                raise CannotRun(f"{level}: copies of {args.block} outside --tile-pattern: {' '.join(stray)}")
            # A hand-off may resolve its constraints for each corner (LEVEL_MODE_ss.sdc), else once.
            constraints = {}
            for mode in args.modes:
                for corner, _, _ in CORNERS:
                    own = folder / "sdc" / f"{level}_{mode}_{corner.lower()}.sdc"
                    constraints[mode, corner] = need(own if own.is_file() else folder / "sdc" / f"{level}_{mode}.sdc",
                                                     f"{level} {mode} constraints")
            levels[level] = {"netlist": netlist, "spef": need(folder / f"{level}.spef", f"{level} parasitics"),
                             "sdc": constraints,
                             "groups": Groups(args.tile_pattern, cells[args.sram_cell]),
                             "copies": len(cells[args.block])}
            print(f"{level}: {netlist}, {levels[level]['copies']} copies of {args.block}, "
                  f"{len(cells[args.sram_cell])} of {args.sram_cell}")

        sessions = [(level, mode, corner, side) for level in args.levels for mode in args.modes
                    for corner, side, _ in CORNERS]

        # Sessions, one corner each
        if not args.compare_only:
            if not args.session:
                raise CannotRun("--session is needed unless --compare-only is given")
            script = need(args.script, "script")
            libraries = {"SS": [need(lib, "Liberty") for lib in args.slow_libs],
                         "FF": [need(lib, "Liberty") for lib in args.fast_libs]}
            if not libraries["SS"] or not libraries["FF"]:
                raise CannotRun("--slow-libs and --fast-libs are both needed")
            for corner, _, _ in CORNERS:
                view = handoff / args.block / f"{args.block}_{corner.lower()}.lib"
                libraries[corner, "block"] = [need(view, f"{args.block} {corner} view")]

            def time_one(level, mode, corner, side):
                folder = out / level / mode
                folder.mkdir(parents=True, exist_ok=True)
                results = folder / f"{corner}.tsv"
                results.unlink(missing_ok=True)
                files = levels[level]
                libs = libraries[corner] + (libraries[corner, "block"] if files["copies"] else [])
                env = {"LIBS": " ".join(map(str, libs)), "NETLIST": str(files["netlist"]), "LEVEL": level,
                       "SPEF": str(files["spef"]), "SDC": str(files["sdc"][mode, corner]), "MODE": mode,
                       "CORNER": corner, "SIDE": side, "RESULTS": str(results)}
                return run(args.session, script, env, folder / f"{corner}.log", args.timeout)

            failures = []
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                running = {pool.submit(time_one, *session): session for session in sessions}
                for future in concurrent.futures.as_completed(running):
                    level, mode, corner, _ = running[future]
                    try:
                        print(f"{level} {mode} {corner}: {future.result():.1f} s", flush=True)
                    except CannotRun as error:
                        failures.append(f"{level} {mode} {corner}: {error}")
            if failures:
                raise CannotRun("; ".join(failures))

        # Both sources by group
        for level, mode, corner, side in sessions:
            files = levels[level]
            ours = handoff_paths(out / level / mode / f"{corner}.tsv", (level, mode, corner), side,
                                 (files["netlist"], files["spef"], files["sdc"][mode, corner]))
            theirs = signoff_paths(signoffs[level] / "timing" / mode / corner / "sta.tsv", side)
            for source, ends in (("the hand-off", ours), ("sign-off", theirs)):
                if not ends:
                    raise CannotRun(f"{level} {mode} {corner}: {source} times no endpoint on the {side} side")
            try:
                rows, notes = compare(ours, theirs, files["groups"], args.limit)
            except CannotRun as error:
                raise CannotRun(f"{level} {mode} {corner}: {error}")
            blocks.append((level, mode, corner, side, rows, notes))
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        sys.exit(2)

    # Tables
    check_of = {corner: check for corner, _, check in CORNERS}
    lines = [f"Hand-off {handoff} timed from its own files against sign-off "
             f"({', '.join(f'{level} {signoffs[level]}' for level in args.levels)})",
             f"Worst endpoint slack in ps by group, hand-off minus sign-off, limit {args.limit:g} ps either way"]
    columns = (f"  {'group':30} {'hand-off':>9} {'sign-off':>9} {'diff':>8} {'ends':>6} {'ends':>6} "
               f"{'largest':>8}  {'verdict':22}  worst endpoint (hand-off; sign-off if another)")
    with open(out / "handoff_timing.tsv", "w") as table:
        table.write("level\tmode\tcorner\tcheck\tgroup\thandoff_ps\tsignoff_ps\tdifference_ps\thandoff_endpoints\t"
                    "signoff_endpoints\tlargest_endpoint_difference_ps\tlargest_difference_endpoint\t"
                    "handoff_worst_endpoint\tsignoff_worst_endpoint\tverdict\n")
        for level, mode, corner, side, rows, notes in blocks:
            lines += ["", f"{level} {mode} {corner} {check_of[corner]} ({side}): "
                      f"{notes['only_handoff']} endpoints in the hand-off only, {notes['only_signoff']} in sign-off "
                      f"only, {notes['moved']} in another group", columns]
            for row in rows:
                worst = row["handoff_worst"] or ""
                if row["signoff_worst"] != row["handoff_worst"]:
                    worst += f"; {row['signoff_worst'] or '-'}"
                lines.append(f"  {row['group']:30} {value(row['handoff'], 9)} {value(row['signoff'], 9)} "
                             f"{value(row['difference'], 8, True, 3)} {row['handoff_ends']:6d} "
                             f"{row['signoff_ends']:6d} {value(row['largest'], 8, True)}  {row['verdict']:22}  "
                             f"{worst.lstrip('; ')}")
                numbers = ["" if row[key] is None else f"{row[key]:.3f}"
                           for key in ("handoff", "signoff", "difference")]
                table.write("\t".join([level, mode, corner, check_of[corner], row["group"], *numbers,
                                       str(row["handoff_ends"]), str(row["signoff_ends"]),
                                       "" if row["largest"] is None else f"{row['largest']:.3f}",
                                       row["largest_endpoint"] or "", row["handoff_worst"] or "",
                                       row["signoff_worst"] or "", row["verdict"]]) + "\n")

    # Verdict
    misses = []
    for level, mode, corner, _, rows, _ in blocks:
        for row in rows:
            if row["verdict"] == "agrees":
                continue
            reasons = [f"{row['difference']:+.3f} ps"] if row["difference"] is not None else []
            reasons += re.findall(r"\((.*)\)", row["verdict"])
            misses.append(f"{level} {mode} {corner} {row['group']} ({', '.join(reasons)})")
    lines.append("")
    lines.append("ends: endpoints of the group in each source; largest: the largest difference of one endpoint "
                 "timed in the group by both")
    if misses:
        lines.append(f"FAIL: {len(misses)} groups miss: {', '.join(misses)}")
    else:
        lines.append(f"PASS: every group of {', '.join(args.levels)} agrees within {args.limit:g} ps "
                     f"at {' and '.join(corner for corner, _, _ in CORNERS)}")
    text = "\n".join(lines)
    print(text)
    (out / "handoff_timing.txt").write_text(text + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    # A crash of the script itself must not read as a timing failure.
    try:
        main()
    except Exception as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
