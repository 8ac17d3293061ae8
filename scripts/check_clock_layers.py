#!/usr/bin/env python3
"""Clock nets above the leaf buffers: their wires on the trunk layers only, under the trunk rule."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# A trunk net feeds buffers or inverters of the tree; a leaf net feeds only its sinks, the clock pins
# of registers, latches, macros and clock gates. Wires of a trunk net off the trunk layers are allowed
# only next to a cell or port of the net (the via stacks and the ways into pins), within the margin.


def fail(message):
    sys.exit(f"check_clock_layers: FAIL: {message}")


# views

def read_lefs(paths):
    """Cell sizes and pin directions, and the two routing layers of each via."""
    cells = {}
    vias = {}
    for path in paths:
        cell = pin = via = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = cell
            elif words[0] == "SIZE" and cell is not None and pin is None:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
                cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                cell["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                cell["pins"][pin]["use"] = words[1]
            elif words[0] == "VIA" and cell is None:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif cell is not None and words[1] in cells and cells[words[1]] is cell:
                    cell = None
                elif via is not None and words[1] == via:
                    via = None
    return cells, vias


def statements(text, section):
    """The statements of a DEF section, each as a list of tokens."""
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, flags=re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*(?=-|\Z)", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components[name] = (master, place)

    ports = {}
    for words in statements(text, "PINS"):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        ports[name] = (net, place)

    via_layers = {}
    for words in statements(text, "VIAS"):
        layers = [words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        via_layers[words[1]] = layers

    nets = {}
    for words in statements(text, "NETS"):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        nets[name] = {"connections": connections, "rule": rule, "wiring": words[index:]}
    return components, ports, nets, via_layers, scale


# wires of a net: (layer, x0, y0, x1, y1) in microns, vias left out

def wire_segments(tokens, scale, via_layers):
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif word == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
            else:
                # another property of the net, such as USE or NONDEFAULTRULE
                index += 1
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
                layer = None
                last = None
        elif word == "(":
            end = tokens.index(")", index)
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            x = last[0] if x_text == "*" else int(x_text) / scale
            y = last[1] if y_text == "*" else int(y_text) / scale
            if last is not None and layer is not None and (x, y) != last:
                segments.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            end = tokens.index(")", index)
            x0, y0, x1, y1 = (int(value) / scale for value in tokens[index + 2:index + 6])
            if last is not None:
                segments.append((layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            index = end + 1
        elif word == "VIRTUAL":
            end = tokens.index(")", index)
            last = None
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            # a via: the wire goes on in its other routing layer
            layers = [name for name in via_layers.get(word, []) if name != layer]
            routing = [name for name in layers if re.fullmatch(r"M\d+", name)]
            if routing:
                layer = routing[-1] if layer is None else routing[0]
            index += 1
    return segments


def guide_boxes(path, scale):
    boxes = defaultdict(list)
    net = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and net is not None:
            x0, y0, x1, y1 = (int(value) / scale for value in words[:4])
            boxes[net].append((words[4], x0, y0, x1, y1))
    return boxes


# clock network

def clock_network(components, ports, nets, cells, clock_ports):
    by_component_pin = {}
    for name, net in nets.items():
        for component, pin in net["connections"]:
            by_component_pin[(component, pin)] = name

    def pin_info(component, pin):
        master = components.get(component, (None, None))[0]
        return master, cells.get(master, {}).get("pins", {}).get(pin)

    def passes(component, pin):
        master, info = pin_info(component, pin)
        if master is None or info is None:
            return None
        if master.startswith("ICG"):
            if pin != "CLK":
                return None
        else:
            signal = [p for p in cells[master]["pins"].values() if p["use"] not in ("POWER", "GROUND")]
            inputs = sum(p["direction"] == "INPUT" for p in signal)
            outputs = sum(p["direction"] == "OUTPUT" for p in signal)
            if inputs != 1 or outputs != 1:
                return None
        for name, other in cells[master]["pins"].items():
            if other["direction"] == "OUTPUT":
                return by_component_pin.get((component, name))
        return None

    kinds = {}
    todo = [ports[name][0] for name in clock_ports if name in ports and ports[name][0]]
    missing = [name for name in clock_ports if name not in ports or not ports[name][0]]
    if missing:
        fail(f"no net on clock port {', '.join(missing)}")
    while todo:
        name = todo.pop()
        if name in kinds or name not in nets:
            continue
        kind = "leaf"
        for component, pin in nets[name]["connections"]:
            if component == "PIN":
                continue
            master, info = pin_info(component, pin)
            if info is None:
                fail(f"net {name}: no view of {component} ({master}) pin {pin}")
            if info["direction"] == "OUTPUT":
                continue
            following = passes(component, pin)
            if following is not None:
                todo.append(following)
                if not master.startswith("ICG"):
                    kind = "trunk"
        kinds[name] = kind
    return kinds


def access_boxes(net, components, ports, cells, margin):
    boxes = []
    for component, pin in net["connections"]:
        if component == "PIN":
            place = ports.get(pin, (None, None))[1]
            if place:
                boxes.append((place[0] - margin, place[1] - margin, place[0] + margin, place[1] + margin))
            continue
        master, place = components[component]
        if place is None:
            continue
        width, height = cells[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((place[0] - margin, place[1] - margin, place[0] + width + margin, place[1] + height + margin))
    return boxes


def inside(shape, boxes):
    _, x0, y0, x1, y1 = shape
    return any(x0 >= bx0 and y0 >= by0 and x1 <= bx1 and y1 <= by1 for bx0, by0, bx1, by1 in boxes)


def touches(shape, boxes):
    _, x0, y0, x1, y1 = shape
    return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guide", help="route guides to judge in place of the DEF's wires")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"], help="trunk layers")
    parser.add_argument("--rule", help="non-default rule that every trunk net must carry")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default clk, hclk)")
    parser.add_argument("--margin", type=float, default=2.0, help="access margin around a cell, um")
    parser.add_argument("--show", type=int, default=30, help="findings printed")
    parser.add_argument("--targets", help="write each wire off the trunk layers here (NET LAYER X0 Y0 X1 Y1, "
                        "grown by --grow) for the ECO stage to reroute, and exit 0 once the file is written")
    parser.add_argument("--grow", type=float, default=0.024, help="growth of a target box on each side, um")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, *([args.guide] if args.guide else [])]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    cells, lef_vias = read_lefs(args.lef)
    components, ports, nets, def_vias, scale = read_def(args.def_file)
    via_layers = {**lef_vias, **def_vias}
    kinds = clock_network(components, ports, nets, cells, args.clock or ["clk", "hclk"])
    trunks = sorted(name for name, kind in kinds.items() if kind == "trunk")
    if not trunks:
        fail("no trunk net found below the clock ports")
    guides = guide_boxes(args.guide, scale) if args.guide else None

    findings = []
    targets = []
    lengths = defaultdict(float)
    unrouted = []
    for name in trunks:
        net = nets[name]
        if args.rule and net["rule"] != args.rule:
            findings.append(f"{name}: rule {net['rule'] or 'none'}, not {args.rule}")
        shapes = guides.get(name, []) if guides is not None else wire_segments(net["wiring"], scale, via_layers)
        if not shapes:
            unrouted.append(name)
            continue
        boxes = access_boxes(net, components, ports, cells, args.margin)
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            lengths[layer] += max(x1 - x0, y1 - y0)
            if layer in args.layers:
                continue
            allowed = touches(shape, boxes) if guides is not None else inside(shape, boxes)
            if not allowed:
                targets.append(f"{name} {layer} {x0 - args.grow:.3f} {y0 - args.grow:.3f} "
                               f"{x1 + args.grow:.3f} {y1 + args.grow:.3f}")
                findings.append(f"{name}: {layer} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}), "
                                f"{max(x1 - x0, y1 - y0):.3f} um long, off its cells")
    for name in unrouted:
        findings.append(f"{name}: no {'guides' if guides is not None else 'wires'}")

    source = f"guides {args.guide}" if guides is not None else f"wires of {args.def_file}"
    leaves = len(kinds) - len(trunks)
    print(f"check_clock_layers: {len(kinds)} clock nets, {len(trunks)} trunks and {leaves} leaf nets; {source}")
    print("check_clock_layers: trunk length by layer: "
          + ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lengths.items())))
    if args.targets:
        Path(args.targets).write_text("".join(f"{line}\n" for line in targets))
        print(f"check_clock_layers: {len(targets)} wires off {'/'.join(args.layers)} written to {args.targets}")
        if unrouted or (args.rule and any("rule" in finding for finding in findings)):
            fail("unrouted trunks or trunks without the rule, which no reroute mends")
        return
    for finding in findings[:args.show]:
        print(f"  {finding}")
    if findings:
        more = f" ({len(findings) - args.show} more)" if len(findings) > args.show else ""
        fail(f"{len(findings)} trunk segments or nets off {'/'.join(args.layers)} or the rule{more}")
    print(f"check_clock_layers: PASS: every trunk runs on {'/'.join(args.layers)}"
          + (f" under {args.rule}" if args.rule else ""))


if __name__ == "__main__":
    main()
