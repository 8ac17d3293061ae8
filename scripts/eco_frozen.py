#!/usr/bin/env python3
"""Writes the exceptions of the ECO level's [frozen] table from the ECO's own records.

From the ECO stage's report (the cells that it added and removed), the released layout's final netlist,
where the ECO starts, and the ECO's final netlist, this script lists, each group with its reason:

  placement   released cells that the edits left without load, which the stage removed;
  logic       endpoints whose logic differs: register and macro inputs, including each register's
              clock through its gates' enables, and output ports, compared by a structural signature
              that sizes, buffers, inverter pairs and swaps of like pins leave alone (what [frozen]
              logic allows); and the new registers;
  clock tree  new clock gates, the clock buffers that the stage made, and the new registers they clock.

The result is an include of signoff/rae_eco1.toml. make eco1_frozen compares the committed copy with
a fresh one after every ECO run.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Flat, read_lef_pins  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_reports(paths):
    """Cells added and released cells removed over the ECO's rounds, in order: a cell that one round
    added and a later one removed is neither."""
    added, removed = set(), set()
    for round_, path in enumerate(paths):
        lists = {}
        for line in Path(path).read_text().splitlines():
            words = line.split(maxsplit=1)
            if len(words) == 2 and words[0] in ("added", "removed"):
                lists.setdefault(words[0], []).append(words[1].replace("\\", ""))
        if round_ == 0 and "added" not in lists:
            raise SystemExit(f"eco_frozen: no 'added' lines in {path}")
        for name in lists.get("removed", []):
            if name in added:
                added.discard(name)
            else:
                removed.add(name)
        added |= set(lists.get("added", []))
    return added, removed


def endpoint_name(flat, path):
    """A register by its RTL name (without the synthesis suffix), any other cell by its path."""
    if SEQUENTIAL.match(flat.cells[path][0]):
        return REGISTER_SUFFIX.sub("", path)
    return path


BASE = re.compile(r"^(.*?)(x\d+p?\d*f?|xp\d+)(DC)?_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR|MAJ)\d")


def tolerant_signatures(flat):
    """A signature for every net that sizes, buffers, inverter pairs and swaps of like pins leave
    alone: the cell's function without its drive, buffers passed through, two inverters cancelled,
    inputs of a symmetric gate (or of one letter group, A1 and A2) in sorted order."""
    memo = {}

    def base(cell):
        match = BASE.match(cell)
        return match.group(1) if match else cell

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = current
                stack.pop()
                continue
            driver = flat.driver.get(current)
            if driver is None:
                memo[current] = "undriven"
                stack.pop()
                continue
            path, pin = driver
            if path == "":
                memo[current] = "input:" + pin
                stack.pop()
                continue
            cell, pins = flat.cells[path]
            if SEQUENTIAL.match(cell):
                memo[current] = f"register:{path}:{pin}"
                stack.pop()
                continue
            if re.match(r"^TIE(HI|LO)", cell):
                memo[current] = "tie:" + cell[:5]
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p != pin and flat.lef_pins[cell].get(p) == "INPUT")
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            kind = base(cell)
            if BUFFER.match(kind) and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            elif kind == "INV" and len(inputs) == 1:
                inner = memo[inputs[0][1]]
                memo[current] = inner[4:-1] if inner.startswith("not(") and inner.endswith(")") else f"not({inner})"
            else:
                if SYMMETRIC.match(kind):
                    parts = sorted(memo[n] for _, n in inputs)
                else:
                    groups = {}
                    for p, n in inputs:
                        groups.setdefault(re.sub(r"\d+$", "", p), []).append(memo[n])
                    parts = [f"{letter}=" + ",".join(sorted(values)) for letter, values in sorted(groups.items())]
                text = kind + ":" + pin + "(" + ";".join(parts) + ")"
                memo[current] = "h:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


def endpoint_pins(flat):
    """Inputs of registers and macros other than their clocks, and output ports, by endpoint name."""
    pins = {}
    for path, (cell, connections) in flat.cells.items():
        if not SEQUENTIAL.match(cell):
            continue
        for pin, net in sorted(connections.items()):
            if flat.lef_pins[cell].get(pin) != "INPUT":
                continue
            pins.setdefault(endpoint_name(flat, path), []).append((pin, net))
    for bit, direction in flat.top_ports.items():
        if direction == "output":
            pins[bit] = [("", flat.net(bit))]
    return pins


def changed_endpoints(start, final):
    """Endpoints of the start whose logic, by the tolerant signatures, differs in the final netlist."""
    start_signature = tolerant_signatures(start)
    final_signature = tolerant_signatures(final)
    start_pins = endpoint_pins(start)
    final_pins = endpoint_pins(final)
    changed = set()
    for name, pins in start_pins.items():
        if name not in final_pins:
            continue
        before = {pin: start_signature(net) for pin, net in pins}
        after = {pin: final_signature(net) for pin, net in final_pins[name]}
        if before != after:
            changed.add(name)
    return changed


def toml_list(names):
    return "".join(f'    "{name}",\n' for name in sorted(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="each ECO round's report, in order")
    parser.add_argument("--start", required=True, help="the released layout's final netlist, where the ECO starts")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="rae")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new_cells, removed = read_reports(args.report)
    lef_pins = read_lef_pins(args.lef)
    start = Flat(args.start, args.top, lef_pins)
    flat = Flat(args.netlist, args.top, lef_pins)
    missing = [name for name in new_cells if name not in flat.cells]
    if missing:
        raise SystemExit(f"eco_frozen: {len(missing)} added cells are not in the netlist, such as {missing[0]}")

    logic = changed_endpoints(start, flat)
    new_registers = {path for path in new_cells if SEQUENTIAL.match(flat.cells[path][0])}
    clock_cells = {path for path in new_cells
                   if CLOCK_GATE.match(flat.cells[path][0]) or path.endswith("_clkbuf")
                   or path.startswith("eco1_clk_")}
    new_by_name = {endpoint_name(flat, path) for path in new_registers}

    text = (
        "# Exceptions of rae_eco1's [frozen] table, written by scripts/eco_frozen.py from the ECO stage's\n"
        "# report and from the released and the ECO's final netlists. Regenerate it with make\n"
        "# eco1_frozen_write; do not edit it.\n"
        "\n[frozen]\nexcept = [\n"
        f"    # placement: {len(removed)} released cells that the edits left without load, removed by the ECO\n"
        + toml_list(removed)
        + f"    # logic: {len(logic)} endpoints (register and macro inputs, clocks through their gates, output\n"
        "    # ports) whose logic differs from the released layout's beyond sizes, buffers, inverter pairs\n"
        "    # and swaps of like pins: the changed cones, the cut points' loads, the restitched scan inputs\n"
        + toml_list(logic)
        + f"    # logic: the {len(new_by_name)} new registers of the entries 16 to 31\n"
        + toml_list(new_by_name)
        + f"    # clock_tree: {len(clock_cells)} new clock gates and clock buffers, and the {len(new_registers)}\n"
        "    # new registers that they clock\n"
        + toml_list(clock_cells | new_registers)
        + "]\n"
    )
    Path(args.out).write_text(text)
    print(f"eco_frozen: {len(removed)} removed, {len(logic)} logic endpoints, "
          f"{len(clock_cells)} clock cells, {len(new_registers)} new registers; wrote {args.out}")


if __name__ == "__main__":
    main()
