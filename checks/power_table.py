import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

WINDOWS = [
    ("full", "full load: continuous frames, update on everywhere"),
    ("idle", "idle: frame gap, clocks running"),
    ("partial", "partial load: correction only, update frozen"),
    ("fill", "table fill"),
    ("bist", "memory BIST"),
]
PARTS = ("internal", "switching", "leakage")


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_pairs(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                figures[fields[0]] = fields[1]
    return figures


def need(figures, keys, path):
    for key in keys:
        if key not in figures:
            fail(f"{path} has no {key}")


# The simulator's log of the window names the bench run and the simulated span.
def window_span(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    test = None
    span = None
    for line in open(path):
        match = re.match(r"test (\S+), seed", line)
        if match:
            test = match.group(1)
        match = re.match(r"POWER WINDOW \S+ from ([\d.]+) ns to ([\d.]+) ns, (\d+) cycles", line)
        if match:
            span = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
    if test is None or span is None:
        fail(f"{path} names no bench run or no window")
    return test, span


def signoff_power(folder, config_path, def_path, macros):
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, instances_path, config_path):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns", "period_ns"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    run = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (.+?), mode (\S+), corner (\S+)", item.get("text", ""))
        if match:
            run = match.groups()
    if run is None:
        fail(f"{report_path} does not say which run, mode and corner its power comes from")

    # The sign-off report must be of the same layout as the windows.
    if def_path:
        digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            fail(f"{report_path} was not made on {def_path}")

    split = {"cells": dict.fromkeys(PARTS, 0.0), "macro": dict.fromkeys(PARTS, 0.0)}
    with open(instances_path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            kind = "macro" if row["cell"] in macros else "cells"
            for part in PARTS:
                split[kind][part] += float(row[f"{part}_w"]) * 1e3
    total = sum(sum(parts.values()) for parts in split.values())
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"{instances_path} sums to {total:.3f} mW, not the report's {figures['power_mw']:.3f} mW")

    # The power settings, through the included files.
    settings = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        if not os.path.exists(path):
            fail(f"the sign-off configuration {path} is missing")
        config = tomllib.load(open(path, "rb"))
        settings.update(config.get("power", {}))
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return run, figures, split, settings


