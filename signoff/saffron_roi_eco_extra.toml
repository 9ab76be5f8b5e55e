# The kit's extra DRC rules on release 1.4, run on their own:
#   signoff run signoff/saffron_roi_eco_extra.toml --only drc --out build/r1_4/signoff_extra
# They take over an hour, so this run allows three times the regular time-outs.
name = "saffron_roi_eco"
patience = 3
# Release 1.4: release 1.3's routed layout (T39), rebuilt in $build/layout,
# with the functional patch of eco/ in $build/r1_4. The design file names
# the patched copy of the RTL, and the synthesized netlist is that copy's,
# the reference of the equivalence check.
include = "signoff/saffron_roi.common.toml"
design = "$build/r1_4/design.json"

[vars]
build = "build"

[files]
synth = "$build/r1_4/synth/saffron_roi.v"
def = "$build/r1_4/layout/final.def"
gds = "$build/r1_4/layout/final.gds"

[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.4 changes metal and via layers only: a spare gate clears the input-buffer write enable on the clock edge, and tie cells of the netlist take the clear pins of the control domain's request data registers"

[decks]
extra_rules = true
