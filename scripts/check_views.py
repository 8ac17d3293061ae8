#!/usr/bin/env python3
"""Hand-off views of rae: every file there, and the abstract, netlists, timing models and SPEF agreeing."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

DESIGN = "rae"
MODES = ["func", "func_aged", "shift", "shift_aged"]
MODELS = {"func_aged_slow": "slow", "func_fast": "fast", "func_aged_fast": "fast"}
CONDITIONS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}
FILES = (["README.txt", "rae.gds", "rae.lef", "rae.v", "rae_pg.v"]
         + [f"rae_{corner}.spef" for corner in CONDITIONS]
         + [f"rae_{model}.lib" for model in MODELS]
         + [f"rae_{mode}.sdc" for mode in MODES])

# Signals use M1 to M7, which the abstract closes over the whole die; the chip routes over the block
# on M8 and M9 between the supply straps, which also carry the supply pins.
CLOSED_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])
TOLERANCE = 0.001

# The flow's pin placer puts pins of the west and east edges on M4 and those of the south and north
# edges on M5. A pin may lie up to a track outside its group's span.
EDGE_LAYERS = {"left": "M4", "right": "M4", "bottom": "M5", "top": "M5"}
SPAN_SLACK_UM = 0.2

# How far a timing model's figure at a probed port may lie from the block's own timing at that corner,
# at zero slew and the SDC's output load. Setup and hold agree to rounding. The models' clock to output
# leaves out the wire from the output buffer to the pin, which is up to 30 um long on the east edge, so
# they read a few ps early there.
INTERFACES = ["ingress", "memory", "events", "ahb"]
PROBE_CHECKS = {"setup": ("setup_rising", False, max, 1.0), "hold": ("hold_rising", False, max, 1.0),
                "output_max": ("rising_edge", False, max, 10.0), "output_min": ("rising_edge", True, min, 10.0)}


# readers

def read_die(path):
    """Die of a DEF as (left, bottom, right, top) in um."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?[\d.]+", word)]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise ValueError(f"{path} has no DIEAREA after its UNITS")


def read_abstract(path):
    """Size, pins and obstructions of the design's macro in a LEF."""
    macro = None
    pin = None
    layer = None
    shapes = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and words[1] == DESIGN:
                macro = {"size": None, "pins": {}, "obstructions": {}}
            elif macro is None or keyword == "MACRO":
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                shapes = macro["pins"][pin]["shapes"]
            elif keyword == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1].lower()
            elif keyword == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "OBS":
                shapes = []
                macro["obstructions"] = shapes
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and shapes is not None:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                shapes = None
            elif keyword == "END" and len(words) == 2 and words[1] == DESIGN:
                return macro
    raise ValueError(f"{path} has no complete macro {DESIGN}")


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_ports(path):
    """{port bit: direction} of the design's module in a Verilog netlist."""
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{DESIGN}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                return ports
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (part.strip().lstrip("\\") for part in names.split(",")):
                for bit in bits(name, int(low), int(high)) if high else [name]:
                    ports[bit] = direction
    raise ValueError(f"{path} has no complete module {DESIGN}")


def read_liberty(path):
    """Cells, pin bits and nominal voltage and temperature of a Liberty file."""
    text = Path(path).read_text()
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text))
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if first and last:
            types[name] = (int(first.group(1)), int(last.group(1)))
    for bus, bus_type in re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)", text):
        if bus_type in types:
            pins.update(bits(bus, *types[bus_type]))
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-+\d.eE]+)", text)
        nominal[key] = float(match.group(1)) if match else None
    return cells, pins, nominal


