#!/usr/bin/env python3
"""Clock insertion delay and skew of one level: exit 0 within its bounds, 1 outside them, 2 when it cannot run"""

import argparse
import json
import math
import os
import pathlib
import shlex
import subprocess
import sys
import time

CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = ["register", "gate", "sram", "block", "other"]
KIND_TITLES = {"register": "registers", "gate": "clock gates", "sram": "SRAMs", "block": "tile pins",
               "other": "other"}


class CannotRun(Exception):
    pass


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    return path.resolve()


def run_session(command, script, env, log, timeout):
    line = shlex.split(command.format(script=script))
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


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def parse(path, design, corner):
    """One corner's report, checked line by line"""
    if not path.is_file():
        raise CannotRun(f"the {corner} report {path} is missing")
    text = path.read_text()
    if not text.strip():
        raise CannotRun(f"the {corner} report {path} is empty")
    found = {"clocks": {}, "unannotated": []}
    for number_of_line, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        try:
            if key in ("design", "corner") and len(fields) == 2:
                found[key] = fields[1]
            elif key == "clock" and len(fields) == 3:
                found["clocks"][fields[1]] = {"period": number(fields[2]), "sinks": [], "roots": [], "cells": None}
            elif key == "root" and len(fields) == 6:
                found["clocks"][fields[1]]["roots"].append((fields[2], fields[3], number(fields[4]), number(fields[5])))
            elif key == "sink" and len(fields) == 9 and fields[2] in KINDS:
                arrival = None if fields[5] == fields[6] == "none" else (number(fields[5]), number(fields[6]))
                found["clocks"][fields[1]]["sinks"].append(
                    {"kind": fields[2], "pin": fields[3], "cell": fields[4], "arrival": arrival,
                     "slew": number(fields[7]), "level": int(fields[8])})
            elif key == "cells" and len(fields) == 10 and fields[2:10:2] == ["buffer", "inverter", "gate", "logic"]:
                found["clocks"][fields[1]]["cells"] = dict(zip(fields[2:10:2], map(int, fields[3:10:2])))
            elif key == "unannotated" and len(fields) == 3:
                found["unannotated"].append(fields[2])
            elif key == "end" and len(fields) == 1:
                found["end"] = True
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise CannotRun(f"{path} line {number_of_line} is not understood: {line}")
    missing = [key for key in ("design", "corner", "end") if key not in found]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    if found["design"] != design or found["corner"] != corner:
        raise CannotRun(f"{path} is the {found['corner']} report of {found['design']}, expected {corner} of {design}")
    if not found["clocks"]:
        raise CannotRun(f"{path} has no clock")
    for clock, data in found["clocks"].items():
        if not data["sinks"]:
            raise CannotRun(f"{path}: clock {clock} has no sinks")
        if data["cells"] is None:
            raise CannotRun(f"{path}: clock {clock} has no cell count")
        if not data["roots"]:
            raise CannotRun(f"{path}: clock {clock} has no first tree cell")
    if found["unannotated"]:
        raise CannotRun(f"{path}: {len(found['unannotated'])} clock nets have no parasitics, "
                        f"first the one of {found['unannotated'][0]}")
    return found


def middle(arrival):
    """The arrival between early and late, which takes the symmetric derates out"""
    return (arrival[0] + arrival[1]) / 2


def spread(values):
    return {"count": len(values), "min": min(values), "mean": sum(values) / len(values), "max": max(values),
            "skew": max(values) - min(values)}


def figures(data):
    """Figures of one clock of one report"""
    result = {"period": data["period"], "buffers": data["cells"]["buffer"], "inverters": data["cells"]["inverter"],
              "gates": data["cells"]["gate"], "logic": data["cells"]["logic"],
              "levels": max(sink["level"] for sink in data["sinks"]),
              "sink_slew_max": max(sink["slew"] for sink in data["sinks"]),
              "root": min(middle(root[2:]) for root in data["roots"]), "roots": len(data["roots"]), "kinds": {}}
    unreached = [sink["pin"] for sink in data["sinks"] if sink["arrival"] is None]
    if unreached:
        raise CannotRun(f"{len(unreached)} sinks have no arrival, first {unreached[0]}")
    for kind in KINDS:
        sinks = [sink for sink in data["sinks"] if sink["kind"] == kind]
        result[f"{kind}_count"] = len(sinks)
        if sinks:
            values = spread([middle(sink["arrival"]) for sink in sinks])
            result["kinds"][kind] = values
            for name in ("min", "mean", "max", "skew"):
                result[f"{kind}_{name}"] = values[name]
            result[f"{kind}_levels"] = max(sink["level"] for sink in sinks)
    return result


