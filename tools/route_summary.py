#!/usr/bin/env python3
import re
import sys
from pathlib import Path

OVERFLOW_EDGES = re.compile(
    r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.$")
CONGESTION_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$")
ROUTABILITY_OVERFLOW = re.compile(r"rout\w*\s*overflow\w*\D*?([\d.]+)", re.IGNORECASE)


def fail(message):
    print(f"FAIL route summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(folder, name, end_pattern):
    path = folder / name
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("[ERROR") or line.startswith("Error:"):
            fail(f"{path}: {line}")
    if not any(re.match(end_pattern, line) for line in lines):
        fail(f"{path} has no line matching '{end_pattern}', so the step did not finish")
    return path, lines


def indices(lines, tag):
    return [number for number, line in enumerate(lines) if tag in line]


# Figures are printed only once every log has been read, so that a failing run prints none.
figures = []


def show(name, value, path, folder):
    figures.append(f"{name}: {value} ({path.relative_to(folder)})")


# GLOBAL ROUTE
# The main route ends with one congestion report, whose total must agree with the GRT-9010 line after it.
# The incremental reroutes of the stage's repairs each print another GRT-9010 line, and the last one is
# the overflow that the detailed router starts from.
def global_route(folder):
    path, lines = read_log(folder, "base/5_1_grt.log", r"Elapsed time: ")

    reports = indices(lines, "[INFO GRT-0096]")
    if len(reports) != 1:
        fail(f"{path} has {len(reports)} final congestion reports (GRT-0096), expected one")
    totals = [CONGESTION_TOTAL.match(line) for line in lines[reports[0]:reports[0] + 12]]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        fail(f"{path}: no single Total line in the final congestion report")
    report_tracks = int(totals[0].group(1))

    overflows = []
    for number in indices(lines, "GRT-9010"):
        match = OVERFLOW_EDGES.search(lines[number])
        if not match:
            fail(f"{path} line {number + 1} not understood: {lines[number]}")
        overflows.append((number, int(match.group(2))))
    main = [entry for entry in overflows if entry[0] < reports[0]]
    if len(main) != 1:
        fail(f"{path} has {len(main)} GRT-9010 lines before the final congestion report, expected one")
    _, tracks = main[0]
    if tracks != report_tracks:
        fail(f"{path}: GRT-9010 gives {tracks} tracks, the congestion report {report_tracks}")
    show("global route overflow, tracks / edges without a free track", f"{tracks} / 0", path, folder)

    _, tracks = overflows[-1]
    show("overflow after the stage's repairs, tracks / edges without a free track", f"{tracks} / 0", path, folder)


# PLACEMENT ROUTABILITY
# The placer of this flow reports only a routing estimate in its routability stage. An overflow figure is
# printed if a line gives one.
def placement(folder):
    path, lines = read_log(folder, "base/3_3_place_gp.log", r"Elapsed time: ")
    overflows = []
    for number, line in enumerate(lines):
        if not re.search(r"rout\w*\s*overflow", line, re.IGNORECASE):
            continue
        match = ROUTABILITY_OVERFLOW.search(line)
        if not match:
            fail(f"{path} line {number + 1} not understood: {line}")
        overflows.append(match.group(1))
    if overflows:
        show("placement routability overflow", overflows[-1], path, folder)
    else:
        print(f"note: {path} gives no routing overflow", file=sys.stderr)


# DETAILED ROUTE
# A log can hold several detailed_route calls. The count is the last DRT-0199 of the last call that
# reached DRT-0198, and nothing of the router may follow that call. The ECO log may hold no route at all.
def detailed_route(folder, name, end_pattern, label, optional=False):
    path, lines = read_log(folder, name, end_pattern)
    complete = indices(lines, "[INFO DRT-0198]")
    if optional and not any("[INFO DRT-" in line for line in lines):
        print(f"note: {path} holds no detailed route", file=sys.stderr)
        return
    if not complete:
        fail(f"{path} has no completed detailed route (DRT-0198)")
    end = complete[-1]
    for tag in ("[INFO DRT-0194]", "[INFO DRT-0195]", "[INFO DRT-0199]"):
        later = [number for number in indices(lines, tag) if number > end]
        if later:
            fail(f"{path} line {later[0] + 1}: the router ran again after its last DRT-0198 and did not finish")
    starts = [number for number in indices(lines, "[INFO DRT-0194]") if number < end]
    counts = [number for number in indices(lines, "[INFO DRT-0199]") if number < end]
    if not counts or (starts and counts[-1] < starts[-1]):
        fail(f"{path} gives no violation count for its last detailed route")
    match = VIOLATIONS.search(lines[counts[-1]])
    if not match:
        fail(f"{path} line {counts[-1] + 1} not understood: {lines[counts[-1]]}")
    show(label, match.group(1), path, folder)


def main():
    if len(sys.argv) != 2:
        fail("usage: route_summary.py FLOW_LOGS (such as build/flow/logs/ihp-sg13g2/nuc)")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        fail(f"{folder} is not a folder")

    placement(folder)
    global_route(folder)
    detailed_route(folder, "base/5_2_route.log", r"Elapsed time: ",
                   "detailed route violations after the last iteration")
    detailed_route(folder, "eco/eco.log", r"ECO: ", "ECO detailed route violations", optional=True)
    for line in figures:
        print(line)


if __name__ == "__main__":
    main()
