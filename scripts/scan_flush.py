#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain trace and flush simulation
# ============================================================================

import argparse
import hashlib
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import CLOCK_GATE, INVERTER, CheckError, compile_bench, need, read_netlist, simulate

CHECK        = "scan_flush"
BENCH_TOP    = "nsd_scan_flush_tb"
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
SHOWN        = 5


# ============================================================================
# Chain trace
# ============================================================================

def flop_cells(netlist):
    flops = set()
    for name, (kind, pins) in netlist.cells.items():
        if CLOCK_GATE.match(kind):
            continue
        if ({"CLK", "CLK_N"} & pins.keys()) and ({"Q", "Q_N"} & pins.keys()):
            flops.add(name)
    return flops


def is_scan_flop(netlist, cell):
    return {"SCD", "SCE", "Q"} <= netlist.cells[cell][1].keys()


def describe(netlist, source):
    if source is None:
        return "nothing"
    if source[0] == "cell":
        kind = netlist.type_of(source[1]).replace("sky130_fd_sc_hd__", "")
        return f"{kind} {source[1]} pin {source[2]}"
    return f"{source[0]} {source[1]}"


def clock_root(netlist, cell):
    bit = netlist.pin(cell, "CLK")
    for _ in range(100):
        source = netlist.source(bit)
        if source and source[0] == "cell" and CLOCK_GATE.match(netlist.type_of(source[1])):
            bit = netlist.pin(source[1], "CLK")
            continue
        if source and source[0] == "cell" and INVERTER.match(netlist.type_of(source[1])):
            bit = netlist.pin(source[1], "A")
            continue
        return source[1] if source and source[0] == "port" else describe(netlist, source)
    return "a loop"


# Walk from scan_out back to scan_in through SCD and Q, so that every step
# has exactly one driver to follow.
def trace_chain(netlist, chain):
    out_port = f"scan_out[{chain}]"
    in_port = f"scan_in[{chain}]"
    flops = []
    source = netlist.source(netlist.ports["scan_out"][chain])
    where = out_port
    while source != ("port", in_port):
        if source is None or source[0] != "cell" or source[2] != "Q" \
                or not is_scan_flop(netlist, source[1]):
            return list(reversed(flops)), f"chain {chain} broken: {where} is driven by {describe(netlist, source)}"
        cell = source[1]
        if cell in flops:
            return list(reversed(flops)), f"chain {chain} loops at {cell}"
        flops.append(cell)
        source = netlist.source(netlist.pin(cell, "SCD"))
        where = f"{cell}.SCD"
    return list(reversed(flops)), None


# Only the two synchronizer modules name a register stage1_q. Their instance
# names are taken from the RTL, so that a renamed instance is noticed.
def synchronizer_instances(rtl):
    names = set()
    for path in sorted(Path(rtl).glob("*.sv")):
        text = path.read_text()
        names |= set(re.findall(r"\bnsd_(?:reset_)?sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?"
                                r"\s*(\w+)\s*\(", text))
    if not names:
        raise CheckError(f"no nsd_sync or nsd_reset_sync instance found under {rtl}")
    return names


def first_stages(netlist, flops, instances):
    stages = {}
    for cell in flops:
        match = re.search(r"(?:^|[./])(\w+)[./]stage1_q(?:\[\d+\])?(?:\$|$)", cell)
        if match and match.group(1) in instances:
            stages[cell] = match.group(1)
    missing = instances - set(stages.values())
    if missing:
        raise CheckError("no first-stage flop found for " + ", ".join(sorted(missing)))
    return stages