def block_totals(data, result, block_found, block_name):
    """Registers of each tile: arrival at its clock pin plus the tile's own latency from pin to registers"""
    pins = [sink for sink in data["sinks"] if sink["kind"] == "block"]
    if not pins:
        return None
    own = {}
    for clock, block_data in block_found["clocks"].items():
        if len(block_data["roots"]) != 1:
            raise CannotRun(f"the {block_name} report has {len(block_data['roots'])} first tree cells of {clock}, "
                            "expected 1")
        port = block_data["roots"][0][0]
        root = middle(block_data["roots"][0][2:])
        registers = [middle(sink["arrival"]) - root for sink in block_data["sinks"]
                     if sink["kind"] == "register" and sink["arrival"]]
        if registers:
            own[port] = spread(registers)
    rows = []
    for pin in pins:
        instance, _, port = pin["pin"].rpartition("/")
        if pin["cell"] != block_name or port not in own:
            raise CannotRun(f"no latency of {pin['cell']} pin {port} in the {block_name} report")
        at_pin = middle(pin["arrival"])
        latency = own[port]
        rows.append({"instance": instance, "pin": at_pin, "min": at_pin + latency["min"],
                     "mean": at_pin + latency["mean"], "max": at_pin + latency["max"], "own": latency})
    total = {"min": min(row["min"] for row in rows), "max": max(row["max"] for row in rows),
             "mean": sum(row["mean"] for row in rows) / len(rows), "rows": rows, "own": rows[0]["own"]}
    total["skew"] = total["max"] - total["min"]
    for name in ("min", "mean", "max", "skew"):
        result[f"block_total_{name}"] = total[name]
    if "register_mean" in result:
        result["top_minus_block"] = result["register_mean"] - total["mean"]
        result["chip_register_skew"] = max(result["register_max"], total["max"]) - min(result["register_min"],
                                                                                        total["min"])
    return total


def load_bounds(path):
    path = need(path, "bounds file")
    try:
        bounds = json.loads(path.read_text())["bounds"]
        for bound in bounds:
            if set(bound) - {"corner", "clock", "figure", "min", "max", "reason"} or not bound.get("reason") \
                    or bound["corner"] not in CORNERS or ("min" in bound) == ("max" in bound):
                raise ValueError(bound)
            float(bound.get("min", bound.get("max")))
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} is not a list of bounds, each with corner, clock, figure, min or max and reason: "
                        f"{error}")
    return bounds


