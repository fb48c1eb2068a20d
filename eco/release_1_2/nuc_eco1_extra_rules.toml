# The kit's extra DRC rules on release 1.2's layout, run once: signoff run signoff/nuc_eco1_extra_rules.toml
# --only drc --out build/signoff/eco1_extra_rules (make eco-extra-rules). A run over 10,000 cells leaves them out
# otherwise.
include = "signoff/nuc_eco1_common.toml"
name = "nuc_eco1"

[decks]
extra_rules = true
