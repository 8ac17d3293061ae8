#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist of rae and write their lengths and polarities."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")


def read_netlist(path):
    """Cells with their pins, and the loads of every net."""
    text = open(path).read()
    start = text.find(");", text.find("module "))
    body = text[start + 2:]
    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return cells, loads


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7", master) is not None


def is_inverter(master):
    return re.match(r"INV\w*_ASAP7", master) is not None


def follow(net, cells, loads):
    """Scan inputs reached from a net through buffers and inverters, each with its inversion."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("PORT", net, inverted))
        for name, pin in loads.get(net, ()):
            master, connections = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, "SI", inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append((name, "D", inverted))
            elif pin == "A" and (is_buffer(master) or is_inverter(master)) and "Y" in connections:
                queue.append((connections["Y"], inverted ^ is_inverter(master)))
    return found


class ChainBroken(Exception):
    def __init__(self, text, flops, latches):
        super().__init__(text)
        self.partial = (flops, latches, None)


def trace(chain, cells, loads):
    """Walk one chain from scan_in to scan_out: flops, lockup latches and the total inversion."""
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    net = port_in
    inverted = 0
    flops = []
    latches = []
    visited = set()
    while True:
        found = follow(net, cells, loads)
        if len(found) != 1:
            where = flops[-1] if flops else port_in
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in found) or "nothing"
            raise ChainBroken(f"chain {chain}: after {where} the scan path reaches {names}", flops, latches)
        name, pin, step = found[0]
        inverted ^= step
        if name == "PORT":
            if pin != port_out:
                raise ChainBroken(f"chain {chain}: ends at {pin} after {len(flops)} flops", flops, latches)
            return flops, latches, inverted
        if name in visited:
            raise ChainBroken(f"chain {chain}: loop at {name} after {len(flops)} flops", flops, latches)
        visited.add(name)
        master, connections = cells[name]
        if pin == "SI":
            flops.append(name)
            inverted ^= 1
            net = connections.get("QN")
        else:
            latches.append(name)
            net = connections.get("Q")
        if net is None:
            raise ChainBroken(f"chain {chain}: {name} has no output net", flops, latches)


def read_stitch_log(path):
    """Length, first and last flop of each chain, and the lockup count, as the stitch step printed them."""
    chains = {}
    latches = None
    for line in open(path):
        match = re.match(r"scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)", line)
        if match:
            chain, length, first, last = match.groups()
            chains[int(chain)] = (int(length), plain(first), plain(last))
        match = re.match(r"scan: \d+ flops in \d+ chains .*, (\d+) lockup latch", line)
        if match:
            latches = int(match.group(1))
    return chains, latches


def plain(name):
    """Instance name without Verilog or Tcl escapes."""
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", help="placement log with the stitch lines; its lengths become the reference")
    parser.add_argument("--report", required=True, help="table of the chains")
    parser.add_argument("--include", required=True, help="SystemVerilog include with lengths and polarities")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(chain, cells, loads))
        except ChainBroken as broken:
            problems.append(str(broken))
            chains.append(broken.partial)

    on_chain = [flop for flops, _, _ in chains for flop in flops]
    if len(on_chain) != len(set(on_chain)):
        problems.append(f"{len(on_chain) - len(set(on_chain))} flops sit on two chains")
    missing = scan_flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")

    # Each flop drives the next from QN, so a chain of N flops inverts when N is odd. Buffers and
    # inverter pairs added by repair must keep that polarity.
    if args.log:
        stitched, stitched_latches = read_stitch_log(args.log)
        if sorted(stitched) != list(range(CHAINS)):
            raise SystemExit(f"{args.log}: stitch lines for chains {sorted(stitched)}, expected 0 to {CHAINS - 1}")
        lengths = [stitched[chain][0] for chain in range(CHAINS)]
        for chain, (flops, _, _) in enumerate(chains):
            length, first, last = stitched[chain]
            if len(flops) != length:
                problems.append(f"chain {chain} has {len(flops)} flops in the netlist, {length} in the stitch log")
            elif flops and (plain(flops[0]) != first or plain(flops[-1]) != last):
                problems.append(f"chain {chain} runs from {flops[0]} to {flops[-1]}, not as stitched")
        traced_latches = sum(len(latches) for _, latches, _ in chains)
        if stitched_latches is not None and traced_latches != stitched_latches:
            problems.append(f"{traced_latches} lockup latches on the chains, {stitched_latches} stitched")
    else:
        lengths = [len(flops) for flops, _, _ in chains]
    inverts = [length % 2 for length in lengths]
    for chain, (_, _, inverted) in enumerate(chains):
        if inverted is not None and inverted != inverts[chain]:
            problems.append(f"chain {chain} output is {'inverted' if inverted else 'true'}, expected {'inverted' if inverts[chain] else 'true'}")

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"reference {args.log or 'the netlist itself'}\n")
        report.write(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains\n\n")
        report.write(f"{'chain':>5} {'expected':>8} {'traced':>6} {'latches':>7} {'output':>8}  first / last\n")
        for chain, (flops, latches, inverted) in enumerate(chains):
            polarity = {None: "open", 0: "true", 1: "inverted"}[inverted]
            ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
            report.write(f"{chain:>5} {lengths[chain]:>8} {len(flops):>6} {len(latches):>7} {polarity:>8}  {ends}\n")
        for problem in problems:
            report.write(f"problem: {problem}\n")

    with open(args.include, "w") as include:
        values = ", ".join(str(length) for length in lengths)
        include.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{values}}};\n")
        values = ", ".join(f"1'b{bit}" for bit in inverts)
        include.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{values}}};\n")

    print(open(args.report).read(), end="")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
