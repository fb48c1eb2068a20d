#!/usr/bin/env python3
"""Holds the hold and repair buffer counts of a cell report (make layout-reports) to their targets.

Usage: buffer_targets.py CELLS.rpt --hold MAX --repair MAX [--cells MAX] [--no-sram-hold]
"""

import argparse
import re
import sys

KINDS = {"hold buffers": "hold", "other repair buffers": "repair"}

# Placed standard cells as sign-off counts them: every cell but the macros, the decoupling cells and the fill.
UNCOUNTED = ("macros", "physical: decoupling", "physical: fill")
TOTAL = "total without physical cells"
SRAM_ENDPOINT = "SRAM inputs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--hold", type=int, required=True)
    parser.add_argument("--repair", type=int, required=True)
    parser.add_argument("--cells", type=int)
    parser.add_argument("--no-sram-hold", action="store_true")
    args = parser.parse_args()
    limits = {"hold": args.hold, "repair": args.repair}

    counts = {}
    kinds = {}
    endpoints = {}
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL buffer targets: {error}")
        return 1
    if not lines or lines[0] != "Cells by kind":
        print(f"FAIL buffer targets: {args.report} does not start with the cells by kind")
        return 1
    section = kinds
    for line in lines[1:]:
        if line == "Hold buffers by endpoint":
            section = endpoints
            continue
        match = re.fullmatch(r"(\S.*?)\s+(\d+)", line)
        if not match:
            print(f"FAIL buffer targets: unparsed line '{line}'")
            return 1
        section[match.group(1)] = int(match.group(2))
        if section is kinds and match.group(1) in KINDS:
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

    # PLACED CELLS
    # The kinds that are not physical must add up to the report's own total.
    if args.cells is not None:
        logical = sum(count for kind, count in kinds.items() if kind != TOTAL and not kind.startswith("physical"))
        placed = sum(count for kind, count in kinds.items() if kind != TOTAL and kind not in UNCOUNTED)
        if kinds.get(TOTAL) != logical:
            print(f"FAIL placed standard cells: the kinds add up to {logical}, "
                  f"the report's total is {kinds.get(TOTAL)}")
            status = 1
        elif placed > args.cells:
            print(f"FAIL placed standard cells: {placed}, target at most {args.cells}")
            status = 1
        else:
            print(f"placed standard cells: {placed}, target at most {args.cells}")

    # HOLD BUFFERS ON SRAM INPUTS
    if args.no_sram_hold:
        if sum(endpoints.values()) != counts.get("hold"):
            print(f"FAIL hold buffers on SRAM inputs: {sum(endpoints.values())} hold buffers by endpoint in "
                  f"{args.report}, {counts.get('hold')} by kind")
            status = 1
        else:
            on_sram = sum(count for kind, count in endpoints.items() if SRAM_ENDPOINT in kind)
            if on_sram:
                print(f"FAIL hold buffers on SRAM inputs: {on_sram}, target none")
                status = 1
            else:
                print("hold buffers on SRAM inputs: 0, target none")
    return status


if __name__ == "__main__":
    sys.exit(main())
