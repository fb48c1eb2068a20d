import argparse
import fnmatch
import re
import sys

GROUPS = [
    ("pixel_in", ["s_axis_tdata[*]", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]),
    ("pixel_ready", ["s_axis_tready"]),
    ("stream_out", ["m_axis_tdata[*]", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]),
    ("stream_ready", ["m_axis_tready"]),
    ("ring_in", ["ring_in_data[*]", "ring_in_valid"]),
    ("ring_out", ["ring_out_data[*]", "ring_out_valid"]),
    ("test_in", ["test_mode", "test_scan_en", "test_bist_en"]),
    ("scan_in", ["test_scan_in[*]"]),
    ("test_out", ["test_scan_out[*]", "test_bist_done", "test_bist_fail"]),
    ("resets", ["rst_n", "ring_rst_n"]),
]
CORNERS = ["slow", "typ", "fast"]
# Figures of the clock pins themselves: insertion delay and the least period.
CLOCK_KINDS = ("tree_min", "tree_max", "period")


def fail(message):
    print(f"FAIL model corners: {message}")
    sys.exit(1)


# LIBERTY READING
# Groups, simple attributes (name : value ;) and complex attributes (name (args) ;), nested by braces.
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;]*);|(\}))', re.S)


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "file", "args": "", "attrs": {}, "children": []}
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: cannot read the text at character {position}")
            break
        position = match.end()
        name, args, end, attribute, value, close = match.groups()
        if close:
            stack.pop()
            if not stack:
                fail(f"{path}: a brace closes nothing")
        elif attribute:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
        elif end == "{":
            group = {"type": name, "args": args.strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        else:
            stack[-1]["attrs"][name] = args
    if len(stack) != 1:
        fail(f"{path} ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def children(group, kind):
    return [child for child in group["children"] if child["type"] == kind]


# TABLES
# A table is read at a point given by its template's variables, linearly between index points.
def lookup(table, templates, point):
    if table["args"] == "scalar":
        return numbers(table["attrs"]["values"])[0]
    template = templates.get(table["args"])
    if template is None:
        fail(f"table template {table['args']} is not defined")
    axes = []
    for number in (1, 2):
        variable = template["attrs"].get(f"variable_{number}")
        if variable is None:
            break
        index = table["attrs"].get(f"index_{number}", template["attrs"].get(f"index_{number}"))
        axes.append((numbers(index), point[variable]))
    values = numbers(table["attrs"]["values"])

    def weights(index, at):
        if len(index) == 1:
            return [(0, 1.0)]
        for low in range(len(index) - 1):
            if at <= index[low + 1] or low == len(index) - 2:
                share = (at - index[low]) / (index[low + 1] - index[low])
                return [(low, 1.0 - share), (low + 1, share)]

    if len(axes) == 1:
        return sum(weight * values[at] for at, weight in weights(*axes[0]))
    width = len(axes[1][0])
    return sum(first_weight * second_weight * values[first * width + second]
               for first, first_weight in weights(*axes[0]) for second, second_weight in weights(*axes[1]))


def read_model(path, clock_slew, data_slew, load):
    library = parse(path)
    libraries = children(library, "library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {template["args"]: template for template in children(library, "lu_table_template")}
    cells = children(library, "cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")
    cell = cells[0]
    pins = []
    for group in cell["children"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins += children(group, "pin")
    # arcs[pin] = list of (kind, related pin, value)
    arcs = {}
    directions = {}
    for pin in pins:
        name = pin["args"]
        directions[name] = pin["attrs"].get("direction", "")
        capacitance = float(pin["attrs"].get("capacitance", "0"))
        for timing in children(pin, "timing"):
            kind = timing["attrs"].get("timing_type", "")
            related = timing["attrs"].get("related_pin", "")
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                     "input_net_transition": clock_slew, "total_output_net_capacitance": capacitance + load}
            if kind in ("setup_rising", "hold_rising"):
                tables = [child for child in timing["children"] if child["type"] in ("rise_constraint", "fall_constraint")]
                kind = kind.split("_")[0]
            elif kind == "rising_edge":
                tables = [child for child in timing["children"] if child["type"] in ("cell_rise", "cell_fall")]
                kind = "early" if "sdf_cond" in timing["attrs"] else "late"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = [child for child in timing["children"] if child["type"] in ("cell_rise", "cell_fall")]
                kind = "tree_" + kind.split("_")[0]
                related = name
            elif kind == "minimum_period":
                tables = [child for child in timing["children"] if child["type"] in ("rise_constraint", "fall_constraint")]
                kind = "period"
                related = name
            else:
                continue
            if not tables:
                fail(f"{path}: {name} has a {kind} arc without a table")
            found = [lookup(table, templates, point) for table in tables]
            value = min(found) if kind in ("early", "tree_min") else max(found)
            arcs.setdefault(name, []).append((kind, related, value))
    return cell["args"], directions, arcs


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"the model at the {corner} corner")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="transition at the clock pins, ns")
    parser.add_argument("--data-slew", type=float, default=0.1, help="transition at the data inputs, ns")
    parser.add_argument("--load", type=float, default=0.010, help="load beyond each output pin, pF")
    arguments = parser.parse_args()

    models = {corner: read_model(getattr(arguments, corner), arguments.clock_slew, arguments.data_slew, arguments.load)
              for corner in CORNERS}
    names = {models[corner][0] for corner in CORNERS}
    if len(names) != 1:
        fail(f"the corners' models hold different cells: {' '.join(sorted(names))}")
    ports = sorted(models["slow"][1])
    for corner in CORNERS[1:]:
        if sorted(models[corner][1]) != ports:
            fail(f"the {corner} model's pins differ from the slow model's")

    print(f"model figures of {names.pop()}: {arguments.clock_slew:g} ns at the clock pins, {arguments.data_slew:g} ns "
          f"at the data inputs, {arguments.load * 1000:g} fF beyond each output pin (ns)")
    print(f"{'figure':<10} {'group':<13} {'ports':>5}  {'clock':<9} {'slow':>8} {'typ':>8} {'fast':>8}")

    # FIGURES BY GROUP
    # Setup and hold are the latest of the group's ports, clock-to-output the earliest early and the latest late arc,
    # and the clock tree the earliest and the latest insertion delay.
    rows = []
    for kind, pick in (("setup", max), ("hold", max), ("early", min), ("late", max), ("tree_min", min), ("tree_max", max),
                       ("period", max)):
        for group in [name for name, _ in GROUPS] + ["other", "clocks"]:
            for clock in sorted({related for corner in CORNERS for arcs in models[corner][2].values()
                                 for arc_kind, related, _ in arcs if arc_kind == kind}):
                values = []
                count = 0
                for corner in CORNERS:
                    found = [(name, value) for name, arcs in models[corner][2].items()
                             for arc_kind, related, value in arcs
                             if arc_kind == kind and related == clock
                             and (group == "clocks" if kind in CLOCK_KINDS else group_of(name) == group)]
                    if found:
                        values.append(pick(value for _, value in found))
                        count = max(count, len({name for name, _ in found}))
                if len(values) == len(CORNERS):
                    label = {"early": "c2q_min", "late": "c2q_max"}.get(kind, kind)
                    rows.append(f"{label:<10} {group:<13} {count:>5}  {clock:<9} " + " ".join(f"{value:8.3f}" for value in values))
                elif values:
                    fail(f"{kind} arcs of {group} on {clock} are in some corners' models only")
    for kind in ("setup", "hold", "c2q_max"):
        if not any(row.startswith(kind + " ") for row in rows):
            fail(f"the models hold no {kind} arc")
    print("\n".join(rows))

    # CORNER ORDER
    # Each model comes from a session with one corner loaded, so every clock-to-output arc must grow from the fast
    # to the typical to the slow corner. A model written with another corner's libraries in the session breaks this.
    compared = 0
    faults = []
    for name in ports:
        for kind in ("early", "late"):
            values = []
            for corner in CORNERS:
                found = [value for arc_kind, _, value in models[corner][2].get(name, []) if arc_kind == kind]
                values.append(max(found) if found else None)
            if None in values:
                if any(value is not None for value in values):
                    faults.append(f"{name}: {kind} clock-to-output arc missing at some corner")
                continue
            compared += 1
            slow, typical, fast = values
            if not fast < typical < slow:
                faults.append(f"{name}: {kind} clock-to-output {slow:.3f} slow, {typical:.3f} typ, {fast:.3f} fast")
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} of {compared} clock-to-output arcs do not grow from fast to typ to slow")
    if not compared:
        fail("no clock-to-output arc to compare")
    print(f"MODEL CORNERS PASS: {compared} clock-to-output arcs grow from fast to typ to slow")


main()
