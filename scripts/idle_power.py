#!/usr/bin/env python3
# ============================================================================
# idle_power.py : gated-flop share and idle-to-full power ratio
# ============================================================================

import argparse
import collections
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# limits of the specification
RATIO_LIMIT_PCT = 15.0
GATED_LIMIT_PCT = 85.0
IDLE_WINDOW_NS  = 100000.0

# Pins without simulated activity get propagated guesses from OpenSTA, so
# nearly all of them must come from the simulation.
MIN_ANNOTATED   = 0.95

# processes and threads
BUILD_JOBS      = 3
TRACE_WORKERS   = 3
STA_WORKERS     = 2
STA_THREADS     = 1

# names
TOP             = "guarana_nsd"
TRACE_TOP       = "idle_power_trace"
DUT_SCOPE       = ("idle_power_trace", "bench", "dut")
BENCH_WINDOWS   = {
    "saturated": ("saturated_start_ns", "saturated_end_ns"),
    "idle":      ("idle_start_ns",      "idle_end_ns"),
}
PLANTS          = ("free-running-gated-clocks",)

# Diodes are left out of the Verilog netlist but not out of its SPEF.
SPEF_ABSENT     = re.compile(r"^ANTENNA_\d+$")

PLAIN_NAME      = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


# ============================================================================
# Tools
# ============================================================================

def run(command, log, cwd=None, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                cwd=cwd, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}\n"
                         + "\n".join(tail))
    return Path(log).read_text(errors="replace")


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(need(path).read_bytes())
    return hasher.hexdigest()


# ============================================================================
# Liberty cells
# ============================================================================

def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    for raw in need(path).open():
        line = re.sub(r'"[^"]*"', lambda m: m.group(0).replace("{", "").replace("}", ""),
                      raw.strip())
        group = re.match(r'(\w+)\s*\((.*)\)\s*\{', line)
        if group:
            kind = group.group(1)
            name = group.group(2).split(",")[0].strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "clock_pin": None, "gate": False, "sequential": False}
                cells[name] = cell
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and cell is not None and len(stack) >= 2:
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "cell" and key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif kind == "pin" and len(stack) == 3:
                cell["pins"].setdefault(name, {})[key] = value.strip()
            elif (kind, key) in (("ff", "clocked_on"), ("latch", "enable")):
                cell["sequential"] = True
                cell["clock_pin"] = re.sub(r"[!()\s]", "", value)
        for _ in range(line.count("}")):
            if stack.pop()[0] == "cell":
                cell = None
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        if cell["gate"]:
            out = [p for p, a in cell["pins"].items() if a.get("clock_gate_out_pin") == "true"]
            clock = [p for p, a in cell["pins"].items() if a.get("clock_gate_clock_pin") == "true"]
            kinds[name] = ("gate", out[0] if out else None, clock[0] if clock else None)
        elif cell["sequential"]:
            kinds[name] = ("flop", cell["clock_pin"], None)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", cell["pins"][outputs[0]].get("function", ""))
            if function in (inputs[0], "!" + inputs[0]):
                kinds[name] = ("buffer", inputs[0], outputs[0])
    return kinds


# ============================================================================
# Clock-gate share
# ============================================================================

def flatten(netlist, liberty, sram_liberty, work):
    reads = [f"read_liberty -lib {lib}" for lib in [liberty] + sram_liberty]
    script = "; ".join(reads + [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
        f"write_json {work / 'hierarchy.json'}",
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo",
        f"write_json {work / 'flat.json'}",
    ])
    run(["yosys", "-q", "-p", script], work / "flatten.log")
    design = json.loads((work / "flat.json").read_text())["modules"][TOP]
    modules = json.loads((work / "hierarchy.json").read_text())["modules"]
    design["paths"] = instance_paths(modules)
    unplaced = [name for name in design["cells"] if name not in design["paths"]]
    if unplaced:
        raise CheckError(f"{len(unplaced)} flattened cells have no instance path, first {unplaced[0]}")
    return design


