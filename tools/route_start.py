#!/usr/bin/env python3
"""Detailed routing starts only from a global route without overflow and with setup nearly met.

laypnr routes the whole design once, then again incrementally after each repair, and the detailed
router follows the guides of the last of these routes, so the last route is judged. The full route
ends with a congestion table. An incremental route states its overflow (GRT-9010) only when it has
some, and otherwise says nothing, so the log must go on to the guides written after the last route.
"""

import argparse
import re
import sys
from pathlib import Path

COMMAND = re.compile(r"^global_route\b(.*)$", flags=re.M)
EXCESS = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
GUIDES = re.compile(r"^wrote \S*/route\.guide ", flags=re.M)
TOTAL = re.compile(r"^Total\s.*?(\d+)\s*$", flags=re.M)


def routes(log):
    """Overflow of each global route in the log, in order, as (kind, tracks); tracks None if unread."""
    found = []
    calls = list(COMMAND.finditer(log))
    for index, call in enumerate(calls):
        options = call.group(1)
        if "-start_incremental" in options:
            continue
        end = calls[index + 1].start() if index + 1 < len(calls) else len(log)
        text = log[call.end():end]
        excess = EXCESS.search(text)
        if "-end_incremental" in options:
            found.append(("incremental", int(excess.group(2)) if excess else 0))
        else:
            table = text.partition("Final congestion report")[2]
            total = TOTAL.search(table)
            found.append(("full", int(total.group(1)) if total else None))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, type=Path, help="log of the global route step")
    parser.add_argument("--report", required=True, type=Path, help="layout report of the global route step")
    parser.add_argument("--setup-floor", type=float, default=-20.0, help="worst setup slack allowed, ps")
    args = parser.parse_args()

    problems = []
    log = args.log.read_text() if args.log.is_file() else ""
    found = routes(log)
    if not found or found[0][0] != "full":
        problems.append(f"no full global route in {args.log}")
    elif found[0][1] is None:
        problems.append(f"no final congestion report in {args.log}")
    elif not GUIDES.search(log[list(COMMAND.finditer(log))[-1].end():]):
        problems.append(f"no route guides written after the last global route in {args.log}")
    elif found[-1][1] != 0:
        problems.append(f"the last global route ends with overflow {found[-1][1]}")

    report = args.report.read_text() if args.report.is_file() else ""
    setup = re.search(r"^setup slow: worst (-?[\d.]+) ps", report, flags=re.M)
    if not setup:
        problems.append(f"no setup figure in {args.report}")
    elif float(setup.group(1)) < args.setup_floor:
        problems.append(f"setup at the slow corner is {setup.group(1)} ps, below {args.setup_floor:g} ps")

    if problems:
        sys.exit("route start: " + "; ".join(problems))
    history = ", ".join(f"{kind} {tracks}" for kind, tracks in found)
    print(f"route start: overflow 0 in the last of {len(found)} global routes ({history}), "
          f"setup at the slow corner {setup.group(1)} ps")


if __name__ == "__main__":
    main()
