#!/usr/bin/env python3
# ============================================================================
# cycle_bound.py : dump latency to context write-back on bench runs
# ============================================================================

import argparse
import collections
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHECK      = "bound"
BENCH_TOP  = "guarana_nsd_tb"
SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog"
GATE_MODEL = "scripts/idle_power_cells.v"
MONITOR    = ["tb/nsd_bound_monitor.sv", "tb/nsd_bound_bind.sv"]
SHOWN      = 5

# Optimised C++ of the bench's long processes takes minutes to compile, and
# unoptimised runs still finish in well under a minute.
VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
                   "--x-assign", "unique", "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

LINE_FORMS = {
    "dump":   r"lane=(?P<lane>\d+) channel=(?P<channel>\d+) port=(?P<port>\d+) accept=(?P<accept>\d+) "
              r"done=(?P<done>\d+) accept_cycles=(?P<accept_cycles>\d+) port_cycles=(?P<port_cycles>\d+) "
              r"idle=(?P<idle>[01])",
    "drop":   r"lane=(?P<lane>\d+) channel=(?P<channel>\d+) port=(?P<port>\d+) edge=(?P<edge>\d+)",
    "reset":  r"edge=(?P<edge>\d+) queued=(?P<queued>\d+) in_flight=(?P<in_flight>\d+)",
    "open":   r"lane=(?P<lane>\d+) channel=(?P<channel>\d+) accept=(?P<accept>\d+) age=(?P<age>\d+) "
              r"written=(?P<written>[0-9a-f]+)",
    "queued": r"lane=(?P<lane>\d+) channel=(?P<channel>\d+) port=(?P<port>\d+) age=(?P<age>\d+) "
              r"idle=(?P<idle>[01])",
    "end":    r"edge=(?P<edge>\d+) taken=(?P<taken>\d+) dumps=(?P<dumps>\d+) open=(?P<open>\d+)",
    "error":  r"edge=(?P<edge>\d+) lane=(?P<lane>\d+) (?P<text>.+)",
}
LINE_FORMS = {kind: re.compile(rf"BOUND {kind} {form}") for kind, form in LINE_FORMS.items()}


class CheckError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ============================================================================
# Sources
# ============================================================================

# One extra register on the macros' write port, repeated for each stage, in
# a copy of the lane. The lane's own write-back assertion watches the
# registers ahead of it and still holds.
PLANT_DECLARE = """
  logic                     write_enable_s{n};
  logic [CTX_ADDR_W-1:0]    write_address_s{n};
  logic [WORD_W-1:0]        write_word_s{n};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_enable_s{n} <= 1'b0;
    else
      write_enable_s{n} <= {enable};

  always_ff @(posedge clk) begin
    write_address_s{n} <= {address};
    write_word_s{n}    <= {word};
  end
"""


