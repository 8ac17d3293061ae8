#!/usr/bin/env python3
"""Hold a placed DEF of rae and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.54
UTILIZATION_GROWTH = 0.12
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
MACRO = "fakeregfile_128x64"
MACRO_COUNT = 10
HALO = 1.0
PIN_TRACK = 0.048
CHAINS = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# views

def lef_pins(paths):
    """Direction of each pin of each cell."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, flags=re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient, status)
        elif re.search(r"-\s+\S+\s+\S+", item):
            name = re.search(r"-\s+(\S+)", item).group(1)
            design["components"][name.replace("\\", "")] = (re.search(r"-\s+\S+\s+(\S+)", item).group(1),
                                                             None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S).group(1)
    for item in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not name:
            continue
        direction = re.search(r"DIRECTION (\w+)", item)
        layers = set(re.findall(r"LAYER (\S+)", item))
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][name.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": "+ SPECIAL" in item,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S).group(1)
    for item in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", item)
        if not name:
            continue
        # connections come before the first '+': a routed DEF's wiring follows
        connections = item.split("\n+", 1)[0].split(" + ", 1)[0]
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        design["nets"][name.group(1).replace("\\", "")] = terms

    design["tracks"] = {}
    for track in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, flags=re.M):
        design["tracks"].setdefault(track.group(4), (int(track.group(1)), int(track.group(3))))

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, flags=re.M | re.S)
    if blockages:
        for item in blockages.group(1).split(";"):
            rect = re.search(r"PLACEMENT(.*?)RECT \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if rect:
                design["blockages"].append(("SOFT" in rect.group(1), [int(v) for v in rect.groups()[1:]]))
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# checks

class Checks:
    def __init__(self):
        self.failures = []
        self.figures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def figure(self, text):
        self.figures.append(text)


FILL = re.compile(r"^(FILLER|DECAP)")


def check_outline(design, sizes, checks, routed_max=None):
    dbu = design["dbu"]
    rows = design["rows"]
    if not checks.expect(rows, "the DEF has no rows"):
        return None
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(0.27 * dbu)]
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = height / width
    checks.figure(f"core {width:.2f} x {height:.2f} um, west and east edges {aspect:.3f} times the others")
    checks.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                  f"core aspect {aspect:.3f}, expected {ASPECT} with west and east the long edges")

    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master in sizes and not FILL.match(master):
            area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    checks.figure(f"utilization {100 * utilization:.1f}% of the core (cells, taps and macros)")
    if routed_max is None:
        checks.expect(UTILIZATION - 0.01 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
                      f"utilization {100 * utilization:.1f}% lies outside {100 * UTILIZATION:.0f}% "
                      f"to {100 * (UTILIZATION + UTILIZATION_GROWTH):.0f}%")
    else:
        checks.expect(utilization <= routed_max,
                      f"routed utilization {100 * utilization:.1f}% lies above {100 * routed_max:.0f}%")
    return core


