# Readout block, sign-off configuration of the 115 MHz grade, on the layout that is built for the 130 MHz grade

include = ["signoff/readout.limits.toml", "signoff/feed_points.toml", "signoff/readout_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/readout.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/readout_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_shift.sdc"]

# committed hand-off views, equal to the ones that make views builds from the routed block
[[rebuilt]]
committed = "views/readout.lef"
built = "build/views/readout.lef"

[[rebuilt]]
committed = "views/readout_1.10_*.lib"
built = "build/views/readout_1.10_*.lib"

[[rebuilt]]
committed = "views/readout_spares.csv"
built = "build/views/readout_spares.csv"

# Release 1.4's power target at 115 MHz, 10% below release 1.3.1's 34.59 mW
[[goal]]
figure = "power_mw"
max = 31.1

