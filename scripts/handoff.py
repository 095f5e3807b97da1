#!/usr/bin/env python3
"""Hand-off of the built levels with a manifest: exit 0 when complete, 1 when a file or check is missing"""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import CannotRun, run  # noqa: E402

# Level files: what, where in the level's build folder, name in the hand-off
# With --record the parasitics and views come from the level's record folder.
RECORD_FILES = {"views/{level}.lef", "views/{level}_ss.lib", "views/{level}_tt.lib", "views/{level}_ff.lib",
                "{level}.spef"}
LEVEL_FILES = [
    ("GDS", "{level}.gds", "{level}.gds"),
    ("abstract LEF", "views/{level}.lef", "{level}.lef"),
    ("Liberty SS", "views/{level}_ss.lib", "{level}_ss.lib"),
    ("Liberty TT", "views/{level}_tt.lib", "{level}_tt.lib"),
    ("Liberty FF", "views/{level}_ff.lib", "{level}_ff.lib"),
    ("netlist", "{level}.v", "{level}.v"),
    ("parasitics", "{level}.spef", "{level}.spef"),
    ("scan chains", "flow/scan_chains.txt", "{level}_scan_chains.txt"),
]
STAMPS = ["final.done", "views.done"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
RESOLVE_CORNERS = ["ss", "tt", "ff"]
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
SOURCE_BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")
HASH_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")
PORT_DELAY = re.compile(r"^set_(?:input|output)_delay\s")
CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
SLACK_LINE = re.compile(r"^(setup|hold) (all|inputs|outputs) (-?[0-9.]+|none)$")
SRAM = "fakeram_256x64"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def present(path):
    return path.is_file() and path.stat().st_size > 0


REPOSITORY = "."


def git(*words):
    return subprocess.run(["git", "--no-optional-locks", "-C", REPOSITORY, *words], capture_output=True, text=True,
                          check=True).stdout


def mode_constraints(level, sdc_dir, problems):
    """{name in the hand-off: source} of the mode SDCs and the files that they source, and outside files"""
    files = {}
    outside = set()
    pending = [sdc_dir / f"{mode}.sdc" for mode in MODES]
    while pending:
        path = pending.pop()
        if path.name in files:
            continue
        if not present(path):
            problems.append(f"{level}: constraints {path} are missing or empty")
            continue
        files[path.name] = path
        for number, line in enumerate(path.read_text().splitlines(), 1):
            found = SOURCE.match(line)
            if found is None:
                continue
            target = found.group(1)
            beside = SOURCE_BESIDE.match(target)
            if beside:
                pending.append(path.parent / beside.group(1))
            elif target.startswith("/"):
                outside.add(target)
            else:
                problems.append(f"{path}:{number}: cannot follow '{line.strip()}'")
    return files, outside


def stage_inputs(level, build, problems):
    """Input files that the level's stage hashes recorded, checked against the files as they are now"""
    recorded = {}
    changed = []
    for record in sorted((build / level / "stamps").glob("*.hash")):
        for line in record.read_text().splitlines():
            found = HASH_LINE.match(line)
            if found is None:
                continue
            digest, name = found.groups()
            path = build / name[len("build/"):] if name.startswith("build/") else pathlib.Path(name)
            recorded[name] = digest
            if not path.is_file():
                problems.append(f"{level}: {record.name} records {name}, which is missing now")
            elif sha256(path) != digest:
                changed.append(name)
                problems.append(f"{level}: {name} has changed since the {record.stem} stage ran")
    if not recorded:
        problems.append(f"{level}: no stage hashes in {build / level / 'stamps'}")
    if changed:
        tracked = {name: digest for name, digest in recorded.items() if not name.startswith(("build/", "/"))}
        commit = matching_commit(tracked)
        problems.append(f"{level}: " + (f"its recorded inputs match commit {commit}" if commit else
                                         "no recent commit matches its recorded inputs"))
    return len(recorded)


def matching_commit(recorded, depth=100):
    """Latest of the recent commits whose files have the recorded hashes, read from the repository"""
    for commit in git("log", f"-{depth}", "--format=%h").split():
        queries = "".join(f"{commit}:{name}\n" for name in recorded)
        batch = subprocess.run(["git", "-C", REPOSITORY, "cat-file", "--batch"], input=queries.encode(), capture_output=True,
                               check=True).stdout
        position = 0
        matched = True
        for digest in recorded.values():
            header_end = batch.index(b"\n", position)
            header = batch[position:header_end].split()
            if header[-1] == b"missing":
                matched = False
                position = header_end + 1
                continue
            size = int(header[2])
            content = batch[header_end + 1:header_end + 1 + size]
            position = header_end + 1 + size + 1
            matched = matched and hashlib.sha256(content).hexdigest() == digest
        if matched:
            return commit
    return None


def session_errors(log, problems, level):
    for line in log.read_text().splitlines() if log.is_file() else []:
        if "[ERROR" in line or line.startswith("Error") or "not found" in line:
            problems.append(f"{level}: {log.name}: {line.strip()}")


def worst_slack(path):
    """{(check, paths): slack} written by the resolution session, None when unreadable"""
    found = {}
    lines = path.read_text().splitlines() if path.is_file() else []
    for line in lines[:-1]:
        match = SLACK_LINE.match(line)
        if match is None:
            return None
        found[match.group(1), match.group(2)] = match.group(3)
    return found if lines and lines[-1] == "end" and len(found) == 6 else None


def resolved_constraints(level, mode, sdc, session, paths, problems, corner=""):
    """Write the mode's constraints back from the level's final database, or for one corner from
    its netlist, then read them back. Return {clock: reference register} and the worst slack, or None."""
    name = f"{level}_{mode}_{corner}" if corner else f"{level}_{mode}"
    resolved = paths["target"] / "sdc" / f"{name}.sdc"
    resolved.unlink(missing_ok=True)
    slacks = {}
    for step, source, output in (("written", sdc, resolved), ("resolved", resolved, "")):
        stem = f"{name}_{step}"
        env = {"SPEF": str(paths["spef"]), "LIBS": " ".join(paths["libs"]),
               "SDC": str(source.resolve()), "RESOLVED": str(output.resolve()) if output else "",
               "SLACK": str((paths["sessions"] / f"{stem}.txt").resolve())}
        if corner:
            env.update({"DEF": str(paths["def"]), "LEFS": " ".join(paths["lefs"])})
        else:
            env["ODB"] = str(paths["odb"])
        (paths["sessions"] / f"{stem}.txt").unlink(missing_ok=True)
        try:
            run(session, paths["script"], env, paths["sessions"] / f"{stem}.log", paths["timeout"])
        except CannotRun as error:
            problems.append(f"{level}: {mode} constraints: {error}")
            return None
        session_errors(paths["sessions"] / f"{stem}.log", problems, level)
        if step == "written" and not present(resolved):
            problems.append(f"{level}: resolved constraints {resolved} are missing or empty")
            return None
        slacks[step] = worst_slack(paths["sessions"] / f"{stem}.txt")
        if slacks[step] is None:
            problems.append(f"{level}: {paths['sessions'] / (stem + '.txt')} is missing or unreadable")
            return None

    # Port budgets from the registers of this build
    # A budget without a reference register counts from the ideal clock edge, which means
    # the session did not measure the built tree.
    references = {}
    for line in resolved.read_text().splitlines():
        if not PORT_DELAY.match(line):
            continue
        clock, reference = CLOCK.search(line), REFERENCE.search(line)
        if clock is None or reference is None:
            problems.append(f"{level}: {resolved.name} has a port budget without a clock or a reference register: "
                            f"{line}")
            return None
        references.setdefault(clock.group(1), set()).add(reference.group(1))
    if not references:
        problems.append(f"{level}: {resolved.name} holds no port budgets")
        return None
    if slacks["written"] != slacks["resolved"]:
        changed = [f"{' '.join(key)} {value} -> {slacks['resolved'][key]}" for key, value in
                   slacks["written"].items() if slacks["resolved"][key] != value]
        problems.append(f"{level}: {resolved.name} times differently from {sdc.name}: {', '.join(changed)}")
        return None
    return ({clock: sorted(pins) for clock, pins in sorted(references.items())},
            {" ".join(key): None if value == "none" else float(value) for key, value in slacks["written"].items()})


def merged_block(level_gds, block, block_gds, problems):
    """Shapes by layer of the block's cell in the level's GDS against the block's own GDS"""
    import klayout.db as kdb

    def shapes(path, name):
        layout = kdb.Layout()
        layout.read(str(path))
        cell = layout.cell(name)
        if cell is None:
            return None
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = cell.shapes(index).size()
            if count:
                counts[(info.layer, info.datatype)] = count
        return counts, sorted(layout.cell(child).name for child in cell.each_child_cell()), layout

    merged = shapes(level_gds, block)
    own = shapes(block_gds, block)
    if merged is None or not merged[0]:
        problems.append(f"{level_gds} holds no layout of {block}")
        return None
    if own is None:
        problems.append(f"{block_gds} has no cell {block}")
        return None
    if merged[:2] != own[:2]:
        problems.append(f"the {block} cell of {level_gds} differs from {block_gds}")
        return None
    sram = merged[2].cell(SRAM)
    empty_sram = sram is not None and sram.bbox().empty()
    return sum(merged[0].values()), empty_sram


def sram_paths(report):
    """Number of paths listed in a routed path report and how many of them pass an SRAM"""
    text = report.read_text() if report.is_file() else ""
    paths = text.split("Startpoint:")[1:]
    return len(paths), sum(1 for path in paths if SRAM in path or "u_sram" in path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the level build folders")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for example release-1")
    parser.add_argument("--levels", nargs="+", default=["rir_tile", "rir_top"])
    parser.add_argument("--block", default="rir_tile", help="the level placed as a macro in the others")
    parser.add_argument("--flow", default="flow", help="folder of the levels' constraints")
    parser.add_argument("--session", required=True, help="layout tool command with {script}")
    parser.add_argument("--sdc-libs", nargs="+", required=True, help="SS cell libraries")
    parser.add_argument("--macro-libs", nargs="*", default=[], help="SS views of the macros of every level but the block")
    parser.add_argument("--sessions", required=True, help="folder for the resolution sessions' logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each session")
    parser.add_argument("--level-files", nargs="*", default=[], metavar="LEVEL=FOLDER",
                        help="a level's final files from a change's folder in place of its build folder")
    parser.add_argument("--level-flow", nargs="*", default=[], metavar="LEVEL=FOLDER",
                        help="folder holding a level's constraints folder, for a change's patched copy")
    parser.add_argument("--resolve-session", help="timer command with {script}: resolve the constraints of each "
                        "corner from the final DEF and SPEF, one corner a session, in place of once from the database")
    parser.add_argument("--lefs", nargs="*", default=[], help="technology, cell and SRAM LEFs for --resolve-session")
    for corner in RESOLVE_CORNERS:
        parser.add_argument(f"--{corner}-libs", nargs="*", default=[], help=f"{corner.upper()} cell and SRAM "
                            "libraries for --resolve-session")
    parser.add_argument("--record", default="", help="folder in each level's folder with the SPEF and views of "
                        "record, extracted as sign-off extracts the level")
    parser.add_argument("--repository", default=".", help="checkout whose commit the manifest names, for a build "
                        "made from a patched copy of it")
    args = parser.parse_args()
    global REPOSITORY
    REPOSITORY = args.repository

    build = pathlib.Path(args.build)
    files_of = {level: build / level for level in args.levels}
    flow_of = {level: pathlib.Path(args.flow) / level for level in args.levels}
    for pairs, found in ((args.level_files, files_of), (args.level_flow, flow_of)):
        for pair in pairs:
            level, _, folder = pair.partition("=")
            if level not in found or not folder:
                parser.error(f"cannot read '{pair}' as LEVEL=FOLDER for one of {', '.join(args.levels)}")
            found[level] = pathlib.Path(folder) / (level if found is flow_of else "")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sessions = pathlib.Path(args.sessions)
    sessions.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).resolve().parent.parent / "flow/common/write_sdc.tcl"
    for old in ("MANIFEST", "MANIFEST.json"):
        (out / old).unlink(missing_ok=True)
    problems = []
    levels = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=len(RESOLVE_CORNERS))

    for level in args.levels:
        folder = files_of[level]
        target = out / level
        target.mkdir(parents=True, exist_ok=True)
        entries = []

        # Stage stamps
        # The hand-off takes the build as it is. A level without its final and views
        # stamps was never completed, or failed in one of those stages.
        for stamp in STAMPS:
            if not (build / level / "stamps" / stamp).is_file():
                problems.append(f"{level}: stage stamp {build / level / 'stamps' / stamp} is missing")
        if folder != build / level:
            change = folder / "eco.json"
            if not present(change):
                problems.append(f"{level}: the change's record {change} is missing")
            else:
                entries.append(("change record", "eco.json", change))
                shutil.copyfile(change, target / "eco.json")

        # Views, netlist and parasitics
        for what, source, name in LEVEL_FILES:
            # A change keeps its own chain list beside its final files.
            path = folder / source.format(level=level)
            if args.record and source in RECORD_FILES:
                path = folder / args.record / source.format(level=level)
            if folder != build / level and source.startswith("flow/"):
                path = folder / source[len("flow/"):].format(level=level)
            if not present(path):
                problems.append(f"{level}: {what} {path} is missing or empty")
                continue
            shutil.copyfile(path, target / name.format(level=level))
            entries.append((what, name.format(level=level), path))

        # View sessions
        # A library that a session could not find leaves the macros behind it without timing
        # in that corner's view, and the view is still written.
        for corner in CORNERS:
            log = folder / args.record / "views" / f"{corner}.log"
            if not present(log):
                problems.append(f"{level}: view session log {log} is missing or empty")
                continue
            for line in log.read_text().splitlines():
                if "[ERROR" in line or "not found" in line:
                    problems.append(f"{level}: {log.relative_to(folder)}: {line.strip()}")

        # Mode constraints, with what they source
        (target / "sdc").mkdir(exist_ok=True)
        sdcs, outside = mode_constraints(level, flow_of[level], problems)
        for name, path in sorted(sdcs.items()):
            shutil.copyfile(path, target / "sdc" / name)
            what = f"SDC, {path.stem} mode as written" if path.stem in MODES else "SDC, sourced by the modes"
            entries.append((what, f"sdc/{name}", path))

        # The same modes resolved on the final database at SS
        paths = {"target": target, "odb": folder / f"{level}.odb", "spef": folder / args.record / f"{level}.spef",
                 "libs": [str(pathlib.Path(lib).resolve()) for lib in
                          args.sdc_libs + (args.macro_libs if level != args.block else [])],
                 "sessions": sessions, "script": script, "timeout": args.timeout}
        resolved = {}
        if not present(paths["odb"]):
            problems.append(f"{level}: final database {paths['odb']} is missing or empty")
        missing_libs = [lib for lib in paths["libs"] if not present(pathlib.Path(lib))]
        if missing_libs:
            problems.append(f"{level}: libraries for the resolved constraints are missing: {', '.join(missing_libs)}")
        for mode in MODES:
            sdc = flow_of[level] / f"{mode}.sdc"
            if missing_libs or not all(present(path) for path in (paths["odb"], paths["spef"], sdc)):
                problems.append(f"{level}: {mode} constraints not resolved")
                continue
            if not args.resolve_session:
                found = resolved_constraints(level, mode, sdc, args.session, paths, problems)
                if found:
                    resolved[mode] = {"file": f"sdc/{level}_{mode}.sdc", "as_written": f"sdc/{mode}.sdc",
                                      "reference_registers": found[0], "worst_slack_ss_ps": found[1]}
                    entries.append((f"SDC, {mode} mode resolved on this build", f"sdc/{level}_{mode}.sdc", sdc))
                continue

            # One file a corner, since the register nearest the mean arrival differs by corner
            jobs = {}
            for corner in RESOLVE_CORNERS:
                libs = getattr(args, f"{corner}_libs") + ([str(files_of[args.block] / args.record / "views" /
                                                             f"{args.block}_{corner}.lib")]
                                                           if level != args.block else [])
                libs = [str(pathlib.Path(lib).resolve()) for lib in libs]
                missing = [lib for lib in libs if not present(pathlib.Path(lib))]
                if missing or len(libs) < 2:
                    problems.append(f"{level}: {corner.upper()} libraries are missing: {', '.join(missing) or 'none given'}")
                    continue
                lefs = args.lefs + ([str(files_of[args.block] / args.record / "views" / f"{args.block}.lef")]
                                    if level != args.block else [])
                corner_paths = dict(paths, libs=libs, script=script,
                                    lefs=[str(pathlib.Path(lef).resolve()) for lef in lefs])
                corner_paths["def"] = (folder / f"{level}.def").resolve()
                jobs[corner] = pool.submit(resolved_constraints, level, mode, sdc, args.resolve_session,
                                           corner_paths, problems, corner)
            for corner, job in jobs.items():
                found = job.result()
                if found:
                    resolved[f"{mode}_{corner}"] = {"file": f"sdc/{level}_{mode}_{corner}.sdc",
                                                    "as_written": f"sdc/{mode}.sdc", "corner": corner.upper(),
                                                    "reference_registers": found[0],
                                                    f"worst_slack_{corner}_ps": found[1]}
                    entries.append((f"SDC, {mode} mode resolved on this build at {corner.upper()}",
                                    f"sdc/{level}_{mode}_{corner}.sdc", sdc))

        # Vt mix report, written by the make target before this script
        report = target / f"{level}_vt.txt"
        verdict = None
        if not present(report):
            problems.append(f"{level}: Vt report {report} is missing or empty")
        else:
            verdict = report.read_text().strip().splitlines()[-1]
            if not verdict.startswith("PASS:"):
                problems.append(f"{level}: Vt report: {verdict}")
            entries.append(("Vt mix report", report.name, report))

        # Nothing else stays in the level's folder.
        kept = {name for _, name, _ in entries}
        for path in sorted(target.rglob("*")):
            if path.is_file() and str(path.relative_to(target)) not in kept:
                path.unlink()

        checked = stage_inputs(level, build, problems)
        levels[level] = {"entries": entries, "outside": sorted(outside), "verdict": verdict,
                         "stage_inputs": checked, "resolved": resolved,
                         "sourced": sorted(name for name in sdcs if pathlib.Path(name).stem not in MODES)}

    # The tile's layout in the top's GDS
    merged = {}
    for level in args.levels:
        if level == args.block:
            continue
        level_gds = files_of[level] / f"{level}.gds"
        block_gds = files_of[args.block] / f"{args.block}.gds"
        if present(level_gds) and present(block_gds):
            merged[level] = merged_block(level_gds, args.block, block_gds, problems)

    if problems:
        print(f"FAIL: hand-off of run {args.run} is incomplete, no manifest written")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)

    # Checkout
    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    # Files
    files = []
    for level, found in levels.items():
        for what, name, source in found["entries"]:
            path = out / level / name
            files.append({"level": level, "what": what, "file": f"{level}/{name}", "bytes": path.stat().st_size,
                          "sha256": sha256(path), "from": str(source)})

    # Figures that rest on the SRAM's typical view
    estimates = []
    for level in args.levels:
        netlist = files_of[level] / f"{level}.v"
        srams = len(re.findall(rf"^\s*{SRAM}\s", netlist.read_text(), re.M))
        if not srams:
            continue
        listed, through_sram = sram_paths(files_of[level] / "routed_timing.rpt.paths")
        estimates += [
            f"{level}_ss.lib, {level}_tt.lib, {level}_ff.lib: every arc whose path passes one of the {srams} "
            f"{SRAM} instances is timed with the SRAM's typical view, derated by 10% at every corner",
            f"{level} setup WNS at SS and hold WNS at FF ({level}/{level}_vt.txt, routed_timing.rpt and the flat "
            f"timing): slack of the paths that pass an SRAM rests on the same derated typical view "
            f"({through_sram} of the {listed} worst paths listed in routed_timing.rpt.paths pass one)",
            f"{level} Liberty view against flat timing (check-liberty): paths between an SRAM and a tile pin, "
            f"if any, rest on the same view in both models",
        ]
        if merged.get(level) and merged[level][1]:
            estimates.append(f"{level}.gds: the {SRAM} cell is empty and {level}.lef holds the SRAM's abstract, "
                             "both to be replaced by the SRAM's own layout")

    manifest = {
        "design": "Boatbill-RIR",
        "run": args.run,
        "commit": commit,
        "clean": not changes,
        "changes": changes,
        "written": written,
        "build": str(build.resolve()),
        "levels": {level: {"files_from": str(files_of[level]), "constraints_from": str(flow_of[level]),
                           "vt_report": found["verdict"], "stage_inputs_checked": found["stage_inputs"],
                           "constraints_need": found["outside"],
                           "resolved_constraints": found["resolved"],
                           "merged_block_shapes": merged[level][0] if merged.get(level) else None}
                   for level, found in levels.items()},
        "files": files,
        "estimates": estimates,
    }
    (out / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")

    lines = [f"Boatbill-RIR hand-off, run {args.run}",
             "",
             f"commit   {commit}" + ("" if not changes else f" with {len(changes)} changed or untracked files"),
             f"tree     {'clean' if not changes else 'not clean: ' + ', '.join(changes[:12])}"
             + (" and more" if len(changes) > 12 else ""),
             f"written  {written}",
             f"build    {build.resolve()}",
             ""]
    for level, found in levels.items():
        lines.append(f"{level}: {found['stage_inputs']} input files recorded by the stage hashes equal the "
                     "checkout's")
        if files_of[level] != build / level:
            lines.append(f"{level}: final files and views from the change in {files_of[level]}, on the stages "
                         f"of {build / level}, with the constraints of {flow_of[level]}")
        lines.append(f"{level}: Vt report {found['verdict']}")
        as_written = " and ".join(f"sdc/{mode}.sdc" for mode in MODES)
        sourced = ", ".join(f"sdc/{name}" for name in found["sourced"])
        lines.append(f"{level}: {as_written}" + (f", with {sourced} that they source," if sourced else "")
                     + " are the mode constraints as written."
                     + (f" They need {', '.join(found['outside'])}, which the sign-off environment provides and "
                        "the hand-off does not hold, to count the port budgets from the mean clock arrival of the "
                        "layout that they are read on." if found["outside"] else ""))
        resolved_files = " and ".join(entry["file"] for entry in found["resolved"].values())
        registers = {mode: "; ".join(f"{clock} {', '.join(pins)}" for clock, pins in
                                     entry["reference_registers"].items())
                     for mode, entry in found["resolved"].items()}
        registers = (next(iter(registers.values())) if len(set(registers.values())) == 1 else
                     "; ".join(f"{mode}: {text}" for mode, text in registers.items()))
        if args.resolve_session:
            lines.append(f"{level}: {resolved_files} are the same modes read at SS, TT and FF, one corner a session, "
                         "on the final layout and the hand-off's SPEF in the timer that sign-off runs, and written back. They "
                         "need no other file. Their port budgets are fixed numbers counted from the clock arrival at "
                         "the register that was nearest the mean arrival at that corner in this build, named with "
                         f"-reference_pin ({registers}), so they hold for this build only. Read back, each gives the "
                         "same worst setup and hold slack, overall and from and to the ports, as the constraints as "
                         "written at its corner.")
        else:
            lines.append(f"{level}: {resolved_files} are the same modes read on this build's final database and "
                         "parasitics with the SS libraries and written back, and need no other file. Their port "
                         "budgets are fixed numbers counted from the clock arrival at the register that was nearest "
                         f"the mean SS arrival in this build, named with -reference_pin ({registers}), so they hold "
                         "for this build only. Read back at SS they give the same worst setup and hold slack, overall "
                         "and from and to the ports, as the constraints as written.")
        if args.record:
            lines.append(f"{level}: {level}.spef is the final layout extracted as sign-off extracts it (openroad, "
                         "the kit's extraction rules, the same cut resistances), and the Liberty views are written "
                         "from it, one corner a session. The layout flow keeps the router's own extraction and the "
                         f"views written from that ({files_of[level] / 'views'}), on which the level above was laid "
                         "out; the hand-off does not carry them.")
        if merged.get(level):
            lines.append(f"{level}: its GDS holds the {args.block} layout, {merged[level][0]} shapes as in "
                         f"{args.block}.gds")
    lines += ["", f"{'bytes':>12}  {'sha256':64}  file"]
    lines += [f"{entry['bytes']:>12}  {entry['sha256']}  {entry['file']}" for entry in files]
    lines += ["", "Estimates resting on the SRAM's typical-only Liberty view (and its abstract):"]
    lines += [f"- {text}" for text in estimates] or ["- none"]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS: hand-off of run {args.run} in {out}")


if __name__ == "__main__":
    main()
