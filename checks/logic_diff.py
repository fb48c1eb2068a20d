#!/usr/bin/env python3
"""Finds the registers, clock gates, macro pins and outputs whose logic differs between two flat netlists.

Usage: logic_diff.py OLD.v NEW.v LIBERTY [--work DIR] [--report FILE] [--expect FILE]

Both netlists are cut at their state: flip-flops, latches, clock gates and macros. Each register is matched by
its instance name without synthesis' cell-kind suffix, so a register that changed its reset value still pairs
with its old self. A flip-flop that resets to one while its cell only clears holds the complement, and its value
is taken as such on both sides. For every register the next state (D), the clear (RESET_B) and the clock are
compared, for every clock gate its enable, for every macro its inputs, and every output port.

Each compared point is first simulated on random patterns. Points that differ there are changed. Points equal
on every pattern whose cones are not of the same structure are then proved equal by ABC's combinational
equivalence check, so that a change which random patterns miss is still found. A proof that does not close,
or a register of one netlist that the other lacks, fails the run. With --expect, so does a difference other
than the one that the file lists (its CHANGED lines), and a register or point of one netlist alone counts as
such a difference.
"""

import argparse
import os
import random
import re
import subprocess
import sys

PATTERN_BITS = 4096


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth:
                char = body[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            pin_body = body[pin_start:position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S)


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for module in re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        body = module.group(2)
        if re.search(r"\bassign\b", body):
            raise SystemExit(f"FAIL logic difference: {path} holds assign statements, which this script does not read")
        ports = {"input": [], "output": []}
        for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
            for name in [name.strip() for name in match.group(5).split(",")]:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(max(high, low), min(high, low) - 1, -1)]
                else:
                    bits = [name]
                ports[match.group(1)].append((name, bits))
        instances = []
        for match in STATEMENT.finditer(body):
            cell, name, connections = match.group(1), match.group(2), match.group(3)
            if cell in ("input", "output", "wire", "module"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", connections):
                pins[pin.group(1)] = pin.group(2).strip()
            instances.append((cell, name.lstrip("\\").strip(), pins))
        modules[module.group(1)] = (ports, instances)
    return modules


def split_bits(net):
    if net.startswith("{"):
        return [bit.strip() for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
    return [net]


def read_netlist(path, top="nuc"):
    modules = read_modules(path)
    if top not in modules:
        raise SystemExit(f"FAIL logic difference: no module {top} in {path}")
    ports, _ = modules[top]
    flat_ports = {direction: [bit for _, bits in entries for bit in bits] for direction, entries in ports.items()}
    instances = []

    def flatten(module_name, prefix, mapping):
        _, module_instances = modules[module_name]
        for cell, name, pins in module_instances:
            if cell in modules:
                child_ports, _ = modules[cell]
                child_map = {}
                for direction in ("input", "output"):
                    for port_name, bits in child_ports[direction]:
                        if port_name not in pins:
                            continue
                        outer = split_bits(pins[port_name])
                        if len(outer) != len(bits):
                            raise SystemExit(f"FAIL logic difference: {name}.{port_name} has {len(outer)} bits for {len(bits)}")
                        for inner, net in zip(bits, outer):
                            child_map[inner] = local(net, prefix, mapping)
                        if len(bits) == 1:
                            child_map[port_name] = child_map[bits[0]]
                flatten(cell, prefix + name + ".", child_map)
                continue
            local_pins = {}
            for pin, net in pins.items():
                if net.startswith("{"):
                    local_pins[pin] = "{" + ", ".join(local(bit, prefix, mapping) for bit in split_bits(net)) + "}"
                else:
                    local_pins[pin] = local(net, prefix, mapping) if net else net
            instances.append((cell, prefix + name, local_pins))

    flatten(top, "", {})
    return flat_ports, instances


def local(net, prefix, mapping):
    key = net_key(net)
    if not key or key.startswith("1'") or not prefix:
        return key
    if key in mapping:
        return mapping[key]
    return prefix + key


def net_key(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def register_key(name):
    base = name.split("$_", 1)[0]
    return base


def reset_value(name):
    match = re.search(r"\$_(?:DFFE?|DFFSRE?|ALDFFE?|SDFFC?E?|DLATCH)_([NP01]+)_?$", name)
    if not match:
        return None
    code = match.group(1)
    if len(code) >= 3 and code[2] in "01":
        return int(code[2])
    return None


class Design:
    def __init__(self, path, liberty, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.free = {}
        self.points = {}
        self.registers = {}
        for cell, name, pins in self.instances:
            if cell not in liberty:
                self.add_macro(cell, name, pins)
                continue
            info = liberty[cell]
            if info["sequential"]:
                self.add_sequential(cell, name, pins, info)
                continue
            for pin, net in pins.items():
                direction, function = info["pins"].get(pin, (None, None))
                if direction == "output":
                    if function is None:
                        raise SystemExit(f"FAIL logic difference: {cell}.{pin} has no function")
                    self.drive(net, ("gate", cell, name, pin, parse_function(function), pins))
        for port in self.ports["input"]:
            self.drive(port, ("free", f"port:{port}", 0))
        for port in self.ports["output"]:
            self.points[f"output {port}"] = port

    def drive(self, net, driver):
        key = net_key(net)
        if key in self.driver and self.driver[key] != driver:
            raise SystemExit(f"FAIL logic difference: {self.label} net {key} has several drivers")
        self.driver[key] = driver

    def add_macro(self, cell, name, pins):
        if not cell.startswith("RM_"):
            raise SystemExit(f"FAIL logic difference: {self.label} cell {cell} is neither in the Liberty nor a macro")
        for pin, net in pins.items():
            if net.startswith("{"):
                bits = split_bits(net)
                named = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                named = [(pin, net)]
            for bit_name, bit in named:
                if not bit:
                    continue
                if re.match(r"^[AB]_DOUT", bit_name):
                    self.drive(bit, ("free", f"macro:{name}:{bit_name}", 0))
                else:
                    self.points[f"macro {name} {bit_name}"] = bit

    def add_sequential(self, cell, name, pins, info):
        key = register_key(name)
        value = reset_value(name)
        complement = 1 if (value == 1 and "RESET_B" in pins and "SET_B" not in pins) else 0
        self.registers[key] = {"cell": cell, "name": name, "reset": value, "complement": complement}
        for pin, net in pins.items():
            direction, function = info["pins"].get(pin, (None, None))
            if direction == "output":
                inverted = 1 if pin.endswith("_N") or pin == "QN" else 0
                self.drive(net, ("free", f"state:{key}:{'GCLK' if pin == 'GCLK' else 'Q'}", complement ^ inverted))
            elif net:
                if pin in ("D",):
                    self.points[f"register {key} next"] = (net, complement)
                elif pin in ("RESET_B", "SET_B", "CLK", "GATE", "SCE", "SCD", "SCE"):
                    self.points[f"register {key} {pin}"] = (net, 0)

    # STRUCTURE
    def structure(self, table):
        cache = {}

        def net_id(net):
            key = net_key(net)
            if key in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return table.setdefault(("const", key[-1]), len(table))
            stack = [key]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    cache[current] = table.setdefault(("undriven", self.label, current), len(table))
                    stack.pop()
                    continue
                if driver[0] == "free":
                    cache[current] = table.setdefault(("free", driver[1], driver[2]), len(table))
                    stack.pop()
                    continue
                _, cell, name, pin, tree, pins = driver
                inputs = sorted(set(tree_pins(tree)))
                missing = [net_key(pins[p]) for p in inputs
                           if net_key(pins[p]) not in cache and not is_constant(pins[p])]
                if missing:
                    stack.extend(missing)
                    continue
                ids = {p: (table.setdefault(("const", net_key(pins[p])[-1]), len(table)) if is_constant(pins[p])
                           else cache[net_key(pins[p])]) for p in inputs}
                signature = canonical(tree, ids)
                if signature[0] == "id":
                    cache[current] = signature[1]
                else:
                    cache[current] = table.setdefault(signature, len(table))
                stack.pop()
            return cache[key]

        return net_id

    # EVALUATION
    def evaluate(self, values, mask):
        cache = {}

        def net_value(net):
            key = net_key(net)
            if key in ("1'b0", "1'h0"):
                return 0
            if key in ("1'b1", "1'h1"):
                return mask
            if key in cache:
                return cache[key]
            stack = [key]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    cache[current] = values.setdefault(f"undriven:{self.label}:{current}", random.getrandbits(PATTERN_BITS))
                    stack.pop()
                    continue
                if driver[0] == "free":
                    base = values[driver[1]] if driver[1] in values else values.setdefault(
                        driver[1], random.getrandbits(PATTERN_BITS))
                    cache[current] = base ^ (mask if driver[2] else 0)
                    stack.pop()
                    continue
                _, cell, name, pin, tree, pins = driver
                missing = [net_key(pins[p]) for p in tree_pins(tree)
                           if net_key(pins[p]) not in cache and not is_constant(pins[p])]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: const_or(cache, pins[p], mask) for p in tree_pins(tree)}
                cache[current] = evaluate_tree(tree, inputs, mask)
                stack.pop()
            return cache[key]

        return net_value

    def blif(self, label, points, inputs):
        lines = []
        names = {}

        def symbol(net):
            key = net_key(net)
            if key in ("1'b0", "1'h0", "1'b1", "1'h1"):
                constant = f"{label}_const{key[-1]}"
                if constant not in names:
                    names[constant] = constant
                    lines.append(f".names {constant}\n" + ("1\n" if key[-1] == "1" else ""))
                return constant
            stack = [key]
            while stack:
                current = stack[-1]
                if current in names:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    raise SystemExit(f"FAIL logic difference: {self.label} net {current} has no driver")
                if driver[0] == "free":
                    if driver[1] not in inputs:
                        inputs[driver[1]] = f"i{len(inputs)}"
                    if driver[2]:
                        name = f"{label}_n{len(names)}"
                        lines.append(f".names {inputs[driver[1]]} {name}\n0 1\n")
                        names[current] = name
                    else:
                        names[current] = inputs[driver[1]]
                    stack.pop()
                    continue
                _, cell, instance, pin, tree, pins = driver
                used = sorted(set(tree_pins(tree)))
                missing = [net_key(pins[p]) for p in used
                           if net_key(pins[p]) not in names and not is_constant(pins[p])]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = [symbol(pins[p]) if is_constant(pins[p]) else names[net_key(pins[p])] for p in used]
                name = f"{label}_n{len(names)}"
                rows = []
                for code in range(1 << len(used)):
                    values = {p: (code >> (len(used) - 1 - index)) & 1 for index, p in enumerate(used)}
                    if evaluate_tree(tree, values, 1):
                        rows.append("".join(str(values[p]) for p in used) + " 1")
                lines.append(f".names {' '.join(arguments)} {name}\n" + "".join(row + "\n" for row in rows))
                names[current] = name
                stack.pop()
            return names[key]

        for index, point in enumerate(points):
            source = symbol(point_net(point))
            lines.append(f".names {source} p{index}\n{'0' if point_flip(point) else '1'} 1\n")
        return "".join(lines)


def canonical(tree, ids):
    """A form of a cell's function that sizes, pin order and associativity do not change."""
    kind = tree[0]
    if kind == "pin":
        return ("id", ids[tree[1]])
    if kind == "const":
        return ("const", tree[1])
    if kind == "not":
        inner = canonical(tree[1], ids)
        if inner[0] == "not":
            return inner[1]
        return ("not", inner)
    children = []
    for child in tree[1:]:
        form = canonical(child, ids)
        if form[0] == kind:
            children.extend(form[1:])
        else:
            children.append(form)
    return (kind,) + tuple(sorted(children, key=repr))


def is_constant(net):
    return net_key(net) in ("1'b0", "1'b1", "1'h0", "1'h1")


def const_or(cache, net, mask):
    key = net_key(net)
    if key in ("1'b0", "1'h0"):
        return 0
    if key in ("1'b1", "1'h1"):
        return mask
    return cache[key]


def tree_pins(tree):
    if tree[0] == "pin":
        return [tree[1]]
    if tree[0] == "const":
        return []
    result = []
    for child in tree[1:]:
        result.extend(tree_pins(child))
    return result


def evaluate_tree(tree, inputs, mask):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_tree(tree[1], inputs, mask)
    left = evaluate_tree(tree[1], inputs, mask)
    right = evaluate_tree(tree[2], inputs, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def point_net(point):
    return point if isinstance(point, str) else point[0]


def point_flip(point):
    return 0 if isinstance(point, str) else point[1]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty")
    parser.add_argument("--work", default="build/release_1_1/logic_diff", help="folder for the combinational check")
    parser.add_argument("--report", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", default=None, help="the difference that the change script builds")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    liberty = read_liberty(arguments.liberty)
    old = Design(arguments.old, liberty, "old")
    new = Design(arguments.new, liberty, "new")
    lines_out = []
    failures = []

    def say(text):
        print(text)
        lines_out.append(text)

    # A register or point of one netlist alone is a difference that only an --expect list can allow.
    changed = []
    for key in sorted(set(old.registers) ^ set(new.registers)):
        side = "new" if key in new.registers else "old"
        changed.append((f"register {key}", f"only in the {side} netlist"))
        if not arguments.expect:
            failures.append(f"register {key} is only in the {side} netlist")

    for key in sorted(set(old.registers) & set(new.registers)):
        if old.registers[key]["reset"] != new.registers[key]["reset"]:
            changed.append((f"register {key} reset", f"{old.registers[key]['reset']} -> {new.registers[key]['reset']}"))

    common = sorted(set(old.points) & set(new.points))
    for point in sorted(set(old.points) ^ set(new.points)):
        side = "new" if point in new.points else "old"
        changed.append((point, f"only in the {side} netlist"))
        if not arguments.expect:
            failures.append(f"{point} is only in the {side} netlist")

    mask = (1 << PATTERN_BITS) - 1
    values = {}
    random_differ = set()
    for bias in (None, 0.1, 0.9):
        for key in set(values):
            del values[key]
        if bias is not None:
            def biased():
                word = 0
                for _ in range(PATTERN_BITS // 64):
                    chunk = 0
                    for bit in range(64):
                        chunk = (chunk << 1) | (random.random() < bias)
                    word = (word << 64) | chunk
                return word
            variables = set()
            for design in (old, new):
                for driver in design.driver.values():
                    if driver[0] == "free":
                        variables.add(driver[1])
            for variable in sorted(variables):
                values[variable] = biased()
        old_value = old.evaluate(values, mask)
        new_value = new.evaluate(values, mask)
        for point in common:
            a = old_value(point_net(old.points[point])) ^ (mask if point_flip(old.points[point]) else 0)
            b = new_value(point_net(new.points[point])) ^ (mask if point_flip(new.points[point]) else 0)
            if a != b:
                random_differ.add(point)
    for point in sorted(random_differ):
        changed.append((point, "differs on random patterns"))

    table = {}
    old_id = old.structure(table)
    new_id = new.structure(table)
    to_prove = []
    same_structure = 0
    for point in common:
        if point in random_differ:
            continue
        if (old_id(point_net(old.points[point])), point_flip(old.points[point])) == \
                (new_id(point_net(new.points[point])), point_flip(new.points[point])):
            same_structure += 1
        else:
            to_prove.append(point)
    print(f"random patterns: {len(random_differ)} points differ; structure: {same_structure} equal, "
          f"{len(to_prove)} to prove", flush=True)
    for point in to_prove[:20]:
        print(f"  to prove: {point}", flush=True)
    # PROOF
    # Both netlists' logic for the remaining points goes to ABC as two BLIF networks with the same inputs and
    # outputs, and its combinational equivalence check must call them equivalent.
    queries = to_prove
    if queries:
        inputs = {}
        old_blif = old.blif("old", [old.points[point] for point in queries], inputs)
        new_blif = new.blif("new", [new.points[point] for point in queries], inputs)
        work = arguments.work
        os.makedirs(work, exist_ok=True)
        for label, body in (("old", old_blif), ("new", new_blif)):
            with open(os.path.join(work, f"{label}.blif"), "w") as handle:
                handle.write(f".model cones\n.inputs {' '.join(sorted(inputs.values()))}\n")
                handle.write(f".outputs {' '.join(f'p{index}' for index in range(len(queries)))}\n")
                handle.write(body)
                handle.write(".end\n")
        result = subprocess.run(["yosys-abc", "-c", "cec old.blif new.blif"], cwd=work, capture_output=True,
                                text=True, timeout=1800, env=dict(os.environ, TMPDIR="/tmp"))
        verdict = result.stdout + result.stderr
        with open(os.path.join(work, "cec.log"), "w") as handle:
            handle.write(verdict)
        if "Networks are equivalent" not in verdict:
            failures.append("the combinational check did not prove the remaining points equal: "
                            + " ".join(verdict.split()[-30:]))

    say(f"compared points: {len(common)} ({len(random_differ)} differ on random patterns, "
        f"{same_structure} of equal structure, {len(queries)} proved equal by the combinational check)")
    say(f"registers: {len(old.registers)} old, {len(new.registers)} new")
    for point, how in changed:
        say(f"CHANGED {point}: {how}")
    for failure in failures:
        say(f"FAIL {failure}")
    if arguments.expect:
        expected = {line.strip() for line in open(arguments.expect) if line.startswith("CHANGED ")}
        found = {f"CHANGED {point}: {how}" for point, how in changed}
        for line in sorted(found - expected):
            say(f"FAIL not in {arguments.expect}: {line}")
            failures.append(line)
        for line in sorted(expected - found):
            say(f"FAIL missing from the difference: {line}")
            failures.append(line)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines_out) + "\n")
    if failures:
        return 1
    say(f"logic difference: {len(changed)} changed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
