# The kit's main rules. The extra rules are left out as at a release, which
# leaves them out for any block of over 10,000 cells.
[decks]
extra_rules = false
