# Readout block with eight tone lanes, sign-off configuration at 115 MHz, on the layout built for it

include = ["signoff/readout8.limits.toml", "signoff/readout8_feed_points.toml", "signoff/readout_common.toml"]
design = "design8.json"

[files]
synth = "build/readout8/flow/synth/readout8.v"
def = "build/readout8/flow/6_final.def"
gds = "build/readout8/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/readout_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_shift.sdc"]

# committed hand-off views, equal to the ones that make views builds from the routed block
[[rebuilt]]
committed = "views/readout8.lef"
built = "build/readout8/views/readout8.lef"

[[rebuilt]]
committed = "views/readout8_1.10_*.lib"
built = "build/readout8/views/readout8_1.10_*.lib"

[[rebuilt]]
committed = "views/readout8_spares.csv"
built = "build/readout8/views/readout8_spares.csv"

