import argparse
import re
import sys

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(?:output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
SPARE_PREFIX = "spare_"
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")


def fail(message):
    print("FAIL scan chains: " + message)
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\")


def bus_width(body, direction, name):
    match = re.search(r"^\s*%s\s+\[(\d+):(\d+)\]\s+%s\s*;" % (direction, name), body, re.M)
    if not match:
        fail("the netlist declares no %s bus %s" % (direction, name))
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail("%s cannot be read (%s)" % (path, error.strerror))
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        fail("%s holds no complete module %s" % (path, top))
    body = match.group(1)
    cells = {}
    readers = {}
    for cell, name, pins in INSTANCE.findall(body):
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            readers.setdefault(net, []).append((name, pin))
    if not cells:
        fail("module %s in %s has no cell of the library" % (top, path))
    return body, cells, readers


def next_step(net, port, cells, readers):
    # Through buffers, inverters and delay cells
    elements = []
    reached = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            reached = True
        for name, pin in readers.get(current, []):
            cell, connections = cells[name]
            if pin == "SCD":
                elements.append(("flop", name))
            elif LATCH.match(cell) and pin == "D":
                elements.append(("latch", name))
            elif PASS_THROUGH.match(cell) and pin == "A":
                output = connections.get("X") or connections.get("Y")
                if output:
                    pending.append(output)
    return elements, reached


def trace(chain, cells, readers, stitched):
    net = "test_scan_in[%d]" % chain
    port = "test_scan_out[%d]" % chain
    flops = 0
    latches = []
    last = None
    visited = set()
    while True:
        elements, reached = next_step(net, port, cells, readers)
        if len(elements) > 1:
            fail("chain %d forks after %d flops at net %s into %s" % (chain, flops, net, ", ".join(name for kind, name in elements)))
        if reached and elements:
            fail("chain %d reaches %s after %d flops but goes on into %s" % (chain, port, flops, elements[0][1]))
        if reached:
            return flops, latches, last
        if not elements:
            fail("chain %d is cut after %d flops: net %s reaches no scan input and not %s" % (chain, flops, net, port))
        kind, name = elements[0]
        if name in visited:
            fail("chain %d loops back to %s" % (chain, name))
        visited.add(name)
        net = cells[name][1].get("Q")
        if not net:
            fail("chain %d: %s has no connected Q" % (chain, name))
        if kind == "flop":
            flops += 1
            last = name
            stitched.add(name)
        else:
            latches.append((name, cells[name][0], flops))


def driven_nets(cells, tie):
    cell_name, pin = tie
    return {connections[pin] for cell, connections in cells.values() if cell == cell_name and pin in connections}


def outside_nets(body):
    nets = set()
    for high, low, name in PORT.findall(body):
        name = net_name(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                nets.add("%s[%d]" % (name, bit))
        else:
            nets.add(name)
    for left, right in ASSIGN.findall(body):
        nets.update((net_name(left), net_name(right)))
    return nets


# A spare flop waits off the chains for a later metal change, which stitches it when it takes it into use.
# Until then it holds its state low: D, SCD and SCE tied low, the reset tied high and Q driving nothing.
def spare_faults(name, connections, low_nets, high_nets, readers, outside):
    faults = []
    for pin in ("D", "SCD", "SCE"):
        if connections.get(pin) not in low_nets:
            faults.append("%s on %s, not a tie-low cell" % (pin, connections.get(pin, "nothing")))
    if connections.get("RESET_B") not in high_nets:
        faults.append("RESET_B on %s, not a tie-high cell" % connections.get("RESET_B", "nothing"))
    output = connections.get("Q")
    if output:
        loads = ["%s/%s" % (net_name(reader), pin) for reader, pin in readers.get(output, []) if reader != name]
        if output in outside:
            loads.append("a port or assignment")
        if loads:
            faults.append("Q drives %s" % ", ".join(loads[:3]))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--top", default="nuc")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    body, cells, readers = read_netlist(args.netlist, args.top)
    inputs = bus_width(body, "input", "test_scan_in")
    outputs = bus_width(body, "output", "test_scan_out")
    if inputs != args.chains or outputs != args.chains:
        fail("the netlist has %d scan inputs and %d scan outputs, where %d chains are expected" % (inputs, outputs, args.chains))

    # CHAINS
    lines = []
    lengths = []
    stitched = set()
    for chain in range(args.chains):
        flops, latches, last = trace(chain, cells, readers, stitched)
        lengths.append(flops)
        placed = ", ".join("%s (%s) after %d flops" % (net_name(name), cell, count) for name, cell, count in latches) or "none"
        lines.append("scan chain %d flops %d latches %s last %s" % (chain, flops, placed, net_name(last or "none")))

    # EVERY FLOP ON A CHAIN
    # Spare flops are counted apart. Every other flop must be on a chain.
    flops = {name: cell_pins for name, cell_pins in cells.items() if FLOP.match(cell_pins[0])}
    spares = [name for name in flops if net_name(name).startswith(SPARE_PREFIX)]
    counted = [name for name in flops if name in stitched or name not in spares]
    scan_flops = sum(1 for name in counted if "SCD" in flops[name][1])
    plain_flops = len(counted) - scan_flops
    lines.append("scan chains %d flops %d of %d scan flops and %d other flops, longest %d shortest %d"
                 % (args.chains, sum(lengths), scan_flops, plain_flops, max(lengths), min(lengths)))
    spares_stitched = sum(1 for name in spares if name in stitched)
    if spares_stitched:
        lines.append("%d spare flops, %d on no chain by design and %d on chains"
                     % (len(spares), len(spares) - spares_stitched, spares_stitched))
    else:
        lines.append("%d spare flops, on no chain by design" % len(spares))
    print("\n".join(lines))

    # SPARE FLOPS
    low_nets = driven_nets(cells, TIE_LOW)
    high_nets = driven_nets(cells, TIE_HIGH)
    outside = outside_nets(body)
    problems = []
    for name in spares:
        if name in stitched:
            continue
        faults = spare_faults(name, flops[name][1], low_nets, high_nets, readers, outside)
        if faults:
            problems.append("spare flop %s is on no chain and not idle: %s" % (net_name(name), "; ".join(faults)))
    unstitched = [net_name(name) for name in counted if name not in stitched]
    if unstitched:
        problems.append("%d of the netlist's %d flops are on no chain, among them %s"
                        % (len(unstitched), len(counted), ", ".join(unstitched[:5])))
    if problems:
        for problem in problems:
            print("FAIL scan chains: " + problem)
        sys.exit(1)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("the trace stopped on %s: %s" % (type(error).__name__, error))
