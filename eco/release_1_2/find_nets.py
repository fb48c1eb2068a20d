#!/usr/bin/env python3
"""Finds nets of a final netlist that carry given functions of the ring node's read slot.

Usage: find_nets.py NETLIST LIBERTY

The 13 inputs of the slot (packet_address, byte_count, packet_own, packet_write and ring_in_valid) take every
combination, every other register and input takes random values, and scan is held off. A net whose value
equals a target function, or its complement, on all 8,192 patterns is listed. flow/eco_change.tcl takes the
version read's two decodes from this list.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic_diff  # noqa: E402

ADDRESS = [f"state:u_ring_node.packet_address[{bit}]:Q" for bit in range(8)]
COUNT = [f"state:u_ring_node.byte_count[{bit}]:Q" for bit in range(2)]
OWN = "state:u_ring_node.packet_own:Q"
WRITE = "state:u_ring_node.packet_write:Q"
VALID = "port:ring_in_valid"
SUPPORT = ADDRESS + COUNT + [OWN, WRITE, VALID]


def address(bits, low, high):
    return sum(bits[ADDRESS[index]] << (index - low) for index in range(low, high + 1))


def count(bits):
    return bits[COUNT[0]] | (bits[COUNT[1]] << 1)


TARGETS = {
    "address 0x01": lambda b: address(b, 0, 7) == 1,
    "address[7:4] zero": lambda b: address(b, 4, 7) == 0,
    "address[7:5] zero": lambda b: address(b, 5, 7) == 0,
    "read slot": lambda b: b[VALID] and count(b) == 2 and b[OWN] and not b[WRITE],
    "byte 2 valid": lambda b: count(b) == 2 and b[VALID],
    "own read": lambda b: b[OWN] and not b[WRITE],
    "version read": lambda b: address(b, 0, 7) == 1 and b[VALID] and count(b) == 2 and b[OWN] and not b[WRITE],
}


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    random.seed(1)
    design = logic_diff.Design(sys.argv[1], logic_diff.read_liberty(sys.argv[2]), "final")
    free = {driver[1] for driver in design.driver.values() if driver[0] == "free"}
    missing = [name for name in SUPPORT if name not in free]
    if missing:
        print(f"FAIL find nets: {', '.join(missing)} not in the netlist")
        return 1
    patterns = 1 << len(SUPPORT)
    mask = (1 << patterns) - 1
    values = {}
    for index, name in enumerate(SUPPORT):
        values[name] = sum(1 << pattern for pattern in range(patterns) if (pattern >> index) & 1)
    for name in free:
        values.setdefault(name, random.getrandbits(patterns))
    for name in ("port:test_scan_en", "port:test_mode"):
        values[name] = 0
    logic_diff.PATTERN_BITS = patterns
    words = {}
    for target, function in TARGETS.items():
        word = 0
        for pattern in range(patterns):
            bits = {name: (pattern >> index) & 1 for index, name in enumerate(SUPPORT)}
            if function(bits):
                word |= 1 << pattern
        words[target] = word
    value = design.evaluate(values, mask)
    found = {}
    for net in design.driver:
        word = value(net)
        for target, target_word in words.items():
            if word == target_word:
                found.setdefault(target, []).append(net)
            elif word == mask ^ target_word:
                found.setdefault(f"not {target}", []).append(net)
    for target in list(words) + [f"not {name}" for name in words]:
        print(f"{target}: {' '.join(sorted(found.get(target, []))) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
