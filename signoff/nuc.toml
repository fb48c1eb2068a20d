# The sign-off configuration of the block. Everything but the rule decks' options is in nuc_common.toml, which
# nuc_extra_rules.toml shares: that one runs the kit's extra DRC rules as well, with its own output folder.
include = "signoff/nuc_common.toml"
name = "nuc"

[decks]
extra_rules = false
