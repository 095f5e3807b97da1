"""Cell models, netlist parsing and simulator runs used by the project's own checks"""

import pathlib
import re
import shlex
import shutil
import subprocess
import sys

FLAVOURS = ("L", "SL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path


def plain(name):
    """A name as the chain files and reports give it, without Verilog escapes"""
    return name.strip().lstrip("\\").replace("\\", "")


def cell_models(stdcell, folder):
    """The kit's RVT models, and run-time copies renamed for the LVT and SLVT cells

    The kit ships behavioural models for RVT only, and the flow's empty modules for
    taps, fill and decap. The other flavours have the same function and pins, so each
    copy only renames the modules and drops the primitives, which the RVT files
    already define.
    """
    sources = sorted(pathlib.Path(stdcell).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources or not (pathlib.Path(stdcell) / "empty.v").is_file():
        fail(f"no cell models in {stdcell}")
    sources.append(pathlib.Path(stdcell) / "empty.v")
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = list(sources)
    for flavour in FLAVOURS:
        for source in sources:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read_text(), flags=re.S | re.M)
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            target = folder / f"{flavour}VT_{source.name}"
            if not target.is_file() or target.read_text() != text:
                target.write_text(text)
            files.append(target)
    return files


def bits(connection):
    """Net names of a pin connection, least significant bit first"""
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [plain(part) for part in connection[1:-1].split(",")]
        return list(reversed(parts))
    return [plain(connection)] if connection else []


class Netlist:
    """Instances and drivers of one flat Verilog module as the layout tool writes it"""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in KEYWORDS:
                continue
            pins = {pin: bits(connection) for pin, connection in PIN.findall(match.group(3))}
            self.instances[name] = (cell, pins, match.span(3))
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("scan_out"):
                    for index, net in enumerate(nets):
                        self.drivers[net] = (name, pin, index)
        for match in ASSIGN.finditer(self.text):
            self.drivers[plain(match.group(1))] = ("assign", plain(match.group(2)), 0)
        if not self.instances:
            fail(f"{path} holds no instances")

    def trace(self, net):
        """Follow a net back through buffers and inverters to the pin that drives it

        Returns the instance, its pin and bit, and the number of inversions passed.
        """
        inversions = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, 0, inversions
            name, pin, index = driver
            if name == "assign":
                net = pin
                continue
            cell = self.instances[name][0]
            if re.match(r"(BUF|HB\d)", cell):
                net = self.instances[name][1]["A"][0]
            elif cell.startswith("INV"):
                net = self.instances[name][1]["A"][0]
                inversions += 1
            else:
                return name, pin, index, inversions
        fail(f"{self.path}: the drivers of {net} form a loop")


def simulate(template, files, top, folder, name, timeout):
    """Compile and run one simulation, and return its exit status and output

    The command comes from the make include in tools/, with {files} standing for a
    file list and {top} for the top module.
    """
    folder = pathlib.Path(folder)
    listing = folder / f"{name}.f"
    listing.write_text("".join(f"{pathlib.Path(file).resolve()}\n" for file in files))
    command = [part.format(files=listing, top=top) for part in shlex.split(template)]
    if not command or shutil.which(command[0]) is None:
        fail(f"simulator command '{template}' cannot be found")
    log = folder / f"{name}.log"
    print(f"running {name}: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        log.write_text(output.decode() if isinstance(output, bytes) else output)
        fail(f"{name} ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    return result.returncode, result.stdout, log
