import argparse
import re
import sys

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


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


def trace(chain, cells, readers):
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
        else:
            latches.append((name, cells[name][0], flops))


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
    for chain in range(args.chains):
        flops, latches, last = trace(chain, cells, readers)
        lengths.append(flops)
        placed = ", ".join("%s (%s) after %d flops" % (net_name(name), cell, count) for name, cell, count in latches) or "none"
        lines.append("scan chain %d flops %d latches %s last %s" % (chain, flops, placed, net_name(last or "none")))

    # EVERY FLOP ON A CHAIN
    scan_flops = sum(1 for cell, connections in cells.values() if FLOP.match(cell) and "SCD" in connections)
    plain_flops = sum(1 for cell, connections in cells.values() if FLOP.match(cell) and "SCD" not in connections)
    lines.append("scan chains %d flops %d of %d scan flops and %d other flops, longest %d shortest %d"
                 % (args.chains, sum(lengths), scan_flops, plain_flops, max(lengths), min(lengths)))
    print("\n".join(lines))
    if sum(lengths) != scan_flops + plain_flops:
        fail("%d of the netlist's %d flops are on no chain" % (scan_flops + plain_flops - sum(lengths), scan_flops + plain_flops))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("the trace stopped on %s: %s" % (type(error).__name__, error))
