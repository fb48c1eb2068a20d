import os
import sys

GROUPS = [
    ("clock_tree", "clock tree and clock gates"),
    ("clock_root", "register tree root buffers"),
    ("sram_clock", "SRAM clock trunk and gate copies"),
    ("flops", "flops and the lockup latch"),
    ("logic", "synthesized logic and buffers"),
    ("hold_buffers", "hold buffers"),
    ("repair_buffers", "other repair buffers"),
    ("port_buffers", "port buffers"),
    ("scan_enable_tree", "scan-enable tree"),
    ("reset_trees", "reset trees"),
    ("spares", "spare cells"),
    ("decap", "decoupling cells"),
    ("physical", "fill, taps and antenna diodes"),
]
MACROS = "macros"

# The figures carry four decimals in mW, and each instance's power six significant digits.
TOLERANCE_MW = 0.01


def fail(message):
    print(f"FAIL power groups: {message}")
    sys.exit(1)


def read_groups(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    known = {name for name, _ in GROUPS} | {MACROS}
    groups = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or fields[1] not in known:
            fail(f"{path} line {number} is not an instance and a known group: {line.strip()}")
        if fields[0] in groups:
            fail(f"{path} line {number} names {fields[0]} a second time")
        groups[fields[0]] = fields[1]
    if not groups:
        fail(f"{path} is empty")
    return groups


def read_instances(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    power = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            watts = float(fields[0])
        except (ValueError, IndexError):
            watts = None
        if len(fields) != 2 or watts is None:
            fail(f"{path} line {number} is not a power and an instance: {line.strip()}")
        power[fields[1]] = power.get(fields[1], 0.0) + watts * 1e3
    if not power:
        fail(f"{path} is empty")
    return power


def read_figures(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path} line {number} is not a name and a figure: {line.strip()}")
        figures[fields[0]] = fields[1]
    for key in ("window", "cells_mw", "macro_mw"):
        if key not in figures:
            fail(f"{path} has no {key}")
    try:
        figures["cells_mw"] = float(figures["cells_mw"])
        figures["macro_mw"] = float(figures["macro_mw"])
    except ValueError:
        fail(f"{path} gives cells_mw or macro_mw as no number")
    return figures


def main():
    if len(sys.argv) != 4:
        print("usage: power_groups.py GROUP_FILE INSTANCE_FILE POWER_FILE")
        sys.exit(1)
    groups = read_groups(sys.argv[1])
    power = read_instances(sys.argv[2])
    figures = read_figures(sys.argv[3])

    missing = [name for name in power if name not in groups]
    if missing:
        fail(f"instances of {sys.argv[2]} without a group: {len(missing)}, such as {missing[0]}")

    # SUMS
    total = {name: 0.0 for name, _ in GROUPS}
    total[MACROS] = 0.0
    count = {name: 0 for name in total}
    for name, milliwatts in power.items():
        total[groups[name]] += milliwatts
        count[groups[name]] += 1
    cells = sum(total[name] for name, _ in GROUPS)

    # TABLE
    print(f"Standard-cell power by group, window {figures['window']}, in mW")
    print(f"{'group':<34} {'with power':>10} {'mW':>9} {'%':>6}")
    for name, description in GROUPS:
        print(f"{description:<34} {count[name]:>10} {total[name]:>9.4f} {100 * total[name] / cells:>6.2f}")
    print(f"{'total':<34} {sum(count[name] for name, _ in GROUPS):>10} {cells:>9.4f} {100:>6.2f}")
    print(f"{'window figure cells_mw':<34} {'':>10} {figures['cells_mw']:>9.4f}")
    print(f"{'macros, not in the total':<34} {count[MACROS]:>10} {total[MACROS]:>9.4f}")
    print()

    difference = cells - figures["cells_mw"]
    if abs(difference) > TOLERANCE_MW:
        fail(f"the groups add up to {cells:.4f} mW, {difference:+.4f} mW off the window's cells_mw "
             f"{figures['cells_mw']:.4f} mW")
    print(f"The groups add up to the window's cells_mw within {abs(difference):.4f} mW.")


if __name__ == "__main__":
    main()
