#!/usr/bin/env python3
"""Flat timing of rir_top with its eight tiles: exit 0 when met, 1 on negative slack, 2 when it cannot run"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
SESSIONS = [("slow", "setup"), ("fast", "hold")]
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
PARTS = [("inside", "inside a tile"), ("top_to_block", "top to tile"),
         ("block_to_top", "tile to top"), ("inside_top", "inside the top")]


class CannotRun(Exception):
    pass


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    return path.resolve()


def run(command, script, env, log, timeout):
    """One session of the layout tool on a Tcl script, with its output in log"""
    line = shlex.split(command.format(script=script))
    started = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(line, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{script.name} ran longer than {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"{line[0]} does not start: {error}")
    if status != 0:
        raise CannotRun(f"{script.name} stopped with exit {status}, see {log}")
    return time.monotonic() - started


def scaled_spef(source, target, factor):
    """Copy of a SPEF with every resistance and capacitance scaled, to show that the check fails"""
    section = None
    number = re.compile(r"^(.*\s)(\S+)\s*$")
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*D_NET"):
                head, value = number.match(line).groups()
                line = f"{head}{float(value) * factor:.6g}\n"
            elif line.startswith(("*CAP", "*RES")):
                section = line[:4]
            elif line.startswith("*"):
                section = None
            elif section and line.strip():
                head, value = number.match(line).groups()
                line = f"{head}{float(value) * factor:.6g}\n"
            out.write(line)


def level_inputs(name, signoff, netlist, layout, extract, out):
    """Netlist and {corner: SPEF} of one level: the sign-off run's when it has one, else our own extraction"""
    if signoff and (pathlib.Path(signoff) / "layout/final.v").is_file():
        folder = pathlib.Path(signoff)
        spefs = {corner: need(folder / f"parasitics/{SIGNOFF_CORNERS[corner]}.spef", f"{name} parasitics")
                 for corner, _ in SESSIONS}
        return need(folder / "layout/final.v", f"{name} netlist"), spefs, f"sign-off run {folder}"
    netlist = need(netlist, f"{name} netlist")
    layout = need(layout, f"{name} routed DEF")
    spef = out / "parasitics" / f"{name}.spef"
    spef.parent.mkdir(parents=True, exist_ok=True)
    seconds = extract(layout, spef, out / "parasitics" / f"{name}.log")
    # ASAP7 has one set of extraction rules, so max and min RC are the same file.
    return netlist, {corner: spef for corner, _ in SESSIONS}, f"{layout} (extracted in {seconds:.0f} s)"


