# The kit's extra DRC rules on the derivative's closed layout, run once: signoff run
# signoff/nuc_compact_extra_rules.toml --only drc --out build/compact/signoff/extra_rules (make PART=compact
# extra-rules). A run over 10,000 cells leaves them out otherwise. The rest is the derivative's configuration.
include = "signoff/nuc_compact.toml"
name = "nuc_compact"

[decks]
extra_rules = true
