#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the routed design
# ============================================================================

import argparse
import bisect
import filecmp
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
DESIGN = "guarana_nsd"

# ---------------------------------------------------------------- limits

# Both sides are OpenSTA on the same parasitics, so they agree to the model's
# five printed digits where nothing is wrong. 5 ps also covers reading an
# output table between two load points, and lies at a tenth of the hold
# uncertainty.
TOLERANCE_NS = 0.005

# An opening in the met4 obstruction is the chip's minimum-width wire plus
# the wide-metal spacing on either side, as the abstract writes it.
TRACK_ORIGIN_UM = 0.46
TRACK_PERIOD_UM = 4.6
TRACK_REACH_UM = 0.15 + 0.4
OBSTRUCTED = ["li1", "met1", "met2", "met3", "met4", "met5"]

SUPPLY_PINS = {"VPWR": "VDD", "VPB": "VDD", "vccd1": "VDD",
               "VGND": "VSS", "VNB": "VSS", "vssd1": "VSS"}


class CheckError(Exception):
    pass


# ================================================================ readers

def liberty_groups(text):
    """Liberty as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while tokens[end] not in (";", "}") and not (end > index + 2 and tokens[end + 1:end + 2] == [":"]):
                end += 1
            stack[-1][2][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + (tokens[end] == ";")
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = close + 1
            if after < len(tokens) and tokens[after] == "{":
                group = (token, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = after + (after < len(tokens) and tokens[after] == ";")
            continue
        index += 1
    if len(stack) != 1:
        raise CheckError("unbalanced braces in a Liberty file")
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def read_model(path):
    """Pins of the model cell: {name: {direction, clock, arcs: [...]}}, and the library's own figures."""
    root = liberty_groups(path.read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path.name}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != DESIGN:
        raise CheckError(f"{path.name}: no single cell {DESIGN}")
    cell = cells[0]
    pins, supplies = {}, {}
    members = [group for bus in cell[3] if bus[0] == "bus" for group in bus[3]]
    for group in cell[3] + members:
        if group[0] == "pg_pin":
            supplies[group[1]] = group[2].get("pg_type", "")
        if group[0] != "pin":
            continue
        arcs = []
        for timing in (child for child in group[3] if child[0] == "timing"):
            arc = {"related": timing[2].get("related_pin", ""), "type": timing[2].get("timing_type", "")}
            for table in timing[3]:
                index = table[2].get("index_1")
                arc[table[0]] = (numbers(index[0]) if index else None, numbers(table[2]["values"][0]))
            arcs.append(arc)
        pins[group[1]] = {"direction": group[2].get("direction"), "clock": group[2].get("clock") == "true", "arcs": arcs}
    figures = {key: library[2].get(key) for key in ("nom_voltage", "nom_temperature")}
    figures["area"] = cell[2].get("area")
    figures["name"] = library[1]
    return pins, supplies, figures