def parse(path, expected):
    """Results of one session, checked line by line"""
    if not path.is_file():
        raise CannotRun(f"{path} was not written")
    found = {"paths": {}, "unannotated": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        key = fields[0]
        try:
            if key == "instances":
                found["instances"] = fields[2:]
                if int(fields[1]) != len(fields) - 2:
                    raise ValueError
            elif key == "mean_arrival" and len(fields) == 3:
                found.setdefault("mean_arrival", {})[fields[1]] = float(fields[2])
            elif key in ("worst_slack", "total_negative", "port_worst_slack") and len(fields) == 2:
                found[key] = float(fields[1])
            elif key in ("failing_endpoints", "unannotated_loaded") and len(fields) == 2:
                found[key] = int(fields[1])
            elif key == "unannotated" and len(fields) == 3:
                found["unannotated"].append(fields[1])
            elif key == "path" and len(fields) == 3 and fields[2] == "none":
                found["paths"][fields[1]] = None
            elif key == "path" and len(fields) == 5:
                found["paths"][fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif key == "end" and len(fields) == 1:
                found["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: unreadable line: {line}")
    missing = [key for key in ("instances", "worst_slack", "total_negative", "failing_endpoints", "port_worst_slack",
                               "unannotated_loaded", "end") if key not in found]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    if len(found["instances"]) != expected:
        raise CannotRun(f"{path}: {len(found['instances'])} copies of the tile linked, expected {expected}")
    if found["unannotated_loaded"]:
        raise CannotRun(f"{path}: {found['unannotated_loaded']} loaded nets have no parasitics, "
                        f"first {found['unannotated'][0]}")
    return found


def worst_part(paths, part):
    """Worst path of a part; the tile's own paths come one copy at a time"""
    if part == "inside":
        copies = [value for key, value in paths.items() if key.startswith("inside:") and value]
        return min(copies, default=None)
    return paths.get(part)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="layout tool command with {script}")
    parser.add_argument("--top", default="rir_top")
    parser.add_argument("--block", default="rir_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--top-signoff", help="the top's sign-off output folder, used once it has layout/final.v")
    parser.add_argument("--block-signoff", help="the same of the tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--top-macro-lefs", nargs="*", default=[], help="LEFs of the top's macros")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--rc-script", required=True, help="the platform's RC script, for the via resistances")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--scale-block-parasitics", type=float,
                        help="time a copy of the tile's parasitics scaled by this factor")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    failed = []
    rows = []
    try:
        # Parasitics of each level
        extract_script = need(HERE / "flat_extract.tcl", "script")
        timing_script = need(HERE / "flat_timing.tcl", "script")
        rules = need(args.rules, "extraction rules")
        rc_script = need(args.rc_script, "RC script")
        lefs = [need(lef, "LEF") for lef in args.lefs]
        macro_lefs = [need(lef, "LEF") for lef in args.top_macro_lefs]

        def extractor(extra_lefs):
            def extract(layout, spef, log):
                env = {"LEFS": " ".join(map(str, lefs + extra_lefs)), "DEF": str(layout), "SPEF": str(spef),
                       "RULES": str(rules), "RC_SCRIPT": str(rc_script)}
                seconds = run(args.session, extract_script, env, log, args.timeout)
                need(spef, "extracted parasitics")
                return seconds
            return extract

        top_netlist, top_spefs, top_source = level_inputs(
            args.top, args.top_signoff, args.top_netlist, args.top_def, extractor(macro_lefs), out)
        block_netlist, block_spefs, block_source = level_inputs(
            args.block, args.block_signoff, args.block_netlist, args.block_def, extractor([]), out)
        print(f"{args.top}: {top_netlist}, parasitics from {top_source}")
        print(f"{args.block}: {block_netlist}, parasitics from {block_source}")

        if args.scale_block_parasitics:
            for corner, spef in list(block_spefs.items()):
                scaled = out / "parasitics" / f"{args.block}_{corner}_x{args.scale_block_parasitics:g}.spef"
                scaled.parent.mkdir(parents=True, exist_ok=True)
                scaled_spef(spef, scaled, args.scale_block_parasitics)
                block_spefs[corner] = scaled
            print(f"{args.block}: parasitics scaled by {args.scale_block_parasitics:g}")

        libraries = {"slow": [need(lib, "Liberty") for lib in args.slow_libs],
                     "fast": [need(lib, "Liberty") for lib in args.fast_libs]}

        # One session for each mode and corner
        for mode in args.modes:
            sdc = need(pathlib.Path(args.sdc_dir) / f"{mode}.sdc", "SDC")
            for corner, check in SESSIONS:
                folder = out / mode / corner
                folder.mkdir(parents=True, exist_ok=True)
                results = folder / "results.txt"
                results.unlink(missing_ok=True)
                env = {"FLAT_LIBS": " ".join(map(str, libraries[corner])),
                       "FLAT_NETLISTS": f"{top_netlist} {block_netlist}",
                       "FLAT_TOP": args.top, "FLAT_BLOCK": args.block,
                       "FLAT_TOP_SPEF": str(top_spefs[corner]), "FLAT_BLOCK_SPEF": str(block_spefs[corner]),
                       "FLAT_SDC": str(sdc.resolve()), "FLAT_CHECK": check,
                       "FLAT_RESULTS": str(results), "FLAT_PATHS": str(folder / "paths.rpt")}
                seconds = run(args.session, timing_script, env, folder / "session.log", args.timeout)
                found = parse(results, args.copies)
                rows.append((mode, corner, check, found, seconds))
                arrivals = ", ".join(f"{clock} {value:.1f} ps" for clock, value in found.get("mean_arrival", {}).items())
                print(f"{mode} {corner} {check}: worst between registers {found['worst_slack']:.2f} ps, "
                      f"TNS {found['total_negative']:.2f} ps, {found['failing_endpoints']} failing endpoints, "
                      f"worst with port paths {found['port_worst_slack']:.2f} ps (not judged here), "
                      f"mean clock arrival {arrivals} ({seconds:.0f} s)")
                if found["worst_slack"] < 0:
                    failed.append(f"{mode} {check} at {corner}: {found['worst_slack']:.2f} ps")
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        sys.exit(2)

    # Summary
    lines = ["", f"{'mode':6} {'corner':6} {'check':5} {'worst':>8} {'TNS':>9} {'failing':>7}  "
             + "  ".join(f"{title:>14}" for _, title in PARTS)]
    for mode, corner, check, found, _ in rows:
        cells = []
        for part, _ in PARTS:
            worst = worst_part(found["paths"], part)
            cells.append(f"{worst[0]:14.2f}" if worst else f"{'none':>14}")
        lines.append(f"{mode:6} {corner:6} {check:5} {found['worst_slack']:8.2f} {found['total_negative']:9.2f} "
                     f"{found['failing_endpoints']:7d}  " + "  ".join(cells))
    lines.append("")
    for mode, corner, check, found, _ in rows:
        lines.append(f"{mode} {corner} {check}, worst path of each part (slack in ps, start, end):")
        for part, title in PARTS:
            worst = worst_part(found["paths"], part)
            lines.append(f"  {title:15} " + (f"{worst[0]:8.2f}  {worst[1]}  ->  {worst[2]}" if worst else "none"))
        copies = [value[0] for key, value in found["paths"].items() if key.startswith("inside:") and value]
        if copies:
            lines.append(f"  {'':15} the {len(copies)} copies' own worst paths lie between "
                         f"{min(copies):.2f} and {max(copies):.2f}")
        overall = found["paths"].get("overall")
        if overall and not any(worst_part(found["paths"], part) == overall for part, _ in PARTS):
            lines.append(f"  {'other':15} {overall[0]:8.2f}  {overall[1]}  ->  {overall[2]}")
    lines.append(f"\nrun time {time.monotonic() - started:.0f} s; paths in {out}/MODE/CORNER/paths.rpt")
    lines.append(f"FAIL: negative slack in {'; '.join(failed)}" if failed else "PASS: no negative slack")
    text = "\n".join(lines)
    print(text)
    (out / "summary.txt").write_text(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # A crash of the script itself must not read as a timing failure.
    try:
        main()
    except Exception as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
