# Readout block with eight tone lanes, sign-off configuration at 130 MHz, on the layout built for it in readout8's
# outline and pins. The design is readout8's RTL, which the testbench takes as its dut, and the hand-off views take
# the name readout8_130.

include = ["signoff/readout8_130.limits.toml", "signoff/readout8_feed_points.toml", "signoff/readout_common.toml"]
design = "design8_130.json"

[files]
synth = "build/readout8_130/flow/synth/readout8_130.v"
def = "build/readout8_130/flow/6_final.def"
gds = "build/readout8_130/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/readout130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/readout_shift.sdc"]

# committed hand-off views, equal to the ones that make views builds from the routed block
[[rebuilt]]
committed = "views/readout8_130.lef"
built = "build/readout8_130/views/readout8_130.lef"

[[rebuilt]]
committed = "views/readout8_130_1.10_*.lib"
built = "build/readout8_130/views/readout8_130_1.10_*.lib"

[[rebuilt]]
committed = "views/readout8_130_spares.csv"
built = "build/readout8_130/views/readout8_130_spares.csv"

# readout8's power at release 1.7 on its workload (32.94 mW) scaled by 130/115
[[goal]]
figure = "power_mw"
max = 37.2
