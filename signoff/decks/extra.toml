# The kit's main and extra rules, for a run of its own:
#   signoff run signoff/drizzly_ptd.toml --only drc -D decks=extra --out DIR
[decks]
extra_rules = true
