import re
import sys
from collections import defaultdict

RESET_PORTS = {"rst_n", "ring_rst_n"}
SHOWN = 12

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TERM = re.compile(r"\s*(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*$")
CONSTANT = re.compile(r"\s*(\d+)'([bh])([0-9a-fA-FxXzZ]+)\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.DOTALL)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+)$", re.DOTALL)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = direction.group(1) if direction else "input"
            kind = "logic"
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kind = "register"
            elif re.search(r"\bmemory\s*\(|\bis_macro_cell\s*:\s*true", body) or match.group(1).startswith("RM_"):
                kind = "macro"
            asynchronous = set()
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]+)\"", body):
                asynchronous.update(name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in pins)
            cells[match.group(1)] = {"pins": pins, "kind": kind, "asynchronous": asynchronous}
    return cells


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    sys.exit("FAIL macro reset: unbalanced Liberty group")


# NETLIST
def read_modules(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL):
        name, port_list, body = match.groups()
        module = {"ports": [port.strip() for port in port_list.split(",") if port.strip()],
                  "directions": {}, "widths": {}, "instances": [], "assigns": []}
        for statement in split_statements(body):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for net in names.split(","):
                    net = net.strip()
                    if msb is not None:
                        module["widths"][net] = (int(msb), int(lsb))
                    if kind != "wire":
                        module["directions"][net] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                module["assigns"].append(assign.groups())
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, instance_name, connections = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                    pins[pin] = expression
                module["instances"].append((cell, instance_name, pins))
        modules[name] = module
    return modules


def split_statements(body):
    statements = []
    current = []
    depth = 0
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            statements.append("".join(current))
            current = []
            continue
        current.append(character)
    return statements


def split_concatenation(expression):
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return [expression]
    items = []
    current = []
    escaped = False
    for character in expression[1:-1]:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        if character == ",":
            items.append("".join(current))
            current = []
            continue
        current.append(character)
    items.append("".join(current))
    return [item.strip() for item in items if item.strip()]


def expression_bits(expression, widths):
    bits = []
    for item in split_concatenation(expression):
        if not item:
            continue
        constant = CONSTANT.match(item)
        if constant:
            count, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = digits if base == "b" else "".join(format(int(digit, 16), "04b") for digit in digits)
            value = value[-count:].rjust(count, "0")
            bits.extend("const:" + digit for digit in value)
            continue
        term = TERM.match(item)
        if not term:
            sys.exit(f"FAIL macro reset: cannot read connection '{item}'")
        name, high, low = term.groups()
        name = name.rstrip()
        if high is not None and low is None:
            bits.append(f"{name}[{high}]")
        elif high is not None:
            step = -1 if int(high) >= int(low) else 1
            bits.extend(f"{name}[{index}]" for index in range(int(high), int(low) + step, step))
        elif name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


# FLATTENING
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("const:"):
            first, second = second, first
        self.parent[first] = second


def flatten(modules, top, library):
    flat = Flat()

    def local(prefix, bit):
        return bit if bit.startswith("const:") else prefix + bit

    def expand(name, prefix, bindings):
        module = modules[name]
        for target, source in module["assigns"]:
            targets = expression_bits(target, module["widths"])
            sources = expression_bits(source, module["widths"])
            for target_bit, source_bit in zip(targets, sources):
                flat.join(bindings.get(target_bit, local(prefix, target_bit)),
                          bindings.get(source_bit, local(prefix, source_bit)))
        for cell, instance_name, pins in module["instances"]:
            path = prefix + instance_name.lstrip("\\").rstrip()
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, expression in pins.items():
                    actual = [bindings.get(bit, local(prefix, bit)) for bit in expression_bits(expression, module["widths"])]
                    formal = expression_bits(pin, child["widths"])
                    for formal_bit, actual_bit in zip(formal, actual):
                        child_bindings[formal_bit] = actual_bit
                expand(cell, path + ".", child_bindings)
            elif cell in library:
                connections = {}
                for pin, expression in pins.items():
                    bits = [bindings.get(bit, local(prefix, bit)) for bit in expression_bits(expression, module["widths"])]
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                flat.cells.append((cell, path, connections))
            else:
                sys.exit(f"FAIL macro reset: cell {cell} ({path}) is in no Liberty file and no module")

    top_module = modules[top]
    for port in top_module["ports"]:
        for bit in expression_bits(port, top_module["widths"]):
            flat.find(bit)
    expand(top, "", {})
    return flat, top_module