def read_lef(path):
    """SIZE, pins {name: (direction, use, [(layer, box)])} and obstructions {layer: [box]} in um."""
    size, pins, obstructions = None, {}, {}
    pin, layer, section = None, None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = ["", "", []]
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if len(box) != 4:
                raise CheckError(f"{path.name}:{number}: unread RECT")
            if section == "pin":
                pins[pin][2].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise CheckError(f"{path.name}:{number}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None:
        raise CheckError(f"{path.name}: no SIZE")
    return size, pins, obstructions


def read_netlist(path):
    """Ports {name: (direction, width)} and instances {name: (cell, {pin: net})} of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if modules != [DESIGN]:
        raise CheckError(f"{path.name}: modules {modules}, not {DESIGN} alone")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports, instances, assigns = {}, {}, []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = 1
            match = re.match(r"\[(\d+):(\d+)\]", words[1])
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1
            ports[words[-1]] = (words[0], width)
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            assigns.append(" ".join(words[1:]))
        else:
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise CheckError(f"{path.name}: unread statement '{' '.join(words)[:80]}'")
            cell, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                pins[pin] = " ".join(net.split())
            instances[name] = (cell, pins)
    return ports, instances, sorted(assigns)


# ================================================================ tools

def run_part(part, log, variables, timeout):
    """One openroad session of check_views.tcl; its facts as lists of words."""
    facts = log.with_suffix(".facts")
    facts.unlink(missing_ok=True)
    environment = {"NSD_PART": part, "NSD_OUT": str(facts), **variables}
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(HERE / "check_views.tcl")]
    started = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **environment}).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{part} session timed out after {timeout} s ({log})")
    except FileNotFoundError:
        raise CheckError("openroad not found")
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status or errors or not facts.exists():
        raise CheckError(f"{part} session failed (exit {status}): {(errors or ['no facts'])[0]} ({log})")
    lines = [line.split() for line in facts.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise CheckError(f"{part} session stopped early ({log})")
    return lines[:-1], text, time.time() - started


def interpolate(axis, values, x):
    if x <= axis[0]:
        low = 0
    elif x >= axis[-1]:
        low = len(axis) - 2
    else:
        low = bisect.bisect_right(axis, x) - 1
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


# ================================================================ checks

def check_netlists(views, reference, faults, report):
    signed = read_netlist(reference)
    plain = read_netlist(views / "netlist" / f"{DESIGN}.v")
    powered = read_netlist(views / "netlist" / f"{DESIGN}.pg.v")

    # Signed-off netlist against the hand-off one
    ports, instances, assigns = signed
    if plain[0] != ports:
        faults.append(f"netlist ports differ from {reference.name}: "
                      f"{sorted(set(plain[0].items()) ^ set(ports.items()))[:3]}")
    if plain[2] != assigns:
        faults.append(f"netlist assigns differ from {reference.name}: {len(set(plain[2]) ^ set(assigns))}")
    missing = [name for name in instances if name not in plain[1]]
    extra = [name for name in plain[1] if name not in instances]
    diodes = [name for name in extra if re.search(r"__diode_\d+$", plain[1][name][0])]
    changed = [name for name in instances if name in plain[1] and plain[1][name] != instances[name]]
    for label, names in (("missing", missing), ("added", sorted(set(extra) - set(diodes))), ("changed", changed)):
        if names:
            faults.append(f"netlist: {len(names)} cells {label} against {reference.name}, first {names[0]}")
    signed_nets = {net for _, pins in instances.values() for net in pins.values()}
    floating = [name for name in diodes if not set(plain[1][name][1].values()) <= signed_nets]
    if floating:
        faults.append(f"netlist: {len(floating)} antenna diodes on nets unknown to {reference.name}")
    report.append(f"netlist: {len(instances)} cells of {reference.name} matched, "
                  f"{len(diodes)} antenna diodes added, {len(missing) + len(changed)} differences")

    # Supply pins of the netlist with power against the plain one
    ports, instances, assigns = powered
    supply_ports = {name: ports.pop(name) for name in ("VDD", "VSS") if name in ports}
    if set(supply_ports) != {"VDD", "VSS"}:
        faults.append(f"netlist with supplies: ports VDD and VSS not both present ({sorted(supply_ports)})")
    wrong, bare = 0, 0
    for name, (cell, pins) in instances.items():
        supplies = {pin: pins.pop(pin) for pin in list(pins) if pin in SUPPLY_PINS}
        wrong += sum(net != SUPPLY_PINS[pin] for pin, net in supplies.items())
        bare += not supplies
    if ports != plain[0] or assigns != plain[2] or instances != plain[1]:
        faults.append("netlist with supplies differs from the plain netlist beyond its supply pins")
    if wrong or bare:
        faults.append(f"netlist with supplies: {wrong} supply pins on the wrong net, {bare} cells without supply pins")
    report.append(f"netlist with supplies: {len(instances)} cells, {wrong} supply pins wrong, {bare} cells without them")


def side_of(box, size):
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= size[0]),
                                        ("south", y0 <= 0), ("north", y1 >= size[1])) if touches]
    return "+".join(sides) or "inside"


def check_lef(lef_path, layout, faults, report):
    size, pins, obstructions = read_lef(lef_path)
    dbu = int(layout["dbu"][0][0])
    die = [int(value) / dbu for value in layout["die"][0]]
    if die[0] or die[1] or abs(size[0] - die[2]) > 1e-6 or abs(size[1] - die[3]) > 1e-6:
        faults.append(f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um")

    # ---------------------------------------------------------------- pins

    ports = {words[0]: words[1:] for words in layout.get("port", [])}
    shapes = {}
    for name, layer, *box in layout.get("shape", []):
        shapes.setdefault(name, []).append((layer, tuple(round(int(value) / dbu, 3) for value in box)))
    lef_names, db_names = set(pins), set(ports)
    if lef_names != db_names:
        faults.append(f"LEF pins differ from the database ports: only in the LEF {sorted(lef_names - db_names)[:3]}, "
                      f"only in the database {sorted(db_names - lef_names)[:3]}")
    moved, layers, sides, kinds = [], [], [], []
    for name in sorted(lef_names & db_names):
        direction, use, lef_shapes = pins[name]
        io_type, sig_type = ports[name]
        if direction != io_type or use != sig_type:
            kinds.append(f"{name} {direction}/{use} against {io_type}/{sig_type}")
        lef_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_shapes)
        db_shapes = sorted(shapes.get(name, []))
        if sorted(layer for layer, _ in lef_shapes) != sorted(layer for layer, _ in db_shapes):
            layers.append(f"{name} on {sorted({layer for layer, _ in lef_shapes})} "
                          f"against {sorted({layer for layer, _ in db_shapes})}")
            continue
        lef_sides = sorted({side_of(box, size) for _, box in lef_shapes})
        db_sides = sorted({side_of(box, size) for _, box in db_shapes})
        if lef_sides != db_sides:
            sides.append(f"{name} on {'/'.join(lef_sides)} against {'/'.join(db_sides)}")
        elif lef_shapes != db_shapes:
            difference = [(a, b) for a, b in zip(lef_shapes, db_shapes) if a != b][0]
            offset = max(abs(p - q) for p, q in zip(difference[0][1], difference[1][1]))
            moved.append(f"{name} {difference[0][0]} moved {offset:.3f} um")
    for label, found in (("direction or use", kinds), ("layers", layers), ("sides", sides), ("positions", moved)):
        if found:
            faults.append(f"LEF pin {label} differ from the database on {len(found)} pins: {'; '.join(found[:3])}")
    signal_sides = {}
    for name in db_names:
        if ports[name][1] in ("SIGNAL", "CLOCK"):
            for layer, box in shapes.get(name, []):
                signal_sides[side_of(box, size)] = signal_sides.get(side_of(box, size), 0) + 1
    report.append(f"LEF: {len(pins)} pins against {len(ports)} ports, signal pins by side {dict(sorted(signal_sides.items()))}")

    # ---------------------------------------------------------------- obstructions

    missing = [layer for layer in OBSTRUCTED if layer not in obstructions]
    if missing:
        faults.append(f"LEF obstructions missing on {missing}")
    pin_boxes = {}
    for name, (_, _, lef_shapes) in pins.items():
        for layer, box in lef_shapes:
            pin_boxes.setdefault(layer, []).append(box)
    die_area = size[0] * size[1]
    for layer in OBSTRUCTED:
        if layer == "met4" or layer not in obstructions:
            continue
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions[layer]) + union_area(pin_boxes.get(layer, []))
        if abs(covered - die_area) > 1e-4 * die_area:
            faults.append(f"LEF {layer}: obstructions and pins cover {covered / die_area:.2%} of the die")

    # Open stretches of each reserved track: where no obstruction enters the
    # opening. No metal of the database may lie there.
    met4 = obstructions.get("met4", [])
    by_track = {}
    count = int((size[0] - TRACK_ORIGIN_UM) // TRACK_PERIOD_UM) + 1
    for x0, y0, x1, y1 in met4:
        first = max(0, int((x0 - TRACK_REACH_UM - TRACK_ORIGIN_UM) // TRACK_PERIOD_UM))
        for index in range(first, count):
            x = TRACK_ORIGIN_UM + index * TRACK_PERIOD_UM
            if x - TRACK_REACH_UM >= x1 - 1e-6:
                break
            if x + TRACK_REACH_UM > x0 + 1e-6:
                by_track.setdefault(index, []).append((y0, y1))
    open_spans = {}
    for index in range(count):
        spans, y = [], 0.0
        for low, high in sorted(by_track.get(index, [])) + [(size[1], size[1])]:
            if low > y + 1e-6:
                spans.append((y, low))
            y = max(y, high)
        if spans:
            open_spans[index] = spans
    if not open_spans:
        faults.append("LEF met4: no reserved track is open")
    boxes = [tuple(int(value) / dbu for value in words) for words in layout.get("met4", [])]
    boxes += [tuple(int(value) / dbu for value in words[1:]) for words in layout.get("macro", [])]
    blocked = []
    for x0, y0, x1, y1 in boxes:
        first = max(0, int((x0 - TRACK_REACH_UM - TRACK_ORIGIN_UM) // TRACK_PERIOD_UM))
        for index in range(first, count):
            x = TRACK_ORIGIN_UM + index * TRACK_PERIOD_UM
            if x - TRACK_REACH_UM >= x1 - 1e-6:
                break
            if x + TRACK_REACH_UM <= x0 + 1e-6:
                continue
            for low, high in open_spans.get(index, []):
                if y0 < high - 1e-6 and low < y1 - 1e-6:
                    blocked.append(f"({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) at x = {x:.2f}")
    if blocked:
        faults.append(f"LEF met4: {len(blocked)} database met4 shapes inside open reserved tracks, first {blocked[0]}")
    length = sum(high - low for spans in open_spans.values() for low, high in spans)
    report.append(f"LEF met4: {len(open_spans)} of {count} reserved tracks open, "
                  f"{sum(map(len, open_spans.values()))} stretches, {length / 1000:.1f} mm, "
                  f"{len(boxes)} database shapes tested, {len(blocked)} inside")


def union_area(boxes):
    """Area covered by a set of rectangles."""
    if not boxes:
        return 0.0
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in boxes if x0 <= left and x1 >= right)
        y, covered = None, 0.0
        for low, high in spans:
            if y is None or low > y:
                covered += high - low
                y = high
            elif high > y:
                covered += high - y
                y = high
        area += covered * (right - left)
    return area


def model_requests(pins):
    requests = []
    for name, pin in sorted(pins.items()):
        related = sorted({arc["related"] for arc in pin["arcs"] if arc["related"]})
        if pin["clock"]:
            continue
        if not related:
            requests.append(f"quiet {name}")
        for clock in related:
            requests.append(f"{'input' if pin['direction'] == 'input' else 'output'} {name} {clock}")
    return requests


def check_corner(corner, model_path, flat, faults, report):
    pins, supplies, figures = read_model(model_path)

    # ---------------------------------------------------------------- library

    match = re.match(r"\w+_(n?\d+)C_(\d)v(\d+)$", corner)
    temperature = float(match.group(1).replace("n", "-"))
    voltage = float(f"{match.group(2)}.{match.group(3)}")
    if abs(float(figures["nom_voltage"]) - voltage) > 1e-6 or abs(float(figures["nom_temperature"]) - temperature) > 1e-6:
        faults.append(f"{corner}: model made at {figures['nom_voltage']} V and {figures['nom_temperature']} C")
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        faults.append(f"{corner}: supply pins {supplies}")
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    flat_clocks = {words[0] for words in flat.get("clock", [])}
    if clocks != flat_clocks:
        faults.append(f"{corner}: clock pins {sorted(clocks)} against the SDC's {sorted(flat_clocks)}")

    # ---------------------------------------------------------------- annotation

    bare, partial, loaded = (int(value) for value in flat["annotation"][0])
    if partial or loaded:
        faults.append(f"{corner}: flat analysis has {partial} partly and {loaded} wholly unannotated nets with loads")

    # ---------------------------------------------------------------- arcs

    measured = {}
    for port, clock, clock_edge, edge, kind, value, _ in flat.get("input", []):
        measured[(port, clock, f"{kind}_{'rising' if clock_edge in ('rise', '^') else 'falling'}", edge)] = float(value)
    loads = {}
    for port, clock, edge, side, value, load in flat.get("output", []):
        if side == "max":
            measured[(port, clock, "rising_edge", edge)] = float(value)
            loads[port] = float(load)
    compared, worst, misses = 0, (0.0, ""), []
    seen = set()
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            kind = arc["type"]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint"),
                                ("rise", "cell_rise"), ("fall", "cell_fall")):
                if table not in arc:
                    continue
                key = (name, arc["related"], kind, edge)
                seen.add(key)
                axis, values = arc[table]
                if key not in measured:
                    misses.append(f"{name} {kind} {edge} from {arc['related']} has no flat path")
                    continue
                model = values[0] if axis is None else interpolate(axis, values, loads[name])
                difference = model - measured[key]
                compared += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{name} {kind} {edge}")
                if abs(difference) > TOLERANCE_NS:
                    misses.append(f"{name} {kind} {edge} {model:.4f} ns in the model, {measured[key]:.4f} ns flat")
    unmodelled = sorted(set(measured) - seen)
    for key in unmodelled:
        misses.append(f"{key[0]} {key[2]} {key[3]} from {key[1]} is missing from the model ({measured[key]:.4f} ns flat)")
    quiet = [words[0] for words in flat.get("quiet", []) if int(words[1])]
    if quiet:
        misses.append(f"{len(quiet)} ports without arcs reach checks, first {quiet[0]}")
    if misses:
        faults.append(f"{corner}: {len(misses)} arcs off by over {TOLERANCE_NS * 1000:.0f} ps or missing: {'; '.join(misses[:3])}")
    report.append(f"{corner}: {compared} arcs compared, worst {worst[0] * 1000:+.2f} ps at {worst[1]}, "
                  f"{len(quiet)} ports without arcs reach a check")


def check_sdc(mode, views, constraints, facts, faults, report):
    handed = (views / "sdc" / f"{mode}.sdc").read_text()
    source = (constraints / f"{mode}.sdc").read_text()
    for word in ("set_driving_cell", "set_load", "at_mean_arrival", "source"):
        if re.search(rf"^\s*{word}\b|\[{word}\b", handed, re.M):
            faults.append(f"SDC {mode}: still holds {word}")
    wanted = {}
    for line in source.splitlines():
        match = re.match(r"\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", line)
        if match:
            wanted[match.group(1)] = float(match.group(2))
    found = {words[0]: float(words[1]) for words in facts.get("clock", [])}
    if not wanted or set(found) != set(wanted) or any(abs(found[name] - wanted[name]) > 1e-5 for name in wanted):
        faults.append(f"SDC {mode}: clocks {found} as read, {wanted} in the mode's SDC")
    report.append(f"SDC {mode}: read onto the netlist, clocks {found}")


def group(lines):
    facts = {}
    for words in lines:
        facts.setdefault(words[0], []).append(words[1:])
    return facts


# ================================================================ main

def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed design.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--lef", type=Path, help="LEF to check in place of the one in --views")
    parser.add_argument("--lib-dir", type=Path, help="folder of models in place of --views/lib")
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="signed-off netlist")
    parser.add_argument("--gds", type=Path, required=True, help="GDS that sign-off reads")
    parser.add_argument("--spef-dir", type=Path, required=True, help="sign-off parasitics")
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIB LIB ...")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--model-mode", default="func")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    options.work.mkdir(parents=True, exist_ok=True)
    faults, report = [], []
    libs = dict(entry.split("=", 1) for entry in options.libs)
    lef = options.lef or options.views / "lef" / f"{DESIGN}.lef"
    lib_dir = options.lib_dir or options.views / "lib"
    netlist = options.views / "netlist" / f"{DESIGN}.v"
    for path in [options.db, options.netlist, options.gds, lef, netlist]:
        if not path.is_file():
            raise CheckError(f"missing file {path}")

    # ---------------------------------------------------------------- copies

    copies = [(options.views / "gds" / f"{DESIGN}.gds", options.gds)]
    copies += [(options.views / "spef" / f"{corner}.spef", options.spef_dir / f"{corner}.spef") for corner in libs]
    for copy, original in copies:
        if not copy.is_file() or not original.is_file():
            raise CheckError(f"missing file {copy if not copy.is_file() else original}")
        if not filecmp.cmp(copy, original, shallow=False):
            faults.append(f"{copy.name} differs from {original}")
    report.append(f"copies: {len(copies)} files equal to what sign-off read ({', '.join(copy.name for copy, _ in copies)})")

    # ---------------------------------------------------------------- sessions

    # The flat analysis reads the hand-off netlist, which the netlist part
    # holds to the signed-off one cell for cell. The signed-off netlist
    # leaves out the antenna diodes that the SPEF loads its nets with.
    common = {"NSD_LEFS": options.lefs, "NSD_NETLIST": str(netlist), "NSD_TOP": DESIGN}
    models = {corner: lib_dir / f"{DESIGN}_{corner}.lib" for corner in libs}
    for model in models.values():
        if not model.is_file():
            raise CheckError(f"missing file {model}")
    jobs = {"layout": ("layout", {"NSD_DB": str(options.db), "NSD_MODELS": " ".join(map(str, models.values()))})}
    for mode in options.modes.split():
        jobs[f"sdc_{mode}"] = ("sdc", {**common, "NSD_LIBS": next(iter(libs.values())),
                                       "NSD_SDC": str(options.views / "sdc" / f"{mode}.sdc")})
    for corner, corner_libs in libs.items():
        requests = options.work / f"{corner}.requests"
        requests.write_text("\n".join(model_requests(read_model(models[corner])[0])) + "\n")
        jobs[f"timing_{corner}"] = ("timing", {**common, "NSD_LIBS": corner_libs, "NSD_REQUESTS": str(requests),
                                               "NSD_SPEF": str(options.spef_dir / f"{corner}.spef"),
                                               "NSD_SDC": str(options.views / "sdc" / f"{options.model_mode}.sdc")})
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(run_part, part, options.work / f"{name}.log", variables, options.timeout)
                   for name, (part, variables) in jobs.items()}
        results = {}
        for name, future in futures.items():
            try:
                lines, _, seconds = future.result()
                results[name] = group(lines)
                report.append(f"session {name}: {seconds:.0f} s")
            except CheckError as error:
                faults.append(str(error))

    # ---------------------------------------------------------------- judge

    check_netlists(options.views, options.netlist, faults, report)
    if "layout" in results:
        check_lef(lef, results["layout"], faults, report)
    for mode in options.modes.split():
        if f"sdc_{mode}" in results:
            check_sdc(mode, options.views, options.constraints, results[f"sdc_{mode}"], faults, report)
    for corner, model in models.items():
        if f"timing_{corner}" in results:
            check_corner(corner, model, results[f"timing_{corner}"], faults, report)
        if "layout" in results:
            dbu = int(results["layout"]["dbu"][0][0])
            x0, y0, x1, y1 = (int(value) / dbu for value in results["layout"]["die"][0])
            area = read_model(model)[2]["area"]
            if area is None or abs(float(area) - (x1 - x0) * (y1 - y0)) > 0.01:
                faults.append(f"{corner}: model area {area} um2, die {(x1 - x0) * (y1 - y0):.3f} um2")

    for line in report:
        print(f"views: {line}")
    if faults:
        for fault in faults:
            print(f"views: FAIL {fault}")
        print(f"CHECK views FAIL: {'; '.join(faults)}")
        return 1
    print("CHECK views PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK views FAIL: error: {error}")
        sys.exit(1)
