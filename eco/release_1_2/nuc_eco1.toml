# The sign-off configuration of release 1.2. Everything but the rule decks' options is in nuc_eco1_common.toml,
# which nuc_eco1_extra_rules.toml shares.
include = "signoff/nuc_eco1_common.toml"

[decks]
extra_rules = false
