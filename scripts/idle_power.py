#!/usr/bin/env python3
# ============================================================================
# idle_power.py : gated-flop share and idle-to-full power ratio
# ============================================================================

import argparse
import collections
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

# Pins without SAIF activity get propagated guesses from OpenSTA, so nearly
# all of them must come from the simulation.
MIN_ANNOTATED   = 0.95

# names

TOP             = "guarana_nsd"
TRACE_TOP       = "idle_power_trace"
SAIF_SCOPE      = "idle_power_trace/bench/dut"
BENCH_WINDOWS   = {
    "saturated": ("saturated_start_ns", "saturated_end_ns"),
    "idle":      ("idle_start_ns",      "idle_end_ns"),
}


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
            kinds[name] = ("gate", out[0] if out else None)
        elif cell["sequential"]:
            kinds[name] = ("flop", cell["clock_pin"])
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", cell["pins"][outputs[0]].get("function", ""))
            if function in (inputs[0], "!" + inputs[0]):
                kinds[name] = ("buffer", inputs[0])
    return kinds


# ============================================================================
# Clock-gate share
# ============================================================================

def flatten(netlist, liberty, sram_liberty, work):
    reads = [f"read_liberty -lib {lib}" for lib in [liberty] + sram_liberty]
    script = "; ".join(reads + [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo",
        f"write_json {work / 'flat.json'}",
    ])
    run(["yosys", "-q", "-p", script], work / "flatten.log")
    return json.loads((work / "flat.json").read_text())["modules"][TOP]


def gated_share(design, kinds):
    drivers = {}
    for name, cell in design["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, port)

    flops = []
    gates = 0
    for name, cell in design["cells"].items():
        kind = kinds.get(cell["type"], (None, None))
        if kind[0] == "gate":
            gates += 1
        if kind[0] != "flop":
            continue

        bit = cell["connections"][kind[1]][0]
        seen = set()
        gated = False
        while bit in drivers and bit not in seen:
            seen.add(bit)
            driver, port = drivers[bit]
            driver_kind = kinds.get(design["cells"][driver]["type"], (None, None))
            if driver_kind == ("gate", port):
                gated = True
                break
            if driver_kind[0] != "buffer":
                break
            bit = design["cells"][driver]["connections"][driver_kind[1]][0]

        path = cell.get("attributes", {}).get("hdlname", name).split(" ")[:-1]
        flops.append((".".join(path) or TOP, gated))

    if not flops:
        raise CheckError("no flip-flops found in the netlist")
    return flops, gates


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


def build(args, work, netlist, models, srams):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "--threads", "1",
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TRACE_TOP, "--Mdir", str(work / "obj"), "-o", "power_sim"]
    command += [f"-I{folder}" for folder in args.include]
    command += [str(need(f)) for f in args.bench + [args.trace]]
    command += [str(netlist), str(models), str(need(args.own_models))]
    command += [str(s) for s in srams]
    run(command, work / "build.log")
    return need(work / "obj" / "power_sim")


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


def saif_lines(path):
    stack = []
    for line in need(path).open(errors="replace"):
        text = line.strip()
        net = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$", text)
        if net:
            scope = [s for s in stack if s]
            key = "/".join(scope + [net.group(1)])
            yield line, key, (int(net.group(3)), int(net.group(4))), scope[0]
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split()[1])
        scope = [s for s in stack if s]
        top = scope[0] if scope else None
        if text == ")":
            stack.pop()
        elif text.count("(") > text.count(")") and not text.startswith("(INSTANCE "):
            stack.append(None)
        yield line, None, None, top


def saif_duration(path):
    head = need(path).read_text(errors="replace")[:2000]
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not duration or not re.search(r"\(TIMESCALE\s+1ps\)", head):
        raise CheckError(f"{path} has no DURATION or is not in ps")
    return int(duration.group(1))


# OpenSTA reads one top instance, so packages and other top scopes are left
# out of the window file.
def saif_window(early, late, window):
    early_nets = {key: value for _, key, value, top in saif_lines(early)
                  if key and top == TRACE_TOP}
    duration = saif_duration(late) - saif_duration(early)
    count = 0
    with open(window, "w") as stream:
        for line, key, value, top in saif_lines(late):
            if line.lstrip().startswith("(DURATION"):
                line = f"(DURATION {duration})\n"
            elif top is not None and top != TRACE_TOP:
                continue
            elif key:
                if key not in early_nets:
                    raise CheckError(f"{key} is in {late} but not in {early}")
                high = value[0] - early_nets[key][0]
                toggles = value[1] - early_nets[key][1]
                line = re.sub(r"\(T0 \d+\) \(T1 \d+\)",
                              f"(T0 {duration - high}) (T1 {high})", line)
                line = re.sub(r"\(TC \d+\)", f"(TC {toggles})", line)
                count += 1
            stream.write(line)
    if count != len(early_nets):
        raise CheckError(f"{early} and {late} hold different nets")
    return duration


