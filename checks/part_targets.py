import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "bist", "shift")


def read_power(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    if "cells_mw" not in figures or figures.get("parasitics") != "extracted":
        return None
    return float(figures["cells_mw"])


# Each row of the lead report holds its mode, corner, macro and group, then pairs of a key and its value.
def read_leads(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 6 or len(fields) % 2 != 1:
            raise ValueError(f"{path} line {number} is not a lead row")
        mode, corner, macro = fields[0], fields[1], fields[2]
        values = dict(zip(fields[4:-1:2], fields[5:-1:2]))
        try:
            low, high = float(values["lead_low"]), float(values["lead_high"])
            lower, upper = float(values["lower"]), float(values["upper"])
        except (KeyError, ValueError):
            raise ValueError(f"{path} line {number} has no lead or window figures")
        rows.append((mode, corner, macro, values["grade"], min(low - lower, upper - high)))
    return rows


def read_die(path):
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if units is None or len(points) < 2:
                return None
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
        if line.startswith("COMPONENTS"):
            break
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--power-max", type=float, required=True)
    parser.add_argument("--lead", required=True)
    parser.add_argument("--lead-margin", type=float, required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--area-max", type=float, required=True)
    args = parser.parse_args()
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    if not os.path.exists(args.layout):
        fail(f"part targets: {args.layout} is missing")
        return 1

    # The power and lead figures must come from this layout, so neither may be older than it.
    stale = [path for path in (args.power, args.lead)
             if os.path.exists(path) and os.path.getmtime(path) < os.path.getmtime(args.layout)]
    for path in stale:
        fail(f"part targets: {path} is older than {args.layout}")

    # FULL-LOAD STANDARD CELLS
    if not os.path.exists(args.power):
        fail(f"full-load standard-cell power: {args.power} is missing")
    else:
        cells_mw = read_power(args.power)
        if cells_mw is None:
            fail(f"full-load standard-cell power: {args.power} has no cells_mw from extracted parasitics")
        elif cells_mw > args.power_max:
            fail(f"full-load standard-cell power: {cells_mw:.3f} mW, target at most {args.power_max:.3f} mW")
        else:
            print(f"full-load standard-cell power: {cells_mw:.3f} mW, target at most {args.power_max:.3f} mW")

    # SRAM CLOCK LEAD
    # The least distance of any macro's lead to either bound of its window, in any mode, at each corner.
    if not os.path.exists(args.lead):
        fail(f"SRAM lead margin: {args.lead} is missing")
    else:
        try:
            rows = read_leads(args.lead)
        except ValueError as error:
            rows = None
            fail(f"SRAM lead margin: {error}")
        if rows is not None:
            other = sorted({grade for _, _, _, grade, _ in rows} - {args.grade})
            if other:
                fail(f"SRAM lead margin: {args.lead} holds grade {', '.join(other)}, not only {args.grade}")
            macros = {}
            for mode, corner, macro, _, _ in rows:
                macros.setdefault((mode, corner), set()).add(macro)
            sets = {frozenset(names) for names in macros.values()}
            missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in macros]
            if missing or len(sets) != 1:
                fail(f"SRAM lead margin: {args.lead} lacks {', '.join(missing) or 'the same macros in every mode'}")
            for corner in CORNERS:
                least = min(((margin, macro, mode) for mode, row_corner, macro, _, margin in rows
                             if row_corner == corner), default=None)
                if least is None:
                    continue
                margin, macro, mode = least
                text = (f"SRAM lead margin at {corner}: {margin:.3f} ns ({macro}, {mode}), "
                        f"target at least {args.lead_margin:.2f} ns")
                if margin < args.lead_margin:
                    fail(text)
                else:
                    print(text)

    # DIE AREA
    die = read_die(args.layout)
    if die is None:
        fail(f"die area: {args.layout} has no DIEAREA with units")
    else:
        width, height = die
        area = width * height
        text = f"die area: {area:.0f} um2 ({width:.2f} x {height:.2f} um), target at most {args.area_max:.0f} um2"
        if area > args.area_max:
            fail(text)
        else:
            print(text)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
