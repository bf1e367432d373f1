include = ["signoff/stub_pair_filter.limits.toml", "signoff/stub_pair_filter_shared.toml"]
name = "stub_pair_filter_revb"
design = "eco/stub_pair_filter_revb.json"

# Revision B's copy of the sources and its layout, built by make revb-*.
[vars]
layout = "build/revb/pnr"

[files]
synth = "build/revb/synth/stub_pair_filter.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

# Revision B must drop into the place of the base revision.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "Revision B keeps the base revision's outline, pins and pin order, and rebuilds the macros, the placement and the clock tree."
