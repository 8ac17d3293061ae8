#!/usr/bin/env python3
"""Writes a copy of a DEF in which the last N flops of scan chain 0 are moved to the head of chain 1,
as a rebalancing that went wrong would leave them. The floorplan check must fail on it."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.def_file)
    pins = check_floorplan.lef_pins(args.lef)
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def loads(net):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append((inst, pin))
            elif pins.get(components[inst][0], {}).get(pin) == "INPUT":
                found.append((inst, pin))
        return found

    def next_stage(net):
        """The scan input or scan output that a net leads to through buffers, with the load that leads there."""
        for inst, pin in loads(net):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    return (inst, pin), (inst, pin)
                continue
            master = components[inst][0]
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                return (inst, pin), (inst, pin)
            if PASS_THROUGH.match(master):
                output = next(p for p, d in pins[master].items() if d == "OUTPUT")
                found = next_stage(net_of.get((inst, output)))
                if found:
                    return found[0], (inst, pin)
        return None

    def chain(index):
        port_net = net_of[("PIN", f"scan_in[{index}]")]
        members = []
        found = next_stage(port_net)
        while found and found[0][0] != "PIN":
            inst = found[0][0]
            members.append(inst)
            output = "Q" if components[inst][0].startswith("DLL") else "QN"
            found = next_stage(net_of[(inst, output)])
        return members

    first, second = chain(0), chain(1)
    if len(first) <= args.flops + 1 or not second:
        sys.exit(f"unbalance_chains: chains of {len(first)} and {len(second)} stages are too short")
    kept, moved, head = first[-args.flops - 1], first[-args.flops], second[0]
    tail = first[-1]
    tail_qn = net_of[(tail, "QN")]
    kept_qn = net_of[(kept, "Q" if components[kept][0].startswith("DLL") else "QN")]
    to_out = next_stage(tail_qn)[1]
    moved_in = (moved, "D" if components[moved][0].startswith("DLL") else "SI")
    head_in = (head, "D" if components[head][0].startswith("DLL") else "SI")
    moves = [
        (to_out, tail_qn, kept_qn),                     # chain 0 now ends after the kept stage
        (moved_in, net_of[moved_in], net_of[head_in]),  # the moved run starts chain 1
        (head_in, net_of[head_in], tail_qn),            # and chain 1's old head follows it
    ]
    nets = {net: list(terms) for net, terms in design["nets"].items()}
    for term, source, target in moves:
        nets[source].remove(term)
        nets[target].append(term)
    changed = {net for _, source, target in moves for net in (source, target)}

    text = Path(args.def_file).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    items = text[start:end].split(";\n")
    for position, item in enumerate(items):
        name = re.search(r"^\s*-\s+(\S+)", item, flags=re.M)
        if not name or name.group(1).replace("\\", "") not in changed:
            continue
        net = name.group(1).replace("\\", "")
        head_end = name.end()
        rest = re.search(r"\s\+\s", item[head_end:])
        tail_text = item[head_end + rest.start():] if rest else ""
        terms = " ".join(f"( {escape(inst)} {escape(pin)} )" for inst, pin in nets[net])
        items[position] = item[:head_end] + " " + terms + tail_text
    Path(args.out).write_text(text[:start] + ";\n".join(items) + text[end:])
    print(f"unbalance_chains: {args.flops} flops from {moved} to {tail} moved from chain 0 to the head of chain 1")


if __name__ == "__main__":
    main()
