#!/usr/bin/env python3
"""Lists the nets whose routing differs between two DEF files of the same block, with the layers of the change.

Usage: rerouted_nets.py START.def FINAL.def
"""

import re
import sys


def read_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL rerouted nets: no NETS section in {path}")
    nets = {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = entry.split()[0]
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        nets[name] = " ".join(routing.split())
    return nets


def layers(routing):
    return set(re.findall(r"\b(Metal\d|TopMetal\d)\b", routing)) | set(re.findall(r"\b(Via\d|TopVia\d)_", routing))


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    layer_count = {}
    for name in changed:
        before = start.get(name, "")
        after = final.get(name, "")
        touched = layers(before) | layers(after)
        for layer in touched:
            layer_count[layer] = layer_count.get(layer, 0) + 1
        state = "new" if name not in start else "removed" if name not in final else "rerouted"
        print(f"{state:8s} {name:45s} {' '.join(sorted(touched))}")
    print(f"nets: {len(changed)} of {len(final)} changed")
    print("layers: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