def liberty_groups(text):
    """Nested groups of a Liberty file as (name, argument, attributes, children)."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;|(\}))',
                       re.S)
    root = ("library", "", {}, [])
    stack = [root]
    position = 0
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6)
        elif match.group(7):
            if len(stack) == 1:
                raise ValueError("unbalanced braces in Liberty")
            stack.pop()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text)]


def read_arcs(path):
    """{pin: [(related pin, timing type, early, {table kind: (index_1, index_2, rows)})]} of a model."""
    root = liberty_groups(Path(path).read_text())
    library = next(group for group in root[3] if group[0] == "library")
    templates = {"scalar": []}
    for name, argument, attributes, _ in library[3]:
        if name == "lu_table_template":
            templates[argument] = [(attributes[f"variable_{axis}"], numbers(attributes.get(f"index_{axis}", "")))
                                   for axis in (1, 2) if f"variable_{axis}" in attributes]
    arcs = {}

    def visit(group):
        name, argument, attributes, children = group
        if name == "pin":
            for child in children:
                if child[0] != "timing":
                    continue
                tables = {}
                for kind, template, values, _ in child[3]:
                    if template not in templates:
                        raise ValueError(f"{path}: table {kind} of pin {argument} uses an unknown template {template}")
                    axes = [(variable, numbers(values[f"index_{axis}"]) if f"index_{axis}" in values else index)
                            for axis, (variable, index) in enumerate(templates[template], start=1)]
                    flat = numbers(values.get("values", ""))
                    if len(flat) != math.prod(len(index) for _, index in axes):
                        raise ValueError(f"{path}: table {kind} of pin {argument} does not fit its indices")
                    tables[kind] = (axes, flat)
                arcs.setdefault(argument, []).append((child[2].get("related_pin"), child[2].get("timing_type"),
                                                     "sdf_cond" in child[2], tables))
        for child in children:
            visit(child)

    for cell in library[3]:
        if cell[0] == "cell":
            visit(cell)
    return arcs


def interpolate(points, values, at):
    """Linear interpolation, or extrapolation from the nearest two points."""
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < at:
        index += 1
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def lookup(table, at):
    """A table's value at {variable: value}; the last axis varies fastest."""
    axes, flat = table
    if not axes:
        return flat[0]
    (variable, index), rest = axes[0], axes[1:]
    stride = len(flat) // len(index)
    values = [lookup((rest, flat[start:start + stride]), at) for start in range(0, len(flat), stride)]
    return interpolate(index, values, at[variable])


def covers(box, area):
    return (box[0] <= area[0] + TOLERANCE and box[1] <= area[1] + TOLERANCE
            and box[2] >= area[2] - TOLERANCE and box[3] >= area[3] - TOLERANCE)


# checks

def check_abstract(views, def_path, ports, ports_pg):
    findings = []
    left, bottom, right, top = read_die(def_path)
    width, height = right - left, top - bottom
    macro = read_abstract(views / "rae.lef")
    if macro["size"] is None:
        return ["rae.lef has no SIZE"]
    size_x, size_y = macro["size"]
    if abs(size_x - width) > TOLERANCE or abs(size_y - height) > TOLERANCE:
        findings.append(f"rae.lef is {size_x:g} x {size_y:g} um, the DEF's die {width:g} x {height:g} um")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        findings.append(f"port {name} of rae.v has no pin in rae.lef")
    for name in sorted(set(signals) - set(ports)):
        findings.append(f"pin {name} of rae.lef is no port of rae.v")
    for name in sorted(set(signals) & set(ports)):
        if signals[name]["direction"] != ports[name]:
            findings.append(f"pin {name} is {signals[name]['direction']} in rae.lef and {ports[name]} in rae.v")
    for name in sorted(set(macro["pins"]) ^ set(ports_pg)):
        findings.append(f"{name} is a pin of only one of rae.lef and rae_pg.v")

    # signal pins on the edges, supply pins on the straps
    for name, pin in sorted(signals.items()):
        on_edge = any(box[0] <= TOLERANCE or box[1] <= TOLERANCE or box[2] >= size_x - TOLERANCE
                      or box[3] >= size_y - TOLERANCE for _, box in pin["shapes"])
        if not on_edge:
            findings.append(f"pin {name} of rae.lef does not reach the block's edge")
    if not supplies:
        findings.append("rae.lef has no supply pins")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if not layers or not set(layers) <= set(SUPPLY_LAYERS):
            findings.append(f"supply pin {name} of rae.lef is on {', '.join(layers) or 'no layer'}")

    # obstructions
    die = (0.0, 0.0, size_x, size_y)
    for layer in CLOSED_LAYERS + SUPPLY_LAYERS:
        closed = any(covers(box, die) for name, box in macro["obstructions"] if name == layer)
        if layer in CLOSED_LAYERS and not closed:
            findings.append(f"rae.lef leaves {layer} open inside the block")
        if layer in SUPPLY_LAYERS and closed:
            findings.append(f"rae.lef closes {layer} over the whole block")
    return findings