# Flattening joins instance names with '.', which the netlist's own names
# also hold (g_lane[0].u_lane), so each cell's path of instances is taken
# from the hierarchy before flattening. The hdlname attribute holds the RTL
# hierarchy instead of the netlist's.
def instance_paths(modules):
    paths = {}

    def walk(module, prefix):
        for name, cell in modules[module]["cells"].items():
            child = modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox") \
                    and child.get("cells"):
                walk(cell["type"], prefix + (name,))
            else:
                paths[".".join(prefix + (name,))] = prefix + (name,)

    walk(TOP, ())
    return paths


def connectivity(design):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in design["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"][port]:
                if direction == "output":
                    drivers[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    return drivers, loads


def kind_of(design, kinds, name):
    return kinds.get(design["cells"][name]["type"], (None, None, None))


# Each flop's clock is followed back through buffers and inverters. The nets
# passed on the way from a gate are that gate's clock tree.
def gated_share(design, kinds, drivers):
    flops = []
    gates = 0
    gated_nets = {}
    for name, cell in design["cells"].items():
        kind = kind_of(design, kinds, name)
        if kind[0] == "gate":
            gates += 1
        if kind[0] != "flop":
            continue

        bit = cell["connections"][kind[1]][0]
        path = []
        gate = None
        while bit in drivers and bit not in path:
            path.append(bit)
            driver, port = drivers[bit]
            driver_kind = kind_of(design, kinds, driver)
            if driver_kind[:2] == ("gate", port):
                gate = driver
                break
            if driver_kind[0] != "buffer" or port != driver_kind[2]:
                break
            bit = design["cells"][driver]["connections"][driver_kind[1]][0]
        if gate:
            for net in path:
                gated_nets[net] = gate

        path = design["paths"][name]
        hierarchy = path[:-1] if len(path) > 1 else name.split("/")[:-1]
        flops.append((".".join(hierarchy) or TOP, gate is not None))

    if not flops:
        raise CheckError("no flip-flops found in the netlist")
    return flops, gates, gated_nets


def report_gating(flops, gates):
    gated = sum(1 for _, g in flops if g)
    ungated = collections.Counter(p for p, g in flops if not g)
    share = 100.0 * gated / len(flops)

    print(f"flops {len(flops)}  gated {gated}  ungated {len(flops) - gated}  clock gates {gates}")
    if ungated:
        print("ungated flops by instance:")
        for prefix, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:6d}  {prefix}")
    print(f"FIGURE gated_flop_pct {share:.2f}")
    return share


# ============================================================================
# Netlist simulation
# ============================================================================

def cell_models(liberty, work):
    models = work / "cells.v"
    script = (f"read_liberty -ignore_miss_func {liberty}; "
              f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", script], work / "cells.log")
    return models


def check_models(design, models, own_models, srams):
    modelled = set()
    for path in [models, own_models] + srams:
        modelled |= set(re.findall(r"^\s*module\s+\\?(\w+)", need(path).read_text(), re.M))
    missing = sorted({c["type"] for c in design["cells"].values()} - modelled)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))


def sram_copies(sram_models, work):
    copies = []
    for model in sram_models:
        text = need(model).read_text()
        quiet, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1", r"\g<1>0", text)
        if count != 1:
            raise CheckError(f"VERBOSE parameter not found in {model}")
        copy = work / Path(model).name
        copy.write_text(quiet)
        copies.append(copy)
    return copies


def build_command(args, work, netlist, models, srams):
    command = ["verilator", "--binary", "--timing", "--assert",
               "-j", str(BUILD_JOBS), "--threads", "1",
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TRACE_TOP, "--Mdir", str(work / "obj"), "-o", "power_sim"]
    command += [f"-I{folder}" for folder in args.include]
    command += [str(need(f)) for f in args.bench + [args.trace]]
    command += [str(netlist), str(models), str(need(args.own_models))]
    command += [str(s) for s in srams]
    return command


def simulate(binary, plusargs, log, root):
    text = run([str(binary)] + plusargs, log, cwd=root)
    for bad in ("BENCH FAIL", "%Error", "Assertion failed"):
        if bad in text:
            raise CheckError(f"'{bad}' in {log}")
    return text