def trace(netlist, rtl):
    problems = []
    for port, width in (("scan_in", 8), ("scan_out", 8), ("scan_en", 1), ("test_mode", 1)):
        if len(netlist.ports.get(port, [])) != width:
            raise CheckError(f"port {port} is not {width} bit(s) wide in the netlist")

    flops = flop_cells(netlist)
    scan = {f for f in flops if is_scan_flop(netlist, f)}
    stages = first_stages(netlist, flops, synchronizer_instances(rtl))

    chains = []
    owner = {}
    print(f"{'chain':>5}  {'clock':5}  {'length':>6}  last flop")
    for chain, clock in enumerate(CHAIN_CLOCKS):
        cells, broken = trace_chain(netlist, chain)
        if broken:
            problems.append(broken)
            chains.append([])
            print(f"{chain:5d}  {clock:5}  {'broken':>6}  -")
            continue
        chains.append(cells)
        print(f"{chain:5d}  {clock:5}  {len(cells):6d}  {cells[-1] if cells else '-'}")
        if not cells:
            problems.append(f"chain {chain} holds no flop")
            continue
        if cells[-1] in stages:
            problems.append(f"chain {chain} ends on the first stage of {stages[cells[-1]]} "
                            f"({cells[-1]})")

        wrong_clock = [c for c in cells if clock_root(netlist, c) != clock]
        if wrong_clock:
            problems.append(f"chain {chain}: {len(wrong_clock)} flops not clocked by {clock}, "
                            f"first {wrong_clock[0]} on {clock_root(netlist, wrong_clock[0])}")
        wrong_enable = [c for c in cells
                        if netlist.source(netlist.pin(c, "SCE")) != ("port", "scan_en")]
        if wrong_enable:
            problems.append(f"chain {chain}: {len(wrong_enable)} flops have SCE not on scan_en, "
                            f"first {wrong_enable[0]}")
        for cell in cells:
            owner.setdefault(cell, []).append(chain)

    twice = sorted(c for c, on in owner.items() if len(on) > 1)
    if twice:
        problems.append(f"{len(twice)} flops on more than one chain")
        print("flops on more than one chain: " + ", ".join(twice[:SHOWN]))
    orphans = sorted(scan - owner.keys())
    if orphans:
        problems.append(f"{len(orphans)} scan flops on no chain")
        print("scan flops on no chain: " + ", ".join(orphans[:SHOWN]))
    plain = sorted(flops - scan)
    if plain:
        kinds = sorted({netlist.type_of(c).replace("sky130_fd_sc_hd__", "") for c in plain})
        problems.append(f"{len(plain)} flops are not scan flops ({', '.join(kinds)})")
        print("not scan flops: " + ", ".join(plain[:SHOWN]))

    print(f"flops {len(flops)}  scan flops {len(scan)}  on chains {len(owner)}  "
          f"synchronizer first stages {len(stages)}")
    return [len(c) for c in chains], problems


# ============================================================================
# Flush simulation
# ============================================================================

FLUSH_RESULT = re.compile(r"^FLUSH chain (\d+) clock (\w+) length (-?\d+) shifts (\d+) bits (\d+) "
                          r"checked (\d+) errors (\d+) unknown (\d+)$")
FLUSH_LINES  = [re.compile(p) for p in (
    r"^FLUSH chain \d+ mismatch bit \d+ expected [01] got [01xz]$",
    r"^FLUSH done$",
    r"^\S+:\d+: \$finish called at \d+ \(\S+\)$",
    r"^\s*\d+ WARNING: Writing and reading addr0=[01xz]+ and addr1=[01xz]+ simultaneously!$",
)]

# The sequence runs 32 bits past the traced length, and the head marker is
# looked for up to twice that length, so that a longer chain is measured too.
PATTERN_MARGIN = 32
SEARCH_MARGIN  = 64
MARKER_BITS    = 16


