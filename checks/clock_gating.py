import re
import sys
from collections import Counter

MINIMUM_SHARE = 0.90
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
GATE_OUTPUT = "GCLK"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUFFER_INPUT = "A"
BUFFER_OUTPUTS = ("X", "Y")
SPARE_PREFIX = "spare_"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        sys.exit(f"{path}: {len(modules)} modules; a flat netlist is needed")
    body = text.split(");", 1)[1]
    instances = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cell, name, connections = match.groups()
        pins = {pin: net for pin, net in PIN.findall(connections) if net}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_gating.py NETLIST.v")
    instances = read_instances(sys.argv[1])

    # DRIVERS OF CLOCK NETS
    buffer_input = {}
    gate_outputs = set()
    for cell, name, pins in instances:
        if cell in GATE_CELLS and GATE_OUTPUT in pins:
            gate_outputs.add(pins[GATE_OUTPUT])
        elif BUFFER_CELL.match(cell) and BUFFER_INPUT in pins:
            for output in BUFFER_OUTPUTS:
                if output in pins:
                    buffer_input[pins[output]] = pins[BUFFER_INPUT]

    # FLOPS
    # Spare flops take the root clock so that a later metal change needs no clock wiring. They hold no state of
    # the design and are counted apart from the share.
    clocked = [(name, pins["CLK"]) for cell, name, pins in instances if "CLK" in pins and cell not in GATE_CELLS]
    flops = [(name, net) for name, net in clocked if not name.startswith(SPARE_PREFIX)]
    spares = [(name, net) for name, net in clocked if name.startswith(SPARE_PREFIX)]
    if not flops:
        sys.exit("no flops found")
    ungated = []
    ungated_spares = 0
    for name, net in flops + spares:
        seen = set()
        while net in buffer_input and net not in seen:
            seen.add(net)
            net = buffer_input[net]
        if net in gate_outputs:
            continue
        if name.startswith(SPARE_PREFIX):
            ungated_spares += 1
        else:
            ungated.append(name)

    # RESULT
    gated = len(flops) - len(ungated)
    share = gated / len(flops)
    print(f"Clock gates: {len(gate_outputs)}")
    units = Counter(name.split(".")[0].split("/")[0] for name in ungated)
    for unit, count in units.most_common():
        print(f"  ungated in {unit}: {count}")
    print(f"Spare flops: {len(spares)}, {ungated_spares} of them on the free-running clock, left out of the share")
    print(f"Clock-gated flops: {gated} of {len(flops)} without spares ({100 * share:.1f}%), "
          f"at least {100 * MINIMUM_SHARE:.0f}% wanted")
    if share < MINIMUM_SHARE:
        print("FAIL clock-gated flop share")
        sys.exit(1)
    print("PASS clock-gated flop share")


if __name__ == "__main__":
    main()
