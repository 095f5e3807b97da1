#!/usr/bin/env python3
"""Split a level's power at TT on the workload by part of the design, from the netlist,
parasitics and activity of the level's sign-off run, and hold each part to sign-off's."""
import argparse
import gzip
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

TOLERANCE_PCT = 2.0
GROUPS = [("clock network", ("tree", "gate")), ("registers", ("register",)), ("combinational", ("logic",))]
ROLES = {"tree": "tree buffers and inverters", "gate": "clock gates", "register": "registers", "logic": "logic"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Inputs of sign-off's power run, in its --out folder
NETLIST = "layout/final.v"
SPEF = "parasitics/TT.spef"
ACTIVITY = "activity/activity.tcl"
LOADS = "power/ports.sdc"
SCRIPT = "power/power.tcl"
SCRIPT_DIR = "power"
INSTANCES = "power/instances.tsv"
REPORT = "report.json"

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# The lines after the values only hand them to the timer.
ACTIVITY_TAIL = re.compile(r"^(foreach |\s|\})")


class SplitError(Exception):
    pass


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SplitError(f"{what} {path} is missing or empty")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise SplitError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise SplitError(f"{where}: {text!r} is not finite")
    return value


def script_setting(script, name):
    """One of the file settings at the head of sign-off's power script"""
    for line in script.read_text().splitlines():
        match = re.match(rf'^set ::so::{name} (.*)$', line)
        if match:
            words = shlex.split(match.group(1).replace("[list ", "").rstrip("]"))
            return words
    raise SplitError(f"{script}: no setting of {name}")


def library_name(path):
    """The name that a Liberty file gives its library"""
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(need_file(path, "Liberty"), "rt") as handle:
            for line in handle:
                match = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    return match.group(1)
    except OSError as error:
        raise SplitError(f"cannot read Liberty {path}: {error}")
    raise SplitError(f"{path}: no library name")


def check_inputs(signoff):
    """The run read the files that the split reads, named the same within its folder."""
    script = need_file(signoff / SCRIPT, "sign-off's power script")
    for name, expected in (("spef", SPEF), ("annotate", ACTIVITY)):
        named = script_setting(script, name)
        if len(named) != 1 or pathlib.PurePath(named[0]).parts[-2:] != pathlib.PurePath(expected).parts:
            raise SplitError(f"{script}: the power run read {named} for {name}, not {expected}")
    database = script_setting(script, "odb")
    if len(database) != 1 or pathlib.PurePath(database[0]).parent.name != pathlib.PurePath(NETLIST).parent.name:
        raise SplitError(f"{script}: the power run read the layout {database}, not the one beside {NETLIST}")
    if "source ports.sdc" not in script.read_text():
        raise SplitError(f"{script}: the power run does not read {LOADS}")
    libraries = []
    for path in script_setting(script, "libs"):
        path = signoff / SCRIPT_DIR / path
        libraries.append(library_name(path) if path.is_file() else path.name)
    return {name: need_file(signoff / name, "sign-off's") for name in (NETLIST, SPEF, ACTIVITY, LOADS)}, libraries


def write_activity(source, target):
    count = 0
    tail = False
    with open(source) as handle, open(target, "w") as out:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not tail:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                density = number(match.group(2), f"{source}:{line_number}")
                duty = number(match.group(3), f"{source}:{line_number}")
                if density < 0 or not 0 <= duty <= 1 or "\t" in name:
                    raise SplitError(f"{source}:{line_number}: activity out of range: {line}")
                out.write(f"{name}\t{match.group(2)}\t{match.group(3)}\n")
                count += 1
            elif count and ACTIVITY_TAIL.match(line):
                tail = True
            else:
                raise SplitError(f"{source}:{line_number}: unreadable activity line: {line[:120]}")
    if count == 0:
        raise SplitError(f"{source}: no activity")
    return count


def run_session(command, script, env, log, timeout):
    line = shlex.split(command.format(script=script))
    with open(log, "w") as out:
        try:
            status = subprocess.run(line, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise SplitError(f"{script} ran longer than {timeout} s, see {log}")
        except OSError as error:
            raise SplitError(f"{line[0]} does not start: {error}")
    if status != 0:
        raise SplitError(f"{script} stopped with exit {status}, see {log}")


def read_roles(path):
    roles = {}
    header = None
    notes = {}
    with open(need_file(path, "the session's roles")) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                words = line[2:].split()
                notes[words[0]] = words[1:]
                continue
            fields = line.split("\t")
            if header is None:
                if fields != ["instance", "cell", "role"]:
                    raise SplitError(f"{path}: unexpected header {line}")
                header = fields
                continue
            if len(fields) != 3 or fields[2] not in ROLES.keys() | {"macro"}:
                raise SplitError(f"{path}:{line_number}: unreadable line: {line}")
            roles[fields[0]] = (fields[1], fields[2])
    if not roles:
        raise SplitError(f"{path}: no instance")
    return roles, notes


def read_power(path):
    try:
        rows = json.loads(need_file(path, "the session's power report").read_text())
    except ValueError as error:
        raise SplitError(f"{path}: not JSON: {error}")
    power = {}
    for row in rows:
        try:
            where = f"{path}: {row.get('name')}"
            values = tuple(number(row[key], where) for key in ("internal", "switching", "leakage"))
            name = row["name"].replace("\\", "").replace("/", ".")
            total = number(row["total"], f"{path}: {name}")
        except (KeyError, TypeError):
            raise SplitError(f"{path}: unreadable row {row}")
        if abs(sum(values) - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
            raise SplitError(f"{path}: {name}: internal, switching and leakage do not add up to its total")
        power[name] = values
    return power


def read_signoff_instances(path):
    rows = {}
    with open(need_file(path, "sign-off's instance power")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{path}:{line_number}: unreadable line")
            values = [number(text, f"{path}:{line_number}") for text in fields[2:]]
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows


def read_figures(path, *names):
    try:
        report = json.loads(need_file(path, "sign-off report").read_text())
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise SplitError(f"{path}: unreadable report: {error}")
    missing = [name for name in names if name not in figures]
    if missing:
        raise SplitError(f"{path}: no figure {', '.join(missing)}")
    return report.get("name"), {name: number(figures[name], f"{path}: {name}") for name in names}


def config_macro_mw(path, root):
    """power.macro_mw of a sign-off configuration and the files that it includes"""
    found = {}
    name = None
    pending = [pathlib.Path(path)]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        try:
            config = tomllib.loads(need_file(current, "sign-off configuration").read_text())
        except tomllib.TOMLDecodeError as error:
            raise SplitError(f"{current}: {error}")
        if current == pathlib.Path(path):
            name = config.get("name", pathlib.Path(path).stem)
        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(root / include)
        for cell, value in config.get("power", {}).get("macro_mw", {}).items():
            found[cell] = number(value, f"{current}: macro_mw.{cell}")
    return name, found


def percent(ours, theirs):
    if theirs == 0:
        return 0.0 if ours == 0 else math.inf
    return 100.0 * (ours - theirs) / theirs


def split(args):
    signoff = pathlib.Path(args.signoff)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs, signoff_libraries = check_inputs(signoff)
    report_name, figures = read_figures(signoff / REPORT, "power_mw", "macro_power_mw")

    # The session links every cell from these or stops, so a library that only sign-off read
    # holds no cell of the netlist.
    libraries = [need_file(path, "Liberty") for path in args.libs]
    ours = {library_name(path) for path in libraries} | {path.name for path in libraries}
    unread = sorted(set(signoff_libraries) - ours)

    config_name, macro_mw = config_macro_mw(args.config, pathlib.Path(args.root))
    if config_name != report_name:
        raise SplitError(f"{signoff / REPORT} is the run of {report_name}, the configuration {args.config} "
                         f"is {config_name}")

    activity = work / "activity.txt"
    annotated = write_activity(inputs[ACTIVITY], activity)

    roles_path = work / "roles.tsv"
    power_path = work / "power.json"
    for path in (roles_path, power_path):
        path.unlink(missing_ok=True)
    env = {"LIBS": " ".join(str(path) for path in libraries), "NETLIST": str(inputs[NETLIST]),
           "TOP": args.top, "SPEF": str(inputs[SPEF]), "LOADS": str(inputs[LOADS]), "ACTIVITY": str(activity),
           "CLOCK_PORTS": " ".join(args.clock_ports), "ROLES": str(roles_path), "POWER": str(power_path)}
    run_session(args.session, args.script, env, work / "session.log", args.timeout)
    roles, notes = read_roles(roles_path)
    power = read_power(power_path)
    if set(roles) != set(power):
        stray = sorted(set(roles) ^ set(power))
        raise SplitError(f"{len(stray)} instances are in only one of the roles and the power report: {stray[:5]}")

    # Each instance against sign-off's own row
    theirs = read_signoff_instances(signoff / INSTANCES)
    only_theirs = [name for name in theirs if name not in power]
    for name in only_theirs:
        cell, values = theirs[name]
        if not cell.startswith(PHYSICAL) or any(values):
            raise SplitError(f"{name} ({cell}) is in sign-off's instances and not in the netlist")
    only_ours = sorted(set(power) - set(theirs))
    if only_ours:
        raise SplitError(f"{len(only_ours)} instances of the netlist are not in sign-off's: {only_ours[:5]}")
    srams = set(args.sram_cells)
    blocks = set(args.block_cells)
    worst = max(abs(sum(power[name]) - theirs[name][1][3]) for name in power if theirs[name][0] not in blocks)

    # Parts: own cells by role, SRAMs, hardened blocks
    own = {role: [0, 0.0, 0.0, 0.0] for role in ROLES}
    macros = {}
    for name, (cell, role) in roles.items():
        values = power[name]
        if role == "macro":
            if cell not in srams | blocks:
                raise SplitError(f"{name} ({cell}) is a macro, and neither a listed SRAM nor a listed block")
            entry = macros.setdefault(cell, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += values[index] * 1e3
            entry[4] += theirs[name][1][3] * 1e3
            continue
        if cell in srams | blocks:
            raise SplitError(f"{name} ({cell}) is a macro with the role {role}")
        entry = own[role]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index] * 1e3
    own_total = sum(sum(entry[1:]) for entry in own.values())

    block_mw = None
    if blocks & set(macros):
        if not args.block_report:
            raise SplitError("the level holds hardened blocks, and no block report is given")
        _, block_figures = read_figures(pathlib.Path(args.block_report), "power_mw")
        block_mw = block_figures["power_mw"]

    # Sign-off's parts. Its rows hold the SRAMs' Liberty power alone and nothing for the
    # blocks, while macro_power_mw adds macro_mw to each SRAM and each block's own figure.
    # The SRAMs are taken from their rows, the blocks as the rest of the macro figure and
    # the own cells as the rest of the total.
    parts = []
    signoff_total = figures["power_mw"]
    signoff_macro = figures["macro_power_mw"]
    signoff_own = signoff_total - signoff_macro
    own_rows = sum(values[3] for name, (cell, values) in theirs.items() if cell not in srams | blocks) * 1e3
    if abs(own_rows - signoff_own) > 1e-3 * max(signoff_own, 1e-3):
        raise SplitError(f"sign-off's rows of own cells add up to {own_rows:.4f} mW, its total less its macro "
                         f"figure to {signoff_own:.4f} mW")
    parts.append(("own cells", own_total, signoff_own, "power_mw less macro_power_mw"))
    signoff_srams = 0.0
    for cell in sorted(macros):
        count, internal, switching, leakage, signoff_rows = macros[cell]
        if cell not in srams:
            continue
        if cell not in macro_mw:
            raise SplitError(f"{args.config} gives no macro_mw for {cell}")
        liberty = internal + switching + leakage
        signoff_part = signoff_rows + count * macro_mw[cell]
        signoff_srams += signoff_part
        parts.append((f"{cell} ({count})", liberty + count * macro_mw[cell], signoff_part,
                      f"Liberty rows + {count} x {macro_mw[cell]} mW"))
    for cell in sorted(macros):
        count, _, _, _, signoff_rows = macros[cell]
        if cell not in blocks:
            continue
        if signoff_rows:
            raise SplitError(f"sign-off's rows give {cell} {signoff_rows:.4f} mW of Liberty power")
        parts.append((f"{cell} ({count})", count * block_mw, signoff_macro - signoff_srams,
                      f"macro_power_mw less the SRAMs; here {count} x {block_mw:.4f} mW of the block's run"))
    if not blocks & set(macros) and abs(signoff_macro - signoff_srams) > 1e-3 * max(signoff_macro, 1e-3):
        raise SplitError(f"sign-off's macro figure {signoff_macro:.4f} mW is not its SRAMs' {signoff_srams:.4f} mW")
    ours_total = sum(part[1] for part in parts)
    if macros:
        parts.append(("level", ours_total, signoff_total, "power_mw"))

    lines = [f"# {args.design}: power at TT on the workload (mW), from {signoff}",
             f"# netlist {inputs[NETLIST]}, parasitics {inputs[SPEF]}, activity {inputs[ACTIVITY]} "
             f"({annotated} pins and ports)",
             f"# {' '.join(notes.get('clock_sinks', []))} clock pins reached from {' '.join(args.clock_ports)}",
             f"# Liberty that sign-off read and no cell here needs: {', '.join(unread) or 'none'}",
             "",
             f"{'own cells':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"]

    def row(label, entries):
        count = sum(own[role][0] for role in entries)
        values = [sum(own[role][index] for role in entries) for index in (1, 2, 3)]
        return f"{label:<28} {count:>7} {values[0]:>9.4f} {values[1]:>9.4f} {values[2]:>9.4f} {sum(values):>9.4f}"

    for label, entries in GROUPS:
        lines.append(row(label, entries))
        if len(entries) > 1:
            for role in entries:
                lines.append(row("  " + ROLES[role], (role,)))
    lines.append(row("all own cells", tuple(ROLES)))
    lines.append("")

    dynamic = {f"{label}, dynamic": sum(own[role][1] + own[role][2] for role in entries) for label, entries in GROUPS}
    leakage = sum(entry[3] for entry in own.values())
    lines.append(f"{'split of own cells':<28} {'mW':>9} {'share':>7}")
    for label, value in list(dynamic.items()) + [("leakage, all cells", leakage)]:
        lines.append(f"{label:<28} {value:>9.4f} {100.0 * value / max(own_total, 1e-12):>6.1f}%")
    lines.append(f"{'total':<28} {own_total:>9.4f}")

    if macros:
        lines.append("")
        lines.append(f"{'macros (not own cells)':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
                     f"{'Liberty':>9}")
        for cell in sorted(macros):
            count, internal, switching, leakage, _ = macros[cell]
            lines.append(f"{cell:<28} {count:>7} {internal:>9.4f} {switching:>9.4f} {leakage:>9.4f} "
                         f"{internal + switching + leakage:>9.4f}")

    lines.append("")
    lines.append(f"{'against sign-off':<28} {'split':>9} {'sign-off':>9} {'diff':>7}  "
                 "how sign-off's part is counted here")
    failed = []
    for label, ours, theirs_part, how in parts:
        difference = percent(ours, theirs_part)
        shown = f"{difference:>+6.2f}%" if abs(difference) < 1000 else "  over"
        lines.append(f"{label:<28} {ours:>9.4f} {theirs_part:>9.4f} {shown}  {how}")
        if abs(difference) > TOLERANCE_PCT:
            failed.append(label)
    lines.append(f"largest difference of one instance against sign-off's row, blocks aside: {worst * 1e3:.6f} mW")
    return lines, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="level name for the table")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--signoff", required=True, help="the level's sign-off --out folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--root", default=".", help="the folder that the configuration's includes count from")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files at TT")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--sram-cells", nargs="*", default=[])
    parser.add_argument("--block-cells", nargs="*", default=[])
    parser.add_argument("--block-report", help="the hardened block's own sign-off report.json")
    parser.add_argument("--session", help="layout tool command with {script}")
    parser.add_argument("--script", help="the power script")
    parser.add_argument("--work", required=True, help="folder for the session's files")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the session")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args(argv)
    try:
        if not args.session or not args.script:
            raise SplitError("--session and --script are needed")
        lines, failed = split(args)
    except SplitError as error:
        print(f"power_split: error: {error}", file=sys.stderr)
        return 1
    if failed:
        lines.append(f"FAIL: {', '.join(failed)} off sign-off by more than {TOLERANCE_PCT}%")
    else:
        lines.append(f"every part within {TOLERANCE_PCT}% of sign-off")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