def table(design, corner, clock, result, total):
    lines = [f"{design} {corner} ({CORNERS[corner]}), {clock} at {result['period']:g} ps: "
             f"{result['buffers']} buffers, {result['inverters']} inverters, {result['gates']} clock gates, "
             f"up to {result['levels']} levels, "
             + (f"first tree cell at {result['root']:.1f} ps" if result["roots"] == 1 else
                f"{result['roots']} first tree cells, the earliest at {result['root']:.1f} ps"),
             f"  {'sinks':22} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8} {'levels':>6}"]
    for kind in KINDS:
        if kind in result["kinds"]:
            values = result["kinds"][kind]
            lines.append(f"  {KIND_TITLES[kind]:22} {values['count']:6d} {values['min']:8.1f} {values['mean']:8.1f} "
                         f"{values['max']:8.1f} {values['skew']:8.1f} {result[kind + '_levels']:6d}")
    if total:
        own = total["own"]
        lines.append(f"  {'tile registers':22} {own['count'] * len(total['rows']):6d} {total['min']:8.1f} "
                     f"{total['mean']:8.1f} {total['max']:8.1f} {total['skew']:8.1f}")
        lines.append(f"  tile registers = arrival at the tile's clock pin + {own['min']:.1f} to {own['max']:.1f} ps "
                     f"(mean {own['mean']:.1f}) from pin to registers, from the tile's own {corner} report")
        for row in sorted(total["rows"], key=lambda row: row["instance"]):
            lines.append(f"    {row['instance']:10} pin {row['pin']:7.1f}  registers {row['min']:7.1f} "
                         f"{row['mean']:7.1f} {row['max']:7.1f}")
        if "top_minus_block" in result:
            lines.append(f"  top registers minus tile registers, by the mean: {result['top_minus_block']:+.1f} ps; "
                         f"skew over both: {result['chip_register_skew']:.1f} ps")
    lines.append(f"  largest slew at a sink {result['sink_slew_max']:.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--bounds", required=True, help="JSON file of the level's bounds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reports", help="read the corner reports from this folder instead of running sessions")
    parser.add_argument("--session", help="layout tool command with {script}")
    parser.add_argument("--script", help="the report script")
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--slow-libs", nargs="+", default=[])
    parser.add_argument("--fast-libs", nargs="+", default=[])
    parser.add_argument("--sram-cells", nargs="*", default=[])
    parser.add_argument("--block", default="rir_tile", help="cell name of the hardened block")
    parser.add_argument("--block-reports", help="folder of the block's own corner reports, for a level that holds it")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    lines = []
    failed = []
    try:
        bounds = load_bounds(args.bounds)

        # One session for each corner, or reports given
        if args.reports:
            folder = pathlib.Path(args.reports)
            lines.append(f"reports read from {folder}")
        else:
            if not args.session:
                raise CannotRun("neither --reports nor --session is given")
            folder = out
            script = need(args.script, "script")
            inputs = {"ODB": need(args.odb, "database"), "SPEF": need(args.spef, "parasitics"),
                      "SDC": need(args.sdc, "constraints")}
            libraries = {"slow": [need(lib, "Liberty") for lib in args.slow_libs],
                         "fast": [need(lib, "Liberty") for lib in args.fast_libs]}
            for corner in CORNERS:
                if not libraries[corner]:
                    raise CannotRun(f"no {corner} libraries are given")
                report = out / f"{corner}.txt"
                report.unlink(missing_ok=True)
                env = {**{key: str(value) for key, value in inputs.items()},
                       "LIBS": " ".join(map(str, libraries[corner])), "DESIGN": args.design, "CORNER": corner,
                       "REPORT": str(report), "SRAM_CELLS": " ".join(args.sram_cells), "BLOCK_CELLS": args.block}
                run_session(args.session, script, env, out / f"{corner}.log", args.timeout)
            lines.append(f"{args.design}: {inputs['ODB']}, {inputs['SPEF']}, {inputs['SDC']}")

        # Figures of each corner and clock
        measured = {}
        for corner in CORNERS:
            found = parse(folder / f"{corner}.txt", args.design, corner)
            block_found = None
            for clock, data in found["clocks"].items():
                try:
                    result = figures(data)
                except CannotRun as error:
                    raise CannotRun(f"{corner} {clock}: {error}")
                total = None
                if result["block_count"]:
                    if not args.block_reports:
                        raise CannotRun(f"{args.design} holds {args.block} and no --block-reports is given")
                    if block_found is None:
                        block_found = parse(pathlib.Path(args.block_reports) / f"{corner}.txt", args.block, corner)
                    total = block_totals(data, result, block_found, args.block)
                measured[(corner, clock)] = result
                lines.append("")
                lines.extend(table(args.design, corner, clock, result, total))

        # Bounds
        # A clock that reaches a pin of no known kind (a data pin, say) is a finding in itself.
        lines.append("")
        for (corner, clock), result in measured.items():
            if result["other_count"]:
                failed.append(f"{corner} {clock} reaches {result['other_count']} pins that are no clock sink")
        bounded = {(bound["corner"], bound["clock"]) for bound in bounds}
        for key in measured:
            if key not in bounded:
                failed.append(f"{key[0]} {key[1]} has no bounds")
        for bound in bounds:
            key = (bound["corner"], bound["clock"])
            name = f"{bound['corner']} {bound['clock']} {bound['figure']}"
            if key not in measured:
                failed.append(f"{name}: clock {bound['clock']} is not in the {bound['corner']} report")
                continue
            if bound["figure"] not in measured[key] or not isinstance(measured[key][bound["figure"]], (int, float)):
                failed.append(f"{name}: no such figure was measured")
                continue
            value = measured[key][bound["figure"]]
            shown = f"{value}" if isinstance(value, int) else f"{value:.1f}"
            if "max" in bound:
                good = value <= bound["max"]
                rule = f"at most {bound['max']}"
            else:
                good = value >= bound["min"]
                rule = f"at least {bound['min']}"
            lines.append(f"{'ok  ' if good else 'FAIL'} {name} {shown} ({rule}): {bound['reason']}")
            if not good:
                failed.append(f"{name} {shown} is not {rule}")
    except CannotRun as error:
        text = "\n".join(lines + [f"FAIL: cannot check the clock trees of {args.design}: {error}"])
        print(text)
        (out / "summary.txt").write_text(text + "\n")
        sys.exit(2)

    lines.append(f"\nrun time {time.monotonic() - started:.0f} s; sinks in {folder}/CORNER.txt")
    lines.append(f"FAIL: {'; '.join(failed)}" if failed else f"PASS: clock trees of {args.design} within their bounds")
    text = "\n".join(lines)
    print(text)
    (out / "summary.txt").write_text(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # A crash of the script itself must not read as a pass.
    try:
        main()
    except Exception as error:
        print(f"FAIL: the clock check stopped: {type(error).__name__}: {error}")
        sys.exit(2)
