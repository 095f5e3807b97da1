#!/usr/bin/env python3
"""The hardened block's Liberty views against flat timing of the same databases, pin by pin:
exit 0 when no view reads more optimistic than the limit or its listed figure, 1 when one does,
2 when it cannot run"""

import argparse
import collections
import json
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import CannotRun, need, run  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
SESSIONS = [("slow", "setup"), ("fast", "hold")]
MODELS = ["liberty", "flat"]
CLASSES = ["top to tile", "tile to top", "tile to tile", "through a tile"]


def parse(path, model, expected):
    """Results of one session, checked line by line"""
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    found = {"pins": {}, "through": {}, "unannotated": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        key = fields[0]
        try:
            if key == "model" and len(fields) == 2:
                if fields[1] != model:
                    raise ValueError
            elif key == "instances":
                found["instances"] = fields[2:]
                if int(fields[1]) != len(fields) - 2:
                    raise ValueError
            elif key == "unannotated" and len(fields) == 3:
                found["unannotated"].append(fields[1])
            elif key == "unannotated_loaded" and len(fields) == 2:
                found["unannotated_loaded"] = int(fields[1])
            elif key == "pin" and len(fields) == 5 and fields[4] == "none":
                found["pins"][(fields[1], fields[2])] = (fields[3], None, None, None)
            elif key == "pin" and len(fields) == 7:
                found["pins"][(fields[1], fields[2])] = (fields[3], float(fields[4]), fields[5], fields[6])
            elif key == "through" and len(fields) == 5 and fields[4] == "none":
                found["through"][fields[1]] = None
            elif key == "through" and len(fields) == 7:
                found["through"][fields[1]] = (float(fields[4]), fields[5], fields[6])
            elif key == "end" and len(fields) == 1:
                found["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: unreadable line: {line}")
    missing = [key for key in ("instances", "unannotated_loaded", "end") if key not in found]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    if len(found["instances"]) != expected:
        raise CannotRun(f"{path}: {len(found['instances'])} copies of the block linked, expected {expected}")
    if found["unannotated_loaded"]:
        raise CannotRun(f"{path}: {found['unannotated_loaded']} loaded nets have no parasitics, "
                        f"first {found['unannotated'][0]}")
    if not found["pins"]:
        raise CannotRun(f"{path} lists no pins")
    return found


def inside(name, instances):
    return any(name.startswith(instance + "/") for instance in instances)


def pin_class(direction, row, instances):
    """Class of a pin by the far end of its worst path"""
    _, slack, start, end = row
    if slack is None:
        return "top to tile" if direction == "input" else "tile to top"
    if direction == "input":
        return "tile to tile" if inside(start, instances) else "top to tile"
    return "tile to tile" if inside(end, instances) else "tile to top"


def listed_misses(path):
    """{(check, pin): (largest difference in ps, reason)} of the committed list"""
    try:
        entries = json.loads(need(path, "list of misses").read_text())["misses"]
        listed = {}
        for entry in entries:
            key = (entry["check"], entry["pin"])
            if key[0] not in ("setup", "hold") or key in listed or not entry["reason"].strip():
                raise ValueError(entry)
            listed[key] = (float(entry["largest_difference_ps"]), entry["reason"].strip())
        return listed
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"{path}: unreadable entry or format ({error})")


