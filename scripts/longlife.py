#!/usr/bin/env python3
"""Write the long-life SDC settings of each mode from the kit's Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

MODES = ("func", "func_aged", "shift", "shift_aged")

# our grade, in ps and as factors
MAX_TRANSITION_DATA_PS = 75.0
MAX_TRANSITION_CLOCK_PS = 45.0
OCV = 0.05
AGING = 0.05
TYPICAL_ONLY_EXTRA = 0.10

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def liberty_facts(path):
    text = read_liberty(path)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) not in TIME_UNITS:
        sys.exit(f"longlife: {path}: no time unit that we know")
    scale = TIME_UNITS[unit.group(1)]
    transitions = [float(value) * scale
                   for value in re.findall(r'\b(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)', text)]

    # Kit derates, where a library carries OCV tables, as early and late factors.
    early = []
    late = []
    for block in re.findall(r"ocv_derate_factors\s*\([^)]*\)\s*\{(.*?)\}", text, flags=re.S):
        kind = re.search(r"derate_type\s*:\s*(early|late)", block)
        values = re.search(r"values\s*\((.*?)\)", block, flags=re.S)
        if kind and values:
            numbers = [float(number) for number in re.findall(r"[0-9]*\.?[0-9]+", values.group(1))]
            (early if kind.group(1) == "early" else late).extend(numbers)
    return {
        "max_transition_ps": min(transitions) if transitions else None,
        "early": min(early) if early else None,
        "late": max(late) if late else None,
    }


def tighter_low(kit, ours):
    return ours if kit is None else min(kit, ours)


def tighter_high(kit, ours):
    return ours if kit is None else max(kit, ours)


def macro_corners(lib_dir, name):
    """Liberty files of one macro; a single file means a typical view only."""
    return sorted(path for path in lib_dir.rglob(f"{name}*.lib*")
                  if re.fullmatch(rf"{re.escape(name)}(_[A-Za-z0-9]+)?\.lib(\.gz)?", path.name))


def mode_settings(mode, cells, macros):
    aged = mode.endswith("_aged")
    lines = [f"# long-life settings, mode {mode}"]

    lines.append("")
    lines.append("# transition")
    lines.append(f"set_max_transition {cells['data_ps']:g} [current_design]")
    lines.append(f"set_max_transition -clock_path {cells['clock_ps']:g} [all_clocks]")

    cell_early = cells["early"]
    cell_late = cells["late"] * (cells["aging"] if aged else 1.0)
    lines.append("")
    lines.append("# on-chip variation" + (" and aging" if aged else ""))
    lines.append(f"set_timing_derate -early -cell_delay {cell_early:.4f}")
    lines.append(f"set_timing_derate -late -cell_delay {cell_late:.4f}")
    lines.append(f"set_timing_derate -early -net_delay {cells['early']:.4f}")
    lines.append(f"set_timing_derate -late -net_delay {cells['late']:.4f}")

    for name, extra in macros.items():
        macro_early = cell_early * (1.0 - extra)
        macro_late = cell_late * (1.0 + extra)
        lines.append("")
        lines.append(f"# {name} has a typical view only")
        lines.append(f"set_timing_derate -early -cell_delay {macro_early:.4f} [get_lib_cells */{name}]")
        lines.append(f"set_timing_derate -late -cell_delay {macro_late:.4f} [get_lib_cells */{name}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", type=Path, required=True,
                        help="a standard-cell Liberty file of the slow corner")
    parser.add_argument("--macro-lib-dir", type=Path, required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    kit_transition = None
    kit_early = None
    kit_late = None
    for path in args.lib:
        if not path.is_file():
            sys.exit(f"longlife: {path} is missing")
        facts = liberty_facts(path)
        if facts["max_transition_ps"] is not None:
            kit_transition = tighter_low(kit_transition, facts["max_transition_ps"])
        if facts["early"] is not None:
            kit_early = tighter_low(kit_early, facts["early"])
        if facts["late"] is not None:
            kit_late = tighter_high(kit_late, facts["late"])

    macros = {}
    for name in args.macro:
        views = macro_corners(args.macro_lib_dir, name)
        if not views:
            sys.exit(f"longlife: no Liberty for {name} under {args.macro_lib_dir}")
        facts = liberty_facts(views[0])
        if facts["max_transition_ps"] is not None:
            kit_transition = tighter_low(kit_transition, facts["max_transition_ps"])
        if len(views) == 1:
            macros[name] = TYPICAL_ONLY_EXTRA

    cells = {
        "data_ps": tighter_low(kit_transition, MAX_TRANSITION_DATA_PS),
        "clock_ps": tighter_low(kit_transition, MAX_TRANSITION_CLOCK_PS),
        "early": tighter_low(kit_early, 1.0 - OCV),
        "late": tighter_high(kit_late, 1.0 + OCV),
        "aging": 1.0 + AGING,
    }

    args.out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        (args.out / f"{mode}.sdc").write_text(mode_settings(mode, cells, macros))
    kit_note = "none" if kit_transition is None else f"{kit_transition:g} ps"
    print(f"longlife: kit max transition {kit_note}, data {cells['data_ps']:g} ps, "
          f"clock {cells['clock_ps']:g} ps, typical-only macros {sorted(macros) or 'none'}")


if __name__ == "__main__":
    main()
