import os
import sys

WINDOWS = [
    ("full", "full load: back-to-back frames, update on, motion gate bypassed"),
    ("idle", "idle: frame gap, clocks running"),
    ("partial", "partial load: correction only, update frozen"),
    ("fill", "table fill, two banks at a time"),
    ("bist", "memory BIST, first group"),
]

IDLE_CELLS_PCT = 15.0
PARTIAL_TOTAL_PCT = 60.0
GRADES = ("103", "120")

# FULL-LOAD STANDARD CELLS
# nuc recovers at least 5% of release 1.2's full-load standard-cell power, at release 1.2's grade. nuc_compact
# draws at most release 1.4's at 103 MHz.
FULL_CELLS = {
    "nuc": ("release 1.2's", 29.569, 95.0, "103"),
    "nuc_compact": ("release 1.4's at 103 MHz", 25.506, 100.0, "103"),
}


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            key, value = fields
            try:
                figures[key] = float(value)
            except ValueError:
                figures[key] = value
    for key in ("cells_mw", "macro_mw", "total_mw", "window_ns", "parasitics"):
        if key not in figures:
            print(f"FAIL power targets: {path} has no {key}")
            sys.exit(1)
    return figures


def main():
    usage = "power_targets.py POWER_FOLDER --grade " + "|".join(GRADES) + " [--design " + "|".join(FULL_CELLS) + "]"
    arguments = sys.argv[1:]
    design = "nuc"
    if len(arguments) == 5 and arguments[3] == "--design":
        design = arguments[4]
        arguments = arguments[:3]
    if len(arguments) != 3 or arguments[1] != "--grade" or arguments[2] not in GRADES or design not in FULL_CELLS:
        print("FAIL power targets: usage: " + usage)
        sys.exit(1)
    folder = sys.argv[1]
    grade = arguments[2]

    power = {}
    for window, _ in WINDOWS:
        path = os.path.join(folder, f"{window}.power")
        if not os.path.exists(path):
            print(f"FAIL power targets: {path} is missing")
            sys.exit(1)
        power[window] = read_figures(path)

    # TABLE
    print(f"Power at typical (1.2 V, 25 C) from testbench activity at the {grade} MHz grade, in mW")
    print(f"{'window':<9} {'ns':>9} {'cells':>8} {'macros':>8} {'total':>8}  basis")
    for window, description in WINDOWS:
        figures = power[window]
        basis = "extracted parasitics"
        if figures["parasitics"] != "extracted":
            basis = "estimate, parasitics from placement"
        print(f"{window:<9} {figures['window_ns']:>9.0f} {figures['cells_mw']:>8.3f} {figures['macro_mw']:>8.3f} "
              f"{figures['total_mw']:>8.3f}  {basis}; {description}")
    print()

    # TARGETS
    full = power["full"]
    checks = [
        ("idle standard cells / full load standard cells", power["idle"]["cells_mw"], full["cells_mw"],
         IDLE_CELLS_PCT, True),
        ("partial load total / full load total", power["partial"]["total_mw"], full["total_mw"],
         PARTIAL_TOTAL_PCT, True),
        ("table fill macros / full load macros", power["fill"]["macro_mw"], full["macro_mw"], 100.0, False),
        ("memory BIST macros / full load macros", power["bist"]["macro_mw"], full["macro_mw"], 100.0, False),
    ]
    reference_name, reference_mw, reference_pct, reference_grade = FULL_CELLS[design]
    if grade == reference_grade:
        checks.append((f"full load standard cells / {reference_name}", full["cells_mw"], reference_mw, reference_pct,
                       True))
    misses = 0
    for name, value, reference, limit_pct, inclusive in checks:
        ratio_pct = 100.0 * value / reference if reference > 0 else float("inf")
        held = ratio_pct <= limit_pct if inclusive else ratio_pct < limit_pct
        bound = "at most" if inclusive else "below"
        verdict = "PASS" if held else "FAIL"
        print(f"{verdict} {name}: {value:.3f} / {reference:.3f} mW = {ratio_pct:.1f}% ({bound} {limit_pct:g}%)")
        if not held:
            misses += 1

    if misses:
        print(f"FAIL power targets: {misses} of {len(checks)} missed")
        sys.exit(1)
    print(f"PASS power targets: all {len(checks)} held")


main()
