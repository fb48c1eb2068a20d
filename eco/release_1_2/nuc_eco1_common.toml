# The sign-off configuration of release 1.2, without the rule decks' options (nuc_eco1.toml and
# nuc_eco1_extra_rules.toml each add their own): release 1.1's routed database with a metal-only change (make eco).
# Its design is the patched copy of the sources, and its synthesized netlist is the patched RTL's, which the
# equivalence check compares the changed layout with.
include = "signoff/nuc_block.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/synth/nuc.v"
def = "build/flow/results/ihp-sg13g2/nuc/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/nuc/eco1/6_final.gds"

# Release 1.1's final layout, of which only the routing on Metal1 to Metal5 and their vias may change: the cells,
# base layers, pins, outline and clock tree stay, and so do the supply layers above Metal5.
[frozen]
start = "build/flow/results/ihp-sg13g2/nuc/eco/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The memory fault of release 1.1, planted in the sources before the patched copy is made.
[[fault]]
patch = "tests/faults/bank5_read_bit_stuck.patch"
build = "make eco-sources"
fails = "bench:run/test=bist"
