# The kit's extra DRC rules on the closed layout, run once: signoff run signoff/nuc_extra_rules.toml --only drc
# --out build/signoff/extra_rules (make extra-rules). A run over 10,000 cells leaves them out otherwise. The rest
# is the base grade's configuration.
include = "signoff/nuc.toml"
name = "nuc"

[decks]
extra_rules = true