def check_models(views, ports):
    findings = []
    for model, corner in MODELS.items():
        name = f"rae_{model}.lib"
        cells, pins, nominal = read_liberty(views / name)
        if cells != [DESIGN]:
            findings.append(f"{name} has the cells {', '.join(cells) or '(none)'}, not {DESIGN} alone")
        for port in sorted(set(ports) - pins):
            findings.append(f"{name} has no pin {port}")
        voltage, temperature = CONDITIONS[corner]
        for key, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
            if nominal[key] is None or abs(nominal[key] - value) > TOLERANCE:
                findings.append(f"{name} has {key} {nominal[key]}, where the {corner} corner has {value:g}")
    return findings


def check_pin_plan(views, plan_path):
    """Each signal pin of the abstract on its group's edge, layer and span in the floorplan's pin plan."""
    findings = []
    plan = json.loads(Path(plan_path).read_text())
    macro = read_abstract(views / "rae.lef")
    size_x, size_y = macro["size"]
    left, bottom = plan["die"][0], plan["die"][1]
    planned = set()
    for group in plan["pins"]:
        edge, (low, high) = group["edge"], group["span"]
        layer = EDGE_LAYERS[edge]
        for name in group["ports"]:
            planned.add(name)
            pin = macro["pins"].get(name)
            if pin is None:
                findings.append(f"port {name} of the pin plan has no pin in rae.lef")
                continue
            shapes = [(shape_layer, (box[0] + left, box[1] + bottom, box[2] + left, box[3] + bottom))
                      for shape_layer, box in pin["shapes"]]
            placed = []
            for shape_layer, box in shapes:
                touches = {"left": box[0] <= left + TOLERANCE, "right": box[2] >= left + size_x - TOLERANCE,
                           "bottom": box[1] <= bottom + TOLERANCE, "top": box[3] >= bottom + size_y - TOLERANCE}
                if touches[edge] and shape_layer == layer:
                    placed.append(box)
            if not placed:
                where = ", ".join(f"{shape_layer} {box}" for shape_layer, box in shapes) or "no shape"
                findings.append(f"pin {name} of rae.lef is not on the {edge} edge on {layer} ({group['group']}): {where}")
                continue
            along = [(box[1] + box[3]) / 2 if edge in ("left", "right") else (box[0] + box[2]) / 2 for box in placed]
            if not any(low - SPAN_SLACK_UM <= position <= high + SPAN_SLACK_UM for position in along):
                findings.append(f"pin {name} of rae.lef lies at {along[0]:.2f} um along the {edge} edge, "
                                f"outside {group['group']} ({low:.2f} to {high:.2f} um)")
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - planned):
        findings.append(f"pin {name} of rae.lef is in no group of the pin plan")
    return findings


def read_probe(path):
    """[(interface, port, clock, check, ps or None)] of a probe file."""
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[3] not in PROBE_CHECKS:
            raise ValueError(f"{path}:{number}: unreadable line: {line}")
        value = None if words[4] == "none" else float(words[4])
        entries.append((words[0], words[1], words[2], words[3], value))
    return entries