def plant_write_stages(rtl_files, stages, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in rtl_files:
        copy = folder / source.name
        shutil.copyfile(source, copy)
        copies.append(copy)

    lane = folder / "nsd_lane.sv"
    text = need(lane).read_text()
    anchor = "  nsd_ctx_ram u_ctx_lo ("
    if text.count(anchor) != 1:
        raise CheckError(f"no single u_ctx_lo instance in {lane}")

    names = ("write_enable", "write_address", "write_word")
    added = ""
    for n in range(1, stages + 1):
        previous = names if n == 1 else tuple(f"{name}_s{n - 1}" for name in names)
        added += PLANT_DECLARE.format(n=n, enable=previous[0], address=previous[1], word=previous[2])
    text = text.replace(anchor, added + "\n" + anchor)

    late = {name: f"{name}_s{stages}" for name in names}
    for pattern, replacement in [
        (r"\.write_en   \(write_enable\)", f".write_en   ({late['write_enable']})"),
        (r"\.write_addr \(write_address\)", f".write_addr ({late['write_address']})"),
        (r"\.write_data \(write_word\[(31:0|63:32)\]\)", rf".write_data ({late['write_word']}[\1])"),
    ]:
        text, count = re.subn(pattern, replacement, text)
        if count != 2:
            raise CheckError(f"expected 2 matches of {pattern} in {lane}, found {count}")
    lane.write_text(text)
    print(f"planted {stages} extra write-back register stage(s) in {lane}")
    return copies


def sram_copies(pdk_root, names, folder):
    copies = []
    for name in names:
        text = need(Path(pdk_root) / SRAM_MODEL / f"{name}.v").read_text()
        text, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1", r"\g<1>0", text)
        if count != 1:
            raise CheckError(f"no VERBOSE parameter in the {name} model")
        copy = folder / f"{name}.v"
        copy.write_text(text)
        copies.append(copy)
    return copies


# ============================================================================
# Build and runs
# ============================================================================

def build(root, design, rtl_files, work, pdk_root, jobs, timeout):
    if not shutil.which("verilator"):
        raise CheckError("verilator not found")
    bench = design["bench"]
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    obj = work / "obj"
    shutil.rmtree(obj, ignore_errors=True)

    command = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--Mdir", obj, "-o", "bench"]
    command += [f"-I{root / folder}" for folder in bench.get("inc", []) + design.get("inc", [])]
    command += rtl_files + sram_copies(pdk_root, design["macros"], models)
    command += [need(root / GATE_MODEL)]
    command += [need(root / path) for path in bench["files"] + MONITOR]

    log = work / "build.log"
    start = time.time()
    try:
        with open(log, "w") as stream:
            done = subprocess.run([str(c) for c in command], cwd=root, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"bench build timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        first = re.search(r"^%Error.*", log.read_text(errors="replace"), re.M)
        raise CheckError(f"bench build failed: {first[0] if first else 'exit ' + str(done.returncode)}, see {log}")
    print(f"bench built in {time.time() - start:.0f} s, see {log}")
    return need(obj / "bench")


def simulate(root, program, plusargs, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as stream:
            done = subprocess.run([str(program), "+verilator+seed+1", *plusargs], cwd=root,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, time.time() - start


# ============================================================================
# Log reading
# ============================================================================

class RunResult:
    def __init__(self, name):
        self.name          = name
        self.problems      = []
        self.accept        = collections.Counter()
        self.port          = collections.Counter()
        self.over          = []
        self.dumps         = 0
        self.drops         = 0
        self.abandoned     = 0
        self.open          = 0
        self.taken         = 0
        self.seconds       = 0.0

    def fail(self, text):
        self.problems.append(f"{self.name}: {text}")


def bench_verdict(result, text, code):
    if code is None:
        result.fail("timed out")
    elif code != 0:
        result.fail(f"bench exited with {code}")
    stop = re.search(r"^.*(%Error|%Fatal|Assertion failed).*$", text, re.M)
    if stop:
        result.fail(stop[0].strip()[:160])
    if "BENCH FAIL" in text:
        result.fail(re.search(r"BENCH FAIL.*", text)[0].strip())
    elif "BENCH PASS" not in text:
        result.fail("no BENCH PASS line")


def read_run(name, text, code, limit):
    result = RunResult(name)
    bench_verdict(result, text, code)

    ends = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("BOUND"):
            continue
        kind = line.split()[1] if len(line.split()) > 1 else ""
        form = LINE_FORMS.get(kind)
        match = form.fullmatch(line.strip()) if form else None
        if not match:
            result.fail(f"line {number} not understood: {line[:100]!r}")
            continue
        field = {key: (int(value) if value.isdigit() else value) for key, value in match.groupdict().items()}

        if kind == "dump":
            accept_cycles = field["done"] - field["accept"]
            port_cycles   = field["done"] - field["port"]
            if (accept_cycles, port_cycles) != (field["accept_cycles"], field["port_cycles"]) \
               or field["accept"] < field["port"]:
                result.fail(f"line {number} has inconsistent edges: {line[:100]!r}")
                continue
            result.dumps += 1
            result.accept[accept_cycles] += 1
            if accept_cycles > limit:
                result.over.append(f"{name}: channel {field['channel']} accepted at edge {field['accept']} "
                                   f"written back {accept_cycles} cycles later")
            if field["idle"]:
                result.port[port_cycles] += 1
                if port_cycles > limit:
                    result.over.append(f"{name}: channel {field['channel']} taken at edge {field['port']} "
                                       f"into an idle lane, written back {port_cycles} cycles later")
        elif kind == "drop":
            result.drops += 1
        elif kind == "reset":
            result.abandoned += field["queued"] + field["in_flight"]
        elif kind == "open":
            result.open += 1
            if field["age"] > limit:
                result.over.append(f"{name}: channel {field['channel']} accepted at edge {field['accept']} "
                                   f"not written back after {field['age']} cycles")
        elif kind == "queued":
            result.open += 1
            if field["idle"] and field["age"] > limit:
                result.over.append(f"{name}: channel {field['channel']} taken into an idle lane "
                                   f"not accepted after {field['age']} cycles")
        elif kind == "error":
            result.fail(f"monitor at edge {field['edge']}, lane {field['lane']}: {field['text']}")
        elif kind == "end":
            ends.append(field)

    if len(ends) != 1:
        result.fail(f"{len(ends)} end lines from the monitor, expected 1")
    else:
        end = ends[0]
        result.taken = end["taken"]
        if end["dumps"] != result.dumps or end["open"] != result.open:
            result.fail(f"monitor counted {end['dumps']} dumps and {end['open']} open, "
                        f"the log holds {result.dumps} and {result.open}")
        accounted = result.dumps + result.drops + result.abandoned + result.open
        if accounted != result.taken:
            result.fail(f"{result.taken} dumps taken at the port, {accounted} accounted for")
    return result


# ============================================================================
# Report
# ============================================================================

def histogram(counter):
    return " ".join(f"{cycles}:{count}" for cycles, count in sorted(counter.items())) or "-"


def maximum(counter):
    return str(max(counter)) if counter else "-"


def report(results, limit):
    width = max(len(r.name) for r in results) + 2
    print()
    print("Latency in clk cycles, from acceptance (all dumps) and from the port (dumps into an idle lane)")
    print(f"{'run':<{width}}{'taken':>7}{'dumps':>7}{'max':>5}{'idle':>6}{'max':>5}"
          f"{'dropped':>9}{'reset':>7}{'open':>6}   acceptance histogram   port histogram")
    for r in results:
        print(f"{r.name:<{width}}{r.taken:>7}{r.dumps:>7}{maximum(r.accept):>5}{sum(r.port.values()):>6}"
              f"{maximum(r.port):>5}{r.drops:>9}{r.abandoned:>7}{r.open:>6}   "
              f"{histogram(r.accept):<22} {histogram(r.port)}")

    accept = sum((r.accept for r in results), collections.Counter())
    port = sum((r.port for r in results), collections.Counter())
    print(f"{'all':<{width}}{sum(r.taken for r in results):>7}{sum(accept.values()):>7}{maximum(accept):>5}"
          f"{sum(port.values()):>6}{maximum(port):>5}{sum(r.drops for r in results):>9}"
          f"{sum(r.abandoned for r in results):>7}{sum(r.open for r in results):>6}")

    for title, counter in (("acceptance to write-back", accept), ("port to write-back, idle lane", port)):
        print()
        print(f"Histogram, {title} (limit {limit})")
        top = max(counter.values(), default=1)
        for cycles in range(min(counter, default=0), max(counter, default=-1) + 1):
            count = counter.get(cycles, 0)
            print(f"  {cycles:3d} {count:8d}  {'#' * max(1 if count else 0, round(40 * count / top))}")
    return accept, port


# ============================================================================
# Main
# ============================================================================

def arguments():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(here.parent))
    parser.add_argument("--work", required=True)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--limit", type=int, default=14)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    parser.add_argument("--without-dumps", nargs="*", default=[],
                        help="runs that take no dump at the port")
    parser.add_argument("--plant", type=int, default=0,
                        help="extra write-back register stages in a copy of the RTL")
    return parser.parse_args()


def main():
    args = arguments()
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    design = json.loads(need(root / "design.json").read_text())
    rtl_files = [need(root / path) for path in design["files"]]
    if args.plant:
        rtl_files = plant_write_stages(rtl_files, args.plant, work / "rtl")

    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = [(run_name(entry), entry.split() + [f"+period_ns={period}"]) for entry in bench["plusargs"]]
    if not runs:
        raise CheckError("design.json lists no bench runs")
    unknown = set(args.without_dumps) - {name for name, _ in runs}
    if unknown:
        raise CheckError(f"runs listed without dumps are not bench runs: {', '.join(sorted(unknown))}")

    program = build(root, design, rtl_files, work, args.pdk_root, args.jobs, args.build_timeout)

    def one(run):
        name, plusargs = run
        log = work / f"run.{name}.log"
        code, seconds = simulate(root, program, plusargs, log, args.run_timeout)
        result = read_run(name, log.read_text(errors="replace"), code, args.limit)
        result.seconds = seconds
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, runs))
    for r in results:
        print(f"{r.name}: {r.seconds:.1f} s, see {work / ('run.' + r.name + '.log')}")

    problems = [p for r in results for p in r.problems]
    for r in results:
        if r.name in args.without_dumps:
            print(f"{r.name}: listed as a run without dumps, {r.taken} taken at the port")
            if r.taken or r.dumps:
                problems.append(f"{r.name}: listed as a run without dumps, but {r.taken} were taken")
        elif r.dumps == 0:
            problems.append(f"{r.name}: no dump logged ({r.taken} taken at the port)")

    accept, port = report(results, args.limit)
    over = [line for r in results for line in r.over]
    print()
    print(f"runs {len(results)}, {time.time() - start:.0f} s")
    print(f"FIGURE bound_accept_max {maximum(accept)}")
    print(f"FIGURE bound_port_max {maximum(port)}")

    if over:
        for line in over[:SHOWN]:
            print(f"  {line}")
        over_accept = sum(count for cycles, count in accept.items() if cycles > args.limit)
        over_port = sum(count for cycles, count in port.items() if cycles > args.limit)
        problems.insert(0, f"latency over {args.limit} cycles: {over_accept} dumps from acceptance "
                           f"(max {maximum(accept)}), {over_port} from the port into an idle lane "
                           f"(max {maximum(port)}), {len(over) - over_accept - over_port} unfinished")
    if not accept:
        problems.append("no dump logged in any run")
    elif not port:
        problems.append("no dump found its queue empty and its lane idle")
    return verdict(problems)


def verdict(problems):
    for problem in problems[:SHOWN * 2]:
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
        print(f"CHECK {CHECK} FAIL: {error}")
        sys.exit(1)
