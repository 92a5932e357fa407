# Readout block, sign-off configuration of the implementation

include = ["signoff/readout.limits.toml", "signoff/feed_points.toml", "signoff/readout_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/readout.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# committed hand-off views, equal to the ones that make views builds from the routed block
[[rebuilt]]
committed = "views/readout.lef"
built = "build/views/readout.lef"

[[rebuilt]]
committed = "views/readout_1.2_*.lib"
built = "build/views/readout_1.2_*.lib"

[[rebuilt]]
committed = "views/readout_spares.csv"
built = "build/views/readout_spares.csv"
