# ----------------------------------------------------------------------------
# drizzly_ptd_eco.toml: sign-off of release 1.1, the sector mask ECO
# ----------------------------------------------------------------------------

include  = ["signoff/drizzly_ptd.limits.toml", "signoff/decks/$decks.toml"]
name     = "drizzly_ptd-eco"
design   = "eco/design.json"
patience = 3

[vars]
decks = "main"
