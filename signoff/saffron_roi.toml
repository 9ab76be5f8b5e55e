include = ["signoff/saffron_roi.common.toml", "signoff/saffron_roi.limits.toml",
           "signoff/saffron_roi.modes_115.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/saffron_roi.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# Release 1.6 is laid out anew in the die slot of releases 1.1 to 1.5,
# whose pins are equal. Release 1.1's final DEF is rebuilt from its release
# commit (make release_1_1_def) and checked against its released GDS.
[frozen]
start = "$build/release_1_1/tree/build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.6 keeps the die slot, pins and pin order of releases 1.1 to 1.5"

[decks]
# The kit's extra rules take over an hour on a die of this size; a release
# of over 10,000 cells leaves them out as well.
extra_rules = false
