# The kit's extra DRC rules, run on their own:
#   signoff run signoff/saffron_roi_extra.toml --only drc --out build/signoff_extra
# They take over an hour on this die, mostly on one core, so this run
# allows three times the regular time-outs.
include = "signoff/saffron_roi.common.toml"
name = "saffron_roi"
patience = 3

[decks]
extra_rules = true
