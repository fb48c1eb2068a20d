# The sign-off configuration of release 1.1, without the rule decks' options (nuc.toml and nuc_extra_rules.toml
# each add their own).
include = "signoff/nuc_block.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nuc.v"
def = "build/flow/results/ihp-sg13g2/nuc/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/nuc/eco/6_final.gds"

[[fault]]
patch = "tests/faults/bank5_read_bit_stuck.patch"
fails = "bench:run/test=bist"