def macro_boxes(design, sizes):
    dbu = design["dbu"]
    width, height = (round(v * dbu) for v in sizes[MACRO])
    boxes = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        if master == MACRO:
            boxes[name] = (x, y, x + width, y + height, orient, status)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(design, sizes, core, checks, routed=False):
    dbu = design["dbu"]
    halo = round(HALO * dbu)
    boxes = macro_boxes(design, sizes)
    checks.expect(len(boxes) == MACRO_COUNT, f"{len(boxes)} {MACRO} instances, expected {MACRO_COUNT}")
    grown = {}
    for name, (x0, y0, x1, y1, orient, status) in boxes.items():
        checks.expect(status == "FIXED", f"{name} is {status}, not FIXED")
        checks.expect(orient in ("N", "FN"), f"{name} has orientation {orient}; only R0 (N) and MY (FN) are allowed")
        checks.expect(y0 % round(PIN_TRACK * dbu) == 0, f"{name} at y {y0 / dbu} puts its pins off the M4 tracks")
        grown[name] = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        if core:
            checks.expect(grown[name][0] >= core[0] and grown[name][1] >= core[1]
                          and grown[name][2] <= core[2] and grown[name][3] <= core[3],
                          f"{name} with its halo leaves the core")

        # hard keep-out over the halo, soft one over the channel at the pin edge; they guide placement,
        # and a routed DEF keeps them where the floorplan put them, while the route stage may have put
        # a mirrored macro on the pin tracks
        if routed:
            continue
        hard = [box for soft, box in design["blockages"] if not soft and tuple(box) == grown[name]]
        checks.expect(hard, f"{name} has no placement blockage over its halo")
        pin_east = orient == "FN"
        soft = [box for is_soft, box in design["blockages"] if is_soft and box[1] >= y0 and box[3] <= y1
                and ((pin_east and box[0] == x1 + halo) or (not pin_east and box[2] == x0 - halo))]
        checks.expect(soft, f"{name} has no channel on its pin edge ({'east' if pin_east else 'west'})")

    names = sorted(grown)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            checks.expect(not overlaps(grown[first], grown[second]), f"{first} and {second} overlap with halos")

    # keep-outs: no standard cell centred inside a macro's halo
    inside = 0
    for name, (master, x, y, orient, status) in design["components"].items():
        if master == MACRO or x is None or master not in sizes:
            continue
        w, h = (round(v * dbu) for v in sizes[master])
        centre = (x + w // 2, y + h // 2, x + w // 2 + 1, y + h // 2 + 1)
        if any(overlaps(centre, box) for box in grown.values()):
            inside += 1
    checks.expect(inside == 0, f"{inside} standard cells lie inside macro halos")
    checks.figure(f"{len(boxes)} macros, R0 or MY, halos clear")
    return boxes


def lef_pin_access(paths):
    """From the LEFs: the SRAM's signal pin depth and supply rail start on M4, and the M4 half length of
    the V4 via, in um."""
    depth = rail = half = None
    for path in paths:
        text = Path(path).read_text()
        via = re.search(r"^VIA VIA45\b.*?LAYER M4 ;\s*RECT (\S+) \S+ (\S+) \S+ ;", text, flags=re.M | re.S)
        if via:
            half = (float(via.group(2)) - float(via.group(1))) / 2
        block = re.search(rf"^MACRO {MACRO}\b(.*?)^END {MACRO}\b", text, flags=re.M | re.S)
        if not block:
            continue
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", block.group(1), flags=re.M | re.S):
            supply = re.search(r"USE (POWER|GROUND)", pin.group(2))
            for layer in re.finditer(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", pin.group(2)):
                if layer.group(1) != "M4":
                    continue
                for rect in re.finditer(r"RECT (\S+) \S+ (\S+) \S+", layer.group(2)):
                    x0, x1 = float(rect.group(1)), float(rect.group(2))
                    if supply:
                        rail = x0 if rail is None else min(rail, x0)
                    else:
                        depth = x1 if depth is None else max(depth, x1)
    return depth, rail, half


def check_pin_access(design, boxes, lefs, checks):
    """No M5 track inside a west-facing (R0) SRAM pin edge, short of where a via on the track would touch
    a rail (the rail's start less the via's M4 half length)."""
    dbu = design["dbu"]
    depth, rail, half = lef_pin_access(lefs)
    if not checks.expect(None not in (depth, rail, half),
                         "the LEFs lack the SRAM's M4 pins or rails, or the V4 via (VIA45)"):
        return
    if not checks.expect("M5" in design["tracks"], "the DEF has no M5 tracks"):
        return
    offset, pitch = design["tracks"]["M5"]
    high = round((rail - half) * dbu)
    east = []
    on_track = []
    for name, (x0, y0, x1, y1, orient, status) in sorted(boxes.items()):
        inward, edge = (1, x0) if orient == "N" else (-1, x1)
        first = (edge - offset) // pitch - 2
        inside = sorted((offset + k * pitch - edge) * inward for k in range(first, first + 5))
        hazards = [t for t in inside if 0 < t < high]
        if orient == "N":
            checks.expect(not hazards, f"{name}: M5 tracks {[t * 1000 // dbu for t in hazards]} nm inside its "
                                       f"west pin edge at x {edge / dbu:.3f}, where a via on a pin crowds the rails")
            if 0 in inside:
                on_track.append(name)
        elif hazards:
            east.append(name)
    checks.figure(f"R0 pin edges clear of M5 tracks from 1 to {high * 1000 // dbu - 1} nm inside, "
                  f"{len(on_track)} of them on a track; {len(east)} MY pin edges have such a track")


def edge_of(design, at):
    """The die edge nearest to a pin, if the pin touches it."""
    x0, y0, x1, y1 = design["die"]
    x, y = at
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= design["dbu"] else "inside"


def check_pins(design, checks):
    rules = [
        (re.compile(r"in_\w+(\[\d+\])?"), "west"),
        (re.compile(r"mem_\w+(\[\d+\])?"), "east"),
        (re.compile(r"(evt_\w+|scan_\w+|h\w+|clk|rst_n)(\[\d+\])?"), "south"),
    ]
    signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    wrong = []
    for name, pin in signals.items():
        if not checks.expect(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        side = next((edge for rule, edge in rules if rule.fullmatch(name)), None)
        if side is None:
            checks.expect(False, f"pin {name} belongs to no interface")
            continue
        if edge_of(design, pin["at"]) != side:
            wrong.append(f"{name} on {edge_of(design, pin['at'])}, expected {side}")
        above = pin["layers"] - set(SIGNAL_LAYERS)
        checks.expect(not above, f"pin {name} on {sorted(above)}, above the signal layers")
    checks.expect(not wrong, f"{len(wrong)} pins on the wrong side: {wrong[:5]}")

    # request addresses at the south end of the east edge, data by element slice
    def ys(pattern):
        return [pin["at"][1] for name, pin in signals.items() if pin["at"] and re.fullmatch(pattern, name)]
    address = ys(r"mem_(rd|wr)_req_addr\[\d+\]")
    data = ys(r"mem_(rd_rsp|wr_req)_data\[\d+\]")
    if checks.expect(address and data, "memory address or data pins are missing"):
        checks.expect(max(address) < min(data), "request address pins are not at the south end of the east edge")
    for bus in ("in_data", "mem_rd_rsp_data", "mem_wr_req_data"):
        means = []
        for element in range(4):
            heights = ys(rf"{bus}\[({'|'.join(str(b) for b in range(64 * element, 64 * element + 64))})\]")
            means.append(sum(heights) / len(heights) if heights else None)
        checks.expect(None not in means and means == sorted(means),
                      f"{bus} elements do not rise with their slice from south to north")

    supply = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    checks.expect(set(supply) >= {"VDD", "VSS"}, "supply pins VDD and VSS are missing")
    for name, pin in supply.items():
        checks.expect(pin["layers"] and pin["layers"] <= SUPPLY_LAYERS,
                      f"supply pin {name} on {sorted(pin['layers'])}, expected M8 and M9")
    checks.figure(f"{len(signals)} signal pins on their interface sides")


def check_chains(design, pins, checks, routed=False):
    components = design["components"]
    terms_of = defaultdict(dict)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            terms_of[inst][pin] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return pins.get(components[inst][0], {}).get(pin)

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(net):
        return [(inst, pin) for inst, pin in design["nets"].get(net, []) if direction(inst, pin) == "INPUT"]

    def source(net):
        """The driver behind buffers and inverters."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            found = driver(net)
            if not found or found[0] == "PIN" or not PASS_THROUGH.match(components[found[0]][0]):
                return found
            net = terms_of[found[0]].get("A")
        return None

    def clock_root(inst):
        net = terms_of[inst].get("CLK")
        while net:
            found = source(net)
            if not found:
                return None
            if found[0] == "PIN":
                return found[1]
            if not components[found[0]][0].startswith("ICG"):
                return None
            net = terms_of[found[0]].get("CLK")
        return None

    def next_stages(net, seen):
        """Scan inputs reached from a net, through buffers and inverters."""
        found = []
        for inst, pin in loads(net):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((inst, pin))
                continue
            master = components[inst][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append((inst, pin))
            elif master.startswith("DLL") and pin == "D":
                found.append((inst, pin))
            elif PASS_THROUGH.match(master) and inst not in seen:
                seen.add(inst)
                found += next_stages(terms_of[inst].get("Y"), seen)
        return found

    flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_rest) in components.items() if re.match(r"DFFH", master)]
    checks.expect(not plain, f"{len(plain)} plain flops left off the chains, such as {plain[:3]}")
    domain = {flop: clock_root(flop) for flop in flops}
    stray = [flop for flop, root in domain.items() if root not in ("clk", "hclk")]
    checks.expect(not stray, f"{len(stray)} scan flops with no clk or hclk root, such as {stray[:3]}")

    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = next((n for n, terms in design["nets"].items() if ("PIN", start) in terms), None)
        if not checks.expect(net, f"{start} drives no net"):
            continue
        members = []
        previous = None
        latched = False
        reached_out = False
        while True:
            stages = next_stages(net, set())
            if len(stages) != 1:
                checks.expect(False, f"chain {chain} forks or stops after {len(members)} flops: {stages[:3]}")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                reached_out = checks.expect(pin == f"scan_out[{chain}]", f"chain {chain} ends at {pin}")
                break
            if components[inst][0].startswith("DLL"):
                latch = inst
                net = terms_of[latch].get("Q")
                after = next_stages(net, set())
                if checks.expect(len(after) == 1 and after[0][0] in flops, f"lockup {latch} feeds no scan flop"):
                    # placed, a lockup shares the net of the flop before it; routed, its clock root
                    same_clock = previous is not None and (
                        clock_root(latch) == domain.get(previous) if routed
                        else terms_of[latch].get("CLK") == terms_of[previous].get("CLK"))
                    checks.expect(same_clock, f"lockup {latch} is not clocked with the flop before it")
                    checks.expect(domain.get(previous) != domain.get(after[0][0]),
                                  f"lockup {latch} sits where the chain stays in one clock")
                latched = True
                continue
            if previous is not None and domain.get(previous) != domain.get(inst) and not latched:
                checks.expect(False, f"chain {chain} crosses from {domain.get(previous)} to {domain.get(inst)} "
                                     f"at {inst} without a lockup latch")
            checks.expect(inst not in on_chain, f"{inst} is on two chains")
            on_chain.add(inst)
            members.append(inst)
            previous = inst
            latched = False
            net = terms_of[inst].get("QN")
            if not net:
                checks.expect(False, f"chain {chain} stops at {inst}, whose QN is open")
                break
        if reached_out and members:
            lengths.append(len(members))
            last = members[-1]
            found = source(terms_of[last].get("D"))
            first_stage = found is not None and (
                (found[0] == "PIN" and found[1] in ("rst_n", "hresetn"))
                or (found[0] != "PIN" and found[0] in domain and domain[found[0]] != domain[last]))
            checks.expect(not first_stage, f"chain {chain} ends on the synchroniser first stage {last}")

    checks.expect(len(lengths) == CHAINS, f"{len(lengths)} of {CHAINS} chains run from scan_in to scan_out")
    missing = len(flops - on_chain)
    checks.expect(missing == 0, f"{missing} scan flops are on no chain")
    if lengths:
        spread = max(lengths) - min(lengths)
        checks.expect(spread <= max(2, sum(lengths) // len(lengths) // 100),
                      f"chains are unbalanced: {lengths}")
        checks.figure(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} in all")


def check_settings(settings, checks):
    layers = SIGNAL_LAYERS
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    clock = settings.get("MIN_CLK_ROUTING_LAYER")
    for name, value in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high), ("MIN_CLK_ROUTING_LAYER", clock)):
        checks.expect(value in layers, f"{name} is {value}, not one of the signal layers M1 to M7")
    if low in layers and high in layers:
        checks.expect(high == "M7", f"signals stop at {high}; the top signal layer is M7")
        checks.expect(layers.index(low) <= layers.index(high), "MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER")
    checks.expect(settings.get("SCAN_CHAINS") == str(CHAINS), f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed-max", type=float,
                        help="a routed DEF (an ECO's): bound its utilization, without fill and decap, "
                             "in place of the starting utilization")
    args = parser.parse_args()

    checks = Checks()
    for path in [args.def_file, args.config] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    sizes = {}
    for path in args.lef:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    pins = lef_pins(args.lef)
    design = read_def(args.def_file)

    core = check_outline(design, sizes, checks, args.routed_max)
    routed = args.routed_max is not None
    boxes = check_macros(design, sizes, core, checks, routed)
    check_pin_access(design, boxes, args.lef, checks)
    check_pins(design, checks)
    check_chains(design, pins, checks, routed)
    if routed:
        checks.figure("routed DEF: placement blockages not held, lockups held to their flop's clock root")
    check_settings(read_settings(args.config), checks)

    for figure in checks.figures:
        print(f"check_floorplan: {figure}")
    for failure in checks.failures:
        print(f"check_floorplan: FAIL {failure}")
    if checks.failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
