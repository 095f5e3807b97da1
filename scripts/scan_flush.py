#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_level import Netlist, cell_models, fail, need, plain, simulate  # noqa: E402

Entry = collections.namedtuple("Entry", "position name inverted tile link")


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(need(path, "chain list").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[3] not in ("true", "inverted"):
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, name, polarity = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
        tile = re.fullmatch(r"(\w+)/scan_in\[(\d+)\]", name)
        chains[chain].append(Entry(position, name, polarity == "inverted",
                                   tile.group(1) if tile else None, int(tile.group(2)) if tile else None))
    if not chains:
        fail(f"{path} lists no chain")
    for chain, entries in chains.items():
        if [entry.position for entry in entries] != list(range(len(entries))):
            fail(f"{path}: chain {chain} has gaps or repeats in its positions")
    return dict(sorted(chains.items()))


def check_chains(chains, netlist, tiles, port):
    """Length in shift cycles and end-to-end inversion of each chain

    Each SDFH flop passes on the complement of what it holds, and a tile chain passes
    its bit unchanged or inverted as the tile's own list gives. The list's polarity
    column must follow from that, and the path from the last element to the scan
    output port adds the inversions of its buffers and inverters.
    """
    results = {}
    for chain, entries in chains.items():
        length = 0
        inverted = False
        for entry in entries:
            if entry.inverted != inverted:
                fail(f"chain {chain} position {entry.position} ({entry.name}) is listed "
                     f"{'inverted' if entry.inverted else 'true'}, but the chain before it gives the opposite")
            if entry.tile is not None:
                if entry.tile not in netlist.instances:
                    fail(f"chain {chain}: no instance {entry.tile} in {netlist.path}")
                if tiles is None or entry.link not in tiles:
                    fail(f"chain {chain}: {entry.name} needs the tile's chain {entry.link}")
                tile_length, tile_inverted = tiles[entry.link]
                length += tile_length
                inverted ^= tile_inverted
            else:
                cell = netlist.instances.get(entry.name, (None,))[0]
                if cell is None or not cell.startswith("SDFH"):
                    fail(f"chain {chain}: {entry.name} is not a scan flop of {netlist.path}")
                length += 1
                inverted = not inverted

        # Path from the last element to the port
        driver, pin, bit, inversions = netlist.trace(f"{port}[{chain}]")
        last = entries[-1]
        if last.tile is not None:
            expected = (last.tile, "scan_out", last.link)
        else:
            expected = (last.name, "QN", 0)
        if (driver, pin, bit) != expected:
            fail(f"{port}[{chain}] is driven from {driver} pin {pin}[{bit}], "
                 f"but the chain list ends in {expected[0]} pin {expected[1]}")
        results[chain] = (length, inverted ^ bool(inversions % 2))
    return results


def swap_scan_inputs(netlist, chains, fault, folder):
    """Copy of the netlist with the scan inputs of two flops of one chain exchanged"""
    chain, first, second = (int(field) for field in fault.split(":"))
    names = []
    for position in (first, second):
        try:
            names.append(chains[chain][position].name)
        except (KeyError, IndexError):
            fail(f"fault {fault}: chain {chain} has no position {position}")
    spans = [netlist.instances[name][2] for name in names]
    bodies = [netlist.text[start:end] for start, end in spans]
    inputs = [re.search(r"\.SI\(([^()]*)\)", body) for body in bodies]
    if None in inputs:
        fail(f"fault {fault}: no SI pin on {names}")
    swapped = [bodies[0].replace(inputs[0].group(0), f".SI({inputs[1].group(1)})"),
               bodies[1].replace(inputs[1].group(0), f".SI({inputs[0].group(1)})")]
    text = netlist.text
    for (start, end), body in sorted(zip(spans, swapped), reverse=True):
        text = text[:start] + body + text[end:]
    copy = folder / f"faulty_{netlist.path.name}"
    copy.write_text(text)
    print(f"fault: scan inputs of {names[0]} and {names[1]} exchanged in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=["rir_tile", "rir_top"])
    parser.add_argument("--netlist", required=True, help="the level's placed or routed netlist")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for rir_top")
    parser.add_argument("--tile-chains", help="the tile's chain list, for rir_top")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", default="tb/scan")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", help="CHAIN:P:Q exchanges the scan inputs of two flops first")
    args = parser.parse_args()

    # The simulator refuses option files behind a symbolic link, and build/ may be one.
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(args.bench)
    netlist = Netlist(need(args.netlist, "netlist"))
    chains = read_chains(args.chains)

    # Tile chains, as the top's chains pass through them
    tiles = None
    sources = []
    if args.design == "rir_top":
        if not args.tile_netlist or not args.tile_chains:
            fail("rir_top needs --tile-netlist and --tile-chains")
        tile_netlist = Netlist(need(args.tile_netlist, "tile netlist"))
        tiles = check_chains(read_chains(args.tile_chains), tile_netlist, None, "scan_out")
        sources.append(tile_netlist.path)
        for link, (length, inverted) in tiles.items():
            print(f"tile chain {link}: {length} flops, {'inverting' if inverted else 'non-inverting'}")

    results = check_chains(chains, netlist, tiles, "scan_out")
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", netlist.text, re.M)
    width = int(ports.group(1)) + 1 if ports else 0
    if width != len(results):
        fail(f"{netlist.path} has {width} scan inputs and the chain list {len(results)} chains")
    if args.fault:
        netlist = Netlist(swap_scan_inputs(netlist, chains, args.fault, out))
    sources.append(netlist.path)

    # Chain table for the harness
    count = len(results)
    lengths = ", ".join(f"32'd{results[chain][0]}" for chain in reversed(range(count)))
    inversions = "".join("1" if results[chain][1] else "0" for chain in reversed(range(count)))
    package = out / "scan_chains_pkg.sv"
    package.write_text(
        f"// Generated by scripts/scan_flush.py from {args.chains}\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam logic [CHAINS-1:0][31:0] CHAIN_LENGTH = {{{lengths}}};\n"
        f"  localparam logic [CHAINS-1:0] CHAIN_INVERTED = {count}'b{inversions};\n"
        "endpackage\n")

    files = cell_models(args.cells, out / "cells") + [need(model, "model") for model in args.models]
    files += sources + [package, need(bench / "scan_flush.sv", "harness"),
                        need(bench / f"{args.design}_scan_tb.sv", "harness")]
    status, output, log = simulate(args.simulate, files, f"{args.design}_scan_tb", out, "scan", args.timeout)
    summary = [line for line in output.splitlines() if line.startswith(("chain ", "SCAN"))]
    print("\n".join(summary or output.splitlines()[-10:]))
    if status != 0 or not any(line.startswith("SCAN PASS") for line in summary):
        fail(f"scan shift of {args.design} (exit {status}), see {log}")
    print(f"PASS: scan shift of {args.design}, {count} chains")


if __name__ == "__main__":
    main()
