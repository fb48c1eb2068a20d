import re
import sys

SCOPE = "power_window_tb.bench.dut."
STATES = ["!MEN & !WEN & !REN", "!MEN & !WEN & REN", "!MEN & WEN & !REN", "!MEN & WEN & REN",
          "MEN & !WEN & !REN", "MEN & !WEN & REN", "MEN & WEN & !REN", "MEN & WEN & REN"]


def fail(message):
    print(f"FAIL macro access power: {message}")
    sys.exit(1)


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in a Liberty file")


def energy_unit_pj(text):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)V\"", text)
    if not capacitance or not voltage:
        fail("a Liberty file states no capacitance or voltage unit")
    scale = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}
    if capacitance.group(2).lower() not in scale:
        fail(f"capacitance unit {capacitance.group(2)} is not known")
    return float(capacitance.group(1)) * scale[capacitance.group(2).lower()] * float(voltage.group(1)) ** 2


# Energy of one rising edge of a clock pin, for each state of its enables, from the internal_power groups
# whose when condition holds in that state.
def clock_energies(text, pin):
    match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*{", text)
    if not match:
        fail(f"pin {pin} not found")
    body = group_body(text, match.end() - 1)
    prefix = pin[:-len("CLK")]
    groups = []
    for power in re.finditer(r"internal_power\s*\(\s*\)\s*{", body):
        group = group_body(body, power.end() - 1)
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*{\s*values\s*\(\s*\"?([-\d.eE+]+)", group)
        if not when or not rise:
            fail(f"an internal_power group of {pin} has no when condition or no scalar rise energy")
        groups.append((when.group(1), float(rise.group(1))))

    energies = []
    for state in range(8):
        values = {prefix + "MEN": bool(state & 4), prefix + "WEN": bool(state & 2), prefix + "REN": bool(state & 1)}
        energy = 0.0
        matched = 0
        for when, rise in groups:
            expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            try:
                holds = eval(expression, {"__builtins__": {}}, values)
            except (NameError, SyntaxError):
                fail(f"the when condition {when} of {pin} names more than its enables")
            if holds:
                energy += rise
                matched += 1
        if matched != 1:
            fail(f"{matched} internal_power groups of {pin} hold for {STATES[state]}")
        energies.append(energy)
    return energies


def library_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            cells[match.group(1)] = (text, energy_unit_pj(text))
    return cells


def main():
    if len(sys.argv) < 4:
        fail("usage: macro_access.py SIMULATION_LOG ACCESS_FILE LIBERTY...")
    log_path, access_path = sys.argv[1], sys.argv[2]
    cells = library_cells(sys.argv[3:])

    window_ns = None
    edges = []
    for line in open(log_path):
        window = re.match(r"POWER WINDOW \w+ from ([\d.]+) ns to ([\d.]+) ns", line)
        if window:
            window_ns = float(window.group(2)) - float(window.group(1))
        if line.startswith("MACRO EDGES "):
            fields = line.split()
            path, cell, pin = fields[2], fields[3], fields[4]
            counts = [int(value) for value in fields[5:13]]
            unknown = int(fields[13])
            if not path.startswith(SCOPE):
                fail(f"{path} is not inside {SCOPE}")
            instance = path[len(SCOPE):].rsplit(".", 1)[0]
            edges.append((instance, cell, pin, counts, unknown))
    if window_ns is None or window_ns <= 0:
        fail(f"{log_path} has no closed power window")
    if not edges:
        fail(f"{log_path} counts no macro clock edges")

    energy_cache = {}
    total_mw = 0.0
    with open(access_path, "w") as output:
        output.write(f"window_ns {window_ns:.3f}\n")
        for instance, cell, pin, counts, unknown in edges:
            if unknown:
                fail(f"{instance}/{pin} has {unknown} clock edges with unknown enables")
            if cell not in cells:
                fail(f"no Liberty file holds {cell}")
            if (cell, pin) not in energy_cache:
                text, unit = cells[cell]
                energy_cache[(cell, pin)] = [energy * unit for energy in clock_energies(text, pin)]
            energy_pj = sum(count * energy for count, energy in zip(counts, energy_cache[(cell, pin)]))
            power_mw = energy_pj / window_ns
            total_mw += power_mw
            output.write(f"edge {instance} {pin} {cell} {sum(counts)} {power_mw:.6f}\n")
        output.write(f"total_mw {total_mw:.6f}\n")
    print(f"macro access power {total_mw:.3f} mW over {window_ns:.1f} ns, {len(edges)} clock pins")


main()