def compare(results, instances, limit):
    """Per-pin rows and misses of one mode and corner"""
    liberty, flat = results["liberty"], results["flat"]
    if set(liberty["pins"]) != set(flat["pins"]):
        only = sorted(set(liberty["pins"]) ^ set(flat["pins"]))
        raise CannotRun(f"the two models list different pins, first {'/'.join(only[0])}")
    rows = []
    misses = []
    for key in sorted(flat["pins"]):
        direction, flat_slack, _, _ = flat["pins"][key]
        liberty_slack = liberty["pins"][key][1]
        reference = flat["pins"][key] if flat_slack is not None else liberty["pins"][key]
        kind = pin_class(direction, reference, instances)
        name = "/".join(key)
        if flat_slack is None and liberty_slack is None:
            rows.append((kind, name, None, None, None, reference))
            continue
        if liberty_slack is None:
            misses.append((name, None, f"{name}: flat slack {flat_slack:.2f} ps, the Liberty view has no path"))
            rows.append((kind, name, None, flat_slack, None, reference))
            continue
        if flat_slack is None:
            rows.append((kind, name, liberty_slack, None, None, reference))
            continue
        difference = liberty_slack - flat_slack
        rows.append((kind, name, liberty_slack, flat_slack, difference, reference))
        if difference > limit:
            misses.append((name, difference, f"{name} ({kind}): Liberty {liberty_slack:.2f} ps, "
                                             f"flat {flat_slack:.2f} ps, {difference:+.2f} ps"))
    for instance in instances:
        flat_through = flat["through"].get(instance)
        liberty_through = liberty["through"].get(instance)
        if flat_through is not None and liberty_through is None:
            misses.append((instance, None, f"{instance}: flat timing finds a path through the copy "
                                           f"({flat_through[1]} -> {flat_through[2]}, {flat_through[0]:.2f} ps) "
                                           "and the Liberty view has none"))
        difference = (liberty_through[0] - flat_through[0]) if flat_through and liberty_through else None
        rows.append(("through a tile", instance, liberty_through and liberty_through[0],
                     flat_through and flat_through[0], difference, None))
        if difference is not None and difference > limit:
            misses.append((instance, difference, f"{instance} (through a tile): Liberty {liberty_through[0]:.2f} ps, "
                                                 f"flat {flat_through[0]:.2f} ps, {difference:+.2f} ps"))
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="layout tool command with {script}")
    parser.add_argument("--top", default="rir_top")
    parser.add_argument("--block", default="rir_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--block-clocks", nargs="+", default=["clk"], help="clock pins of the block")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="the parasitics that the block's views were written from")
    parser.add_argument("--slow-libs", nargs="+", required=True, help="cells and macros other than the block")
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-view", required=True, help="the block's Liberty view for setup")
    parser.add_argument("--fast-view", required=True, help="the block's Liberty view for hold")
    parser.add_argument("--sdc-dir", required=True, help="folder of MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--limit", type=float, default=2.0, help="ps the Liberty view may read more optimistic")
    parser.add_argument("--misses", required=True, help="JSON list of known misses, each with its largest difference")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    tables = []
    misses = []
    try:
        script = need(HERE / "liberty_check.tcl", "script")
        listed = listed_misses(args.misses)
        top_netlist = need(args.top_netlist, "top netlist")
        top_spef = need(args.top_spef, "top parasitics")
        block_netlist = need(args.block_netlist, "block netlist")
        block_spef = need(args.block_spef, "block parasitics")
        libraries = {"slow": [need(lib, "Liberty") for lib in args.slow_libs],
                     "fast": [need(lib, "Liberty") for lib in args.fast_libs]}
        views = {"slow": need(args.slow_view, "block view"), "fast": need(args.fast_view, "block view")}
        print(f"{args.top}: {top_netlist}, {top_spef}")
        print(f"{args.block}: {block_netlist}, {block_spef}; views {views['slow']} (setup), {views['fast']} (hold)")

        # One session for each mode, corner and model
        for mode in args.modes:
            sdc = need(pathlib.Path(args.sdc_dir) / f"{mode}.sdc", "SDC")
            for corner, check in SESSIONS:
                folder = out / mode / corner
                folder.mkdir(parents=True, exist_ok=True)
                results = {}
                for model in MODELS:
                    target = folder / f"{model}.txt"
                    target.unlink(missing_ok=True)
                    if model == "liberty":
                        libs, netlists = libraries[corner] + [views[corner]], [top_netlist]
                    else:
                        libs, netlists = libraries[corner], [top_netlist, block_netlist]
                    env = {"LIBERTY_MODEL": model, "LIBERTY_LIBS": " ".join(map(str, libs)),
                           "LIBERTY_NETLISTS": " ".join(map(str, netlists)),
                           "LIBERTY_TOP": args.top, "LIBERTY_BLOCK": args.block,
                           "LIBERTY_BLOCK_CLOCKS": " ".join(args.block_clocks),
                           "LIBERTY_TOP_SPEF": str(top_spef), "LIBERTY_BLOCK_SPEF": str(block_spef),
                           "LIBERTY_SDC": str(sdc.resolve()), "LIBERTY_CHECK": check,
                           "LIBERTY_RESULTS": str(target)}
                    seconds = run(args.session, script, env, folder / f"{model}.log", args.timeout)
                    results[model] = parse(target, model, args.copies)
                    print(f"{mode} {corner} {check} {model}: {len(results[model]['pins'])} pins ({seconds:.0f} s)")
                instances = results["flat"]["instances"]
                if results["liberty"]["instances"] != instances:
                    raise CannotRun(f"{mode} {corner}: the two models link different copies")
                rows, found = compare(results, instances, args.limit)
                tables.append((mode, corner, check, rows))
                misses += [(check, name, difference, f"{mode} {check} at {corner}, {text}")
                           for name, difference, text in found]

        # Every listed pin must have been timed in both models, so a misspelt entry cannot hide.
        timed = {(check, row[1]) for _, _, check, rows in tables for row in rows if row[4] is not None}
        for check, name in listed:
            if (check, name) not in timed:
                raise CannotRun(f"{args.misses} lists {check} at {name}, which neither session timed in both models")
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        sys.exit(2)

    # Every pin
    with open(out / "pins.tsv", "w") as listing:
        listing.write("mode\tcorner\tcheck\tclass\tpin\tliberty\tflat\tdifference\tstart\tend\n")
        for mode, corner, check, rows in tables:
            for kind, name, liberty, flat, difference, reference in rows:
                start, end = (reference[2], reference[3]) if reference and reference[1] is not None else ("", "")
                values = ["" if value is None else f"{value:.3f}" for value in (liberty, flat, difference)]
                listing.write("\t".join([mode, corner, check, kind, name, *values, start, end]) + "\n")

    # Summary
    lines = ["", f"Liberty view against flat timing, worst slack in ps and Liberty minus flat "
             f"(positive reads optimistic, limit +{args.limit:g} ps)",
             f"{'mode':6} {'corner':6} {'check':5} {'class':14} {'pins':>5} {'none':>5} {'Liberty':>9} {'flat':>9} "
             f"{'largest':>8} {'smallest':>9}  pin with the largest difference"]
    for mode, corner, check, rows in tables:
        by_class = collections.defaultdict(list)
        for row in rows:
            by_class[row[0]].append(row)
        for kind in CLASSES:
            group = by_class.get(kind, [])
            timed = [row for row in group if row[2] is not None or row[3] is not None]
            both = [row for row in group if row[4] is not None]
            if not group:
                lines.append(f"{mode:6} {corner:6} {check:5} {kind:14} {0:>5} {'':>5} {'none':>9}")
                continue
            worst_liberty = min((row[2] for row in group if row[2] is not None), default=None)
            worst_flat = min((row[3] for row in group if row[3] is not None), default=None)
            largest = max(both, key=lambda row: row[4], default=None)
            smallest = min(both, key=lambda row: row[4], default=None)
            lines.append(f"{mode:6} {corner:6} {check:5} {kind:14} {len(group):>5} {len(group) - len(timed):>5} "
                         + (f"{worst_liberty:9.2f}" if worst_liberty is not None else f"{'none':>9}") + " "
                         + (f"{worst_flat:9.2f}" if worst_flat is not None else f"{'none':>9}") + " "
                         + (f"{largest[4]:+8.2f} {smallest[4]:+9.2f}  {largest[1]}" if largest else ""))
    lines.append("")
    lines.append("pins: block pins (or copies, through a tile) of the class; none: pins without a path in "
                 "either model")
    lines.append(f"run time {time.monotonic() - started:.0f} s; every pin in {out}/pins.tsv")

    # Misses against the list
    # Differences come from slacks written to 0.001 ps, so they are compared at that step.
    unlisted, beyond, within = [], [], []
    for check, name, difference, text in misses:
        figure, reason = listed.get((check, name), (None, None))
        if figure is None or difference is None:
            unlisted.append(f"MISS {text}")
        elif round(difference, 3) > figure:
            beyond.append(f"MISS (listed, beyond +{figure:.2f} ps) {text}\n  reason: {reason}")
        else:
            within.append(f"MISS (listed) {text}, listed up to +{figure:.2f} ps\n  reason: {reason}")
    missed = {(check, name) for check, name, _, _ in misses}
    settled = [f"{check} at {name}" for check, name in listed if (check, name) not in missed]
    lines.append("")
    lines += within + beyond + unlisted[:40]
    if len(unlisted) > 40:
        lines.append(f"and {len(unlisted) - 40} more unlisted misses")
    if settled:
        lines.append(f"listed in {args.misses} but within +{args.limit:g} ps now: {', '.join(settled)}")
    if unlisted or beyond:
        lines.append(f"FAIL: {len(unlisted)} unlisted misses, {len(beyond)} listed misses beyond their figures, "
                     f"{len(within)} listed misses within them ({args.misses})")
    else:
        lines.append(f"PASS: no unlisted Liberty slack above flat by more than {args.limit:g} ps, "
                     f"{len(within)} listed misses within their figures ({args.misses})")
    text = "\n".join(lines)
    print(text)
    (out / "summary.txt").write_text(text + "\n")
    sys.exit(1 if unlisted or beyond else 0)


if __name__ == "__main__":
    # A crash of the script itself must not read as a timing failure.
    try:
        main()
    except Exception as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
