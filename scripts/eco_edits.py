#!/usr/bin/env python3
"""Compares the released synthesis with the patched one at every register and clock-gate enable, and
writes the edits that carry the changed cones into the released layout.

Both netlists are simulated on the same random values of inputs, register states and SRAM outputs,
so that every net has a value pattern. A register has changed when its next state (data under its
clock enables) differs, a clock gate when its enable differs; registers and gates are paired by
name, fine gates by the registers they clock. The cone of each changed pin is copied from the
patched netlist back to the nets whose pattern the released netlist already has, and those are
taken from the released cell that drives them. Equivalence of the result is left to the proof on
the final netlist."""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Flat, cone_leaves, read_lef_pins, read_liberty_functions, simulate  # noqa: E402

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released synthesis")
    parser.add_argument("--patched", required=True, help="the patched synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--held", action="append", default=[], help="inputs held at 0 (scan)")
    parser.add_argument("--patterns", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", default="u_active_windows", help="the instance whose entries are added")
    parser.add_argument("--old-entries", type=int, default=16)
    parser.add_argument("--edits", required=True, help="Tcl file of edits for the layout")
    parser.add_argument("--report", required=True, help="changed endpoints and counts")
    parser.add_argument("--edited", help="the released netlist with the edits applied, flat, for a proof")
    parser.add_argument("--layout", help="netlist of the released layout: cells that it lacks are not used")
    parser.add_argument("--exact", help="registers whose data cones are copied whole, back to registers and ports")
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.lib)
    old = Flat(args.released, "rae", lef)
    new = Flat(args.patched, "rae", lef)

    mask = (1 << args.patterns) - 1
    generator = random.Random(args.seed)
    drawn = {}

    # Patterns come in slices, each with its own chance of a one (1/2, 1/8, 7/8, 1/32, 31/32, 1/4,
    # 3/4, 1/64, 63/64 and 1/2 again), so that wide conditions such as a full table are met in some.
    slice_depth = [(1, 0), (3, 0), (3, 1), (5, 0), (5, 1), (2, 0), (2, 1), (6, 0), (6, 1), (1, 0)]
    slice_width = args.patterns // len(slice_depth)
    slice_masks = [((1 << slice_width) - 1) << (slice_width * index) for index in range(len(slice_depth))]

    def draw():
        value = 0
        for (depth, inverted), slice_mask in zip(slice_depth, slice_masks):
            bits = mask
            for _ in range(depth):
                bits &= generator.getrandbits(args.patterns)
            value |= (bits ^ (mask if inverted else 0)) & slice_mask
        return value

    class Values(dict):
        def __missing__(self, key):
            if key[0] == "input" and key[1] in args.held:
                return 0
            if key not in drawn:
                drawn[key] = draw()
            return drawn[key]

    def is_register(flat, path):
        return flat.kind(path) == "register" and not flat.cells[path][0].startswith("fakeregfile")

    def clock_driver(flat, path):
        driver = flat.driver.get(flat.cells[path][1]["CLK"])
        return driver[0] if driver and driver[0] else None

    def enable(flat, values, path):
        result = mask
        gate = clock_driver(flat, path)
        while gate:
            pins = flat.cells[gate][1]
            result &= values[pins["ENA"]] | values[pins["SE"]]
            gate = clock_driver(flat, gate)
        return result

    def outputs_of(flat, path):
        cell, pins = flat.cells[path]
        return [net for pin, net in pins.items() if lef[cell].get(pin) == "OUTPUT"]

    # New registers, and a neutral state in which each new entry copies entry 0, so that the table
    # answers as the released one did: the same hits, free entries and WAIT_DONE choice.
    fresh = sorted(path for path in new.cells if is_register(new, path) and path not in old.cells)
    width = Counter()
    for path in old.cells:
        if path.startswith(args.table + "/") and is_register(old, path):
            width[re.sub(r"\[\d+\]", "", path)] += 1
    mirror = {}
    for path in fresh:
        match = re.match(r"(.*)\[(\d+)\](.*)", path)
        if not match or re.sub(r"\[\d+\]", "", path) not in width:
            sys.exit(f"eco_edits: new register {path} is not an entry of {args.table}")
        bits = width[re.sub(r"\[\d+\]", "", path)] // args.old_entries
        mirror[path] = f"{match.group(1)}[{int(match.group(2)) % bits}]{match.group(3)}"

    values = Values()
    old_value = simulate(old, functions, values, mask)
    new_value = simulate(new, functions, values, mask)
    neutral = Values()
    for path in fresh:
        neutral[("register", path)] = values[("register", mirror[path])]
    for key in list(drawn):
        if key not in neutral:
            neutral[key] = drawn[key]
    new_neutral = simulate(new, functions, neutral, mask)

    # nets that read a new register through logic
    tainted = set()
    frontier = [net for path in fresh for net in outputs_of(new, path)]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for path, pin in new.loads.get(net, ()):
            if new.kind(path) == "gate":
                frontier.extend(outputs_of(new, path))

    # released nets by pattern, each from a cell that the layout keeps: buffers are looked through,
    # since the flow removes the ones that synthesis put in
    in_layout = None
    if args.layout:
        text = Path(args.layout).read_text()
        in_layout = {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\S+)\s*\(", text, re.M)}

    def released_driver(net):
        while True:
            driver = old.driver.get(net)
            if driver is None:
                return None
            path, pin = driver
            if path == "":
                return ("port", pin)
            cell, pins = old.cells[path]
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"]
                continue
            if cell.startswith("ICG") or (in_layout is not None and path not in in_layout):
                return None
            return ("pin", path, pin)

    def by_pattern(values_of):
        index = defaultdict(list)
        for net, value in values_of.items():
            if value in (0, mask):
                continue
            source = released_driver(net)
            if source:
                index[value].append((source, net))
        return index

    # Cut points: a tainted net that, in the neutral state, equals a released gate's output is that
    # output widened to 32 entries. The released logic behind it stays and reads the new net.
    released_index = by_pattern(old_value)
    cuts = {}
    for net in sorted(tainted):
        value = new_neutral[net]
        if value in (0, mask) or value not in released_index or new_value[net] == value:
            continue
        for source, old_net in released_index[value]:
            if source[0] != "pin" or old.kind(source[1]) != "gate":
                continue
            driven = old.cells[source[1]][1][source[2]]
            if driven not in cuts:
                cuts[driven] = (net, source)
                break
    substituted = simulate(old, functions, values, mask,
                           overrides={old_net: new_value[net] for old_net, (net, _) in cuts.items()})

    def next_state(flat, values_of, path, state):
        on = enable(flat, values_of, path)
        return (on & values_of[flat.cells[path][1]["D"]]) | ((mask ^ on) & state)

    # registers: changed where the released netlist, reading the cut nets, still differs
    changed_state = []
    changed_data = []
    for path in new.cells:
        if not is_register(new, path) or path in fresh:
            continue
        state = values[("register", path)]
        own = path.startswith(args.table + "/") and new.cells[path][1]["D"] in tainted
        if own or next_state(new, new_value, path, state) != next_state(old, substituted, path, state):
            changed_state.append(path)
            if own or new_value[new.cells[path][1]["D"]] != substituted[old.cells[path][1]["D"]]:
                changed_data.append(path)

    # clock gates: coarse ones by name, fine ones by the registers that they clock
    def gated(flat):
        groups = defaultdict(set)
        for path in flat.cells:
            if (is_register(flat, path) or flat.kind(path) == "clock_gate") and clock_driver(flat, path):
                groups[clock_driver(flat, path)].add(path)
        return groups

    old_groups = gated(old)
    new_groups = gated(new)
    old_by_members = {frozenset(members): gate for gate, members in old_groups.items()}
    gate_pair = {}
    new_gates = []
    for gate, members in new_groups.items():
        if gate in old.cells and old.kind(gate) == "clock_gate" and gate.startswith("u_icg_"):
            gate_pair[gate] = gate
            continue
        kept = frozenset(member for member in members if member in old.cells)
        if not kept:
            new_gates.append(gate)
        elif kept in old_by_members:
            gate_pair[gate] = old_by_members[kept]
        else:
            sys.exit(f"eco_edits: gate {gate} clocks registers that no released gate clocks alone")
    # The table's own registers and gates take their logic from the patched netlist wherever it
    # reads a new entry, so that rare conditions that no pattern met can't be missed there.
    changed_enables = [gate for gate, released in gate_pair.items()
                       if new_value[new.cells[gate][1]["ENA"]] != substituted[old.cells[released][1]["ENA"]]
                       or (gate.startswith(args.table + "/") and new.cells[gate][1]["ENA"] in tainted)]

    # SRAM inputs and outputs of the block must come out equal
    for path, (cell, pins) in new.cells.items():
        if cell.startswith("fakeregfile"):
            for pin, net in pins.items():
                if lef[cell].get(pin) == "INPUT" and new_value[net] != substituted[old.cells[path][1][pin]]:
                    sys.exit(f"eco_edits: SRAM input {path}/{pin} differs, which this ECO does not handle")
    for bit, direction in new.top_ports.items():
        if direction == "output" and new_value[new.net(bit)] != substituted[old.net(bit)]:
            sys.exit(f"eco_edits: output {bit} differs, which this ECO does not handle")

    # Copies stop at released nets of the same pattern that no cut feeds, and at cut nets. A net
    # behind a cut is never taken, even where its pattern survived, since the copy could then close
    # a loop through the cut.
    behind_cut = set()
    frontier = list(cuts)
    while frontier:
        net = frontier.pop()
        if net in behind_cut:
            continue
        behind_cut.add(net)
        for path, pin in old.loads.get(net, ()):
            if old.kind(path) == "gate":
                frontier.extend(outputs_of(old, path))
    clean_index = defaultdict(list)
    for value, sources in released_index.items():
        for source, old_net in sources:
            if old_net not in behind_cut and substituted.get(old_net) == value:
                clean_index[value].append(source)
    cut_of = {net: (old_net, source) for old_net, (net, source) in cuts.items()}

    def module_of(path):
        return path.rsplit("/", 1)[0] if "/" in path else ""

    def best_source(value, user):
        candidates = clean_index.get(value)
        if not candidates:
            return None
        scope = module_of(user)

        def rank(source):
            if source[0] == "port":
                return (0, 0)
            common = 0
            for a, b in zip(source[1].split("/"), user.split("/")):
                if a != b:
                    break
                common += 1
            return (common, source[1].startswith(scope) if scope else 0)

        return max(candidates, key=rank)

    copied = {}
    new_nets = {}
    exact_nets = {}
    connections = []
    redrive = []
    exact = set()
    if args.exact:
        # names with '/' as the layout writes them or '.' as the proof does
        # '*' stands for any text
        listed = [line.split()[0].replace("/", ".") for line in Path(args.exact).read_text().splitlines()
                  if line.strip() and not line.startswith("#")]
        patterns = [re.compile(re.escape(item).replace(r"\*", ".*") + "$") for item in listed]
        exact = set()
        for item, pattern in zip(listed, patterns):
            found = {path for path in new.cells if pattern.match(path.replace("/", "."))}
            if not found:
                sys.exit(f"eco_edits: {args.exact} names {item}, which the patched netlist lacks")
            exact |= found

    # A whole copy takes the released reset selection: a released net whose cone reads the same few
    # registers and ports, a raw reset among them, and gives the same function on every one of their
    # values, tried in full. The two syntheses built the selection differently, and in the patched one
    # the raw reset reached the copy's registers in functional mode, though only through terms that
    # cancel, which the crossing check counts as a crossing.
    EXACT_LEAVES = 10
    RAW_RESETS = {("input", "rst_n"), ("input", "hresetn")}
    exact_taken = Counter()

    def released_net(source):
        return old.net(source[1]) if source[0] == "port" else old.cells[source[1]][1][source[2]]

    def exact_source(net):
        leaves = cone_leaves(new, net, EXACT_LEAVES)
        if not leaves or not leaves & RAW_RESETS or any(leaf[0] == "register" and leaf[1] in fresh for leaf in leaves):
            return None
        for source in clean_index.get(new_value[net], ()):
            old_net = released_net(source)
            if cone_leaves(old, old_net, EXACT_LEAVES) != leaves:
                continue
            order = sorted(leaves)
            width = 1 << len(order)
            full = (1 << width) - 1
            values = {}
            for index, leaf in enumerate(order):
                bits = 0
                for pattern in range(width):
                    if (pattern >> index) & 1:
                        bits |= 1 << pattern
                values[leaf] = bits
            patched = simulate(new, functions, values, full, nets=[net])[net]
            released = simulate(old, functions, values, full, nets=[old_net])[old_net]
            if patched == released:
                exact_taken[len(order)] += 1
                return source
        return None

    def net_ref(net, user, whole=False):
        """Reference to the layout net that carries this patched net's pattern, copying its driver
        if the released netlist has no such net. A whole copy takes nothing from the released logic
        but registers and ports."""
        cache = exact_nets if whole else new_nets
        if net in cache:
            return cache[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_edits: net {net} has no driver")
        path, pin = driver
        if path == "":
            return ("port", pin)
        if path in fresh:
            if net in new_nets:
                return new_nets[net]
            reference = ("new", f"eco1_net_{len(new_nets) + len(exact_nets)}")
            new_nets[net] = reference
            connections.append((path, pin) + reference)
            return reference
        if is_register(new, path) and whole:
            return ("pin", path, pin)
        value = new_value[net]
        if net not in tainted and value not in (0, mask) and not whole:
            source = best_source(value, user)
            if source:
                return source
        if whole and net not in tainted and value not in (0, mask):
            source = exact_source(net)
            if source:
                cache[net] = source
                return source
        if new.kind(path) != "gate":
            sys.exit(f"eco_edits: {path} ({new.cells[path][0]}) would have to be copied")
        if net in cut_of and not whole:
            old_net, source = cut_of[net]
            reference = ("cut",) + source[1:]
        else:
            reference = ("new", f"eco1_net_{len(new_nets) + len(exact_nets)}")
        cache[net] = reference
        cell, pins = new.cells[path]
        key = (path, whole)
        if key not in copied:
            copied[key] = f"eco1_cell_{len(copied)}"
        if reference[0] == "cut":
            redrive.append(reference[1:] + (copied[key], pin))
        else:
            connections.append((copied[key], pin) + reference)
        for input_pin, input_net in sorted(pins.items()):
            if lef[cell].get(input_pin) == "INPUT":
                connections.append((copied[key], input_pin) + net_ref(input_net, path, whole))
        return reference

    sys.setrecursionlimit(200000)
    # every cut is built, since the released logic behind it reads it
    for old_net, (net, source) in sorted(cuts.items()):
        net_ref(net, source[1])
    reconnect = []
    changed_data = sorted(set(changed_data) | {path for path in exact - set(fresh) if is_register(new, path)})
    for path in changed_data:
        reconnect.append((path, "D") + net_ref(new.cells[path][1]["D"], path, path in exact))
    exact_gates = {gate for gate in exact if gate in gate_pair}
    for gate in sorted(set(changed_enables) | exact_gates):
        reconnect.append((gate_pair[gate], "ENA") + net_ref(new.cells[gate][1]["ENA"], gate, gate in exact_gates))

    # new gates and registers with their data, enables and clocks
    new_registers = fresh
    gate_names = {gate: f"eco1_gate_{index}" for index, gate in enumerate(sorted(new_gates))}
    clocks = []
    for gate in sorted(new_gates):
        connections.append((gate_names[gate], "ENA") + net_ref(new.cells[gate][1]["ENA"], gate))
        parent = clock_driver(new, gate)
        if parent not in gate_pair:
            sys.exit(f"eco_edits: new gate {gate} hangs from {parent}, which the layout lacks")
        clocks.append((gate_names[gate], "CLK", "branch", gate_pair[parent]))
    for path in sorted(new_registers):
        connections.append((path, "D") + net_ref(new.cells[path][1]["D"], path))
        parent = clock_driver(new, path)
        if parent in gate_names:
            clocks.append((path, "CLK", "gated", gate_names[parent]))
        elif parent in gate_pair and gate_pair[parent].startswith("u_icg_"):
            clocks.append((path, "CLK", "branch", gate_pair[parent]))
        elif parent in gate_pair:
            sibling = sorted(member for member in old_groups[gate_pair[parent]] if is_register(old, member))[0]
            clocks.append((path, "CLK", "sibling", sibling))
        else:
            sys.exit(f"eco_edits: new register {path} is clocked from {parent}")
    print(f"cut points {len(cuts)}")

    # cells to create
    cells = []
    for (path, whole), name in sorted(copied.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        cells.append((name, new.cells[path][0], path))
    for gate in sorted(new_gates):
        cells.append((gate_names[gate], new.cells[gate][0], gate))
    for path in sorted(new_registers):
        cell = new.cells[path][0]
        drive = re.match(r"(DFFHQNx\d)_ASAP7_75t_(\w+)", cell)
        if not drive or drive.group(1) not in SCAN_TWIN:
            sys.exit(f"eco_edits: no scan flop for {path} ({cell})")
        cells.append((path, f"{SCAN_TWIN[drive.group(1)]}_ASAP7_75t_{drive.group(2)}", path))

    write_edits(args, cells, connections, reconnect, redrive, clocks)
    if args.edited:
        # the proof pairs clock gates by name, so the released gates take the patched netlist's names
        gate_names_for_proof = {released: gate for gate, released in gate_pair.items()}
        gate_names_for_proof.update({name: gate for gate, name in gate_names.items()})
        write_edited(args, old, new, lef, cells, connections, reconnect, redrive, clocks, gate_names_for_proof)
    write_report(args, old, new, new_registers, changed_state, changed_data, changed_enables, gate_pair,
                 new_gates, cells, copied, reconnect, exact_taken)


def write_edited(args, old, new, lef, cells, connections, reconnect, redrive, clocks, renamed):
    """The released netlist with the edits applied and the logic left without load removed, as one
    flat module. New registers keep the patched netlist's flops here, since scan comes with the layout."""
    instances = {path: (cell, dict(pins)) for path, (cell, pins) in old.cells.items()}
    for name, master, source in cells:
        instances[name] = (new.cells[source][0], {})

    def layout_net(kind, first, second=None):
        if kind == "new":
            return "eco1/" + first
        if kind == "port":
            return old.net(first)
        return instances[first][1][second]

    # every reference is taken before any pin moves
    resolved = [(item[0], item[1], layout_net(*item[2:])) for item in connections + reconnect]
    moved = [(new_cell, new_pin, instances[inst][1][pin], inst, pin) for inst, pin, new_cell, new_pin in redrive]
    for instance, pin, net in resolved:
        if instance not in instances:
            sys.exit(f"eco_edits: connection to unknown cell {instance}")
        instances[instance][1][pin] = net
    for new_cell, new_pin, net, inst, pin in moved:
        instances[inst][1][pin] = f"eco1/cut/{inst}/{pin}"
        instances[new_cell][1][new_pin] = net
    for instance, pin, kind, reference in clocks:
        if kind == "branch":
            net = instances[reference][1]["GCLK"]
        elif kind == "gated":
            net = "eco1/" + reference + "/GCLK"
            instances[reference][1]["GCLK"] = net
        else:
            net = instances[reference][1]["CLK"]
        instances[instance][1][pin] = net
    # new gates take the test enable of the released table's fine gates, which synthesis ties low;
    # the layout joins them all to scan_en
    fine_gate = next(path for path, (cell, pins) in sorted(old.cells.items())
                     if cell.startswith("ICG") and path.startswith(args.table + "/"))
    for name, master, source in cells:
        if master.startswith("ICG"):
            instances[name][1]["SE"] = old.cells[fine_gate][1]["SE"]

    # sweep: gates whose outputs nothing reads
    outputs = {bit for bit, direction in old.top_ports.items() if direction == "output"}
    read = Counter()
    for cell, pins in instances.values():
        for pin, net in pins.items():
            if lef[cell].get(pin) != "OUTPUT":
                read[net] += 1
    removed = 0
    changed = True
    while changed:
        changed = False
        for path in list(instances):
            cell, pins = instances[path]
            if re.match(r"(DFF|SDF|fakeregfile|DLL|DHL)", cell):
                continue
            driven = [net for pin, net in pins.items() if lef[cell].get(pin) == "OUTPUT"]
            if driven and all(read[net] == 0 and old.net(net) not in outputs for net in driven):
                for pin, net in pins.items():
                    if lef[cell].get(pin) != "OUTPUT":
                        read[net] -= 1
                del instances[path]
                removed += 1
                changed = True

    top = old.modules["rae"]
    def name(net):
        if net.startswith("1'b"):
            return net
        base = re.match(r"^([A-Za-z_][\w$]*)(\[\d+\])?$", net)
        if base and base.group(1) in top.directions:
            return net
        return "\\" + net + " "

    lines = [f"// Written by scripts/eco_edits.py: {args.released} with the edits applied", "",
             f"module rae({', '.join(top.ports)});"]
    for port in top.ports:
        width = top.ranges.get(port)
        lines.append(f"  {top.directions[port]} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};")
    wires = set()
    for cell, pins in instances.values():
        wires.update(net for net in pins.values() if not net.startswith("1'b") and name(net).startswith("\\"))
    lines += [f"  wire {name(net)};" for net in sorted(wires)]
    gates = {path: value for path, value in instances.items() if value[0].startswith("ICG")}
    others = {path: value for path, value in instances.items() if not value[0].startswith("ICG")}
    instances = dict(others)
    for path, value in gates.items():
        proof_name = renamed.get(path, "eco1_unpaired/" + path)
        if proof_name in instances:
            sys.exit(f"eco_edits: proof name {proof_name} taken twice")
        instances[proof_name] = value
    for path, (cell, pins) in sorted(instances.items()):
        grouped = defaultdict(dict)
        for pin, net in pins.items():
            bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if bus:
                grouped[bus.group(1)][int(bus.group(2))] = net
            else:
                grouped[pin] = net
        parts = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = ", ".join(name(net[index]) for index in sorted(net, reverse=True))
                parts.append(f".{pin}({{{bits}}})")
            else:
                parts.append(f".{pin}({name(net)})")
        lines.append(f"  {cell} \\{path.replace('/', '.')}  ({', '.join(parts)});")
    for bit in sorted(outputs):
        root = old.net(bit)
        if root != bit:
            lines.append(f"  assign {bit} = {name(root)};")
    lines.append("endmodule")
    Path(args.edited).write_text("\n".join(lines) + "\n")
    print(f"edited netlist: {len(instances)} cells, {removed} released cells removed")


def tcl_word(text):
    if re.search(r"[\s{}\\]", text):
        sys.exit(f"eco_edits: name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def write_edits(args, cells, connections, reconnect, redrive, clocks):
    lines = [f"# Written by scripts/eco_edits.py from {args.released} and {args.patched}.",
             "# Regenerate it with make eco1_edits; do not edit it.", ""]
    lines.append("# new cells: name, master, the patched netlist's instance")
    lines.append("set eco_cells {")
    lines += [f"    {{{tcl_word(n)} {m} {tcl_word(p)}}}" for n, m, p in cells]
    lines.append("}")
    lines.append("")
    lines.append("# pins of new cells: instance, pin, and a new net, a port, the net on a kept cell's pin, or the")
    lines.append("# net that a cut point takes over")
    lines.append("set eco_connections {")
    lines += ["    {" + " ".join(tcl_word(word) for word in item) + "}" for item in connections]
    lines.append("}")
    lines.append("")
    lines.append("# kept cells whose data or enable pin moves to new logic")
    lines.append("set eco_reconnect {")
    lines += ["    {" + " ".join(tcl_word(word) for word in item) + "}" for item in reconnect]
    lines.append("}")
    lines.append("")
    lines.append("# cut points: the net on a released gate's output is driven by a new cell's output instead")
    lines.append("set eco_redrive {")
    lines += ["    {" + " ".join(tcl_word(word) for word in item) + "}" for item in redrive]
    lines.append("}")
    lines.append("")
    lines.append("# clock pins of new cells: a coarse gate's branch, a new gate, or a kept register's clock net")
    lines.append("set eco_clocks {")
    lines += ["    {" + " ".join(tcl_word(word) for word in item) + "}" for item in clocks]
    lines.append("}")
    Path(args.edits).write_text("\n".join(lines) + "\n")


def write_report(args, old, new, new_registers, changed_state, changed_data, changed_enables, gate_pair,
                 new_gates, cells, copied, reconnect, exact_taken):
    def group(paths):
        return Counter(re.sub(r"\[\d+\]", "[*]", path) for path in paths)

    lines = [f"released {args.released}: {len(old.cells)} cells",
             f"patched {args.patched}: {len(new.cells)} cells",
             f"patterns {args.patterns}, seed {args.seed}",
             f"new registers {len(new_registers)}",
             f"changed registers {len(changed_state)} (data pin {len(changed_data)}, "
             f"enables only {len(changed_state) - len(set(changed_data) & set(changed_state))})",
             f"new clock gates {len(new_gates)}",
             f"changed clock-gate enables {len(changed_enables)}",
             f"copied gates {len(copied)}",
             f"new cells {len(cells)}",
             f"reconnected pins {len(reconnect)}",
             f"released reset selections taken by whole copies, tried on every value of their leaves "
             f"{sum(exact_taken.values())}", ""]
    lines.append("new registers by name")
    lines += [f"  {count:5d}  {name}" for name, count in sorted(group(new_registers).items())]
    lines.append("changed registers by name")
    lines += [f"  {count:5d}  {name}" for name, count in sorted(group(changed_state).items())]
    lines.append("changed clock-gate enables")
    lines += [f"  {gate_pair[gate]}" for gate in sorted(changed_enables, key=lambda g: gate_pair[g])]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))


if __name__ == "__main__":
    main()
