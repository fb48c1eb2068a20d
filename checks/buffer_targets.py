#!/usr/bin/env python3
"""Holds the hold and repair buffer counts of a cell report (make layout-reports) to their targets.

Usage: buffer_targets.py CELLS.rpt --hold MAX --repair MAX
"""

import argparse
import re
import sys

KINDS = {"hold buffers": "hold", "other repair buffers": "repair"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--hold", type=int, required=True)
    parser.add_argument("--repair", type=int, required=True)
    args = parser.parse_args()
    limits = {"hold": args.hold, "repair": args.repair}

    counts = {}
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL buffer targets: {error}")
        return 1
    if not lines or lines[0] != "Cells by kind":
        print(f"FAIL buffer targets: {args.report} does not start with the cells by kind")
        return 1
    for line in lines[1:]:
        if line == "Hold buffers by endpoint":
            break
        match = re.fullmatch(r"(\S.*?)\s+(\d+)", line)
        if not match:
            print(f"FAIL buffer targets: unparsed line '{line}'")
            return 1
        if match.group(1) in KINDS:
            counts[KINDS[match.group(1)]] = int(match.group(2))

    status = 0
    for kind, key in KINDS.items():
        if key not in counts:
            print(f"FAIL {kind}: not in {args.report}")
            status = 1
        elif counts[key] > limits[key]:
            print(f"FAIL {kind}: {counts[key]}, target at most {limits[key]}")
            status = 1
        else:
            print(f"{kind}: {counts[key]}, target at most {limits[key]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
