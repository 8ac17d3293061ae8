#!/usr/bin/env python3
"""Outline, macro places and pin sides of rae from its synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

MACRO = "fakeregfile_128x64"

# outline
# Frozen at each lane count's RTL freeze: the core that its scan netlist and the macros filled to 54%.
# The mends made since then, the message table's retirement in any order most of all, fill the frozen
# cores to about 58% at two lanes and 60% at four, so only a netlist more than seven points off the
# starting utilization stops the floorplan. A lane count without a frozen core is sized from its netlist.
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.07
ASPECT = 1.3
FROZEN_CORES = {2: (144.720, 188.190), 4: (163.296, 212.490)}
CORE_MARGIN = 1.08
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# macro spacing, in um
HALO = 1.0
CHANNEL = 4.0
WEST_STRIP = 17.0
SOUTH_BAND = 40.0

# macro pins sit on M4, 0.048 apart
PIN_TRACK = 0.048

# Pin access at a west-facing (R0) pin edge
# The SRAM's signal pins are M4 stubs from its pin edge to PIN_DEPTH inside it, and its M4 supply rails
# start RAIL_START inside, level with some of the pins. A V4 via that the router drops on a pin at an M5
# track has M4 to VIA_M4_HALF on either side of the track, so from a track t inside the edge that metal
# reaches t + VIA_M4_HALF. From t = RAIL_START - VIA_M4_HALF (25 nm) on it would touch a rail, which the
# router never does. Below that it stands within the M4 spacing of the rail, or, for a track on the edge
# itself, within the rail's end-of-line keep-out. The four-lane layout showed both: a track 22 nm inside
# bank 2's edge left 20 M4 markers, and with the edge moved onto a track, 9 markers stood at that edge
# after the router's repair passes, while the two-lane bank 0 routed clean with a track on its edge. R0
# edges with the nearest track 6 nm outside routed clean in both lane counts, the router's vias then
# straddling the edge. So no R0 macro keeps an M5 track inside its edge short of 25 nm, and one that has
# to move goes to the nearest place with no track from the edge itself to 25 nm inside (the released
# two-lane bank 0 stays on its track). On the east-facing (MY) edges, with tracks 14 to 24 nm inside, the
# router entered the pins on M4 in every layout, so they keep their places. The tree step's own move of
# the SRAMs against the M5 tracks (a rail end with a track 1 to 12 nm inside it) then leaves R0 macros
# in place. The figures come from the LEFs and the platform's track file (read_pin_access); the check of
# the placed layout reads them again from the DEF and LEFs.

# each plain flop becomes the scan flop of the same drive
SCAN_TWIN = {f"DFFHQNx{drive}": f"SDFHx{drive}" for drive in (1, 2, 3)}
LOCKUP = "DLLx1"
CHAINS = 8


def read_pin_access(tech_lef, macro_lef, tracks_tcl):
    """Pin depth, rail start, the via's M4 half length and the M5 track grid, in um."""
    text = Path(tech_lef).read_text()
    via = re.search(r"^VIA VIA45\b.*?^\s*LAYER M4 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", text, flags=re.M | re.S)
    if not via:
        fail(f"no VIA45 with an M4 rectangle in {tech_lef}")
    via_half = (float(via.group(3)) - float(via.group(1))) / 2
    signal_x, rail_x = [], []
    macro = pin = use = layer = None
    for line in Path(macro_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro == MACRO:
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "M4":
            x0, x1 = float(words[1]), float(words[3])
            (rail_x if use in ("POWER", "GROUND") else signal_x).append((x0, x1))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if not signal_x or not rail_x:
        fail(f"{MACRO} in {macro_lef} has no M4 signal pins or no M4 supply rails")
    if min(x0 for x0, _ in signal_x) != 0.0:
        fail(f"{MACRO} signal pins are expected on its west edge")
    track = re.search(r"^make_tracks M5 -x_offset (\S+) -x_pitch (\S+)", Path(tracks_tcl).read_text(), flags=re.M)
    if not track:
        fail(f"no M5 tracks in {tracks_tcl}")
    return {"pin_depth": max(x1 for _, x1 in signal_x), "rail_start": min(x0 for x0, _ in rail_x),
            "via_half": via_half, "track_offset": float(track.group(1)), "track_pitch": float(track.group(2))}


def access_hazards(edge, access, on_edge=False):
    """M5 tracks, in nm inside a west-facing pin edge at x = edge, short of where a via on the track would
    touch a rail, and with on_edge also a track on the edge itself."""
    high = access["rail_start"] - access["via_half"]
    pitch, offset = access["track_pitch"], access["track_offset"]
    first = math.floor((edge - offset) / pitch) - 1
    found = []
    for k in range(first, first + 4):
        inside = round(offset + k * pitch - edge, 6)
        if (-1e-6 if on_edge else 1e-6) < inside < high - 1e-6:
            found.append(round(inside * 1000))
    return found


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return round(steps * grid, 6)


# netlist and views

def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and macro == MACRO:
                pins.setdefault(macro, []).append(float(words[1]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_netlist(path):
    """Modules of a structural netlist: their ports and their instances."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for decl in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, flags=re.M):
            for port in decl.group(5).split(","):
                port = port.strip()
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    step = 1 if high >= low else -1
                    ports += [(decl.group(1), f"{port}[{bit}]") for bit in range(low, high + step, step)]
                else:
                    ports.append((decl.group(1), port))
        instances = []
        for inst in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M):
            master, instance = inst.group(1), inst.group(2)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instances.append((master.lstrip("\\"), instance.lstrip("\\")))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def flatten(modules, top, prefix=""):
    for master, name in modules[top]["instances"]:
        path = f"{prefix}{name}"
        if master in modules:
            yield from flatten(modules, master, path + "/")
        else:
            yield master, path


# macro classes

def classify(paths):
    """Payload, window and hazard macros by the hierarchy in their names, each in index order.

    The kind comes from the unit's instance name and the index from the first generate index or
    numbered instance after it, as in u_payload/g_element[2].u_sram or u_hazard/u_bank_1."""
    kinds = (
        ("payload", re.compile(r"u_payload")),
        ("window", re.compile(r"u_(?:window|wtab)")),
        ("hazard", re.compile(r"u_(?:hazard|bank)")),
    )
    index_rule = re.compile(r"\[(\d+)\]|_(\d+)(?=[/.\[]|$)")
    groups = {kind: [] for kind, _ in kinds}
    for path in paths:
        found = [(kind, rule.search(path)) for kind, rule in kinds]
        found = [(kind, match) for kind, match in found if match]
        if len(found) != 1:
            fail(f"cannot classify macro {path}: its name must hold exactly one of u_payload*, "
                 f"u_window* or u_wtab*, u_hazard* or u_bank*")
        kind, match = found[0]
        index = index_rule.search(path, match.start())
        if not index:
            fail(f"macro {path} has no index after its unit's name")
        groups[kind].append((int(index.group(1) or index.group(2)), path))
    expected = {"payload": 4, "window": 2, "hazard": 4}
    for kind, count in expected.items():
        indices = sorted(index for index, _ in groups[kind])
        if indices != list(range(count)):
            fail(f"{kind} macros have indices {indices}, expected 0 to {count - 1}: "
                 f"{[path for _, path in groups[kind]]}")
        groups[kind] = [path for _, path in sorted(groups[kind])]
    return groups


# geometry

class Box:
    def __init__(self, name, x0, y0, x1, y1):
        self.name, self.x0, self.y0, self.x1, self.y1 = name, x0, y0, x1, y1

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def inside(self, other):
        return (self.x0 >= other.x0 - 1e-6 and self.y0 >= other.y0 - 1e-6
                and self.x1 <= other.x1 + 1e-6 and self.y1 <= other.y1 + 1e-6)

    def __repr__(self):
        return f"{self.name} ({self.x0:.3f} {self.y0:.3f}) ({self.x1:.3f} {self.y1:.3f})"


def macro_entry(path, x, y, orient, width, height):
    """A macro's box, its halo, and its channel on the pin edge (west for R0, east for MY)."""
    x, y = snap(x, SITE_WIDTH, up=True), snap(y, PIN_TRACK, up=True)
    box = Box(path, x, y, x + width, y + height)
    halo = Box(path + " halo", x - HALO, y - HALO, x + width + HALO, y + height + HALO)
    if orient == "MY":
        channel = Box(path + " channel", halo.x1, y, halo.x1 + CHANNEL, y + height)
    else:
        channel = Box(path + " channel", halo.x0 - CHANNEL, y, halo.x0, y + height)
    return {"name": path, "orient": orient, "box": box, "halo": halo, "channel": channel}


def clear_of_tracks(x, access):
    """x itself if its west-facing pin edge has no M5 track inside, else the site-grid x nearest to it
    (east first) with no track on the edge or inside."""
    if not access_hazards(x, access):
        return x
    for steps in (1, -1, 2, -2, 3, -3, 4, -4):
        candidate = round(x + steps * SITE_WIDTH, 6)
        if not access_hazards(candidate, access, on_edge=True):
            return candidate
    fail(f"no place within four sites of x {x:.3f} um keeps an R0 pin edge clear of the M5 tracks")


def plan_macros(groups, core, width, height, access):
    entries = []

    # payload column, one macro per element slice, pins east
    slice_pitch = (core.y1 - core.y0) / 4
    x = core.x0 + WEST_STRIP
    for k, path in enumerate(groups["payload"]):
        y = core.y0 + (k + 0.5) * slice_pitch - height / 2
        entries.append(macro_entry(path, x, y, "MY", width, height))
    band_x0 = entries[0]["channel"].x1

    # window table at the west end of the south band, pins east
    y = snap(core.y0 + HALO, PIN_TRACK, up=True)
    x = band_x0 + HALO
    for path in groups["window"]:
        entry = macro_entry(path, x, y, "MY", width, height)
        entries.append(entry)
        x = entry["channel"].x1 + HALO
    window_x1 = entries[-1]["channel"].x1

    # hazard banks in the middle of the rest of the band, two back-to-back pairs with channels outside
    pair_width = 2 * width + 4 * HALO + 2 * CHANNEL
    spare = core.x1 - window_x1 - 2 * pair_width
    gap = max(0.0, min(pair_width / 2, spare / 2))
    x = window_x1 + (spare - gap) / 2 + CHANNEL + HALO
    for pair in range(2):
        west, east = groups["hazard"][2 * pair], groups["hazard"][2 * pair + 1]
        entry = macro_entry(west, clear_of_tracks(snap(x, SITE_WIDTH, up=True), access), y, "R0", width, height)
        entries.append(entry)
        entries.append(macro_entry(east, snap(entry["box"].x1 + 2 * HALO, SITE_WIDTH, up=True), y, "MY",
                                   width, height))
        x += pair_width + gap
    return entries


def check_macros(entries, core, access):
    problems = []
    for entry in entries:
        if entry["orient"] == "R0" and access_hazards(entry["box"].x0, access):
            problems.append(f"{entry['box']} has M5 tracks {access_hazards(entry['box'].x0, access)} nm inside "
                            f"its pin edge")
        for key in ("halo", "channel"):
            if not entry[key].inside(core):
                problems.append(f"{entry[key]} leaves the core {core}")
        if entry["orient"] not in ("R0", "MY"):
            problems.append(f"{entry['name']} has orientation {entry['orient']}")
    for i, first in enumerate(entries):
        for second in entries[i + 1:]:
            if first["halo"].overlaps(second["halo"]):
                problems.append(f"{first['halo']} overlaps {second['halo']}")
            for a, b in ((first, second), (second, first)):
                if a["channel"].overlaps(b["halo"]):
                    problems.append(f"{a['channel']} overlaps {b['halo']}")
    return problems


# pin sides

def bits(ports, pattern):
    rule = re.compile(pattern)
    return [name for _, name in ports if rule.fullmatch(name)]


def element_bits(ports, bus, k):
    return [f"{bus}[{bit}]" for bit in range(64 * k, 64 * k + 64) if ("input", f"{bus}[{bit}]") in ports
            or ("output", f"{bus}[{bit}]") in ports]


def plan_pins(ports, die, core):
    """Pin groups with their edge and span in um along it."""
    width, height = die.x1, die.y1
    slice_pitch = (core.y1 - core.y0) / 4
    slice_base = [core.y0 + k * slice_pitch for k in range(5)]
    groups = []

    # ingress, west: header and handshake low in slice 0, each element at its slice
    control = bits(ports, r"in_(valid|ready|sop|eop|keep\[\d+\]|hdr\[\d+\])")
    groups.append(("ingress control", "left", slice_base[0] + 1.0, slice_base[0] + 0.55 * slice_pitch, control))
    for k in range(4):
        low = slice_base[k] + (0.55 * slice_pitch if k == 0 else 1.0)
        groups.append((f"ingress element {k}", "left", low, slice_base[k + 1] - 1.0,
                       element_bits(ports, "in_data", k)))

    # memory, east: requests at the south end, each element's data at its slice
    request = bits(ports, r"mem_(rd_req_\w+|wr_req_(valid|ready|keep)|wr_req_addr\[\d+\]|rd_rsp_(valid|ready))(\[\d+\])?")
    groups.append(("memory requests", "right", slice_base[0] + 1.0, slice_base[0] + 0.45 * slice_pitch, request))
    for k in range(4):
        low = slice_base[k] + (0.45 * slice_pitch if k == 0 else 1.0)
        data = element_bits(ports, "mem_rd_rsp_data", k) + element_bits(ports, "mem_wr_req_data", k)
        groups.append((f"memory element {k}", "right", low, slice_base[k + 1] - 1.0, data))

    # south edge, west to east: AHB, clocks and resets at the centre, scan, events
    ahb = bits(ports, r"(hsel|hwrite|hready|hreadyout|hresp|haddr\[\d+\]|htrans\[\d+\]|hsize\[\d+\]|hwdata\[\d+\]|hrdata\[\d+\])")
    groups.append(("AHB", "bottom", 0.20 * width, 0.45 * width, ahb))
    groups.append(("clocks and resets", "bottom", 0.47 * width, 0.53 * width, bits(ports, r"clk|hclk|rst_n|hresetn")))
    groups.append(("scan", "bottom", 0.55 * width, 0.65 * width, bits(ports, r"scan_\w+(\[\d+\])?")))
    groups.append(("events", "bottom", 0.68 * width, 0.95 * width, bits(ports, r"evt_\w+(\[\d+\])?")))

    placed = [name for group in groups for name in group[4]]
    missing = sorted(set(name for _, name in ports) - set(placed))
    doubled = sorted(set(name for name in placed if placed.count(name) > 1))
    if missing or doubled:
        fail(f"pins without a side: {missing[:10]}, pins on two sides: {doubled[:10]}")
    return groups


# outputs

def tcl_name(name):
    return "{" + name + "}"


def write_macros_tcl(path, entries, dbu):
    lines = ["# macro places from flow/floorplan.py", ""]
    for entry in entries:
        box = entry["box"]
        lines.append(f"place_macro -macro_name {tcl_name(entry['name'])} -location {{{box.x0:.3f} {box.y0:.3f}}} "
                     f"-orientation {entry['orient']} -exact")
    lines += ["", "# halos keep cells off, channels keep the pin edges for routing and buffers",
              "set block [ord::get_db_block]"]
    for entry in entries:
        halo, channel = entry["halo"], entry["channel"]
        lines.append("odb::dbBlockage_create $block " + " ".join(str(round(v * dbu)) for v in
                                                                (halo.x0, halo.y0, halo.x1, halo.y1)))
        lines.append("[odb::dbBlockage_create $block " + " ".join(str(round(v * dbu)) for v in
                                                                 (channel.x0, channel.y0, channel.x1, channel.y1))
                     + "] setSoft")
    Path(path).write_text("\n".join(lines) + "\n")


def write_pins_tcl(path, groups):
    lines = ["# pin sides from flow/floorplan.py", ""]
    for label, edge, low, high, names in groups:
        if not names:
            continue
        lines.append(f"# {label}")
        lines.append(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{' '.join(names)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rae")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--lanes", type=int, required=True, choices=sorted(FROZEN_CORES))
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the V4 via")
    parser.add_argument("--tracks", required=True, help="the platform's track file")
    args = parser.parse_args()

    sizes, macro_pins = read_lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")

    # cell area after scan
    cell_area = 0.0
    scan_area = 0.0
    macros = []
    units = {}
    unit_area = {}
    unknown = set()
    flops = 0
    for master, path in flatten(modules, args.top):
        if master == MACRO:
            macros.append(path)
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            twin = f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"
            scan_area += (sizes[twin][0] - width) * height
            flops += 1
        unit = path.split("/")[0] if "/" in path else "(top)"
        units[unit] = units.get(unit, 0) + 1
        unit_area[unit] = unit_area.get(unit, 0.0) + width * height
    if unknown:
        fail(f"cells without a LEF size: {sorted(unknown)[:10]}")
    lockup = sizes[f"{LOCKUP}_ASAP7_75t_L"]
    scan_area += CHAINS * lockup[0] * lockup[1]
    if len(macros) != 10:
        fail(f"expected ten {MACRO} instances, found {len(macros)}: {macros}")
    groups = classify(macros)
    macro_width, macro_height = sizes[MACRO]
    if min(macro_pins[MACRO]) != 0.0 or max(macro_pins[MACRO]) > 0.1:
        fail(f"{MACRO} pins are expected on its west edge")
    macro_area = 10 * macro_width * macro_height

    # outline at the starting utilization, west and east the long edges
    frozen_core = FROZEN_CORES[args.lanes]
    if frozen_core:
        core_width, core_height = frozen_core
    else:
        core_area = (cell_area + scan_area + macro_area) / UTILIZATION
        core_width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH, up=True)
        core_height = snap(core_width * ASPECT, ROW_HEIGHT, up=True)
    die_width = snap(core_width + 2 * CORE_MARGIN, SITE_WIDTH, up=True)
    die_height = snap(core_height + 2 * CORE_MARGIN, ROW_HEIGHT, up=True)
    core = Box("core", CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    die = Box("die", 0.0, 0.0, die_width, die_height)
    utilization = (cell_area + scan_area + macro_area) / (core_width * core_height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"the netlist fills the frozen {core_width:.3f} x {core_height:.3f} um core to "
             f"{100 * utilization:.1f}%, against {100 * UTILIZATION:.0f}%")

    # macros, checked before anything is written
    macro_lef = next((path for path in args.lef if re.search(rf"^MACRO {MACRO}\b", Path(path).read_text(), flags=re.M)), None)
    if not macro_lef:
        fail(f"no LEF of {MACRO} among {args.lef}")
    access = read_pin_access(args.tech_lef, macro_lef, args.tracks)
    entries = plan_macros(groups, core, macro_width, macro_height, access)
    problems = check_macros(entries, core, access)
    if problems:
        fail("macro plan rejected:\n  " + "\n  ".join(problems))
    band_top = max(entry["halo"].y1 for entry in entries if entry["name"] not in groups["payload"])
    if band_top > core.y0 + SOUTH_BAND:
        fail(f"south band macros reach {band_top:.2f} um, above the {SOUTH_BAND} um band")

    pins = plan_pins(modules[args.top]["ports"], die, core)

    args.out.mkdir(parents=True, exist_ok=True)
    write_macros_tcl(args.out / "macros.tcl", entries, args.dbu)
    write_pins_tcl(args.out / "pins.tcl", pins)
    (args.out / "floorplan.mk").write_text(
        "# outline from flow/floorplan.py\n"
        f"export DIE_AREA = {die.x0:.3f} {die.y0:.3f} {die.x1:.3f} {die.y1:.3f}\n"
        f"export CORE_AREA = {core.x0:.3f} {core.y0:.3f} {core.x1:.3f} {core.y1:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")
    plan = {
        "die": [die.x0, die.y0, die.x1, die.y1],
        "core": [core.x0, core.y0, core.x1, core.y1],
        "lanes": args.lanes,
        "frozen": bool(frozen_core),
        "utilization": utilization,
        "cell_area_um2": cell_area,
        "scan_area_um2": scan_area,
        "macro_area_um2": macro_area,
        "flops": flops,
        "halo_um": HALO,
        "pin_access": access,
        "channel_um": CHANNEL,
        "macros": [{"name": e["name"], "orient": e["orient"],
                    "box": [e["box"].x0, e["box"].y0, e["box"].x1, e["box"].y1],
                    "channel": [e["channel"].x0, e["channel"].y0, e["channel"].x1, e["channel"].y1]}
                   for e in entries],
        "pins": [{"group": label, "edge": edge, "span": [low, high], "ports": names}
                 for label, edge, low, high, names in pins],
        "units": dict(sorted(units.items(), key=lambda item: -item[1])),
        "unit_area_um2": {unit: round(unit_area[unit], 3) for unit in sorted(units, key=lambda name: -units[name])},
    }
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    print(f"floorplan: cells {cell_area:.0f} um2 + scan {scan_area:.0f} um2 + macros {macro_area:.0f} um2, "
          f"{'frozen' if frozen_core else 'sized'} core {core_width:.3f} x {core_height:.3f} um at {100 * utilization:.1f}%, "
          f"die {die_width:.3f} x {die_height:.3f} um")
    for entry in entries:
        print(f"floorplan: {entry['orient']:2} {entry['box']}")
    small = sum(count for count in units.values() if count < 100)
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        if count >= 100:
            print(f"floorplan: {count:6} cells in {unit}")
    print(f"floorplan: {small:6} cells in smaller units, {sum(units.values())} in all")


if __name__ == "__main__":
    main()