# CHECK
def main():
    if len(sys.argv) < 4:
        sys.exit("usage: macro_reset.py NETLIST.v TOP LIBERTY...")
    netlist, top = sys.argv[1], sys.argv[2]
    library = read_liberty(sys.argv[3:])
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"FAIL macro reset: no module {top} in {netlist}")
    flat, top_module = flatten(modules, top, library)

    inputs = set()
    for port, direction in top_module["directions"].items():
        if direction == "input":
            inputs.update(flat.find(bit) for bit in expression_bits(port, top_module["widths"]))
    port_names = {}
    for port in top_module["directions"]:
        for bit in expression_bits(port, top_module["widths"]):
            port_names[flat.find(bit)] = port

    drivers = {}
    for index, (cell, path, connections) in enumerate(flat.cells):
        pins = library[cell]["pins"]
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if pins.get(base) == "output":
                drivers[flat.find(net)] = index

    def constant(net):
        if net.startswith("const:"):
            return True
        driver = drivers.get(net)
        if driver is None:
            return False
        cell, _, connections = flat.cells[driver]
        pins = library[cell]["pins"]
        return not any(pins.get(pin.split("[")[0]) == "input" for pin in connections)

    macros = [index for index, (cell, _, _) in enumerate(flat.cells) if library[cell]["kind"] == "macro"]
    if not macros:
        sys.exit("FAIL macro reset: the netlist has no macro")

    faults = []
    macro_pins = 0
    registers_seen = set()
    for macro in macros:
        cell, path, connections = flat.cells[macro]
        pins = library[cell]["pins"]
        for pin, net in sorted(connections.items()):
            if pins.get(pin.split("[")[0]) != "input":
                continue
            macro_pins += 1
            stack = [flat.find(net)]
            visited = set()
            while stack:
                current = stack.pop()
                if current in visited or constant(current):
                    continue
                visited.add(current)
                driver = drivers.get(current)
                if driver is None:
                    name = port_names.get(current)
                    if current in inputs and name in RESET_PORTS:
                        faults.append(f"{path}/{pin}: reset port {name} reaches it through logic alone")
                    elif current not in inputs:
                        faults.append(f"{path}/{pin}: net {current} has no driver")
                    continue
                driver_cell, driver_path, driver_connections = flat.cells[driver]
                entry = library[driver_cell]
                if entry["kind"] == "register":
                    registers_seen.add(driver)
                    for asynchronous_pin in sorted(entry["asynchronous"]):
                        reset_net = driver_connections.get(asynchronous_pin)
                        if reset_net is not None and not constant(flat.find(reset_net)):
                            faults.append(f"{path}/{pin}: register {driver_path} ({driver_cell}) has an asynchronous "
                                          f"{asynchronous_pin} on {flat.find(reset_net)}")
                    continue
                if entry["kind"] == "macro":
                    continue
                for driver_pin, driver_net in driver_connections.items():
                    if entry["pins"].get(driver_pin.split("[")[0]) == "input":
                        stack.append(flat.find(driver_net))

    print(f"macro inputs: {macro_pins} pins on {len(macros)} macros; {len(registers_seen)} registers drive them "
          "through logic, clock buffers and clock gates")
    if faults:
        registers = {fault.split(": register ")[1].split(" (")[0] for fault in faults if ": register " in fault}
        groups = defaultdict(int)
        for register in registers:
            groups[re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", register.split("$")[0])] += 1
        for fault in faults[:SHOWN]:
            print("  " + fault)
        if len(faults) > SHOWN:
            print(f"  ... and {len(faults) - SHOWN} more")
        print(f"FAIL macro reset: {len(faults)} macro input pins see an asynchronous reset, through "
              f"{len(registers)} registers:")
        for group in sorted(groups):
            print(f"  {group}: {groups[group]}")
        sys.exit(1)
    print("PASS macro reset: no macro input is reached by an asynchronous reset through logic alone")


main()
