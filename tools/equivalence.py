#!/usr/bin/env python3
"""Prove one netlist of a level equal to its RTL with eqcheck."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Findings of the reference where the RTL leaves a value open
OPEN_VALUE_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equivalence: {message}", file=sys.stderr)
    sys.exit(5)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--stages", help="stage folder written by synthesis")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", nargs="*", default=["scan_out"])
    parser.add_argument("--scan-box-input", nargs="*", default=[],
                        help="CELL/PIN inputs of macros that scan stitching drives")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def check_inputs(arguments):
    files = [arguments.netlist, *arguments.rtl, *arguments.lib]
    missing = [name for name in files if not Path(name).is_file()]
    if arguments.stages and not (Path(arguments.stages) / "hints.lec").is_file():
        missing.append(f"{arguments.stages}/hints.lec")
    if missing:
        fail("missing input: " + " ".join(missing))
    for tool in (arguments.synthesis, arguments.checker):
        if shutil.which(tool) is None:
            fail(f"{tool} is missing")
    names = [Path(library).name for library in arguments.lib]
    if len(set(names)) != len(names):
        fail("two libraries share a file name")


def write_reference(arguments, inputs):
    reference = inputs / "reference.v"
    findings = inputs / "findings.txt"
    command = [arguments.synthesis, "ref", "--top", arguments.top, "--threads", str(arguments.threads),
               "-o", str(reference), "--findings", str(findings)]
    for library in arguments.lib:
        command += ["--lib", library]
    for port in arguments.scan_out:
        command += ["--remove-port", port]
    command += arguments.rtl
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (inputs / "reference.log").write_text(result.stdout)
    if result.returncode != 0 or not reference.is_file():
        print(result.stdout)
        fail(f"the reference of {arguments.top} was not written")

    # Under golden_x: free the netlist must match whatever an x of the reference holds,
    # which is the stricter claim, so these findings are shown and the job stays as it is.
    open_values = [line for line in findings.read_text().splitlines()
                   if line.split(" ", 1)[0] in OPEN_VALUE_FINDINGS]
    for line in open_values:
        print(f"equivalence: reference finding: {line}")
    return reference


def strip_output_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"the netlist has no output {port}")
    return text


def instance_pattern(cell):
    return re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)


def connection_pattern(pin):
    return re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(((?:[^()]|\{[^}]*\})*)\)")


def tie_box_inputs(text, reference_text, cell_pins):
    """Give inputs of macros that scan stitching drove the constants of the RTL."""
    for cell_pin in cell_pins:
        cell, pin = cell_pin.split("/")
        golden = {}
        for match in instance_pattern(cell).finditer(reference_text):
            connection = connection_pattern(pin).search(match.group(2))
            value = connection.group(1).strip() if connection else ""
            if not re.fullmatch(r"\d+'[bhd][0-9a-fA-F]+", value):
                fail(f"{cell}/{pin} of {match.group(1).strip()} is no constant in the RTL")
            golden[match.group(1).strip().lstrip("\\")] = value
        replaced = 0

        def tie(match):
            nonlocal replaced
            name = match.group(1).strip().lstrip("\\")
            if name not in golden:
                fail(f"{cell} {name} of the netlist is not in the RTL")
            replaced += 1
            return connection_pattern(pin).sub(f".{pin}({golden[name]})", match.group(0), count=1)

        text = instance_pattern(cell).sub(tie, text)
        if replaced != len(golden):
            fail(f"{replaced} of {len(golden)} instances of {cell} found in the netlist")
        print(f"equivalence: {cell}/{pin} set to the RTL's constant on {replaced} instances")
    return text


def copy_netlist(arguments, inputs, reference):
    text = Path(arguments.netlist).read_text()

    # Taps and other cells without pins are dropped here, so that no_guess can stop at
    # anything else that the checker would drop.
    pinless = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+(?:\\\S+|\w+)[ \t]*\([ \t]*\);[ \t]*\n", re.M)
    text, unconnected = pinless.subn("", text)
    if unconnected:
        print(f"equivalence: {unconnected} instances without pins left out")
    text = strip_output_ports(text, arguments.top, arguments.scan_out)
    if arguments.scan_box_input:
        text = tie_box_inputs(text, reference.read_text(), arguments.scan_box_input)
    netlist = inputs / "netlist.v"
    netlist.write_text(text)
    return netlist


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments, work, reference, netlist, libraries, stages):
    boxes = f"{reference.relative_to(work)}.boxes"
    lines = [
        "input_paths:",
        f"  - ['{reference.relative_to(work)}', '{boxes}']",
        f"  - ['{netlist.relative_to(work)}', '{boxes}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(arguments.clock)}",
        f"constants: {{{arguments.scan_enable}: 0}}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Glitches and crossings between asynchronous clocks are left to timing sign-off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if stages:
        lines.append(f"hints: ['{stages.relative_to(work)}']")
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    return job


def main():
    arguments = parse_arguments()
    check_inputs(arguments)

    # The checker refuses paths through symbolic links and inputs in its own folder.
    work = Path(arguments.work).resolve()
    inputs = work / "in"
    if work.exists():
        if any(work.iterdir()) and not (inputs.exists() or (work / "job.yaml").exists()):
            fail(f"{work} holds files of something else")
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    reference = write_reference(arguments, inputs)
    netlist = copy_netlist(arguments, inputs, reference)

    libraries = []
    for library in arguments.lib:
        copy = inputs / "lib" / Path(library).name
        copy.parent.mkdir(exist_ok=True)
        shutil.copyfile(library, copy)
        libraries.append(str(copy.relative_to(work)))

    stages = None
    if arguments.stages:
        stages = inputs / "stages"
        shutil.copytree(Path(arguments.stages).resolve(), stages, symlinks=False)

    job = write_job(arguments, work, reference, netlist, libraries, stages)

    start = time.monotonic()
    try:
        result = subprocess.run([arguments.checker, "--config", job.name], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.wall + 600)
    except subprocess.TimeoutExpired:
        fail(f"the checker ran past its budget of {arguments.wall} s")
    elapsed = time.monotonic() - start
    (work / "eqcheck.out").write_text(result.stdout)
    print(result.stdout.rstrip())

    # Only exit 0 with a verdict of equivalence passes.
    verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    code = result.returncode
    if code == 0 and not (verdicts and "Verdict: EQUIVALENT (exit 0)" in verdicts[-1]):
        code = 5
    meaning = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "checker could not run or gave no verdict"}
    print(f"equivalence: {arguments.top} {arguments.netlist}: "
          f"{meaning.get(code, 'failed')} in {elapsed:.0f} s (exit {code})")
    sys.exit(code)


if __name__ == "__main__":
    main()