def read_loads(path):
    """{port: load in fF} from set_load lines of an SDC."""
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?([-+\d.eE]+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", re.M)
    for value, names in pattern.findall(Path(path).read_text()):
        for name in names.strip("{}").split():
            loads[name.lstrip("\\")] = float(value)
    return loads


def check_probes(views, probes):
    """Setup, hold and clock to output of each timing model at the probed ports, against the block."""
    findings = []
    worst = {}
    rows = [f"{'model':16} {'check':10} {'port':22} {'model':>8} {'block':>8} {'diff':>7}"]
    for model, corner in MODELS.items():
        name = f"rae_{model}.lib"
        probe = probes / f"rae_{model}.probe"
        if not probe.is_file():
            findings.append(f"the block's timing for {name} ({probe.name}) is missing")
            continue
        entries = read_probe(probe)
        arcs = read_arcs(views / name)
        mode = model.rsplit("_", 1)[0]
        loads = read_loads(views / f"rae_{mode}.sdc")
        seen = set()
        worst[model] = (0.0, None)
        for interface, port, clock, check, block in entries:
            seen.add(interface)
            if block is None:
                findings.append(f"{probe.name}: the block has no {check} path at {port}")
                continue
            timing_type, early, pick, tolerance = PROBE_CHECKS[check]
            kinds = ("cell_rise", "cell_fall") if timing_type == "rising_edge" else ("rise_constraint", "fall_constraint")
            tables = [table for related, kind_type, is_early, arc_tables in arcs.get(port, [])
                      if related == clock and kind_type == timing_type and is_early == early
                      for kind, table in arc_tables.items() if kind in kinds]
            if not tables:
                findings.append(f"{name} has no {check} arc from {clock} at {port}")
                continue
            at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
            if timing_type == "rising_edge":
                if port not in loads:
                    findings.append(f"rae_{mode}.sdc sets no load on {port}")
                    continue
                at["total_output_net_capacitance"] = loads[port]
            try:
                value = pick(lookup(table, at) for table in tables)
            except KeyError as error:
                findings.append(f"{name}: a {check} table at {port} has the unexpected axis {error}")
                continue
            error = abs(value - block)
            rows.append(f"{model:16} {check:10} {port:22} {value:8.2f} {block:8.2f} {value - block:+7.2f}")
            if error > worst[model][0]:
                worst[model] = (error, f"{check} at {port}")
            if error > tolerance:
                findings.append(f"{name} gives {check} {value:.2f} ps at {port}, the block {block:.2f} ps "
                                f"at the {corner} corner")
        for interface in INTERFACES:
            if interface not in seen:
                findings.append(f"{probe.name} probes no port of the {interface} interface")
    (probes / "comparison.txt").write_text("\n".join(rows) + "\n")
    return findings, worst


def check(views, def_path, plan_path=None, probes=None):
    findings = []
    for name in FILES:
        path = views / name
        if not path.is_file():
            findings.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            findings.append(f"{name} is empty")
    if findings:
        return findings

    listed = (views / "README.txt").read_text().split()
    findings += [f"README.txt does not list {name}" for name in FILES if name != "README.txt" and name not in listed]
    with open(views / "rae.gds", "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            findings.append("rae.gds is no GDS stream")

    ports = read_ports(views / "rae.v")
    ports_pg = read_ports(views / "rae_pg.v")
    findings += check_abstract(views, def_path, ports, ports_pg)
    findings += check_models(views, ports)

    for corner in CONDITIONS:
        name = f"rae_{corner}.spef"
        with open(views / name) as handle:
            head = handle.read(4096)
        match = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)", head, flags=re.M)
        if not match or match.group(1) != DESIGN:
            findings.append(f"{name} does not name the design {DESIGN}")

    for mode in MODES:
        name = f"rae_{mode}.sdc"
        text = (views / name).read_text()
        for clock in ("clk", "hclk"):
            if not re.search(rf"^create_clock -name {clock} ", text, flags=re.M):
                findings.append(f"{name} has no clock {clock}")

    readme = (views / "README.txt").read_text()
    commit = re.search(r"commit\s+([0-9a-f]{7,40})\b", readme)
    if not commit:
        findings.append("README.txt names no commit")

    if plan_path is not None:
        findings += check_pin_plan(views, plan_path)
    if probes is not None:
        probe_findings, worst = check_probes(views, probes)
        findings += probe_findings
        for model, (error, where) in worst.items():
            print(f"check_views: rae_{model}.lib within {error:.2f} ps of the block"
                  + (f" (largest: {where})" if where else "") + f", every figure in {probes / 'comparison.txt'}")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=Path("build/views"), help="folder of the views")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed DEF")
    parser.add_argument("--plan", type=Path, required=True, help="the floorplan's floorplan.json, with the pin plan")
    parser.add_argument("--probes", type=Path, required=True,
                        help="folder of the block's own timing at the probed ports, one file a model")
    args = parser.parse_args()

    try:
        findings = check(args.views, args.def_path, args.plan, args.probes)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        findings = [str(error)]
    for finding in findings[:50]:
        print(f"check_views: {finding}")
    if len(findings) > 50:
        print(f"check_views: and {len(findings) - 50} more")
    if findings:
        print(f"check_views: FAIL: {len(findings)} findings in {args.views}")
        return 1
    print(f"check_views: PASS: {len(FILES)} files in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
