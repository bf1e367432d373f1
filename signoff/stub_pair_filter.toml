include = ["signoff/stub_pair_filter.limits.toml", "signoff/stub_pair_filter_shared.toml"]
design = "design.json"

# The layout's build folder, so that a copy of a finished layout can be judged
# while the flow goes on (-D layout=build/pnr-copy).
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/stub_pair_filter.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"
