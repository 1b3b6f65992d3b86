#!/usr/bin/env python3
# ============================================================================
# xprop_sim.py : unknown control outputs after reset, Icarus
# ============================================================================

import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import TOP, CheckError, compile_bench, need, simulate

CHECK     = "xprop"
BENCH_TOP = "nsd_xprop_tb"

# Every output of the block is one of these. sym_data and sym_channel have a
# meaning only in a transfer, and ahb_hrdata only in the data phase of a read,
# so they are reported but not judged. Read data is judged per access below.
# scan_out is judged because the interface gives it no idle value.
CONTROL = ["dump_ready", "sym_valid", "sym_first", "sym_last", "dec_ready",
           "ahb_hreadyout", "ahb_hresp", "irq", "scan_out"]
DATA    = ["sym_data", "sym_channel", "ahb_hrdata"]

# minimum reset length of the specification
RESET_NS = 60.0
CYCLES   = 400

# ID register: 0x4E53, version 0x01, LANES
ID_BASE  = 0x4E530100


# ============================================================================
# Inputs
# ============================================================================

def netlist_outputs(netlist):
    text = need(netlist).read_text()
    module = re.search(rf"^\s*module\s+{TOP}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"no module {TOP} in {netlist}")
    outputs = re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?(\w+)\s*;",
                         module.group(1), re.M)
    if not outputs:
        raise CheckError(f"no output declared in module {TOP} of {netlist}")
    return outputs


def id_value(rtl):
    package = need(Path(rtl) / "nsd_pkg.sv").read_text()
    lanes = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package)
    if not lanes:
        raise CheckError(f"no LANES in {Path(rtl) / 'nsd_pkg.sv'}")
    return ID_BASE | int(lanes.group(1))


# ============================================================================
# Result
# ============================================================================

RESET  = re.compile(r"^XPROP reset core (held|skipped) ([\d.]+) ns ahb (held|skipped) ([\d.]+) ns$")
PORT   = re.compile(r"^XPROP port (\w+) checked (\d+) unknown (\d+)(?: first ([\d.]+) ns)?$")
ACCESS = re.compile(r"^XPROP access (read|write) 0x([0-9a-f]{3}) data (\S+) resp (\S) "
                    r"ready (\S) waits (\d+) expect ([0-9a-f]{8})$")
LAST   = re.compile(r"^XPROP last((?: \w+=[01xz]+)+)$")
OTHER  = [re.compile(p) for p in (
    r"^XPROP done$",
    r"^\S+:\d+: \$finish called at \d+ \(\S+\)$",
    r"^\s*\d+ WARNING: Writing and reading addr0=[01xz]+ and addr1=[01xz]+ simultaneously!$",
)]


def judge(text, log, outputs, cycles):
    reset = None
    ports = {}
    accesses = []
    last = {}
    for line in text.splitlines():
        if LAST.match(line):
            last.update(item.split("=") for item in LAST.match(line).group(1).split())
        elif RESET.match(line):
            reset = RESET.match(line).groups()
        elif PORT.match(line):
            name, checked, unknown, first = PORT.match(line).groups()
            ports[name] = (int(checked), int(unknown), first)
        elif ACCESS.match(line):
            accesses.append(ACCESS.match(line).groups())
        elif not any(p.match(line) for p in OTHER):
            raise CheckError(f"unparsed line in {log}: {line}")
    if "XPROP done" not in text.splitlines() or reset is None:
        raise CheckError(f"simulation did not finish, see {log}")

    unlisted = sorted(set(outputs) - set(CONTROL) - set(DATA))
    if unlisted:
        raise CheckError("outputs neither control nor data: " + ", ".join(unlisted))
    missing = sorted((set(CONTROL) | set(DATA)) - (set(ports) & set(last)))
    if missing:
        raise CheckError("no result for output " + ", ".join(missing))

    print(f"reset: core {reset[0]} {float(reset[1]):.1f} ns, ahb {reset[2]} {float(reset[3]):.1f} ns")
    problems = []

    # outputs
    print(f"{'output':14s}  {'kind':7s}  {'samples':>7}  {'unknown':>7}  {'first unknown':13s}  "
          f"last value")
    for name in CONTROL + DATA:
        checked, unknown, first = ports[name]
        kind = "control" if name in CONTROL else "data"
        when = f"{float(first):.3f} ns" if first else "-"
        print(f"{name:14s}  {kind:7s}  {checked:7d}  {unknown:7d}  {when:13s}  {last[name]}")
        if name in CONTROL and checked < cycles:
            problems.append(f"{name} sampled {checked} times, fewer than {cycles}")

    unknown = [name for name in CONTROL if ports[name][1]]
    if unknown:
        problems.insert(0, f"control outputs unknown after reset ({len(unknown)} of "
                        f"{len(CONTROL)}): " + ", ".join(unknown))

    # register accesses
    print(f"{'access':6s}  {'address':7s}  {'data':8s}  {'expect':8s}  resp  waits")
    id_read = False
    for kind, address, data, resp, ready, waits, expected in accesses:
        print(f"{kind:6s}  0x{address:5s}  {data:8s}  {expected:8s}  {resp:4s}  {waits:>5}")
        where = f"{kind} of 0x{address}"
        if ready != "1":
            problems.append(f"{where}: ahb_hreadyout {ready} after {waits} wait states")
        elif resp != "0":
            problems.append(f"{where}: ahb_hresp {resp}")
        elif not re.fullmatch(r"[0-9a-f]{8}", data):
            problems.append(f"{where}: data {data} not known")
        elif data != expected:
            problems.append(f"{where}: data {data}, expected {expected}")
        id_read |= kind == "read" and address == "000"
    if not id_read:
        problems.append("the ID register was not read")
    return problems


# ============================================================================
# Main
# ============================================================================

def arguments():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--rtl", default=str(here.parent / "rtl"))
    parser.add_argument("--bench", default=str(here.parent / "tb" / f"{BENCH_TOP}.sv"))
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--reset-ns", type=float, default=RESET_NS)
    parser.add_argument("--skip-reset", choices=["core", "ahb", "both"])
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def main():
    args = arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    netlist = Path(args.netlist).resolve()
    digest = hashlib.sha256(need(netlist).read_bytes()).hexdigest()[:16]
    print(f"netlist {netlist} sha256 {digest}")
    outputs = netlist_outputs(netlist)

    binary = compile_bench(args.bench, BENCH_TOP, netlist, args.pdk_root, args.srams,
                           work, args.timeout)
    plusargs = [f"+reset_ns={args.reset_ns}", f"+cycles={args.cycles}",
                f"+id_value={id_value(args.rtl):08x}"]
    if args.skip_reset:
        plusargs.append(f"+skip_reset={args.skip_reset}")
        print(f"reset left out: {args.skip_reset}")
    log = work / "xprop.log"
    problems = judge(simulate(binary, plusargs, log, args.timeout), log, outputs, args.cycles)
    print(f"run {time.time() - start:.0f} s")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"CHECK {CHECK} FAIL: {problems[0]}{more}")
        return 1
    print(f"CHECK {CHECK} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        first, *detail = str(error).splitlines()
        for line in detail:
            print(line)
        print(f"CHECK {CHECK} FAIL: {first}")
        sys.exit(1)