# ============================================================================
# Power
# ============================================================================

def power(args, work, netlist, window, saif):
    env = dict(os.environ,
               POWER_LIBERTY=" ".join(str(need(p)) for p in [args.liberty] + args.sram_liberty),
               POWER_NETLIST=str(netlist),
               POWER_SDC=str(need(args.sdc)),
               POWER_SAIF=str(saif),
               POWER_SCOPE=SAIF_SCOPE)
    log = work / f"power_{window}.log"
    text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(need(args.tcl))],
               log, env=env)

    errors = [l for l in text.splitlines() if l.startswith("Error")]
    if errors:
        raise CheckError(f"{log}: {errors[0]}")

    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        raise CheckError(f"no activity annotation summary in {log}")
    coverage = int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1)))
    if coverage < MIN_ANNOTATED:
        raise CheckError(f"{log}: SAIF covers {100 * coverage:.1f}% of pins, "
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
    print(f"{window:10s} standard cells {cells:9.4f} mW  macros {groups['Macro']:9.4f} mW  "
          f"SAIF pins {100 * coverage:.1f}%")
    return cells


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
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
    here = Path(__file__).resolve().parent
    parser.add_argument("--tcl", default=str(here / "idle_power.tcl"))
    parser.add_argument("--trace", default=str(here / "idle_power_trace.sv"))
    parser.add_argument("--own-models", default=str(here / "idle_power_cells.v"))
    return parser.parse_args()


def main():
    args = arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist snapshot
    netlist = work / "netlist.v"
    shutil.copyfile(need(args.netlist), netlist)
    digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
    print(f"netlist {Path(args.netlist).resolve()} sha256 {digest}")

    # clock-gate share
    kinds = classify(read_liberty(args.liberty))
    design = flatten(netlist, args.liberty, args.sram_liberty, work)
    share = report_gating(*gated_share(design, kinds))
    if args.gating_only:
        return verdict(share, args, None)

    # simulation build
    models = cell_models(args.liberty, work)
    srams = sram_copies(args.sram_model, work)
    check_models(design, models, args.own_models, srams)
    binary = build(args, work, netlist, models, srams)

    # window times
    plusargs = args.plusargs.split()
    plain = work / "workload.log"
    text = simulate(binary, plusargs, plain, args.root)
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise CheckError(f"no BENCH PASS in {plain}")
    figures = dict(re.findall(r"\bFIGURE\s+(\w+)\s+(\S+)", text))
    windows = bench_windows(figures, plain)

    # traced windows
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

    with ThreadPoolExecutor(max_workers=4) as pool:
        traces = dict(zip(edges, pool.map(trace, edges)))

    saifs = {}
    for window, (start, end) in windows.items():
        saifs[window] = work / f"{window}.saif"
        duration = saif_window(traces[start], traces[end], saifs[window])
        print(f"{window:10s} window {start:.0f} to {end:.0f} ns, SAIF {duration / 1000:.0f} ns")

    # power per window
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = pool.map(lambda w: power(args, work, netlist, w, saifs[w]), windows)
        power_mw = dict(zip(windows, results))

    # figures
    if power_mw["saturated"] <= 0.0:
        raise CheckError("no standard-cell power in the saturated window")
    ratio = 100.0 * power_mw["idle"] / power_mw["saturated"]
    print(f"FIGURE idle_power_mw {power_mw['idle']:.4f}")
    print(f"FIGURE full_power_mw {power_mw['saturated']:.4f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    return verdict(share, args, ratio)


# Seen to fail: with every clock gate of the synthesized netlist replaced by
# a clkbuf, the share fell to 0.00% and the run ended with exit status 1.
def verdict(share, args, ratio):
    failures = []
    if share < args.gated_limit:
        failures.append(f"gated flops {share:.2f}% below {args.gated_limit:g}%")
    if ratio is not None and ratio > args.ratio_limit:
        failures.append(f"idle ratio {ratio:.2f}% above {args.ratio_limit:g}%")
    for failure in failures:
        print(f"IDLE POWER FAIL: {failure}")
    if failures:
        return 1
    print("IDLE POWER PASS" if ratio is not None else "GATING PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"IDLE POWER FAIL: {error}")
        sys.exit(1)