def read_groups(path, cells_mw):
    """The groups of a power_groups.py table, {group: (instances, mW)}, with its total checked."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    groups = {}
    total = None
    for line in open(path):
        match = re.match(r"(\S.*?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)$", line.rstrip())
        if not match:
            continue
        name, count, value = match.group(1), int(match.group(2)), float(match.group(3))
        if name == "total":
            total = value
        else:
            groups[name] = (count, value)
    if not groups or total is None:
        fail(f"{path} holds no group table")
    if abs(sum(value for _, value in groups.values()) - total) > 0.002:
        fail(f"the groups of {path} do not add up to its total")
    if cells_mw is not None and abs(total - cells_mw) > 0.01:
        fail(f"the groups of {path} add up to {total:.4f} mW, not the full window's {cells_mw:.4f} mW")
    return groups


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in body]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_folder")
    parser.add_argument("output")
    parser.add_argument("--commit", required=True, help="the commit the layout was built from")
    parser.add_argument("--run", action="append", default=[], metavar="WINDOW=PLUSARGS",
                        help="the bench's plusargs of a window, as the Makefile gives them")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with its power check")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--def", dest="def_file", default="", help="the DEF of the windows' layout")
    parser.add_argument("--grade", required=True, choices=["103", "120"], help="the speed grade of the windows' clock")
    parser.add_argument("--groups", required=True, help="the full-load window split by group (make power-groups)")
    parser.add_argument("--groups-before", required=True, metavar="NAME=FILE",
                        help="an earlier release's full-load window split by group, with the release's name")
    arguments = parser.parse_args()
    folder = arguments.power_folder
    plusargs = dict(entry.split("=", 1) for entry in arguments.run)

    # WINDOWS
    power = {}
    spans = {}
    for window, _ in WINDOWS:
        path = os.path.join(folder, f"{window}.power")
        power[window] = read_pairs(path)
        need(power[window], ["parasitics", "window_ns", "cells_mw", "macro_mw", "access_mw", "total_mw"]
             + [f"{kind}_{part}_mw" for kind in ("cells", "macro") for part in PARTS], path)
        test, spans[window] = window_span(os.path.join(folder, f"{window}.log"))
        if window not in plusargs:
            fail(f"no --run gives the plusargs of the {window} window")
        if f"+test={test}" not in plusargs[window].split():
            fail(f"the {window} window's log is of the bench run {test}, not of {plusargs[window]}")
        for kind in ("cells", "macro"):
            parts = sum(power[window][f"{kind}_{part}_mw"] for part in PARTS)
            if abs(parts - power[window][f"{kind}_mw"]) > 0.002:
                fail(f"the {kind} split of {path} sums to {parts:.4f} mW, not {power[window][kind + '_mw']:.4f} mW")
    build = "routed build"
    basis = "routed build, with the parasitics extracted from the routed layout"
    if {figures["parasitics"] for figures in power.values()} != {"extracted"}:
        build = "placed build"
        basis = "placed build, with parasitics estimated from placement, so they are estimates"

    # TARGETS
    # The project's own check gives the verdicts and its limits.
    check = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "power_targets.py"), folder,
                            "--grade", arguments.grade],
                           capture_output=True, text=True)
    verdicts = []
    for line in check.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) (.+?): ([\d.]+) / ([\d.]+) mW = ([\d.]+)% \((.+)\)$", line)
        if match:
            verdicts.append(match.groups())
    missed = any(verdict[0] == "FAIL" for verdict in verdicts)
    if not verdicts or check.returncode != (1 if missed else 0):
        print(check.stdout + check.stderr)
        fail("the power targets check gave no verdicts")

    # STATIC DROP
    drops = []
    for window, _ in WINDOWS:
        path = os.path.join(folder, f"{window}.ir")
        if os.path.exists(path):
            figures = read_pairs(path)
            need(figures, ["scale", "grid_power_mw", "drop_VDD_pct", "drop_VSS_pct"], path)
            drops.append((window, figures))
    if not any(window == "full" for window, _ in drops):
        fail(f"{os.path.join(folder, 'full.ir')} is missing")

    # GROUPS
    before_name, before_path = arguments.groups_before.split("=", 1)
    groups = read_groups(arguments.groups, power["full"]["cells_mw"])
    groups_before = read_groups(before_path, None)

    # SIGN-OFF
    macros = set(json.load(open("design.json"))["macros"])
    run, signoff, signoff_split, settings = signoff_power(arguments.signoff, arguments.config, arguments.def_file,
                                                          macros)
    workload, mode, corner = run

    # WRITE
    def mw(value):
        return f"{value:.3f}"

    full = power["full"]
    period_ns = full["window_ns"] / spans["full"][2]
    lines = [
        f"Power at {arguments.grade} MHz",
        "=" * len(f"Power at {arguments.grade} MHz"),
        "",
        f"Generated by ``checks/power_table.py`` from the power reports of the {build} of commit "
        f"{arguments.commit}; do not edit by hand.",
        "",
        f"Every figure comes from that {basis}. Power is taken from Liberty at the typical corner "
        "(1.2 V, 25 C) with the testbench's own activity on the netlist, in one window of a bench run for each "
        "load. Macro internal power includes the Liberty access energy of every macro clock edge counted in the "
        "window, by the state of its enables.",
        "",
        "Windows",
        "-------",
        "",
    ]
    body = []
    for window, load in WINDOWS:
        start, end, cycles = spans[window]
        body.append([window, load, f"``{plusargs[window]}``", f"{start:,.0f} to {end:,.0f}", f"{cycles:,}"])
    lines += table(["Window", "Load", "Bench run and window", "Span (ns)", "Cycles"], body)
    lines += ["", f"Each window runs ``clk`` at {period_ns:.3f} ns.", ""]

    lines += ["Standard cells", "--------------", ""]
    body = [[window] + [mw(power[window][f"cells_{part}_mw"]) for part in PARTS] + [mw(power[window]["cells_mw"])]
            for window, _ in WINDOWS]
    lines += table(["Window", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], body)
    lines += ["", "Standard cells by group", "-----------------------", "",
              "The full-load window split by the kind of each cell (``make power-groups``), against "
              f"{before_name}'s split of the same window.", ""]
    body = []
    for name in list(groups_before) + [name for name in groups if name not in groups_before]:
        count_before, value_before = groups_before.get(name, (0, 0.0))
        count, value = groups.get(name, (0, 0.0))
        body.append([name, f"{count_before:,}", mw(value_before), f"{count:,}", mw(value), f"{value - value_before:+.3f}"])
    total_before = sum(value for _, value in groups_before.values())
    total = sum(value for _, value in groups.values())
    body.append(["total", "", mw(total_before), "", mw(total), f"{total - total_before:+.3f}"])
    lines += table(["Group", f"{before_name} cells", f"{before_name} (mW)", "Cells", "mW", "Change (mW)"], body)
    lines += ["", "Macros", "------", ""]
    body = [[window, mw(power[window]["macro_internal_mw"]), mw(power[window]["access_mw"])]
            + [mw(power[window][f"macro_{part}_mw"]) for part in PARTS[1:]]
            + [mw(power[window]["macro_mw"]), mw(power[window]["total_mw"])]
            for window, _ in WINDOWS]
    lines += table(["Window", "Internal (mW)", "Of it accesses", "Switching (mW)", "Leakage (mW)",
                    "Total (mW)", "Block total (mW)"], body)

    lines += ["", "Targets", "-------", "",
              "Verdicts of the project's power targets check (``checks/power_targets.py``) on the same figures.", ""]
    body = [[name, f"{value} / {reference} mW", f"{ratio}%", bound, verdict]
            for verdict, name, value, reference, ratio, bound in verdicts]
    lines += table(["Ratio", "Figures", "Share", "Limit", "Verdict"], body)

    lines += ["", "Static drop", "-----------", "",
              "The project's drop check feeds each rail at its five TopMetal2 taps, all held at the supply, and "
              "gives every cell and macro its own power from the window, scaled up.", ""]
    body = [[window, f"{figures['scale']:g}", mw(figures["grid_power_mw"]), f"{figures['drop_VDD_pct']:.3f}%",
             f"{figures['drop_VSS_pct']:.3f}%"] for window, figures in drops]
    lines += table(["Window", "Scale", "Power for the grid (mW)", "VDD drop", "VSS drop"], body)

    # The sign-off check's window, from its settings: the whole run unless it names a span.
    span = "the whole run"
    if "from_ns" in settings or "to_ns" in settings:
        span = f"from {settings.get('from_ns', 'its start')} to {settings.get('to_ns', 'its end')}"
    signoff_cycles = signoff["workload_ns"] / signoff["period_ns"]
    signoff_cells = sum(signoff_split["cells"].values())
    signoff_macros = sum(signoff_split["macro"].values())
    corner_note = ("Both take Liberty power at typ_1p20V_25C with extracted parasitics (the command extracts its "
                   "own) and count no glitches.")
    if corner != "typ_1p20V_25C":
        corner_note = (f"The command takes Liberty power at {corner} and the project at typ_1p20V_25C, both with "
                       "extracted parasitics and without glitches.")
    drop_note = ""
    if "ir_drop_pct" in signoff:
        drop_note = f" ({signoff['ir_drop_pct']:.2f}% at {signoff['power_mw']:.2f} mW)"
    lines += ["", "Sign-off power", "--------------", ""]
    body = [
        ["Bench run", f"``{plusargs['full']}``", f"``{workload}``, mode {mode}"],
        ["Span", f"{spans['full'][2]:,} cycles",
         f"{span}, {signoff['workload_ns']:,.0f} ns (about {signoff_cycles:,.0f} cycles)"],
        ["Corner", "typ_1p20V_25C", corner],
        ["Parasitics", "the flow's extraction", "its own extraction"],
        ["Macros", "counted accesses", "the timer's own, from pin activity"],
    ]
    for part in PARTS:
        body.append([f"Standard cells, {part} (mW)", mw(full[f"cells_{part}_mw"]), mw(signoff_split["cells"][part])])
    body.append(["Standard cells (mW)", mw(full["cells_mw"]), mw(signoff_cells)])
    for part in PARTS:
        body.append([f"Macros, {part} (mW)", mw(full[f"macro_{part}_mw"]), mw(signoff_split["macro"][part])])
    body.append(["Macros (mW)", mw(full["macro_mw"]), mw(signoff_macros)])
    body.append(["Total (mW)", mw(full["total_mw"]), mw(signoff["power_mw"])])
    lines += table(["Figure", "Full-load window", "Sign-off power check"], body)
    lines += [
        "",
        f"The sign-off command's ``power_mw`` ({signoff['power_mw']:.2f} mW, from its power check on the same "
        f"layout) is not a full-load figure. It simulates the bench run ``{workload}`` over "
        f"{span}, so it averages the start-up, the configuration and the table fill with the frames, where the "
        f"full-load window is {spans['full'][2]:,} cycles of steady streaming inside a frame. This is the main "
        f"reason why its standard cells draw {signoff_cells:.2f} mW against {full['cells_mw']:.2f} mW. Its macros "
        f"({signoff_macros:.2f} mW against {full['macro_mw']:.2f} mW) are the timer's own Liberty power from the "
        "pins' activity, which takes the enables as independent of the gated macro clocks and so charges only a "
        "share of the accesses. The project counts each macro clock edge by the state of its enables instead. "
        f"{corner_note} The windows above are the figures to budget with. The sign-off figure serves only the "
        f"command's own checks, its static drop among them{drop_note}.",
        "",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"power table written to {arguments.output}: full load {full['total_mw']:.3f} mW, "
          f"{len(verdicts)} target verdicts, sign-off {signoff['power_mw']:.3f} mW")
    if missed:
        fail("a power target is missed, as the table shows")


main()