def bench_windows(figures, log):
    windows = {}
    for window, (start, end) in BENCH_WINDOWS.items():
        if start not in figures or end not in figures:
            raise CheckError(f"FIGURE {start} or {end} missing from {log}")
        try:
            windows[window] = (float(figures[start]), float(figures[end]))
        except ValueError:
            raise CheckError(f"FIGURE {start} or {end} is not a number in {log}")
        if windows[window][1] <= windows[window][0]:
            raise CheckError(f"{window} window is empty in {log}")
    idle = windows["idle"][1] - windows["idle"][0]
    if idle < IDLE_WINDOW_NS - 1.0:
        raise CheckError(f"idle window is {idle:.0f} ns, shorter than {IDLE_WINDOW_NS:.0f} ns")
    return windows


# The build and the traced runs take most of the time, so a later run with
# the same inputs (the bad input among them) takes the traces of the last.
def simulation(args, work, netlist, design):
    models = cell_models(args.liberty, work)
    srams = sram_copies(args.sram_model, work)
    check_models(design, models, args.own_models, srams)
    command = build_command(args, work, netlist, models, srams)
    plusargs = args.plusargs.split()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    included = [f for folder in args.include for f in sorted(Path(folder).iterdir()) if f.is_file()]
    sources = args.bench + [args.trace, netlist, models, args.own_models] + srams + included
    key = digest(sources, " ".join(command + plusargs) + version)

    record = work / "simulation.json"
    with open(work / "simulation.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if record.is_file():
            saved = json.loads(record.read_text())
            if saved.get("key") == key and all(Path(t).is_file() for t in saved["traces"].values()):
                print(f"simulation reused, inputs sha256 {key[:16]}")
                return saved["windows"], {float(e): Path(t) for e, t in saved["traces"].items()}
        record.unlink(missing_ok=True)

        run(command, work / "build.log")
        binary = need(work / "obj" / "power_sim")

        # window times
        plain = work / "workload.log"
        text = simulate(binary, plusargs, plain, args.root)
        if not re.search(r"^BENCH PASS\s*$", text, re.M):
            raise CheckError(f"no BENCH PASS in {plain}")
        figures = dict(re.findall(r"\bFIGURE\s+(\w+)\s+(\S+)", text))
        windows = bench_windows(figures, plain)

        # traced runs
        # Each traced run repeats the plain run up to its end time, so every
        # figure that it prints must match.
        edges = sorted({t for window in windows.values() for t in window})

        def trace(end_ns):
            saif = work / f"trace_{edges.index(end_ns)}.saif"
            saif.unlink(missing_ok=True)
            log = saif.with_suffix(".log")
            text = simulate(binary, plusargs + [f"+power_saif={saif}", f"+power_end_ns={end_ns}"],
                            log, args.root)
            for name, value in re.findall(r"\bFIGURE\s+(\w+)\s+(\S+)", text):
                if figures.get(name) != value:
                    raise CheckError(f"{log} differs from {plain}: FIGURE {name} {value}")
            if abs(saif_duration(saif) - 1000 * end_ns) > 1:
                raise CheckError(f"{saif} ends at {saif_duration(saif)} ps, not at {end_ns} ns")
            return saif

        with ThreadPoolExecutor(max_workers=TRACE_WORKERS) as pool:
            traces = dict(zip(edges, pool.map(trace, edges)))

        record.write_text(json.dumps({"key": key, "windows": windows,
                                      "traces": {str(e): str(t) for e, t in traces.items()}}))
    return windows, traces


# ============================================================================
# Activity
# ============================================================================

def saif_duration(path):
    head = need(path).read_text(errors="replace")[:2000]
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not duration or not re.search(r"\(TIMESCALE\s+1ps\)", head):
        raise CheckError(f"{path} has no DURATION or is not in ps")
    return int(duration.group(1))


# Keys are the instance path below the design's top and the net name, so
# the nets of the top level have an empty path.
def saif_counts(path):
    counts = {}
    stack = []
    scope = []
    depth = len(DUT_SCOPE)
    net = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
    for line in need(path).open(errors="replace"):
        text = line.strip()
        found = net.match(text)
        if found:
            if tuple(scope[:depth]) == DUT_SCOPE:
                name = found.group(1).replace("\\", "")
                counts[(tuple(scope[depth:]), name)] = (int(found.group(3)), int(found.group(4)))
        elif text.startswith("(INSTANCE "):
            stack.append(True)
            scope.append(text.split(None, 1)[1])
        elif text == ")":
            if stack.pop():
                scope.pop()
        elif text.count("(") > text.count(")"):
            stack.append(False)
    if not counts:
        raise CheckError(f"no nets of {'/'.join(DUT_SCOPE)} in {path}")
    return counts


def window_counts(early, late):
    first = saif_counts(early)
    last = saif_counts(late)
    if first.keys() != last.keys():
        raise CheckError(f"{early} and {late} hold different nets")
    duration = saif_duration(late) - saif_duration(early)
    counts = {}
    for key, (high, toggles) in last.items():
        counts[key] = (high - first[key][0], toggles - first[key][1])
        if not 0 <= counts[key][0] <= duration or counts[key][1] < 0:
            raise CheckError(f"{key} has counts outside the window in {late}")
    return counts, duration


def cell_pins(cell):
    pins = []
    for port, bits in cell["connections"].items():
        if len(bits) == 1:
            pins.append(port)
        else:
            pins += [f"{port}[{index}]" for index in range(len(bits))]
    return pins


# OpenSTA keeps an escaped Verilog name with a backslash before each bus
# bracket, divider and backslash.
def sta_name(path):
    return "/".join(part if PLAIN_NAME.match(part) else re.sub(r"([\[\]/\\])", r"\\\1", part)
                    for part in path)


# The SAIF reader cannot take the flat netlist's instance names, which hold
# '/', so every pin gets its simulated toggle density and duty by command.
def activity_table(design, counts):
    ports = {}
    for port, attributes in design["ports"].items():
        if attributes["direction"] != "input":
            continue
        width = len(attributes["bits"])
        names = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
        for name in names:
            if ((), name) not in counts:
                raise CheckError(f"input port {name} is not in the SAIF")
            ports[name] = counts[((), name)]

    pins = {}
    for name, cell in design["cells"].items():
        path = design["paths"][name]
        for pin in cell_pins(cell):
            if (path, pin) in counts:
                pins[(name, pin)] = counts[(path, pin)]
    return ports, pins


def write_activity(path, design, ports, pins, duration_ps):
    duration_ns = duration_ps / 1000.0
    with open(path, "w") as stream:
        stream.write(f"# {len(ports)} input ports and {len(pins)} pins over {duration_ns:.3f} ns\n")
        for port, (high, toggles) in sorted(ports.items()):
            stream.write(f"port_activity {{{port}}} {toggles / duration_ns:.9g} "
                         f"{high / duration_ps:.9g}\n")
        for (instance, pin), (high, toggles) in pins.items():
            name = sta_name(design["paths"][instance])
            stream.write(f"pin_activity {{{name}/{pin}}} "
                         f"{toggles / duration_ns:.9g} {high / duration_ps:.9g}\n")


# ============================================================================
# Bad input
# ============================================================================

# Every pin of a gated clock tree gets the activity of the free-running clock
# port above its gate. The simulation and the function stay as they were.
def plant_free_clocks(design, kinds, drivers, loads, gated_nets, ports, pins):
    port_bits = {}
    for port, attributes in design["ports"].items():
        if attributes["direction"] == "input" and len(attributes["bits"]) == 1:
            port_bits[attributes["bits"][0]] = port

    # Nets between cascaded gates are planted on the way up as well.
    def root(gate):
        bit = design["cells"][gate]["connections"][kind_of(design, kinds, gate)[2]][0]
        seen = []
        while bit not in port_bits:
            if bit in seen or bit not in drivers:
                raise CheckError(f"clock of gate {gate} reaches no input port")
            seen.append(bit)
            driver, port = drivers[bit]
            kind = kind_of(design, kinds, driver)
            if kind[0] == "buffer" and port == kind[2]:
                bit = design["cells"][driver]["connections"][kind[1]][0]
            elif kind[0] == "gate" and port == kind[1]:
                bit = design["cells"][driver]["connections"][kind[2]][0]
            else:
                raise CheckError(f"clock of gate {gate} passes {driver}, no buffer or gate")
        return port_bits[bit], seen

    planted = {}
    roots = {}
    nets = set()
    for bit, gate in gated_nets.items():
        if gate not in roots:
            roots[gate] = root(gate)
        clock, above = roots[gate]
        for net in [bit] + above:
            nets.add(net)
            for instance, pin in [drivers[net]] + loads[net]:
                planted[(instance, pin)] = ports[clock]
    missing = [key for key in planted if key not in pins]
    if missing:
        raise CheckError(f"{len(missing)} gated clock pins have no activity, first {missing[0]}")
    changed = sum(1 for key, value in planted.items() if pins[key] != value)
    pins.update(planted)
    clocks = collections.Counter(clock for clock, _ in roots.values())
    print(f"planted  {len(planted)} pins on {len(nets)} clock nets below "
          f"{', '.join(f'{n} gates of {c}' for c, n in sorted(clocks.items()))} "
          f"set to the clock port, {changed} changed")
    if changed == 0:
        raise CheckError("the planted activity changes no pin")


# ============================================================================
# Power
# ============================================================================

def power(args, netlist, window, activity, expected):
    env = dict(os.environ,
               POWER_LIBERTY=" ".join(str(need(p)) for p in [args.liberty] + args.sram_liberty),
               POWER_NETLIST=str(netlist),
               POWER_SDC=str(need(args.sdc)),
               POWER_SPEF=str(need(args.spef)) if args.spef else "",
               POWER_ACTIVITY=str(activity))
    log = activity.parent / f"power_{window}.log"
    text = run(["sta", "-no_init", "-no_splash", "-threads", str(STA_THREADS), "-exit",
                str(need(args.tcl))], log, env=env)

    errors = [l for l in text.splitlines() if l.startswith("Error")]
    if errors:
        raise CheckError(f"{log}: {errors[0]}")
    if not re.search(r"^POWER SCRIPT DONE$", text, re.M):
        raise CheckError(f"{log} ends early")

    # parasitics
    wires = "no parasitics, wire load only"
    if args.spef:
        absent = set()
        for warning in re.findall(r"^Warning 16\d\d: .*$", text, re.M):
            name = re.search(r" (?:instance|net) ([^\s:]+)\S* not found\.?$", warning)
            if not name or not SPEF_ABSENT.match(name.group(1)):
                raise CheckError(f"{log}: {warning}")
            absent.add(name.group(1))
        wires = f"SPEF, {len(absent)} diodes absent from the netlist"

    # annotation
    set_pins = re.search(r"^ACTIVITY SET (\d+) pins (\d+) ports$", text, re.M)
    rows = dict((k, int(v)) for k, v in re.findall(r"^(\w+)\s+(\d+)\s*$",
                text.split("ACTIVITY ANNOTATION", 1)[-1].split("POWER REPORT", 1)[0], re.M))
    if not set_pins or "unannotated" not in rows:
        raise CheckError(f"no activity annotation summary in {log}")
    if int(set_pins.group(1)) != expected:
        raise CheckError(f"{log}: {set_pins.group(1)} pins set of {expected} in {activity}")
    missing = rows["unannotated"]
    annotated = sum(v for k, v in rows.items() if k != "unannotated")
    coverage = annotated / max(annotated + missing, 1)
    if coverage < MIN_ANNOTATED:
        raise CheckError(f"{log}: simulation covers {100 * coverage:.1f}% of pins, "
                         f"the rest would be guessed by propagation")

    groups = {}
    number = r"([-+0-9.eE]+)"
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}", text, re.M)
        if not row:
            raise CheckError(f"no {group} row in {log}")
        groups[group] = float(row.group(4)) * 1e3

    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    rest = groups["Total"] - groups["Macro"] - groups["Pad"]
    if abs(cells - rest) > 1e-3 * max(groups["Total"], 1e-6):
        raise CheckError(f"{log}: power rows do not add up to the total")
    print(f"{window:10s} standard cells {cells:9.4f} mW (sequential {groups['Sequential']:.4f}, "
          f"combinational {groups['Combinational']:.4f}, clock {groups['Clock']:.4f})  "
          f"macros {groups['Macro']:.4f} mW")
    print(f"{window:10s} activity on {100 * coverage:.2f}% of pins "
          f"({set_pins.group(1)} pins, {set_pins.group(2)} ports set), {wires}")
    return cells


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-liberty", nargs="+", required=True)
    parser.add_argument("--sram-model", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--include", nargs="*", default=[])
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--root", default=".")
    parser.add_argument("--ratio-limit", type=float, default=RATIO_LIMIT_PCT)
    parser.add_argument("--gated-limit", type=float, default=GATED_LIMIT_PCT)
    parser.add_argument("--gating-only", action="store_true")
    parser.add_argument("--plant", choices=PLANTS)
    here = Path(__file__).resolve().parent
    parser.add_argument("--tcl", default=str(here / "idle_power.tcl"))
    parser.add_argument("--trace", default=str(here / "idle_power_trace.sv"))
    parser.add_argument("--own-models", default=str(here / "idle_power_cells.v"))
    return parser.parse_args()


def main(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist snapshot
    netlist = work / "netlist.v"
    shutil.copyfile(need(args.netlist), netlist)
    print(f"netlist {Path(args.netlist).resolve()} sha256 {digest([netlist])[:16]}")
    if args.spef:
        print(f"spef    {Path(args.spef).resolve()} sha256 {digest([args.spef])[:16]}")

    # clock-gate share
    kinds = classify(read_liberty(args.liberty))
    design = flatten(netlist, args.liberty, args.sram_liberty, work)
    drivers, loads = connectivity(design)
    flops, gates, gated_nets = gated_share(design, kinds, drivers)
    share = report_gating(flops, gates)
    if args.gating_only:
        return verdict("gating", share, args, None)

    # activity per window
    windows, traces = simulation(args, work, netlist, design)
    output = work / "bad" if args.plant else work
    output.mkdir(exist_ok=True)
    activities = {}
    for window, (start, end) in windows.items():
        counts, duration = window_counts(traces[start], traces[end])
        ports, pins = activity_table(design, counts)
        if args.plant:
            plant_free_clocks(design, kinds, drivers, loads, gated_nets, ports, pins)
        activities[window] = (output / f"{window}_activity.tcl", len(pins))
        write_activity(activities[window][0], design, ports, pins, duration)
        print(f"{window:10s} window {start:.0f} to {end:.0f} ns, {duration / 1000:.0f} ns simulated")

    # power per window
    with ThreadPoolExecutor(max_workers=STA_WORKERS) as pool:
        results = pool.map(lambda w: power(args, netlist, w, *activities[w]), windows)
        power_mw = dict(zip(windows, results))

    # figures
    if power_mw["saturated"] <= 0.0:
        raise CheckError("no standard-cell power in the saturated window")
    ratio = 100.0 * power_mw["idle"] / power_mw["saturated"]
    print(f"FIGURE idle_power_mw {power_mw['idle']:.4f}")
    print(f"FIGURE full_power_mw {power_mw['saturated']:.4f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    return verdict("idle_power", share, args, ratio)


# Seen to fail: with every clock gate of the synthesized netlist replaced by
# a clkbuf, the share fell to 0.00% and the run ended with exit status 1.
def verdict(name, share, args, ratio):
    failures = []
    if share < args.gated_limit:
        failures.append(f"gated flops {share:.2f}% below {args.gated_limit:g}%")
    if ratio is not None and ratio > args.ratio_limit:
        failures.append(f"idle ratio {ratio:.2f}% above {args.ratio_limit:g}%")
    if failures:
        print(f"CHECK {name} FAIL: {', '.join(failures)}")
        return 1
    print(f"CHECK {name} PASS")
    return 0


if __name__ == "__main__":
    options = arguments()
    try:
        sys.exit(main(options))
    except CheckError as error:
        reason, *details = str(error).splitlines()
        for line in details:
            print(line)
        print(f"CHECK {'gating' if options.gating_only else 'idle_power'} FAIL: {reason}")
        sys.exit(1)
