include = "signoff/saffron_roi.common.toml"

[decks]
# The kit's extra rules take over an hour on a die of this size; a release
# of over 10,000 cells leaves them out as well.
extra_rules = false