def flush(args, work, netlist, lengths):
    binary = compile_bench(args.bench, BENCH_TOP, netlist, args.pdk_root, args.srams,
                           work, args.timeout)
    patterns = [n + PATTERN_MARGIN for n in lengths]
    limits = [2 * n + SEARCH_MARGIN for n in lengths]
    plusargs = [f"+pattern{c}={n}" for c, n in enumerate(patterns)]
    plusargs += [f"+limit{c}={n}" for c, n in enumerate(limits)]
    text = simulate(binary, plusargs, work / "flush.log", args.timeout)

    results = {}
    for line in text.splitlines():
        result = FLUSH_RESULT.match(line)
        if result:
            results[int(result.group(1))] = (result.group(2),) + tuple(int(g) for g in result.groups()[2:])
        elif line.startswith("FLUSH chain"):
            print(line)
        elif not any(p.match(line) for p in FLUSH_LINES):
            raise CheckError(f"unparsed line in {work / 'flush.log'}: {line}")
    if "FLUSH done" not in text.splitlines():
        raise CheckError(f"flush did not finish, see {work / 'flush.log'}")

    problems = []
    print(f"{'chain':>5}  {'clock':5}  {'traced':>6}  {'shifted':>7}  {'shifts':>6}  {'bits':>6}  "
          f"{'checked':>7}  {'errors':>6}  {'unknown':>7}")
    for chain, clock in enumerate(CHAIN_CLOCKS):
        if chain not in results:
            raise CheckError(f"no flush result for chain {chain}")
        got_clock, length, shifts, bits, checked, errors, unknown = results[chain]
        shown = str(length) if length >= 0 else "-"
        print(f"{chain:5d}  {got_clock:5}  {lengths[chain]:6d}  {shown:>7}  {shifts:6d}  {bits:6d}  "
              f"{checked:7d}  {errors:6d}  {unknown:7d}")
        if got_clock != clock or bits != patterns[chain] + 2 * MARKER_BITS:
            raise CheckError(f"chain {chain} result does not match its request: {results[chain]}")
        if length < 0:
            problems.append(f"chain {chain}: head marker not seen at scan_out within {shifts} shifts, "
                            f"{unknown} of the last {bits} samples unknown")
            continue
        if checked != bits:
            raise CheckError(f"chain {chain}: {checked} of {bits} bits compared")
        if length != lengths[chain]:
            problems.append(f"chain {chain}: {length} flops from the shift, "
                            f"{lengths[chain]} scan flops traced")
        if errors:
            problems.append(f"chain {chain}: {errors} of {bits} bits wrong at scan_out, "
                            f"{unknown} unknown")
    return problems


# ============================================================================
# Planted faults
# ============================================================================

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)


# swap: two scan flops trade their SCD connections, which breaks their chains
# or takes flops off them. gate: one clock gate loses its test enable, so its
# flops stop shifting while the chains still trace.
def plant(netlist, kind, planted, seed):
    text = need(netlist).read_text()
    instances = [m for m in INSTANCE.finditer(text)]
    if kind == "swap":
        flops = [m for m in instances if re.search(r"\.SCD\(", m.group(3))]
        if len(flops) < 2:
            raise CheckError(f"fewer than two scan flops in {netlist} to swap")
        picked = sorted(random.Random(seed).sample(flops, 2), key=lambda m: m.start())
        scd = [re.search(r"\.SCD\(([^()]*)\)", m.group(3)) for m in picked]
        if scd[0].group(1).strip() == scd[1].group(1).strip():
            raise CheckError("the two picked flops share one scan input")
        edits = [(picked[i].start(3) + scd[i].start(1), picked[i].start(3) + scd[i].end(1),
                  scd[1 - i].group(1)) for i in (0, 1)]
        names = [m.group(2).strip() for m in picked]
    else:
        gates = [m for m in instances if CLOCK_GATE.match(m.group(1))
                 and re.search(r"\.SCE\((?!1'b)[^()]+\)", m.group(3))]
        if not gates:
            raise CheckError(f"no clock gate with a test enable in {netlist}")
        gate = random.Random(seed).choice(gates)
        sce = re.search(r"\.SCE\(([^()]*)\)", gate.group(3))
        edits = [(gate.start(3) + sce.start(1), gate.start(3) + sce.end(1), "1'b0")]
        names = [gate.group(2).strip()]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    planted.parent.mkdir(parents=True, exist_ok=True)
    planted.write_text(text)
    print(f"planted {kind} on {', '.join(names)} into {planted}")
    return planted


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
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--plant", choices=["swap", "gate"])
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def main():
    args = arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    netlist = Path(args.netlist).resolve()
    if args.plant:
        netlist = plant(netlist, args.plant, work / f"planted_{args.plant}.v", args.seed)
    digest = hashlib.sha256(need(netlist).read_bytes()).hexdigest()[:16]
    print(f"netlist {netlist} sha256 {digest}")

    # chain trace
    lengths, problems = trace(read_netlist(netlist, args.pdk_root, args.srams, work,
                                           args.timeout), args.rtl)
    print(f"trace {time.time() - start:.0f} s")
    if not all(lengths):
        return verdict(problems)

    # Chains that trace whole are flushed even where other flops are left
    # off them, so that one run gives both figures.
    print(f"FIGURE scan_chain_lengths {','.join(str(n) for n in lengths)}")
    print(f"FIGURE scan_flops {sum(lengths)}")
    problems = flush(args, work, netlist, lengths) + problems
    print(f"trace and flush {time.time() - start:.0f} s")
    return verdict(problems)


def verdict(problems):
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
