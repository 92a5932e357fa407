# Readout block for 32-point windows, sign-off configuration at 115 MHz, on the layout built for it

include = ["signoff/readout_short.limits.toml", "signoff/readout_short_feed_points.toml", "signoff/readout_common.toml"]
design = "design_short.json"

[files]
synth = "build/readout_short/flow/synth/readout_short.v"
def = "build/readout_short/flow/6_final.def"
gds = "build/readout_short/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/readout_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_shift.sdc"]

# committed hand-off views, equal to the ones that make views builds from the routed block
[[rebuilt]]
committed = "views/readout_short.lef"
built = "build/readout_short/views/readout_short.lef"

[[rebuilt]]
committed = "views/readout_short_1.10_*.lib"
built = "build/readout_short/views/readout_short_1.10_*.lib"

[[rebuilt]]
committed = "views/readout_short_spares.csv"
built = "build/readout_short/views/readout_short_spares.csv"

# readout's power at release 1.7 on its workload (26.86 mW) plus 2%
[[goal]]
figure = "power_mw"
max = 27.4
