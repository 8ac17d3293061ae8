#!/usr/bin/env python3
"""eqcheck job of a netlist against the reference that `gatesyn ref` wrote into FOLDER/in."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# findings of the reference under which an x of the RTL may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case", "z"}


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def without_ports(text, top, ports):
    """The netlist with some outputs of the top turned into inner wires."""
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, flags=re.S)
    if not module:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    separator = ",\n    "
    header = f"module {top} ({separator.join(kept)});"
    end = text.index("endmodule", module.end())
    body = text[module.end():end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", flags=re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            fail(f"no output declaration of {port}")
    return text[:module.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="real folder of the run")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True, help="the synthesis stages, as hints")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses symbolic links on the way and inputs beside the job
    folder = args.folder
    if folder.resolve() != folder.absolute():
        fail(f"{folder} runs through a symbolic link")
    inputs = folder / "in"
    reference = inputs / "ref.v"
    for path in (reference, inputs / "ref.v.boxes", inputs / "findings.txt", args.netlist,
                 args.stages / "hints.lec", *args.lib):
        if not path.is_file():
            fail(f"{path} is missing")

    netlist = inputs / "net.v"
    netlist.write_text(without_ports(args.netlist.read_text(), args.top, args.remove_port))
    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(args.stages, stages)

    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        fail("the reference was not written (a 'stop' finding)")
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    constants = []
    for item in args.constant:
        port, _, value = item.partition("=")
        constants.append(f"{port}: {value}")
    libs = ", ".join(f"'{path.resolve()}'" for path in args.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        "control_rule: off",
        f"constants: {{{', '.join(constants)}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"eqcheck_job: {folder / 'job.yaml'}, golden_x {golden_x}, "
          f"ports off {', '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
