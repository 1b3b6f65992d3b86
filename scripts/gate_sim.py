# ============================================================================
# gate_sim.py : netlist reading and Icarus runs for netlist checks
# ============================================================================

import json
import re
import subprocess
from pathlib import Path

TOP        = "guarana_nsd"
CELL_MODEL = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog"

# Functional cell models, with every flop and data latch given a 1 ns
# clock-to-Q. Combinational cells, clock buffers and the latch inside the
# kit's clock gate stay at zero delay, so a skewed clock tree cannot race the
# data that it clocks. The kit's clock gate model is used as it stands.
MODEL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]

PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|"
                          r"clkdlybuf4s\d+|dlybuf4s\d+s)_\d+$")
CLOCK_GATE   = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
INVERTER     = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")


class CheckError(Exception):
    pass


# ============================================================================
# Tools
# ============================================================================

def need(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run([str(c) for c in command], stdout=stream,
                                    stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"{Path(command[0]).name} failed (exit {result.returncode}), "
                         f"see {log}\n{tail}")
    return text


# ============================================================================
# Simulation models
# ============================================================================

def cell_models(pdk_root):
    folder = Path(pdk_root) / CELL_MODEL
    return [need(folder / "primitives.v"), need(folder / "sky130_fd_sc_hd.v")]


# The kit's SRAM models read mem before declaring it, which Icarus rejects,
# and print every access. Run-time copies declare it first and stay quiet.
def sram_models(pdk_root, names, work):
    copies = []
    for name in names:
        text = need(Path(pdk_root) / SRAM_MODEL / f"{name}.v").read_text()
        declaration = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\n",
                                text, re.M)
        if not declaration:
            raise CheckError(f"no mem declaration in the {name} model")
        text = text[:declaration.start()] + text[declaration.end():]
        text, moved = re.subn(r"(parameter\s+T_HOLD[^\n]*\n)",
                              lambda m: m.group(1) + declaration.group(0), text)
        text, quiet = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1", r"\g<1>0", text)
        if moved != 1 or quiet != 1:
            raise CheckError(f"the {name} model no longer has T_HOLD and VERBOSE parameters")
        copy = Path(work) / f"{name}.v"
        copy.write_text(text)
        copies.append(copy)
    return copies


def compile_bench(bench, top, netlist, pdk_root, srams, work, timeout, defines=()):
    binary = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", binary, "-s", top] + MODEL_DEFINES
    command += [f"-D{d}" for d in defines]
    command += [need(bench)] + cell_models(pdk_root) + sram_models(pdk_root, srams, work)
    command += [need(netlist)]
    run(command, Path(work) / f"{top}_compile.log", timeout)
    return binary


def simulate(binary, plusargs, log, timeout):
    return run(["vvp", "-n", binary] + list(plusargs), log, timeout)


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, module):
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.directions = {name: port["direction"] for name, port in module["ports"].items()}
        self.cells = {}
        self.driver = {}
        for name, cell in module["cells"].items():
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if len(bits) == 1}
            self.cells[name] = (cell["type"], pins)
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = (name, pin)
        self.port_bit = {}
        for name, bits in self.ports.items():
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                self.port_bit.setdefault(bit, label)

    def type_of(self, cell):
        return self.cells[cell][0]

    def pin(self, cell, pin):
        return self.cells[cell][1].get(pin)

    # Driver of a bit behind any buffers and delay cells: a cell and pin, a
    # port name, a constant or None.
    def source(self, bit, through=PASS_THROUGH):
        for _ in range(1000):
            if isinstance(bit, str):
                return ("constant", bit)
            if bit in self.driver:
                cell, pin = self.driver[bit]
                if through.match(self.type_of(cell)):
                    bit = self.pin(cell, "A")
                    continue
                return ("cell", cell, pin)
            if bit in self.port_bit:
                return ("port", self.port_bit[bit])
            return None
        raise CheckError("buffer loop in the netlist")


# Cells are read from the simulation models themselves, so that a cell which
# the simulation lacks stops the trace too. Yosys takes no delay on a UDP.
def read_netlist(netlist, pdk_root, srams, work, timeout):
    models = [need(Path(pdk_root) / CELL_MODEL / "sky130_fd_sc_hd.v")]
    models += [need(Path(pdk_root) / SRAM_MODEL / f"{name}.v") for name in srams]
    flat = Path(work) / "flat.json"
    script = "; ".join([f"read_verilog -lib -DFUNCTIONAL -DUNIT_DELAY= {m}" for m in models] + [
        f"read_verilog {need(netlist)}",
        f"hierarchy -check -top {TOP}",
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo",
        f"write_json {flat}",
    ])
    run(["yosys", "-q", "-p", script], Path(work) / "flatten.log", timeout)
    return Netlist(json.loads(flat.read_text())["modules"][TOP])
