#!/usr/bin/env python3
"""Detailed routing starts only from a global route without overflow and with setup nearly met."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, type=Path, help="log of the global route step")
    parser.add_argument("--report", required=True, type=Path, help="layout report of the global route step")
    parser.add_argument("--setup-floor", type=float, default=-20.0, help="worst setup slack allowed, ps")
    args = parser.parse_args()

    problems = []
    log = args.log.read_text() if args.log.is_file() else ""
    final = log.rpartition("Final congestion report")[2]
    total = re.search(r"^Total\s.*?(\d+)\s*$", final, flags=re.M)
    if not total:
        problems.append(f"no final congestion report in {args.log}")
    elif int(total.group(1)) != 0:
        problems.append(f"global route ends with overflow {total.group(1)}")

    report = args.report.read_text() if args.report.is_file() else ""
    setup = re.search(r"^setup slow: worst (-?[\d.]+) ps", report, flags=re.M)
    if not setup:
        problems.append(f"no setup figure in {args.report}")
    elif float(setup.group(1)) < args.setup_floor:
        problems.append(f"setup at the slow corner is {setup.group(1)} ps, below {args.setup_floor:g} ps")

    if problems:
        sys.exit("route start: " + "; ".join(problems))
    print(f"route start: overflow 0, setup at the slow corner {setup.group(1)} ps")


if __name__ == "__main__":
    main()
