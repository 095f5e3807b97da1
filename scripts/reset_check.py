#!/usr/bin/env python3
"""Four-state reset simulation: no control output is unknown after reset, in RTL and netlist"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_level import cell_models, fail, need, simulate  # noqa: E402


def patched_sources(files, patch, folder):
    """Copy of the RTL with a patch applied, for showing that the check can fail"""
    copy = folder / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    for file in files:
        target = copy / file
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(file, target)
    if shutil.which("patch") is None:
        fail("patch is not installed")
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(pathlib.Path(patch).resolve())],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"{patch} does not apply")
    return [copy / file for file in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=["rir_tile", "rir_top"])
    parser.add_argument("--rtl", required=True, help="design description with the RTL file list")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="cell and macro models for the RTL")
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for rir_top")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist-models", nargs="*", default=[], help="macro models for the netlist")
    parser.add_argument("--bench", default="tb/reset")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--simulate-netlist", required=True, help="the same for netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    args = parser.parse_args()

    # The simulator refuses option files behind a symbolic link, and build/ may be one.
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    bench = need(pathlib.Path(args.bench) / f"{args.design}_reset_tb.sv", "harness")
    top = f"{args.design}_reset_tb"

    # RTL
    rtl = [need(file, "RTL file") for file in json.loads(need(args.rtl, "design description").read_text())["files"]]
    if args.patch:
        rtl = patched_sources([str(file) for file in rtl], need(args.patch, "patch"), out)
    runs = {"rtl": (args.simulate, [need(model, "model") for model in args.rtl_models] + rtl + [bench])}

    # Netlist
    netlists = [need(args.netlist, "netlist")]
    if args.design == "rir_top":
        if not args.tile_netlist:
            fail("rir_top needs --tile-netlist")
        netlists.insert(0, need(args.tile_netlist, "tile netlist"))
    models = cell_models(args.cells, out / "cells") + [need(model, "model") for model in args.netlist_models]
    runs["netlist"] = (args.simulate_netlist, models + netlists + [bench])

    failed = []
    for view, (command, files) in runs.items():
        status, output, log = simulate(command, files, top, out, f"reset_{view}", args.timeout)
        lines = [line for line in output.splitlines() if "RESET" in line or " is " in line or "unknown samples" in line]
        print("\n".join(f"  {line.strip()}" for line in lines or output.splitlines()[-10:]))
        if status != 0 or not any("RESET PASS" in line for line in lines):
            failed.append(f"{view} (exit {status}, see {log})")
    if failed:
        fail(f"reset check of {args.design}: {', '.join(failed)}")
    print(f"PASS: reset check of {args.design}, RTL and netlist")


if __name__ == "__main__":
    main()
